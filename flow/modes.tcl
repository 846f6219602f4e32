# the functional constraints become mode func; the shift mode joins with a scene at each corner,
# so that hold on the scan ports and SI pins is repaired and reported too; the new scenes have
# no parasitics until they are estimated or read again
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
}

# hold is repaired in each mode in turn, since the scan ports' paths are timed in the shift mode
# alone; the kit's delay cells are barred with its other weak sizes, but take a third fewer cells here
proc repair_hold {} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  foreach mode {func shift} {
    set_mode $mode
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  set_mode func
  set_dont_use $::env(HOLD_DELAY_CELLS)
}

proc report_scenes {stage} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "%s: %-11s setup %8.1f ps, tns %9.1f ps; hold %7.1f ps, tns %8.1f ps" $stage $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
}
