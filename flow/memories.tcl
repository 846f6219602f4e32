set wrapper_master {
  u_zone_row_ram fakeram7_64x28 u_window_ram0 fakeram7_64x28 u_window_ram1 fakeram7_64x28
  u_raw_heat_ram0 fakeram_256x64 u_raw_heat_ram1 fakeram_256x64
  u_shaped_heat_ram0 fakeram_256x64 u_shaped_heat_ram1 fakeram_256x64
  u_gain_ram0 fakeram_256x64 u_gain_ram1 fakeram_256x64
  u_history_ram0 fakeram_256x128 u_history_ram1 fakeram_256x128
  u_residue_ram0 fakeram_256x128 u_residue_ram1 fakeram_256x128
}

set halo $::env(MACRO_HALO)
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# each wrapper holds its memory as u_macro
set macro_of [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set found 0
  dict for {wrapper master} $wrapper_master {
    if {[regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" $name]} {
      if {[[$inst getMaster] getName] ne $master} {
        error "macro $name is [[$inst getMaster] getName], expected $master"
      }
      if {[dict exists $macro_of $wrapper]} {
        error "two macros match $wrapper"
      }
      dict set macro_of $wrapper $inst
      set found 1
    }
  }
  if {!$found} {
    error "macro $name belongs to no known memory wrapper"
  }
}
dict for {wrapper master} $wrapper_master {
  if {![dict exists $macro_of $wrapper]} {
    error "no macro found for $wrapper"
  }
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDefUnits]}]
}
proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDefUnits]}]
}

# fakeram signal pins sit on the M4 track pitch: upright they need y = 0, mirrored y = 0.024 (mod 0.048)
set m4_pitch 0.048
proc on_track {y mirrored pitch} {
  set phase [expr {$mirrored ? $pitch / 2.0 : 0.0}]
  set steps [expr {($y - $phase) / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

# the APB window between two memories of the north edge, for the pin script
proc apb_window {west east} {
  global macro_of dbu apb_window_west apb_window_east
  set apb_window_west [expr {double([[[dict get $macro_of $west] getBBox] xMax]) / $dbu}]
  set apb_window_east [expr {double([[[dict get $macro_of $east] getBBox] xMin]) / $dbu}]
  if {$apb_window_east - $apb_window_west < $::env(APB_WINDOW)} {
    error [format "APB window of %.2f um, at least %s um needed" [expr {$apb_window_east - $apb_window_west}] $::env(APB_WINDOW)]
  }
}

# a north and a south memory that share an x range keep the halos and MACRO_STACK_ROWS rows
# between them
proc check_stack_gaps {} {
  global north_row south_row macro_of halo row_height dbu
  set stack_gap [expr {2 * $halo + $::env(MACRO_STACK_ROWS) * $row_height}]
  foreach north [concat {*}$north_row] {
    foreach south [concat {*}$south_row] {
      set upper [[dict get $macro_of $north] getBBox]
      set lower [[dict get $macro_of $south] getBBox]
      if {min([$upper xMax], [$lower xMax]) > max([$upper xMin], [$lower xMin])} {
        set gap [expr {double([$upper yMin] - [$lower yMax]) / $dbu}]
        if {$gap < $stack_gap} {
          error [format "%s and %s leave %.2f um between them, at least %.2f um needed" $south $north $gap $stack_gap]
        }
        puts [format "macros: %.2f um between %s and %s" $gap $south $north]
      }
    }
  }
}
