source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]

# ideal clocks: no tree yet, so the placer times against zero latency
global_placement -timing_driven -density $::env(PLACE_DENSITY)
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
