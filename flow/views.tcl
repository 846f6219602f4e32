set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# one corner a session: with several loaded, each view would take the slow corner's clock to output
set corner [lindex $corners 0]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
