# the south edge outside the macros that stand on it
set free {}
set x $core_llx
foreach group $south_row {
  set first [[dict get $macro_of [lindex $group 0]] getBBox]
  set last [[dict get $macro_of [lindex $group end]] getBBox]
  lappend free [list $x [expr {double([$first xMin]) / $dbu - $halo}]]
  set x [expr {double([$last xMax]) / $dbu + $halo}]
}
lappend free [list $x $core_urx]
set free_length 0.0
foreach span $free {
  set free_length [expr {$free_length + [lindex $span 1] - [lindex $span 0]}]
}

# scan pins spread evenly over it, each chain's scan_in and scan_out side by side, scan_en in the middle
proc free_x {free distance} {
  foreach span $free {
    lassign $span west east
    if {$distance <= $east - $west} {
      return [expr {$west + $distance}]
    }
    set distance [expr {$distance - ($east - $west)}]
  }
  error "no room on the south edge"
}
set chains $::env(SCAN_CHAINS)
for {set index 0} {$index < $chains} {incr index} {
  set x [free_x $free [expr {($index + 0.5) * $free_length / $chains}]]
  place_pin -pin_name "scan_in\[$index\]" -layer M5 -location [list [expr {$x - 0.096}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$index\]" -layer M5 -location [list [expr {$x + 0.096}] 0] -force_to_die_boundary
}
place_pin -pin_name scan_en -layer M5 -location [list [free_x $free [expr {$free_length / 2 + 1.0}]] 0] \
  -force_to_die_boundary
