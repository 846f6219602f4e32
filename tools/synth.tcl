# gatesyn tools/synth.tcl -top T -out DIR -sdc FILE -threads N [-stages DIR] SOURCES..

set options [dict create -top quire_irc -out build/synth -sdc "" -threads 4 -stages ""]
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    if {[dict exists $options $word]} {
        incr i
        dict set options $word [lindex $argv $i]
    } else {
        lappend sources $word
    }
}
set top [dict get $options -top]
set out [dict get $options -out]
if {![llength $sources]} { error "synth.tcl: no sources given" }
if {[dict get $options -sdc] eq ""} { error "synth.tcl: no constraints given" }
file mkdir $out

set_thread_count [dict get $options -threads]

# slow corner libraries, standard cells before the macros so that times stay in ps
# RVT is read only for the clock gate that the RTL instantiates and the port driver
# that the constraints name
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries {}
foreach {vt groups} {LVT {INVBUF SIMPLE AO OA SEQ} SLVT {INVBUF SIMPLE AO OA SEQ} RVT {INVBUF SEQ}} {
    foreach group $groups {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} { error "synth.tcl: expected one $group $vt SS library, found [llength $found]" }
        lappend libraries [lindex $found 0]
    }
}
set macros {fakeram7_64x28 fakeram_256x64 fakeram_256x128}
foreach macro $macros {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
read_liberty $libraries

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# cells kept out of the netlist
# RVT cells are as large as LVT ones and slower, so mapping to them saves no area.
# Weak xp cells are barred as the platform bars them, and latches, scan cells and clock
# gates are left to the RTL and the layout.
# Only flops with an SDFH twin are allowed, because the layout swaps DFFHQN for SDFH.
# DFFASRHQNx1 stays for the reset synchronizers, the only flops with an asynchronous clear.
set_dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7* *xp*_ASAP7*
    DHL* DLL*
    SDF* ICG*
    DFFHQx4_ASAP7* DFFLQ*
}

# register names and polarity stay as the RTL has them for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $sources
link_design $top

# instantiated clock gates stay even where an enable is constant
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

set stages [dict get $options -stages]
if {$stages ne ""} {
    synthesize -stages $stages
} else {
    synthesize
}

write_netlist -flat $out/$top.v
write_register_record -flat $out/$top.registers.tsv

report_results > $out/$top.results.rpt
report_cell_usage -flat > $out/$top.usage.rpt
report_design_area > $out/$top.area.rpt
report_checks -path_count 20 > $out/$top.paths.rpt
report_check_types -violators > $out/$top.drv.rpt

# cell classes and threshold voltage mix
set counts [dict create total 0 buffer 0 inverter 0 tie 0 register 0 clock_gate 0 macro 0 LVT 0 SLVT 0 RVT 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts total
    set area [expr {$area + [get_property $cell area]}]
    if {$master in $macros} {
        dict incr counts macro
        continue
    }
    if {[get_property $cell is_buffer]} {
        dict incr counts buffer
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverter
    }
    if {[string match TIE* $master]} { dict incr counts tie }
    if {[regexp {^(DFF|SDF)} $master]} { dict incr counts register }
    if {[string match ICG* $master]} { dict incr counts clock_gate }
    switch -glob -- $master {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        default { error "synth.tcl: no threshold flavour in $master" }
    }
}
set standard [expr {[dict get $counts total] - [dict get $counts macro]}]
set logic [expr {$standard - [dict get $counts buffer] - [dict get $counts tie]}]
set report [open $out/$top.cells.rpt w]
puts $report [format "%-22s %10s" cells_total [dict get $counts total]]
puts $report [format "%-22s %10s" macros [dict get $counts macro]]
puts $report [format "%-22s %10s" standard_cells $standard]
puts $report [format "%-22s %10s" logic_cells $logic]
foreach key {buffer inverter tie register clock_gate LVT RVT SLVT} {
    puts $report [format "%-22s %10s" $key [dict get $counts $key]]
}
puts $report [format "%-22s %10.1f" slvt_share_pct [expr {100.0 * [dict get $counts SLVT] / max(1, $standard)}]]
puts $report [format "%-22s %10.2f" area_um2 $area]
puts $report [format "%-22s %10.4f" worst_slack [worst_slack -max]]
puts $report [format "%-22s %10.4f" total_negative_slack [total_negative_slack -max]]
close $report

# worst path into each unit
set units [lsort -unique [lmap cell [get_cells *] {
    if {![regexp {^(u_[A-Za-z0-9_]+)\.} [get_full_name $cell] -> unit]} continue
    set unit
}]]
close [open $out/$top.units.rpt w]
foreach unit $units {
    set registers [get_cells -quiet -filter "ref_name =~ DFF*" $unit.*]
    if {[llength $registers]} { report_checks -to $registers -format end >> $out/$top.units.rpt }
}
