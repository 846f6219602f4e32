# rows of macro groups, west to east; a pair stands back to back with its pins outward
set north_row {
  {u_raw_heat_ram0 u_raw_heat_ram1}
  {u_shaped_heat_ram0 u_shaped_heat_ram1}
  {u_gain_ram0 u_gain_ram1}
}
set south_row {
  {u_zone_row_ram}
  {u_window_ram0 u_window_ram1}
  {u_history_ram0 u_history_ram1}
  {u_residue_ram0 u_residue_ram1}
}

source [file dirname [info script]]/memories.tcl
set min_channel [expr {$::env(MACRO_CHANNEL) + 2 * $halo}]

# the free width of a row is shared out evenly between the edges and the channels
proc row_positions {row macro_of core_llx core_urx} {
  set widths {}
  set total 0.0
  foreach group $row {
    set width 0.0
    foreach wrapper $group {
      set width [expr {$width + [macro_width [dict get $macro_of $wrapper]]}]
    }
    lappend widths $width
    set total [expr {$total + $width}]
  }
  set gap [expr {($core_urx - $core_llx - $total) / ([llength $row] + 1)}]
  set positions {}
  set x [expr {$core_llx + $gap}]
  foreach width $widths {
    lappend positions $x
    set x [expr {$x + $width + $gap}]
  }
  return [list $gap $positions]
}

foreach row_name {north south} {
  set row [set ${row_name}_row]
  lassign [row_positions $row $macro_of $core_llx $core_urx] gap positions
  if {$gap < $min_channel} {
    error [format "%s row: channels of %.2f um, at least %.2f um needed" $row_name $gap $min_channel]
  }
  puts [format "macros: %s row, edge gaps and channels %.2f um" $row_name $gap]
  foreach group $row x $positions {
    set side west
    set x [expr {$core_llx + floor(($x - $core_llx) / $site_width) * $site_width}]
    foreach wrapper $group {
      set inst [dict get $macro_of $wrapper]
      # north row mirrored about x so the control pins face south, toward the logic
      if {$row_name eq "north"} {
        set y [expr {$core_ury - [macro_height $inst]}]
        set orientation [expr {$side eq "west" ? "MX" : "R180"}]
      } else {
        set y $core_lly
        set orientation [expr {$side eq "west" ? "R0" : "MY"}]
      }
      if {![on_track $y [expr {$row_name eq "north"}] $m4_pitch]} {
        error [format "%s at y %.3f puts its pins off the M4 tracks" [$inst getName] $y]
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      $inst setPlacementStatus FIRM
      odb::dbBox_create $inst [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}] \
        [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}]
      puts [format "macros: %-20s %-16s %-4s at %8.3f %8.3f" $wrapper [[$inst getMaster] getName] $orientation $x $y]
      set x [expr {$x + [macro_width $inst]}]
      set side east
    }
  }
}

# the register file sits under the window between the shaped heat and the gain pairs
apb_window u_shaped_heat_ram1 u_gain_ram0

# the 256x128 macros are 84 um tall and the 256x64 ones 42, so the south and north rows leave
# only the core height less 126 um between them where they share an x range; the rows there run
# across the die and get their taps, so that gap needs only the halos and a few rows of cells
check_stack_gaps
