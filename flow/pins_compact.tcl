# release 1.0's edges and order on the smaller outline: a west or east group (no gap over 1 um)
# keeps its spacing and moves with the core height, the north groups are centred in the APB
# window, and the south edge is placed as release 1.0's pin script does
set order_file $::env(PIN_ORDER)
set core_margin $::env(CORE_MARGIN)
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set track_offset 0.012
set track_pitch 0.048
set edge_offset 0.042

# release 1.0's pins, by edge
set listed [dict create west {} east {} north {} south {}]
set old_width 0.0
set old_height 0.0
set stream [open $order_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^place_pin -pin_name \{([^\}]+)\} -layer (M[45]) -location \{([-0-9.]+) ([-0-9.]+)\}$} $line \
          -> name layer x y]} {
    error "$order_file: cannot read '$line'"
  }
  set old_width [expr {max($old_width, $x + $edge_offset)}]
  set old_height [expr {max($old_height, $y + $edge_offset)}]
  lappend pins_read [list $name $layer $x $y]
}
close $stream
foreach pin $pins_read {
  lassign $pin name layer x y
  if {abs($x - $edge_offset) < 1e-6} {
    dict lappend listed west [list $y $name $layer]
  } elseif {abs($x - ($old_width - $edge_offset)) < 1e-6} {
    dict lappend listed east [list $y $name $layer]
  } elseif {abs($y - ($old_height - $edge_offset)) < 1e-6} {
    dict lappend listed north [list $x $name $layer]
  } elseif {abs($y - $edge_offset) < 1e-6} {
    dict lappend listed south [list $x $name $layer]
  } else {
    error "$order_file: pin $name at $x $y lies on no edge"
  }
}
set port_count 0
foreach port [get_ports *] {
  if {[get_full_name $port] ni {VDD VSS}} {
    incr port_count
  }
}
if {[llength $pins_read] != $port_count} {
  error "$order_file lists [llength $pins_read] pins, the netlist has $port_count signal ports"
}

proc snap {value} {
  global track_offset track_pitch
  return [expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}]
}

# groups of an edge, in order
proc edge_groups {pins} {
  set groups {}
  set group {}
  set last ""
  foreach pin [lsort -real -index 0 $pins] {
    if {$last ne "" && [lindex $pin 0] - $last > 1.0} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
    set last [lindex $pin 0]
  }
  lappend groups $group
  return $groups
}

proc place_group {edge group first} {
  global die_width die_height edge_offset placed_last
  set start [lindex $group 0 0]
  foreach pin $group {
    lassign $pin position name layer
    set at [expr {$first + $position - $start}]
    if {$placed_last ne "" && $at < $placed_last + 0.096 - 1e-6} {
      error [format "pin %s at %.3f um comes within 0.096 um of the pin before it" $name $at]
    }
    set placed_last $at
    switch $edge {
      west {set location [list $edge_offset $at]}
      east {set location [list [expr {$die_width - $edge_offset}] $at]}
      north {set location [list $at [expr {$die_height - $edge_offset}]]}
    }
    place_pin -pin_name $name -layer $layer -location $location
  }
  return $at
}

set old_core_height [expr {$old_height - 2 * $core_margin}]
set core_height [expr {$core_ury - $core_lly}]
foreach edge {west east} {
  set placed_last ""
  set count 0
  foreach group [edge_groups [dict get $listed $edge]] {
    set start [lindex $group 0 0]
    set first [snap [expr {$core_lly + ($start - $core_margin) * $core_height / $old_core_height}]]
    set end [place_group $edge $group $first]
    incr count [llength $group]
    if {$end > $die_height - 1.0} {
      error "the $edge pins run past the north-$edge corner"
    }
  }
  puts "pins: $edge edge, $count pins in release 1.0's order"
}

# north: all groups together, centred in the window, their span kept
set north [lsort -real -index 0 [dict get $listed north]]
set span_west [lindex $north 0 0]
set span_east [lindex $north end 0]
set window_west [expr {$apb_window_west + $halo}]
set window_east [expr {$apb_window_east - $halo}]
set shift [expr {round((($window_west + $window_east) / 2.0 - ($span_west + $span_east) / 2.0) / $track_pitch) * $track_pitch}]
if {$span_west + $shift < $window_west || $span_east + $shift > $window_east} {
  error [format "the north pins span %.2f um, the APB window %.2f um" [expr {$span_east - $span_west}] \
    [expr {$window_east - $window_west}]]
}
set placed_last ""
foreach group [edge_groups $north] {
  place_group north $group [expr {[lindex $group 0 0] + $shift}]
}
puts [format "pins: north edge, %d pins in release 1.0's order from %.3f to %.3f um" [llength $north] \
  [expr {$span_west + $shift}] [expr {$span_east + $shift}]]

# south: the release's pin script on this plan's south row
place_pin -pin_name pix_clk -layer M5 -location [list $core_llx 0] -force_to_die_boundary
source [file dirname [info script]]/pins_south.tcl
puts [format "pins: south edge, pix_clk and %d scan pins over %.2f um outside the macros" \
  [expr {2 * $chains + 1}] $free_length]
