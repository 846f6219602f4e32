# every flop becomes its scan twin; only the reset synchronizers keep their asynchronous flops
set scan_enable [$block findNet scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DH|DL)} $master_name]} {
    continue
  }
  set scan_name [scan_master_name $master_name]
  if {$scan_name eq ""} {
    if {[string match DFFASR* $master_name] && [regexp {(^|[./])u_\w*reset\w*_sync[./]} [$inst getName]]} {
      lappend kept [$inst getName]
      continue
    }
    error "flop [$inst getName] ($master_name) has no scan twin"
  }

  # the scan flop has two more pins, so the instance is made anew under the same name; this
  # session then drops the constraints that name it, and placement reads them afresh
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    lappend nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_name] $name]
  foreach {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to scan flops, [llength $kept] reset synchronizer flops kept"
foreach name $kept {
  puts "scan: kept $name"
}
