# reads PICTURE_DEF with the kit's LEFs and writes PICTURE_PNG
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_64x28 fakeram_256x64 fakeram_256x128} {
  read_lef $lef_dir/$master.lef
}
read_def $::env(PICTURE_DEF)

# cells and macros only, since the supply grid would hide them; PICTURE_LAYERS names layers whose
# signal wires are shown, with the supply nets still left out
set shown {}
if {[info exists ::env(PICTURE_LAYERS)]} {
  set shown $::env(PICTURE_LAYERS)
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $shown} {
    lappend options -display_option [list Layers/$layer false]
  }
}
if {$shown ne ""} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -width 1600 {*}$options $::env(PICTURE_PNG)
