set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# final checks
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}
report_design_area

# the database and DEF are written ahead of extraction, which drops the router's patches
write_def $layout_dir/final.def
write_db $layout_dir/final.odb
write_verilog $layout_dir/final.v
write_sdc $layout_dir/final.sdc

# parasitics with the platform's extraction rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef

# timing on the extracted wires; the scenes of the shift mode must stand before the SPEF is read
source [file dirname [info script]]/modes.tcl
read_spef $layout_dir/final.spef
foreach corner $corners {
  report_clock_latency -scenes $corner -digits 1
}
report_scenes finish
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
