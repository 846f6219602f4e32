set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# the net that drives an input pin, or the port when it is one
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell [$iterm getInst]]
    }
  }
  return [list none ""]
}

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind eq "none"} {
      error "clock net [$net getName] has no driver"
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$driver getName] ($master_name)"
    }
  }
  error "clock net [$net getName] is too deep"
}

set clock_of [dict create]
set domains [dict create]
foreach inst $scan_flops {
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  dict set clock_of $inst $clock
  dict lappend domains $clock $inst
}

# a synchronizer's first stage takes its data from a flop of the other clock
proc crosses_clocks {inst clock_of} {
  set clock [dict get $clock_of $inst]
  set frontier [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      lassign [driver_of $net] kind driver
      if {$kind ne "cell"} {
        continue
      }
      if {[dict exists $clock_of $driver]} {
        if {[dict get $clock_of $driver] ne $clock} {
          return 1
        }
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# chains per clock: the share that gives the shortest longest chain
set chain_total $::env(SCAN_CHAINS)
set clocks [lsort [dict keys $domains]]
if {[llength $clocks] != 2} {
  error "scan flops on clocks $clocks, expected pix_clk and pclk"
}
lassign $clocks clock_a clock_b
set count_a [llength [dict get $domains $clock_a]]
set count_b [llength [dict get $domains $clock_b]]
set best_length 0
for {set chains_a 1} {$chains_a < $chain_total} {incr chains_a} {
  set chains_b [expr {$chain_total - $chains_a}]
  set longest [expr {max(($count_a + $chains_a - 1) / $chains_a, ($count_b + $chains_b - 1) / $chains_b)}]
  if {$best_length == 0 || $longest < $best_length} {
    set best_length $longest
    set chain_count [dict create $clock_a $chains_a $clock_b $chains_b]
  }
}
if {$best_length > $::env(SCAN_MAX_LENGTH)} {
  error "[llength $scan_flops] scan flops need chains of $best_length, more than $::env(SCAN_MAX_LENGTH)"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# each chain takes a strip of the die by x, runs north along its west half and back south
# along its east half, so that both ends lie near the scan pins on the south edge
set chains {}
foreach clock $clocks {
  set by_x {}
  foreach inst [dict get $domains $clock] {
    lappend by_x [list $inst {*}[centre $inst]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set count [llength $by_x]
  set strips [dict get $chain_count $clock]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set members [lrange $by_x $first $last]
    set half [expr {[llength $members] / 2}]
    set north [lsort -integer -increasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $members $half end]]
    set order {}
    foreach item [concat $north $south] {
      lappend order [lindex $item 0]
    }

    # no chain ends on the first stage of a synchronizer
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [crosses_clocks [lindex $order $end] $clock_of]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    }
    if {[crosses_clocks [lindex $order end] $clock_of]} {
      error "every flop of a $clock chain takes data from the other clock"
    }
    lappend chains [list $clock [lindex [centre [lindex $order 0]] 0] $order]
  }
}

# the pin pairs along the south edge go to the chains from west to east
set pairs {}
for {set index 0} {$index < $chain_total} {incr index} {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  lappend pairs [list $index [$box xMin]]
}
set pairs [lsort -integer -index 1 $pairs]
set chains [lsort -integer -index 1 $chains]

# the logic drives scan_out with a constant: remove the tie and what served only it
proc remove_driver {net} {
  while {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {[llength $inputs] != 1} {
      return
    }
    set net [lindex $inputs 0]
  }
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set report [open $layout_dir/scan_chains.txt w]
puts $report "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out"
puts $report "# every SDFH inverts: QN drives the next SI"
foreach chain $chains pair $pairs {
  lassign $chain clock start_x order
  set index [lindex $pair 0]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN]]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_driver $old
  }
  set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
  if {$out_net eq "NULL"} {
    error "scan_out\[$index\] is still driven by the logic"
  }
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[centre [lindex $order end]]
  $buffer setPlacementStatus PLACED

  puts $report "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan: chain $index on $clock, [llength $order] flops, first [[lindex $order 0] getName], last [[lindex $order end] getName]"
}
close $report
global_connect
