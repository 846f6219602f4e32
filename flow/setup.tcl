set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set memory_masters {fakeram7_64x28 fakeram_256x64 fakeram_256x128}

set_thread_count $::env(NUM_THREADS)

# every threshold voltage that synthesis maps to; the slow corner alone up to placement,
# the slow and fast ones together from the clock tree on (LAYOUT_CORNERS)
set corners slow
if {[info exists ::env(LAYOUT_CORNERS)]} {
  set corners $::env(LAYOUT_CORNERS)
}
set corner_process {slow SS typical TT fast FF}
set corner_options {}
set corner_libraries [dict create]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
set lib_dir $platform_dir/lib/NLDM
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_options [list -corner $corner]
  }
  set process [dict get $corner_process $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      dict lappend corner_libraries $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib.gz
    }
    dict lappend corner_libraries $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }

  # the memories have a typical view only, used at every corner
  foreach master $memory_masters {
    dict lappend corner_libraries $corner $lib_dir/$master.lib
  }
  foreach library [dict get $corner_libraries $corner] {
    read_liberty {*}$corner_options $library
  }
}

# design, from the netlist or from a saved stage
if {[file extension $::env(LAYOUT_INPUT)] eq ".odb"} {
  read_db $::env(LAYOUT_INPUT)
} else {
  set lef_dir $platform_dir/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $memory_masters {
    read_lef $lef_dir/$master.lef
  }
  read_verilog $::env(LAYOUT_INPUT)
  link_design $::env(DESIGN_NAME)
}

read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl

# repair uses no scan flops, clock gates or the kit's weakest sizes
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# plain flop to its scan twin, same drive and threshold voltage
proc scan_master_name {master_name} {
  if {[regexp {^DFFHQN(x[123])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFH${drive}_$suffix
  }
  return ""
}
