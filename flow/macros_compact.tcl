# columns of back-to-back pairs, west to east; pairs of neighbouring columns stand on opposite
# edges, so that their pins face rows of cells rather than each other
set columns {
  heat    {north {u_raw_heat_ram0 u_raw_heat_ram1} south {u_shaped_heat_ram0 u_shaped_heat_ram1}}
  history {south {u_history_ram0 u_history_ram1}}
  gain    {north {u_gain_ram0 u_gain_ram1}}
  residue {south {u_residue_ram0 u_residue_ram1}}
}
set middle_stack {u_zone_row_ram u_window_ram0 u_window_ram1}

# channels west of each column in um, core edge to halo-less macro edge; the east channel takes
# the rest of the width
set column_gaps [split $::env(MACRO_COLUMN_GAPS)]
set east_gap_min [expr {$::env(MACRO_CHANNEL) + $::env(MACRO_HALO)}]

source [file dirname [info script]]/memories.tcl

proc place_one {inst x y orientation label} {
  global halo dbu m4_pitch
  set mirrored [expr {$orientation in {MX R180}}]
  if {![on_track $y $mirrored $m4_pitch]} {
    error [format "%s at y %.3f puts its pins off the M4 tracks" [$inst getName] $y]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}] \
    [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}]
  puts [format "macros: %-32s %-16s %-4s at %8.3f %8.3f" $label [[$inst getMaster] getName] $orientation $x $y]
}

# the south and north rows of the release's plan, kept for the pin and check scripts
set north_row {}
set south_row {}
set x $core_llx
set column_x [dict create]
foreach {column members} $columns gap $column_gaps {
  if {$gap eq ""} {
    error "column $column has no channel width in MACRO_COLUMN_GAPS"
  }
  set x [expr {$core_llx + floor(($x + $gap - $core_llx) / $site_width + 1e-9) * $site_width}]
  dict set column_x $column $x
  set column_width 0.0
  foreach edge {north south} {
    if {![dict exists $members $edge]} {
      continue
    }
    set group [dict get $members $edge]
    lappend ${edge}_row $group
    set side west
    set at $x
    foreach wrapper $group {
      set inst [dict get $macro_of $wrapper]
      if {$edge eq "north"} {
        # mirrored pins need half an M4 pitch; a core of 8n rows puts the flush position on the
        # whole pitch, and the pair then stands 0.024 um below the core's north edge
        set y [expr {$core_ury - [macro_height $inst]}]
        if {![on_track $y 1 $m4_pitch]} {
          set y [expr {$y - $m4_pitch / 2.0}]
        }
        set orientation [expr {$side eq "west" ? "MX" : "R180"}]
      } else {
        set y $core_lly
        set orientation [expr {$side eq "west" ? "R0" : "MY"}]
      }
      place_one $inst $at $y $orientation "$wrapper ($column, $edge)"
      set at [expr {$at + [macro_width $inst]}]
      set side east
    }
    set column_width [expr {max($column_width, $at - $x)}]
  }
  set x [expr {$x + $column_width}]
}
set east_gap [expr {$core_urx - $x}]
puts [format "macros: channels %s um from the west, %.3f um to the east core edge" $column_gaps $east_gap]
if {$east_gap < $east_gap_min} {
  error [format "east channel of %.2f um, at least %.2f um needed" $east_gap $east_gap_min]
}
if {[llength $column_gaps] != [dict size $columns]} {
  error "MACRO_COLUMN_GAPS gives [llength $column_gaps] channels for [dict size $columns] columns"
}

# the zone memories stand upright, pins west, in the middle of the heat column's free height;
# 2.16 um is the least step that keeps both the rows and the M4 tracks
set heat_south [[dict get $macro_of u_shaped_heat_ram0] getBBox]
set heat_north [[dict get $macro_of u_raw_heat_ram0] getBBox]
set free_low [expr {double([$heat_south yMax]) / $dbu + 2 * $halo}]
set free_high [expr {double([$heat_north yMin]) / $dbu - 2 * $halo}]
set step 2.16
set stack_height 0.0
foreach wrapper $middle_stack {
  set stack_height [expr {$stack_height + [macro_height [dict get $macro_of $wrapper]] + 2 * $halo}]
}
set stack_height [expr {$stack_height - 2 * $halo}]
set y [expr {$free_low + ($free_high - $free_low - $stack_height) / 2.0}]
set y [expr {$core_lly + round(($y - $core_lly) / $step) * $step}]
set middle_x [dict get $column_x heat]
set first_y $y
foreach wrapper $middle_stack {
  set inst [dict get $macro_of $wrapper]
  place_one $inst $middle_x $y R0 "$wrapper (heat, middle)"
  set y [expr {$core_lly + ceil(($y + [macro_height $inst] + 2 * $halo - $core_lly) / $step - 1e-9) * $step}]
}
set top [expr {double([[[dict get $macro_of [lindex $middle_stack end]] getBBox] yMax]) / $dbu}]
if {$first_y < $free_low - 1e-6 || $top > $free_high + 1e-6} {
  error [format "the zone memories leave the heat column's free height %.2f to %.2f um" $free_low $free_high]
}

# the APB ports enter the north edge between the heat column and the gain column, above the
# history pair
apb_window u_raw_heat_ram1 u_gain_ram0
puts [format "macros: APB window %.3f to %.3f um" $apb_window_west $apb_window_east]

# a pair on one edge and a pair on the other may share an x range only with rows between them
check_stack_gaps
