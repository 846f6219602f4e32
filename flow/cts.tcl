source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

# a buffer at every port, next to its pin
buffer_ports
detailed_placement

# the platform prices clock wires at 51 ohm/um; the tree is routed mostly on M4 and M5, with 19 to 20
set_wire_rc -clock -layer M5

# every gated branch passes one clock gate, so the gates take the tree's LVT flavour at twice the
# drive of the synthesized ones; that takes about 15 ps off the insertion delay at the slow corner
set gate_master [[ord::get_db] findMaster $::env(CTS_CLOCK_GATE)]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "clock: $swapped clock gates now $::env(CTS_CLOCK_GATE)"

# one tree per clock from its port; each SRAM is clocked through its own gate at the macro, so the
# tree balances these gates as ordinary sinks next to the registers. A trunk on M6 and M7 with taps
# for the tree builder was left out: the tree builder does not balance the gated branches below a
# trunk's taps, and this block has 36 clock gates (13 of them at the SRAMs), while its own tree stays well under
# the insertion limit
clock_tree_synthesis -buf_list [split $::env(CTS_BUFFERS)] -root_buf $::env(CTS_ROOT_BUFFER) {*}$::env(CTS_ARGS)
report_cts

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1
}

# setup at the slow corner in the functional mode
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# hold in both modes at both corners, with a margin for the routed wires
source [file dirname [info script]]/modes.tcl
estimate_parasitics -placement
repair_hold

# slow delay cells on long wires
repair_design -slew_margin $::env(SLEW_MARGIN)

detailed_placement
check_placement -verbose
global_connect

write_def $layout_dir/7_cts.def
write_db $layout_dir/cts.odb

estimate_parasitics -placement
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1
}
report_scenes cts
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
