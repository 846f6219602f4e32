set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# global route; overflow that its iterations cannot remove stops the run
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $layout_dir/congestion.rpt -verbose

# repair on the global routes: setup in the functional mode, then hold in both
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
source [file dirname [info script]]/modes.tcl
estimate_parasitics -global_routing
repair_hold

# the slew repair resizes delay cells on long wires, so hold is repaired once more behind it
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_hold
global_route -start_incremental

# the repair splits loads of a late net onto its driver, which can leave flops on a reset port;
# loads of an input port other than buffers and inverters get a port buffer of their own
foreach port [all_inputs -no_clocks] {
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
  set logic_loads [lmap pin $loads {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} continue
    set pin
  }]
  if {[llength $logic_loads]} {
    set name [regsub -all {[^A-Za-z0-9]} [get_full_name $port] _]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $logic_loads -buffer_name port_$name -net_name port_$name
    puts "route: [llength $logic_loads] loads of [get_full_name $port] behind a port buffer"
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_scenes route
write_db $layout_dir/global_route.odb

# the routes are judged here: detailed routing starts only near timing closure
set setup_miss [expr {-[worst_slack -max -scene slow]}]
if {$setup_miss > $::env(ROUTE_SETUP_MISS)} {
  error [format "setup at the slow corner misses by %.1f ps on the global routes, more than %s ps" \
    $setup_miss $::env(ROUTE_SETUP_MISS)]
}

# fill and decap go in ahead of the detailed route, because the decap cells' M1 would
# break spacing to wires already drawn
filler_placement [split $::env(FILL_CELLS)]
check_placement -verbose
global_connect

# detailed route
detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1
global_connect
set report [open $layout_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route: $violations violations left"

write_def $layout_dir/8_route.def
write_db $layout_dir/route.odb
