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
