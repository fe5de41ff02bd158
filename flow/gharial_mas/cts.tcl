source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/gharial_mas/settings.tcl
read_db $out/place.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/estimate.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set start [clock seconds]

# port buffers
# Every input gets a buffer of its own, which the repairs keep. An output gets one
# where a gate or latch drives it, since a buffer behind a register would only
# cost its budget.
keep_port_buffers
buffer_ports -inputs -buffer_cell $port_buffer
foreach bterm [$block getBTerms] {
  set driver [[$bterm getNet] getFirstOutput]
  if {[$bterm getIoType] eq "OUTPUT" && $driver ne "NULL" &&
      ![regexp {^(SDF|BUF)} [[[$driver getInst] getMaster] getName]]} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
      -buffer_name output -net_name output_net
  }
}
detailed_placement

# scan enable and test mode trees
# Both ports are held by case analysis, which hides the slew of their trees from
# the repairs, and placement left some branches of them on weak cells. The cases
# are lifted for a repair of slew and load before the tree is built and again once
# the builder has moved the clock gates, and both trees are then kept from the
# repairs that follow.
proc repair_test_trees {} {
  global slew_margin
  unset_case_analysis [get_ports {scan_en test_mode}]
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin
  read_sdc $::env(SDC)
}
repair_test_trees

# tree
# The divider's gate carries the generated clock on its output pin, so the
# builder keeps it as it is. The tree's SLVT buffers are freed for the builder
# alone, so that the repairs after it still add none.
set_dont_touch [get_cells u_clk_rst.u_gate_axil.icg]
unset_dont_use [get_lib_cells [concat $clock_root_buffer $clock_buffers]]

# inferred clock gates
# Where the build's settings size them, a gate that synthesis inferred and whose
# registers lie within a span (half the perimeter of their box) drives them
# directly, sized by their count and moved to their middle, and its output net is
# kept from the builder, so that no buffer idles behind it. The builder still builds
# behind the other gates, and balances all of them.
set direct_nets {}
if {[info exists inferred_gate_sizes]} {
  set db [ord::get_db]
  set span [expr {round($inferred_gate_span * [$block getDefUnits])}]
  foreach gate [$block getInsts] {
    if {![string match clockgate* [$gate getName]] || ![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    set count [llength $xs]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span} {
      continue
    }
    foreach {most cell} $inferred_gate_sizes {
      if {$count <= $most} {
        break
      }
    }
    $gate swapMaster [$db findMaster $cell]
    $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / double($count))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]
    $gate setPlacementStatus PLACED
    lappend direct_nets [$net getName]
  }
  detailed_placement
  if {[llength $direct_nets]} {
    set_dont_touch [get_nets $direct_nets]
  }
  puts "inferred clock gates: [llength $direct_nets] drive their registers directly"
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -apply_ndr root_only \
  -distance_between_buffers $clock_buffer_distance {*}[tree_bounds $clock_max_skew]
if {[llength $direct_nets]} {
  unset_dont_touch [get_nets $direct_nets]
}
set_dont_use [get_lib_cells [concat $clock_root_buffer $clock_buffers]]
puts "clock tree: [expr {[clock seconds] - $start}] s"

# partitions' clock pins higher up the tree, where a grade's settings ask for it
if {[info exists partition_clock_levels_up]} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions $inst
    }
  }
  set unloaded {}
  foreach inst $partitions {
    set pin [$inst findITerm clk]
    set leaf_net [$pin getNet]
    set net $leaf_net
    for {set level 0} {$level < $partition_clock_levels_up} {incr level} {
      set net [[[[$net getFirstOutput] getInst] getFirstInput] getNet]
    }
    $pin disconnect
    $pin connect $net
    lappend unloaded $leaf_net
    puts "partition [$inst getName]: clock from [$net getName]"
  }
  # a buffer left without a load goes
  foreach net [lsort -unique $unloaded] {
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [[$net getFirstOutput] getInst]
      odb::dbNet_destroy $net
    }
  }
}

# test trees once more, now that the gates have moved
repair_test_trees
set test_nets {}
set pending [lmap port {scan_en test_mode} { [$block findBTerm $port] getNet }]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend test_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst getFirstOutput] getNet]
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}
set_dont_touch [get_nets $test_nets]
puts "scan enable and test mode: [llength $test_nets] nets kept"

# timing behind the tree
# Port budgets count from the registers' mean clock arrival once the tree stands.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_clock_skew
report_clock_latency
report_wns
report_tns
report_worst_slack -min
report_tns -min

# partition resets
# A partition takes about 450 ps of the cycle to fan its rst_n out inside, so the
# top's last reset stage in front of each one gets the fastest scan flop.
set reset_flop [[ord::get_db] findMaster $partition_reset_flop]
foreach inst [$block getInsts] {
  if {[string match {u_clk_rst.part_reset*} [$inst getName]]} {
    $inst swapMaster $reset_flop
  }
}

# Setup repair may swap cells to LVT here, because sizing alone left paths
# between distant branches of the tree about 60 ps short.
repair_design -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
puts "clock tree with repair: [expr {[clock seconds] - $start}] s"

file mkdir $out/reports
estimate_parasitics -placement
report_design_area
report_clock_skew
report_clock_latency
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $out/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $out/reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/cts_limits.rpt

write_db $out/cts.odb
write_def $out/cts.def
