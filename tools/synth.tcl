lassign $argv top out sdc
set params {}
set boxes {}
set box_libs {}
set files {}
set clock_gate {}
set gate_bits {}
set gate_scope all
set rest [lrange $argv 3 end]
while {[llength $rest]} {
    set rest [lassign $rest word]
    switch -- $word {
        -param { set rest [lassign $rest value]; lappend params $value }
        -box { set rest [lassign $rest value]; lappend boxes $value }
        -lib { set rest [lassign $rest value]; lappend box_libs $value }
        -clock_gate { set rest [lassign $rest clock_gate] }
        -gate_bits { set rest [lassign $rest gate_bits] }
        -gate_scope { set rest [lassign $rest gate_scope] }
        default { lappend files $word }
    }
}
file mkdir $out
set platform $::env(PLATFORM_DIR)
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# slow corner libraries
# The first file sets the units (ps, fF), so the macros' views in ns come last.
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib $box_libs {
    read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Weak x1p and xp cells crowd the pins, as in the kit's own flow. DFFHQx4,
# DFFLQx4 and the set/reset flop have no scan twin, and scan flops and lockup
# latches are placed by the layout flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers keep their RTL names and polarity, so that the sign-off RTL check
# can pair them, and every flop can later become a scan flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options {}
foreach param $params {
    lappend options -parameter $param
}
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$files
link_design

# The RTL's own clock gates stay, even one that is always open, so that test mode
# and the freeze keep their gate.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# inferred clock gates, for registers that share an enable
# The gate's test enable is tied low here, and the layout flow joins it to scan_en.
# With the scope "free", registers behind the RTL's own gates get none.
if {$clock_gate ne ""} {
    lassign [split $gate_bits :] least most
    set gating [list -cells $clock_gate -min_bits $least -max_bits $most]
    if {$gate_scope eq "free"} {
        lappend gating -not_behind_gates
    }
    set_clock_gating {*}$gating
}

read_sdc -read_dir /opt/signoff $sdc

# Sign-off counts port budgets from the registers' mean clock arrival, so the
# tree's latency is not charged against the ports here. SLVT cells count 10%
# larger than their twins, which keeps them to the paths that need them (at
# most 25% of a level's cells may be SLVT).
set_layout_estimate -figures {latency 0 leak_price 0.1}

synthesize -stages $out/stages
write_netlist $out/$top.v

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 5 > $out/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/checks.txt

# cell summary
set counts [dict create all 0 logic 0 buffers 0 ties 0 flops 0 slvt 0 lvt 0 rvt 0 macros 0]
set area 0.0
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    dict incr counts all
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
    if {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $ref]} {
        dict incr counts macros
        continue
    }
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match TIE* $ref]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
    if {[regexp {^(DFF|SDF)} $ref]} {
        dict incr counts flops
    }
    switch -glob -- $ref {
        *_SL { dict incr counts slvt }
        *_L { dict incr counts lvt }
        *_R { dict incr counts rvt }
    }
}
set summary [open $out/summary.txt w]
dict for {name count} $counts {
    puts $summary [format "%-14s %d" cells_$name $count]
}
set standard [expr {[dict get $counts all] - [dict get $counts macros]}]
puts $summary [format "%-14s %.1f" slvt_percent [expr {100.0 * [dict get $counts slvt] / max(1, $standard)}]]
puts $summary [format "%-14s %.1f" area_um2 $area]
close $summary
