source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

# dither unit: its registers and the logic cones into them
set sequential_masters {^(DFF|SDF|ICG|DHL|DLL|fakeram)}
set dither_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match u_dither.* [$inst getName]]} {
    dict set dither_cells [$inst getName] $inst
  }
}
set frontier [dict values $dither_cells]
while {$frontier ne ""} {
  set inst [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      if {[$driver isOutputSignal] && ![dict exists $dither_cells [$source getName]]
          && ![regexp $sequential_masters [[$source getMaster] getName]]} {
        dict set dither_cells [$source getName] $source
        lappend frontier $source
      }
    }
  }
}
puts "place: [dict size $dither_cells] dither cells padded by $::env(DITHER_PADDING) sites in global placement"

# the dither unit is spread by padding its cells in global placement only, so that the
# legalizer leaves whole free sites beside the diffusion loop for the black-level ECO
dict for {name inst} $dither_cells {
  dpl::set_padding_inst $inst $::env(DITHER_PADDING) $::env(DITHER_PADDING)
}

# ideal clocks: no tree yet, so the placer times against zero latency
global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach name [dict keys $dither_cells] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dpl::set_padding_inst $inst 0 0
  }
}
write_def $layout_dir/4_global_place.def

source [file dirname [info script]]/scan_stitch.tcl
write_def $layout_dir/5_scan_stitch.def

# scan_en is held at 0 in the functional constraints, so its tree needs -case_ports
estimate_parasitics -placement
repair_design -case_ports

# scan_en must reach the flops through a tree
set largest_fanout 0
set tree_nets [list [$block findNet scan_en]]
while {$tree_nets ne ""} {
  set net [lindex $tree_nets 0]
  set tree_nets [lrange $tree_nets 1 end]
  set largest_fanout [expr {max($largest_fanout, [$net getITermCount])}]
  foreach iterm [$net getITerms] {
    if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend tree_nets [$output getNet]
        }
      }
    }
  }
}
puts "scan: scan_en tree drives at most $largest_fanout pins from one net"
if {$largest_fanout > 64} {
  error "scan_en has no buffer tree"
}

detailed_placement
check_placement -verbose

# every cell on both supplies, repair buffers included
global_connect
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "$unpowered supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_def $layout_dir/6_place.def
write_verilog $layout_dir/6_place.v
write_db $layout_dir/place.odb

# setup at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end
report_failing_paths -format tsv -slack_max 50 -file $layout_dir/place_failing_paths.tsv

# worst path into each unit, for the RTL
set paths [open $layout_dir/place_failing_paths.tsv]
set header [split [gets $paths] "\t"]
set worst [dict create]
while {[gets $paths line] >= 0} {
  set row [dict create {*}[concat {*}[lmap key $header value [split $line "\t"] {list $key $value}]]]
  set end [dict get $row end]
  set unit [expr {[string first . $end] > 0 ? [lindex [split $end .] 0] : "top"}]
  if {![dict exists $worst $unit] || [dict get $row slack] < [dict get $worst $unit slack]} {
    dict set worst $unit $row
  }
}
close $paths
puts [format "%-16s %9s %6s %8s  %s" unit slack_ps gates distance "start -> end"]
dict for {unit row} $worst {
  puts [format "%-16s %9.1f %6s %8s  %s -> %s" $unit [dict get $row slack] [dict get $row gates] \
    [dict get $row distance] [dict get $row start] [dict get $row end]]
}
