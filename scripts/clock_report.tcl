set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(CLOCK_DEF)
set mode $::env(CLOCK_MODE)
set sdc_file $::env(CLOCK_SDC)
set limited_clock $::env(CLOCK_LIMITED)
set reported_clocks $::env(CLOCK_REPORTED)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
set insertion_corner $::env(CLOCK_INSERTION_CORNER)
set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
set corners {ss tt ff}
set memory_masters {fakeram7_64x28 fakeram_256x64 fakeram_256x128}

foreach file [list $def_file $sdc_file] {
  if {![file readable $file]} {
    puts "FAIL input: $file cannot be read"
    exit 1
  }
}

# kit views
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $memory_masters {
  read_lef $lef_dir/$master.lef
}

# the FF folder holds a second, later SIMPLE RVT file, so the earliest release of each group is taken
define_corners {*}$corners
set lib_dir $platform_dir/lib/NLDM
foreach corner $corners {
  set kit_corner [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
  foreach master $memory_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

read_def $def_file
set block [ord::get_db_block]

# clock-path slew limits, as the constraints set them
set slew_limits [dict create]
rename set_max_transition constraint_set_max_transition
proc set_max_transition {args} {
  set path_kinds {}
  set edges {}
  set words {}
  foreach word $args {
    switch -- $word {
      -clock_path {lappend path_kinds clock}
      -data_path {lappend path_kinds data}
      -rise {lappend edges rise}
      -fall {lappend edges fall}
      default {lappend words $word}
    }
  }
  if {[llength $path_kinds] == 0 || "clock" in $path_kinds} {
    if {[llength $edges] == 0} {
      set edges {rise fall}
    }
    lassign $words value objects
    foreach object [concat {*}$objects] {
      if {[string match *_p_Clock $object]} {
        set clock_name [get_name $object]
      } elseif {[llength [get_clocks -quiet $object]] == 1} {
        set clock_name [get_name [get_clocks $object]]
      } else {
        continue
      }
      foreach edge $edges {
        if {![dict exists $::slew_limits $clock_name $edge] || $value < [dict get $::slew_limits $clock_name $edge]} {
          dict set ::slew_limits $clock_name $edge $value
        }
      }
    }
  }
  uplevel 1 [list constraint_set_max_transition {*}$args]
}

read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# figures are printed in ps whatever the session's time unit
set to_ps [expr {[sta::time_ui_sta 1.0] / 1e-12}]

# the clock network from each port: buffers, gates and the clock pins that end it
set failures 0
set networks [dict create]
foreach clock [concat $limited_clock $reported_clocks] {
  set clock_object [get_clocks -quiet $clock]
  if {[llength $clock_object] != 1} {
    puts "FAIL clock $clock: the constraints of mode $mode do not define it"
    exit 1
  }
  set port [get_full_name [lindex [get_property $clock_object sources] 0]]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL clock $clock: port $port has no net in $def_file"
    exit 1
  }
  set sinks {}
  set tree_pins [list $port]
  set drivers [list $port]
  set buffer_count 0
  set gate_count 0
  set unbuffered 0
  set unknown {}
  set queue [list [list [$bterm getNet] 0 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity depth
    set queue [lrange $queue 1 end]
    if {$depth > 64} {
      error "clock $clock: net [$net getName] lies more than 64 cells from the port"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin_name [$iterm getMTerm]
      set pin_name [$pin_name getName]
      set pin "[$inst getName]/$pin_name"
      if {[$master isBlock] && $pin_name eq "clk"} {
        lappend sinks [list $pin $parity $depth sram]
      } elseif {[regexp {^(SDFH|DFFH|DFFASRHQN)} $master_name] && $pin_name eq "CLK"} {
        lappend sinks [list $pin $parity $depth register]
      } elseif {[string match ICG* $master_name] && $pin_name eq "CLK"} {
        incr gate_count
        lappend tree_pins $pin "[$inst getName]/GCLK"
        lappend drivers "[$inst getName]/GCLK"
        lappend queue [list [[$inst findITerm GCLK] getNet] $parity $depth]
      } elseif {[regexp {^(BUF|HB)} $master_name] && $pin_name eq "A"} {
        incr buffer_count
        lappend tree_pins $pin "[$inst getName]/Y"
        lappend drivers "[$inst getName]/Y"
        lappend queue [list [[$inst findITerm Y] getNet] $parity [expr {$depth + 1}]]
      } elseif {[string match INV* $master_name] && $pin_name eq "A"} {
        incr buffer_count
        lappend tree_pins $pin "[$inst getName]/Y"
        lappend drivers "[$inst getName]/Y"
        lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $parity}] [expr {$depth + 1}]]
      } else {
        lappend unknown "$pin ($master_name)"
      }
    }
  }
  foreach sink $sinks {
    if {[lindex $sink 2] == 0} {
      incr unbuffered
    }
  }
  dict set networks $clock [dict create sinks $sinks tree_pins $tree_pins drivers $drivers port $port]
  set sram_count [llength [lsearch -all -index 3 $sinks sram]]
  puts "clock $clock: [llength $sinks] clock pins ($sram_count SRAM), $buffer_count buffers and inverters, $gate_count clock gates"

  if {[llength $unknown] > 0} {
    puts "FAIL clock $clock: the clock reaches [llength $unknown] pins that are neither a tree cell nor a clock pin, first [lindex $unknown 0]"
    incr failures
  }
  if {[llength $sinks] == 0} {
    puts "FAIL clock $clock: no register or SRAM clock pin is reached from port $port"
    exit 1
  }

  # a clock pin that no buffer feeds means that no tree has been built
  if {$unbuffered > 0} {
    puts "FAIL clock tree $clock: $unbuffered of [llength $sinks] clock pins are reached from port $port through no buffer, so no tree is built"
    incr failures
  } else {
    puts "PASS clock tree $clock: every clock pin is reached through a buffer"
  }
}

# parasitics: extracted on a routed layout, estimated from placement before routing
set root_net [[$block findBTerm [dict get $networks $limited_clock port]] getNet]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "parasitics: read from $::env(CLOCK_SPEF)"
} elseif {[$root_net getWire] ne "NULL"} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  puts "parasitics: extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, the layout is not routed"
}

# a clock net without parasitics, or with a part of them, would be timed as a shorter wire
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> bare_count partial_count]} {
  error "the parasitic annotation report cannot be read: $annotation"
}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> driver]} {
    dict set unannotated $driver 1
  }
}
if {[dict size $unannotated] != $bare_count + $partial_count} {
  error "the parasitic annotation report lists [dict size $unannotated] drivers, not $bare_count and $partial_count"
}
foreach clock [dict keys $networks] {
  set bare {}
  foreach driver [dict get $networks $clock drivers] {
    if {[dict exists $unannotated [string map {\\ ""} $driver]]} {
      lappend bare $driver
    }
  }
  if {[llength $bare] > 0} {
    puts "FAIL parasitics $clock: [llength $bare] clock nets lack parasitics, first the one driven by [lindex $bare 0]"
    incr failures
  } else {
    puts "PASS parasitics $clock: every net of the tree carries parasitics"
  }
}

# arrival of the active (rising) edge at a clock pin, late and early, from the source edge that reaches it
proc pin_arrival {pin clock parity corner} {
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    error "pin $pin is not in the timing graph"
  }
  set mark [expr {$parity ? "v" : "^"}]
  with_output_to_variable report [list report_arrival -scene $corner -digits 4 $sta_pin]
  set head "($clock $mark) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no $clock arrival at $pin in scene $corner: $report"
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] $parity]]
  return [list [expr {$late - $edge}] [expr {$early - $edge}]]
}

# greatest rising and falling slew at a pin
proc pin_slews {pin corner} {
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    error "pin $pin is not in the timing graph"
  }
  with_output_to_variable report [list report_slews -scenes $corner -digits 4 $sta_pin]
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+) v ([-0-9.]+):([-0-9.]+)} $report -> rise_min rise_max fall_min fall_max]} {
    error "no slew at $pin in scene $corner: $report"
  }
  return [dict create rise $rise_max fall $fall_max]
}

proc ps {value} {
  format %.1f [expr {$value * $::to_ps}]
}

# insertion delay and skew, from late arrivals with the constraints' derates
foreach corner $corners {
  foreach clock [concat $limited_clock $reported_clocks] {
    set latest ""
    set earliest ""
    set nominal 0.0
    set srams {}
    foreach sink [dict get $networks $clock sinks] {
      lassign $sink pin parity depth kind
      lassign [pin_arrival $pin $clock $parity $corner] late early
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late $pin]
      }
      if {$earliest eq "" || $late < [lindex $earliest 0]} {
        set earliest [list $late $pin]
      }
      set nominal [expr {max($nominal, ($late + $early) / 2)}]
      if {$kind eq "sram"} {
        lappend srams [list $pin $late [tcl::mathfunc::max {*}[dict values [pin_slews $pin $corner]]]]
      }
    }
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    puts "$mode $corner $clock: insertion [ps $insertion] ps at [lindex $latest 1] ([ps $nominal] ps without derates), earliest [ps [lindex $earliest 0]] ps at [lindex $earliest 1], skew [ps $skew] ps"
    foreach sram [lsort -index 0 $srams] {
      lassign $sram pin late slew
      puts "$mode $corner $clock: SRAM clock pin $pin arrival [ps $late] ps slew [ps $slew] ps"
    }

    if {$clock ne $limited_clock} {
      continue
    }
    if {$corner eq $insertion_corner} {
      set verdict [expr {[ps $insertion] <= $insertion_limit ? "PASS" : "FAIL"}]
      puts "$verdict insertion $clock $mode $corner: [ps $insertion] ps, limit $insertion_limit ps"
      incr failures [expr {$verdict eq "FAIL"}]
    }
    set verdict [expr {[ps $skew] <= $skew_limit ? "PASS" : "FAIL"}]
    puts "$verdict skew $clock $mode $corner: [ps $skew] ps, limit $skew_limit ps"
    incr failures [expr {$verdict eq "FAIL"}]
  }
}

# slew at every pin of each limited clock tree, at every corner
foreach clock [concat $limited_clock $reported_clocks] {
  if {![dict exists $slew_limits $clock]} {
    puts "clock slew $clock $mode: the constraints set no clock-path transition limit, so none is judged"
    continue
  }
  set limits [dict get $slew_limits $clock]
  set pins [concat [dict get $networks $clock tree_pins] [lmap sink [dict get $networks $clock sinks] {lindex $sink 0}]]
  foreach corner $corners {
    set worst ""
    set over 0
    foreach pin $pins {
      set slews [pin_slews $pin $corner]
      set pin_over 0
      dict for {edge limit} $limits {
        set slew [dict get $slews $edge]
        if {$worst eq "" || $slew - $limit > [lindex $worst 0]} {
          set worst [list [expr {$slew - $limit}] $pin $slew $limit]
        }
        if {$slew > $limit} {
          set pin_over 1
        }
      }
      incr over $pin_over
    }
    set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
    lassign $worst margin pin slew limit
    puts "$verdict clock slew $clock $mode $corner: $over of [llength $pins] tree pins over the limit, worst $pin at [ps $slew] ps against [ps $limit] ps"
    incr failures [expr {$verdict eq "FAIL"}]
  }
}

if {$failures > 0} {
  puts "clock report $mode: $failures rules failed"
  exit 1
}
puts "clock report $mode: every rule passed"
exit 0
