source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# outline from the scan netlist: flops are counted at the size of their scan twin
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan_name [scan_master_name [$master getName]]
  if {$scan_name ne ""} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# the die is 1.5 times as wide as it is tall; the core sits one margin inside it
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# an odd multiple of four rows (1.08 um, 22.5 M4 pitches) puts the north edge half an M4 pitch
# off the south edge, where the mirrored north macros have their pins on track
set ideal_rows [expr {($die_height - 2.0 * $margin) / $row_height}]
set core_rows [expr {8 * round(($ideal_rows - 4.0) / 8.0) + 4}]
set die_height [expr {$core_rows * $row_height + 2.0 * $margin}]

# the width takes the mean of what the aspect and the utilization ask, so that the row
# rounding leaves each of them off by at most 0.7 %
set core_height [expr {$core_rows * $row_height}]
set width_for_aspect [expr {$aspect * $die_height - 2.0 * $margin}]
set width_for_utilization [expr {$core_target / $core_height}]
set core_sites [expr {round(($width_for_aspect + $width_for_utilization) / 2.0 / $site_width)}]
set core_width [expr {$core_sites * $site_width}]

# a layout whose outline is already fixed gives its rows and sites
if {$::env(CORE_ROWS) ne ""} {
  set core_rows $::env(CORE_ROWS)
  set core_sites $::env(CORE_SITES)
  set core_height [expr {$core_rows * $row_height}]
  set core_width [expr {$core_sites * $site_width}]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {$core_width * $core_height}]
puts [format "outline: %d cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows, %d sites) = %.1f um2, die %.3f x %.3f um" \
  $cell_count $cell_area $macro_area $core_width $core_height $core_rows $core_sites $core_area \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
puts [format "outline: utilization %.2f %%, die aspect %.4f" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {($core_width + 2 * $margin) / ($core_height + 2 * $margin)}]]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(MACRO_PLACEMENT_TCL)

# taps cut the rows around the macros at the halo
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

source [file dirname [info script]]/pins.tcl

write_def $layout_dir/1_floorplan.def

source [file dirname [info script]]/pdn.tcl
write_def $layout_dir/2_pdn.def

source [file dirname [info script]]/scan.tcl
write_def $layout_dir/3_scan.def

write_db $layout_dir/floorplan.odb
