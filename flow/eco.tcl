set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
set dbu [$block getDefUnits]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# base state, for the change figures
set base_cells [dict create]
set base_status [dict create]
set base_nets [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  dict set base_status [$inst getName] [$inst getPlacementStatus]
}
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}

# register names that synthesis gives the changed RTL
set register_names [dict create]
set record [open $::env(ECO_REGISTERS)]
foreach line [split [read $record] \n] {
  lassign [split $line \t] source fate instance
  if {$fate eq "kept"} {
    dict set register_names $source [string map {[ \\[ ] \\]} $instance]
  }
}
close $record

proc register {name} {
  set inst [$::block findInst [dict get $::register_names $name]]
  if {$inst eq "NULL"} {
    error "register $name is not in the base database"
  }
  return $inst
}

proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre_of {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  }
  return other
}

# signal behind buffers and inverters, as {net inversions}
proc root_of {net} {
  set inversions 0
  while {1} {
    set iterm [driver_of $net]
    if {$iterm eq "NULL"} {
      return [list $net $inversions]
    }
    set inst [$iterm getInst]
    switch [kind $inst] {
      buffer {}
      inverter {set inversions [expr {1 - $inversions}]}
      default {return [list $net $inversions]}
    }
    set net [net_of $inst A]
  }
}

# a net that carries the root signal with the given inversion, nearest to a point; hold buffers
# are passed by, since they serve the scan links; an inverter is added where none exists
proc net_with_inversion {root inversion point name} {
  set best NULL
  set best_distance 0
  set frontier [list [list $root 0]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net parity
      if {$parity == $inversion} {
        set iterm [driver_of $net]
        if {$iterm ne "NULL"} {
          set here [location [$iterm getInst]]
        } else {
          set box [[lindex [$net getBTerms] 0] getBBox]
          set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {$best eq "NULL" || [distance $here $point] < $best_distance} {
          set best $net
          set best_distance [distance $here $point]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend next [list [net_of $inst Y] $parity]
        } elseif {[string match INV* $master]} {
          lappend next [list [net_of $inst Y] [expr {1 - $parity}]]
        }
      }
    }
    set frontier $next
  }
  if {$best ne "NULL"} {
    return $best
  }
  if {$inversion != 1} {
    error "no net carries [$root getName] uninverted"
  }
  return [add_cell INVx1 $name [list A $root] $point]
}

# new cells and nets; a new output net takes its cell's name with _out, because a netlist
# reader refuses a net and a cell of one name
set new_cells {}
set touched_nets [dict create]

proc add_cell {master name inputs point} {
  if {![string match *_ASAP7_* $master]} {
    set master ${master}_ASAP7_75t_L
  }
  set library_cell [$::db findMaster $master]
  if {$library_cell eq "NULL"} {
    error "no library cell $master"
  }
  set inst [odb::dbInst_create $::block $library_cell eco_$name]
  if {$inst eq "NULL"} {
    error "cell eco_$name exists already"
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    dict set ::touched_nets $net 1
  }
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [odb::dbNet_create $::block eco_${name}_out]
      $iterm connect $output
      dict set ::touched_nets $output 1
    }
  }
  place_near $inst $point
  lappend ::new_cells $inst
  return $output
}

proc place_near {inst point} {
  lassign $point x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched_nets $old 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched_nets $net 1
}

proc remove_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set ::touched_nets $net 1
    }
  }
  odb::dbInst_destroy $inst
}

# a load that only the scan shift uses, through buffers of a scan link
proc scan_only {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  if {[kind $inst] eq "other"} {
    return 0
  }
  set out [net_of $inst Y]
  foreach bterm [$out getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach load [$out getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# loads of a net other than its scan link; a buffer that carries the scan link as well as other
# loads (a hold buffer shared by both) is looked through, so that the link stays as it is
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [scan_only $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set link 0
    if {[kind $inst] eq "buffer"} {
      foreach load [[net_of $inst Y] getITerms] {
        if {[$load isInputSignal] && [scan_only $load]} {
          set link 1
        }
      }
    }
    if {$link} {
      lappend loads {*}[functional_loads [net_of $inst Y]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# clock: the port, and the clock gate if any, behind a clock net
proc clock_source {net} {
  set gate ""
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $gate]
    }
    set iterm [driver_of $net]
    if {$iterm eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [net_of $inst CLK]
    } else {
      set net [net_of $inst A]
    }
  }
}

# clock leaves with their source, driver place and sink count
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [net_of $inst CLK]
  if {![dict exists $leaves $net]} {
    dict set leaves $net [list [clock_source $net] [location [[driver_of $net] getInst]] 0]
  }
  dict set leaves $net [lreplace [dict get $leaves $net] 2 2 [expr {[lindex [dict get $leaves $net] 2] + 1}]]
}

# a new flop joins the leaf nearest to its place that the register beside it in the RTL is clocked
# from; a leaf takes no more sinks than the base gives any leaf of the same buffer
set leaf_limit [dict create]
dict for {net leaf} $leaves {
  set master [[[driver_of $net] getInst] getMaster]
  if {![dict exists $leaf_limit $master] || [dict get $leaf_limit $master] < [lindex $leaf 2]} {
    dict set leaf_limit $master [lindex $leaf 2]
  }
}

proc leaf_for {sibling point} {
  set source [dict get $::leaves [net_of $sibling CLK]]
  set best NULL
  foreach {net leaf} $::leaves {
    lassign $leaf leaf_source driver_point sinks
    if {$leaf_source ne [lindex $source 0]} {
      continue
    }
    if {$sinks >= [dict get $::leaf_limit [[[driver_of $net] getInst] getMaster]]} {
      continue
    }
    if {$best eq "NULL" || [distance $driver_point $point] < $best_distance} {
      set best $net
      set best_distance [distance $driver_point $point]
    }
  }
  if {$best eq "NULL"} {
    error "no clock leaf of [lindex $source 0] has room"
  }
  dict set ::leaves $best [lreplace [dict get $::leaves $best] 2 2 [expr {[lindex [dict get $::leaves $best] 2] + 1}]]
  return $best
}

# new registers are scan flops of the base's kind, storing their RTL value in true polarity
set new_flops {}
set scan_flop [$db findMaster SDFHx1_ASAP7_75t_L]

proc add_flop {name sibling point {clock ""}} {
  set inst_name [dict get $::register_names $name]
  if {[$::block findInst $inst_name] ne "NULL"} {
    error "register $name is in the base database already"
  }
  set inst [odb::dbInst_create $::block $::scan_flop $inst_name]
  if {$clock eq ""} {
    set clock [leaf_for $sibling $point]
  }
  [$inst findITerm CLK] connect $clock
  set output [odb::dbNet_create $::block eco_[string trim [regsub -all {[^A-Za-z0-9]+} [regsub -all {(^|\.)u_} $name {\1}] _] _]_n]
  [$inst findITerm QN] connect $output
  dict set ::touched_nets $output 1
  place_near $inst $point
  lappend ::new_cells $inst
  lappend ::new_flops $inst
  return $inst
}

proc connect_d {flop net} {
  reconnect [$flop findITerm D] $net
}

# every free site of the base is covered by fill, so the runs of fill cells in each row are the
# room for the new cells
set runs {}
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getOrient]]
}
dict for {y cells} $fill_by_row {
  set run {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x end orient
    if {[llength $run] && [lindex $run 2] == $x} {
      lset run 2 $end
    } else {
      if {[llength $run]} {
        lappend runs $run
      }
      set run [list $y $x $end $orient]
    }
  }
  lappend runs $run
}
puts "eco: [llength $runs] runs of fill"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
remove_fillers
global_route -start_incremental

# copy of a gate with some of its input signals exchanged, each in the polarity that the
# original takes; substitutions pair root nets
proc copy_gate {gate substitutions name point} {
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    lassign [root_of $net] root inversion
    foreach {from to} $substitutions {
      if {$root eq $from} {
        set net [net_with_inversion $to $inversion $point ${name}_input]
      }
    }
    lappend inputs [[$iterm getMTerm] getName] $net
  }
  return [add_cell [[$gate getMaster] getName] $name $inputs $point]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# registers feeding a net, through any logic
proc fanin_cells {net} {
  set cells [dict create]
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set iterm [driver_of $net]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $cells $inst] || [string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      dict set cells $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return $cells
}

set loop_point [centre_of [lmap color {0 1 2} {location [register u_dither.loop_residue\[$color\]\[0\]]}]]

# black-level enable in CTRL, as bit 0 is loaded
set comp_en [register u_apb_regs.reg_comp_en]
set black_en [add_flop u_apb_regs.reg_black_en $comp_en [location $comp_en]]
set write_data [list [port_net apb_pwdata\[0\]] [port_net apb_pwdata\[3\]]]
connect_d $black_en [copy_gate [[driver_of [net_of $comp_en D]] getInst] \
  [list [net_of $comp_en QN] [net_of $black_en QN] {*}$write_data] black_en_load [location $comp_en]]

# read back at bit 3: the CTRL select is the term that pairs with bit 0's register in bit 0's read
# the term can sit behind buffers and inverter pairs
set read_term NULL
set read_parity 0
set read_cone [fanin_cells [net_of [register u_apb_regs.apb_prdata\[0\]] D]]
set frontier [list [list [net_of $comp_en QN] 0]]
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![dict exists $read_cone [$iterm getInst]]} {
        continue
      }
      set inst [$iterm getInst]
      switch [kind $inst] {
        buffer {lappend next [list [net_of $inst Y] $parity]}
        inverter {lappend next [list [net_of $inst Y] [expr {1 - $parity}]]}
        default {
          set read_term $iterm
          set read_parity $parity
        }
      }
    }
  }
  set frontier $next
}
if {$read_term eq "NULL" || $read_parity != 0} {
  error "bit 0 of CTRL is not read back through its register's output, uninverted"
}
set group [string index [[$read_term getMTerm] getName] 0]
set partners {}
foreach iterm [[$read_term getInst] getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {$iterm ne $read_term && [$iterm isInputSignal] && [string index $pin 0] eq $group} {
    lappend partners $iterm
  }
}
if {[llength $partners] != 1 || ![string match O* [[[$read_term getInst] getMaster] getName]]} {
  error "bit 0 of CTRL is read through [[[$read_term getInst] getMaster] getName], not an OR term of two"
}
set control_select_n [[lindex $partners 0] getNet]

# bit 3 of the read data gains black_en & select, outside the read register's reset clause
# (apb_rst & ~apb_psel); the register takes the complement of its old data in an OAI21
set prdata3 [register u_apb_regs.apb_prdata\[3\]]
set read_point [location $prdata3]
lassign [root_of [net_of $prdata3 D]] read_root read_inversion
set read_data_n [net_with_inversion $read_root [expr {1 - $read_inversion}] $read_point read_data_n]
set select [lindex [root_of [port_net apb_psel]] 0]
set read_reset [add_cell NOR2x1 black_en_read_reset [list A [net_of [register apb_reset_pipe\[1\]] QN] \
  B [net_with_inversion $select 0 $read_point apb_psel]] $read_point]
set read_term_n [add_cell OR2x2 black_en_read_select [list A $control_select_n B [net_of $black_en QN]] $read_point]
connect_d $prdata3 [add_cell OAI21x1 black_en_read \
  [list A1 $read_term_n A2 $read_reset B $read_data_n] $read_point]

# shadow, on the leaf of the control gate nearest the loop, loaded as CTRL bit 0's shadow
set comp_shadow [register u_cfg_xfer.cfg_comp_en]
set shadow_clock [leaf_for $comp_shadow $loop_point]
set leaf_point [lindex [dict get $leaves $shadow_clock] 1]
set shadow [add_flop u_cfg_xfer.cfg_black_en $comp_shadow $leaf_point $shadow_clock]
connect_d $shadow [copy_gate [[driver_of [net_of $comp_shadow D]] getInst] \
  [list [net_of $comp_en QN] [net_of $black_en QN]] black_en_shadow_load $leaf_point]
set enable_n [net_of $shadow QN]

# black flags: the AND of a pixel's 36 inverted input flop outputs, in gates of up to five
# inputs taken in order of place, then carried with the pair to stage 4
proc and_tree {name nets} {
  set items [lmap net $nets {list $net [location [[driver_of $net] getInst]]}]
  set level 0
  while {[llength $items] > 1} {
    set items [lsort -integer -index {1 0} $items]
    set next {}
    for {set first 0} {$first < [llength $items]} {incr first 5} {
      set group [lrange $items $first [expr {$first + 4}]]
      if {[llength $group] == 1 && [llength $items] > 5} {
        lappend next [lindex $group 0]
        continue
      }
      set inputs {}
      foreach item $group pin {A B C D E} {
        if {$item ne ""} {
          lappend inputs $pin [lindex $item 0]
        }
      }
      set point [centre_of [lmap item $group {lindex $item 1}]]
      set size [llength $group]
      set master [expr {$size == 2 ? "AND2x2" : "AND${size}x1"}]
      set net [add_cell $master ${name}_${level}_[expr {$first / 5}] $inputs $point]
      lappend next [list $net $point]
    }
    set items $next
    incr level
  }
  return [lindex $items 0]
}

set line_flag [register u_dither.first3]
foreach pixel {0 1} {
  set codes_n {}
  for {set bit 0} {$bit < 36} {incr bit} {
    lappend codes_n [net_of [register u_input.in_pix${pixel}\[$bit\]] QN]
  }
  if {[dict exists $register_names u_input.in_pix${pixel}\[36\]]} {
    error "pixel $pixel has more than 36 input code bits"
  }
  lassign [and_tree black${pixel} $codes_n] black tree_point
  set stage2_point $tree_point
  set stage4_point $loop_point
  set stage3_point [centre_of [list $stage2_point $stage4_point]]
  set previous NULL
  foreach stage {2 3 4} {
    set flop [add_flop u_dither.black${pixel}_stage$stage $line_flag [set stage${stage}_point]]
    if {$previous eq "NULL"} {
      connect_d $flop $black
    } else {
      connect_d $flop [add_cell INVx1 black${pixel}_stage$stage [list A [net_of $previous QN]] [set stage${stage}_point]]
    }
    set previous $flop
  }
  set black_n($pixel) [net_of $previous QN]
}

# net before any buffers that drive it
proc unbuffered {net} {
  while {1} {
    set iterm [driver_of $net]
    if {$iterm eq "NULL" || [kind [$iterm getInst]] ne "buffer"} {
      return $net
    }
    set net [net_of [$iterm getInst] A]
  }
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# the clear gates at the D pins of the loop register: AND2 gates take the keep term
# (neither reset nor line start), NOR2 gates its complement; each kind shares that net
set clear_gates [dict create]
foreach color {0 1 2} {
  foreach bit {0 1 2 3} {
    set gate [[driver_of [net_of [register u_dither.loop_residue\[$color\]\[$bit\]] D]] getInst]
    set type [regsub {x[0-9p]+_ASAP7.*$} [[$gate getMaster] getName] ""]
    if {$type ni {AND2 NOR2}} {
      error "loop_residue\[$color\]\[$bit\] is cleared by [[$gate getMaster] getName], expected AND2 or NOR2"
    }
    dict lappend clear_gates $type $gate
  }
}
foreach {type gates} $clear_gates {
  set shared [input_nets [lindex $gates 0]]
  foreach gate $gates {
    set shared [lmap net $shared {expr {$net in [input_nets $gate] ? $net : [continue]}}]
  }
  if {[llength $gates] < 2 || [llength $shared] != 1} {
    error "the $type clear gates of the loop register share no single keep net"
  }
  set keep_net($type) [lindex $shared 0]
}
foreach type {AND2 NOR2} other {NOR2 AND2} {
  if {![info exists keep_net($type)]} {
    lassign [root_of $keep_net($other)] root root_inversion
    set keep_net($type) [net_with_inversion $root [expr {$root_inversion ^ 1}] $loop_point keep_$type]
  }
}

# loop per color; with names of the RTL, per pixel p of the pair:
#   clear_p = black_en & (black_p | full_p | near_p & carry_p)
#   clear0 zeroes pixel 0's residue, so sum1 becomes base1 and the select is made after the adder
#   loop_pass holds ~clear1 and masks loop_residue where it is used again
foreach color {0 1 2} {
  set residue0 [register u_dither.loop_residue\[$color\]\[0\]]
  set color_point [centre_of [lmap bit {0 1 2 3} {location [register u_dither.loop_residue\[$color\]\[$bit\]]}]]
  set pass [add_flop u_dither.loop_pass\[$color\] $residue0 $color_point [net_of $residue0 CLK]]
  set pass_n [net_of $pass QN]

  # mask of the residue for the next pair and the line buffer
  foreach bit {0 1 2 3} {
    set flop [register u_dither.loop_residue\[$color\]\[$bit\]]
    set residue_n [net_of $flop QN]
    set users [functional_loads $residue_n]
    set left_n [add_cell OR2x2 left_residue_n_${color}_$bit [list A $residue_n B $pass_n] [location $flop]]
    foreach iterm $users {
      reconnect $iterm $left_n
    }
  }

  # pixel 0 test
  set full0_n [net_of [register u_dither.full0_stage4\[$color\]] QN]
  set near0_n [net_of [register u_dither.near0_stage4\[$color\]] QN]
  set carry0 [unbuffered [net_of [register u_dither.carry0_stage5\[$color\]] D]]
  set enable_near0 [add_cell NOR2x1 enable_near0_$color [list A $enable_n B $near0_n] $color_point]
  set enable_black_full0 [add_cell AOI21x1 enable_black_full0_$color \
    [list A1 $black_n(0) A2 $full0_n B $enable_n] $color_point]
  set clear0_n [add_cell AOI21x1 clear0_n_$color [list A1 $enable_near0 A2 $carry0 B $enable_black_full0] $color_point]
  set clear0 [add_cell INVx1 clear0_$color [list A $clear0_n] $color_point]

  foreach bit {0 1 2 3} {
    set flop [register u_dither.first_residue\[$color\]\[$bit\]]
    connect_d $flop [add_cell AND2x2 first_residue_${color}_$bit [list A [net_of $flop D] B $clear0_n] [location $flop]]
  }

  # pixel 1 sum: base1 where pixel 0 clears, the adder's sum elsewhere
  set carry1_flop [register u_dither.carry1_stage5\[$color\]]
  set carry1 [unbuffered [net_of $carry1_flop D]]
  set top_n [net_of [register u_dither.base1\[$color\]\[8\]] QN]
  set clear0_top [add_cell NOR2x1 clear0_base1_8_$color [list A $clear0_n B $top_n] $color_point]
  connect_d $carry1_flop [add_cell AO21x1 carry1_$color [list A1 $carry1 A2 $clear0_n B $clear0_top] [location $carry1_flop]]

  foreach bit {0 1 2 3} {
    set flop [register u_dither.loop_residue\[$color\]\[$bit\]]
    set gate [[driver_of [net_of $flop D]] getInst]
    set base_n [net_of [register u_dither.base1\[$color\]\[[expr {$bit + 4}]\]] QN]
    set type [regsub {x[0-9p]+_ASAP7.*$} [[$gate getMaster] getName] ""]
    set sum [lmap net [input_nets $gate] {expr {$net eq $keep_net($type) ? [continue] : $net}}]
    if {$type eq "AND2"} {
      set clear0_base [add_cell NOR2x1 clear0_base1_${color}_$bit [list A $clear0_n B $base_n] [location $flop]]
      set next [add_cell AO32x1 loop_residue_${color}_$bit [list A1 $sum A2 $keep_net(AND2) A3 $clear0_n \
        B1 $clear0_base B2 $keep_net(AND2)] [location $flop]]
    } else {
      set next [add_cell AOI221x1 loop_residue_${color}_$bit [list A1 $clear0_n A2 $sum B1 $clear0 B2 $base_n \
        C $keep_net(NOR2)] [location $flop]]
    }
    connect_d $flop $next
  }

  # pixel 1 test into loop_pass, one gate behind the late carry
  set full1_n [net_of [register u_dither.full1_stage4\[$color\]] QN]
  set near1_n [net_of [register u_dither.near1_stage4\[$color\]] QN]
  set enable_near1 [add_cell NOR2x1 enable_near1_$color [list A $enable_n B $near1_n] $color_point]
  set enable_black_full1 [add_cell AOI21x1 enable_black_full1_$color \
    [list A1 $black_n(1) A2 $full1_n B $enable_n] $color_point]
  set late_term [add_cell AND2x2 clear1_late_$color [list A $enable_near1 B $clear0_n] $color_point]
  set early_term [add_cell AO21x1 clear1_early_$color \
    [list A1 $enable_near1 A2 $clear0_top B $enable_black_full1] $color_point]
  connect_d $pass [add_cell AOI21x1 pass_$color [list A1 $late_term A2 $carry1 B $early_term] [location $pass]]
}

# gates left without loads by the change
set swept 0
set pending [dict keys $touched_nets]
while {[llength $pending]} {
  set next {}
  foreach net $pending {
    if {[llength [$net getBTerms]]} {
      continue
    }
    set iterm [driver_of $net]
    if {$iterm eq "NULL" || [llength [$net getITerms]] > 1} {
      continue
    }
    set inst [$iterm getInst]
    if {[kind $inst] eq "other" && ![regexp {^(AND|NAND|OR|NOR|AO|OA|XOR|XNOR|MAJ|FA|HA)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend next {*}[input_nets $inst]
    remove_cell $inst
    odb::dbNet_destroy $net
    dict unset touched_nets $net
    incr swept
  }
  set pending $next
}
puts "eco: [llength $new_cells] cells added by the change, $swept left without loads and removed"

# scan: follow each chain from its scan_in pin; a link is the load on a flop's QN net that
# leads, through any buffers, to the next SI or to the scan_out pin
proc scan_step {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [kind $inst] eq "other"} {
      continue
    }
    set out [net_of $inst Y]
    foreach bterm [$out getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list $iterm port]
      }
    }
    set step [scan_step $out]
    if {[llength $step]} {
      return [list $iterm [lindex $step 1]]
    }
  }
  return {}
}

proc trace_chains {} {
  set chains {}
  for {set index 0} {[$::block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [port_net "scan_in\[$index\]"]
    set links {}
    while {1} {
      set step [scan_step $net]
      if {![llength $step]} {
        error "scan chain $index breaks at net [$net getName]"
      }
      lassign $step tail next
      lappend links [list $net $tail $next]
      if {$next eq "port"} {
        break
      }
      set net [net_of $next QN]
    }
    lappend chains $index $links
  }
  return $chains
}

proc chain_lists {chains} {
  set lists {}
  foreach {index links} $chains {
    lappend lists $index [lmap link [lrange $links 0 end-1] {[lindex $link 2] getName}]
  }
  return $lists
}

# the traced chains must be the base's own list, which the scan shift check reads
set base_list [dict create]
set report [open [file dirname $::env(LAYOUT_INPUT)]/scan_chains.txt]
foreach line [split [read $report] \n] {
  if {[regexp {^chain (\d+) } $line -> index]} {
    dict set base_list $index {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend base_list $index $name
  }
}
close $report

# each new flop goes into the link of a chain of its clock that adds the least wire, between two
# flops whose link carries nothing but the scan shift, so that no chain gains a new end
set chains [trace_chains]
if {[chain_lists $chains] ne $base_list} {
  error "the chains traced in the base database differ from its chain list"
}
set scan_enables {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $new_flops} {
    lappend scan_enables [list [location $inst] [net_of $inst SE]]
  }
}
foreach flop $new_flops {
  set clock [lindex [dict get $leaves [net_of $flop CLK]] 0 0]
  set point [location $flop]
  set best {}
  foreach {index links} $chains {
    set previous ""
    foreach link $links {
      lassign $link net tail next
      if {$previous ne "" && $next ne "port" && [scan_only $tail]
          && [lindex [dict get $leaves [net_of $next CLK]] 0 0] eq $clock} {
        set detour [expr {[distance [location $previous] $point] + [distance $point [location $next]]
          - [distance [location $previous] [location $next]]}]
        if {![llength $best] || $detour < [lindex $best 0]} {
          set best [list $detour $index $net $tail $previous $next]
        }
      }
      set previous [expr {$next eq "port" ? "" : $next}]
    }
  }
  if {![llength $best]} {
    error "no chain of $clock takes [$flop getName]"
  }
  lassign $best detour index net tail previous next
  reconnect [$flop findITerm SI] $net
  reconnect $tail [net_of $flop QN]
  set nearest [lindex [lsort -integer -index 0 [lmap item $scan_enables {list [distance [lindex $item 0] $point] [lindex $item 1]}]] 0 1]
  reconnect [$flop findITerm SE] $nearest
  puts [format "eco: %s on chain %d between %s and %s, %.1f um more wire" [$flop getName] $index \
    [$previous getName] [$next getName] [expr {double($detour) / $dbu}]]
  set chains [trace_chains]
}

# placement: each new cell takes the free sites at the east end of the run of fill nearest to
# where its pins are, next to the new cells already there; the base's fill west of them then
# comes back as it was, since fill is laid from the west end of a gap and takes the threshold
# voltage of the cell west of it, and only the gap's east end takes new fill cells
set run_cells [dict create]
set run_rows [dict create]
for {set index 0} {$index < [llength $runs]} {incr index} {
  dict lappend run_rows [lindex $runs $index 0] $index
  dict set run_cells $index {}
}
set row_ys [lsort -integer [dict keys $run_rows]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# a run that holds no new cell yet, and each fill cell that a place adds, cost this much
# distance more
set new_run_cost [expr {3 * $dbu}]
set fill_cell_cost [expr {2 * $dbu}]

# new fill cells in a gap of so many sites: the base's decap cells of 22 sites come back in
# place from its west end, and filler placement closes the rest with the largest cells first
proc fill_count {sites} {
  set count 0
  foreach width {14 10 6 4 2 1} {
    incr count [expr {$sites / $width}]
    set sites [expr {$sites % $width}]
  }
  return $count
}

proc run_used {index} {
  set used 0
  foreach inst [dict get $::run_cells $index] {
    incr used [[$inst getMaster] getWidth]
  }
  return $used
}

proc pin_centre {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend points [location [$other getInst]]
      }
    }
  }
  if {![llength $points]} {
    return [location $inst]
  }
  return [centre_of $points]
}

proc pack_cells {cells} {
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    lassign [location $inst] x y
    set best {}
    foreach row_y $::row_ys {
      set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
      if {[llength $best] && $dy >= [lindex $best 0]} {
        continue
      }
      foreach index [dict get $::run_rows $row_y] {
        lassign [lindex $::runs $index] run_y start end
        set used [run_used $index]
        if {$end - $start - $used < $width} {
          continue
        }
        set gap [expr {($end - $start - $used) / $::site_width}]
        set fill [expr {[fill_count [expr {($gap - $width / $::site_width) % 22}]] - ($used ? [fill_count [expr {$gap % 22}]] : 0)}]
        set cost [expr {$dy + abs($end - $used - $width / 2 - $x) + ($used ? 0 : $::new_run_cost) + $fill * $::fill_cell_cost}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $index]
        }
      }
    }
    if {![llength $best]} {
      error "no room for [$inst getName]"
    }
    set index [lindex $best 1]
    lassign [lindex $::runs $index] run_y start end orient
    $inst setOrient $orient
    $inst setLocation [expr {$end - [run_used $index] - $width}] $run_y
    $inst setPlacementStatus PLACED
    dict lappend ::run_cells $index $inst
  }
}

# base cells are locked while the new ones are legalized, and take their status back after
proc legalize {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $::base_status [$inst getName]]
    }
  }
}

# gates go to the centre of their pins, flops stay by their clock leaves
foreach pass {1 2 3} {
  foreach inst $new_cells {
    if {$inst ni $new_flops} {
      place_near $inst [pin_centre $inst]
    }
  }
}
set packed $new_cells
pack_cells $new_cells
legalize

proc destroy_wires {} {
  foreach net [$::block getNets] {
    if {[dict exists $::touched_nets $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires
global_route -end_incremental

# timing repair on the new and changed nets and cells alone; everything else is held
proc hold_base {flag} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::base_status [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $::touched_nets $net]} {
      $net setDoNotTouch $flag
    }
  }
}

hold_base 1
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
source [file dirname [info script]]/modes.tcl
estimate_parasitics -global_routing
repair_hold
hold_base 0

# cells of the repair take their places in the runs the same way
global_route -start_incremental
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $base_status [$inst getName]] && $inst ni $packed} {
    lappend repaired $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched_nets [$iterm getNet] 1
      }
    }
  }
}
puts "eco: [llength $repaired] cells added by repair"

# repair cells and their new nets take the change's prefix
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && ![dict exists $base_nets [$net getName]]} {
      $net rename eco_[$net getName]
    }
  }
  $inst rename eco_[$inst getName]
}
pack_cells $repaired
legalize
destroy_wires
global_route -end_incremental

estimate_parasitics -global_routing
report_scenes eco

# fill, then the detailed route of the changed nets
filler_placement [split $::env(FILL_CELLS)]
check_placement -verbose
global_connect
detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1
global_connect
set report [open $layout_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco: $violations routing violations left"

# change against the base, fill included
set counts [dict create added 0 added_fill 0 removed 0 removed_fill 0 resized 0 moved 0]
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  set fill [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
  if {![dict exists $base_cells $name]} {
    dict incr counts added
    dict incr counts added_fill $fill
    continue
  }
  lassign [dict get $base_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
  }
  if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    dict incr counts moved
  }
}
dict for {name cell} $base_cells {
  if {![dict exists $present $name]} {
    dict incr counts removed
    dict incr counts removed_fill [regexp {^(DECAP|FILLER)} [lindex $cell 0]]
  }
}
dict with counts {
  puts "eco: cells added $added (fill $added_fill), removed $removed (fill $removed_fill), resized $resized, moved $moved"
  puts "eco: added and moved [expr {$added + $moved}]"
}

# chain list for the scan shift check
set report [open $layout_dir/scan_chains.txt w]
puts $report "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out"
puts $report "# every SDFH inverts: QN drives the next SI"
foreach {index links} [trace_chains] {
  set flops [lmap link [lrange $links 0 end-1] {lindex $link 2}]
  set clock [lindex [dict get $leaves [net_of [lindex $flops 0] CLK]] 0 0]
  puts $report "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
}
close $report

write_def $layout_dir/8_route.def
write_db $layout_dir/route.odb
