# a grade that drops into an earlier layout's place takes its pins as listed
if {$::env(PIN_PLACEMENT) ne ""} {
  source $::env(PIN_PLACEMENT)
  return
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  if {$names eq ""} {
    error "no port matches $patterns"
  }
  return $names
}

# pixel clock at the south-west corner, next to the pixel PLL
place_pin -pin_name pix_clk -layer M5 -location [list $core_llx 0] -force_to_die_boundary

set_io_pin_constraint -region left:* -pin_names [port_names {pix_rst_n vin_*}]
set_io_pin_constraint -region right:* -pin_names [port_names {vout_*}]
set apb_ports [port_names {pclk presetn apb_* irq}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$apb_window_west + $halo}] [expr {$apb_window_east - $halo}]] \
  -pin_names $apb_ports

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

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
