set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set memory_masters {fakeram7_64x28 fakeram_256x64 fakeram_256x128}

set_thread_count $::env(NUM_THREADS)

# slow corner, every threshold voltage that synthesis maps to
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $memory_masters {
  read_liberty $lib_dir/$master.lib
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
