source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
read_db $out/cts.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/estimate.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock seconds]

# global route
file mkdir $out/reports
set_global_routing_layer_adjustment $signal_layers $route_adjustment
if {[info exists upper_route_adjustment]} {
  set_global_routing_layer_adjustment $upper_route_layers $upper_route_adjustment
}
global_route -congestion_report_file $out/reports/congestion.rpt
puts "global route: [expr {[clock seconds] - $start}] s"

# repair on the global routes
# The port budgets are taken again against the tree on these wires.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_wns
report_tns
report_worst_slack -min
report_tns -min
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin

# test trees on the global routes
# Case analysis hides the scan-enable and test-mode trees from the repairs, and
# the placement's estimate of their long nets runs up to 58 ps fast. Where a
# grade's settings ask for it, both trees are freed, their cases lifted and their
# slew repaired here, and then they are held again.
proc test_tree {block} {
  set nets {}
  set cells {}
  set pending [lmap port {scan_en test_mode} { [$block findBTerm $port] getNet }]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
        lappend cells [$inst getName]
      }
    }
  }
  list $nets $cells
}
if {[info exists repair_test_trees_on_routes] && $repair_test_trees_on_routes} {
  lassign [test_tree $block] test_nets test_cells
  unset_dont_touch [get_nets $test_nets]
  if {[llength $test_cells]} {
    unset_dont_touch [get_cells $test_cells]
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $slew_margin
  read_sdc $::env(SDC)
  lassign [test_tree $block] test_nets test_cells
  set_dont_touch [get_nets $test_nets]
  if {[llength $test_cells]} {
    set_dont_touch [get_cells $test_cells]
  }
  puts "test trees: [llength $test_nets] nets held again"
}
detailed_placement
global_route -end_incremental
# Incremental routing moves only the nets that the repairs changed, and leaves the
# others where the first route put them. Where the level's settings give a number of
# rounds, all nets are routed again around the repaired placement before the
# detailed route, with up to that many rounds against overflow.
if {[info exists reroute_after_repair]} {
  global_route -congestion_report_file $out/reports/congestion_final.rpt -congestion_iterations $reroute_after_repair
}
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
report_tns -min
puts "repair on global routes: [expr {[clock seconds] - $start}] s"

# antennas
# The kit's technology LEF states no antenna rules, so this is a check.
check_antennas -report_file $out/reports/antenna.rpt

# detailed route
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
puts "detailed route: [expr {[clock seconds] - $start}] s"

# repair on the extracted routes, both corners
repair_on_routes $threshold_margin $hold_margin $platform/rcx_patterns.rules
puts "repair on detailed routes: [expr {[clock seconds] - $start}] s"

# misses by threshold
# A miss that the repair leaves, or a near miss that sign-off's own extraction
# may tip over, takes other threshold twins of its path's cells from the end
# back: faster ones for setup while hold through the cell stays met, slower ones
# for hold while setup stays met. The SRAM enables' narrow window and the hold
# buffers on the freeze's shared trunk end up here. The twins have the same
# layout, so the wires stay.
extract_for_timing $platform/rcx_patterns.rules
proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}
proc swap_path {path delay twins target other other_target} {
  global block db
  set end [get_property $path endpoint]
  set cells {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
    if {$name ni $cells} {
      set cells [linsert $cells 0 $name]
    }
  }
  set swapped 0
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [regexp {^(SDF|DLL|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set master [$inst getMaster]
    set twin [$db findMaster [string map $twins [$master getName]]]
    if {$twin eq "NULL" || $twin eq $master} {
      continue
    }
    $inst swapMaster $twin
    if {[worst_slack $other -through [get_pins -of_objects [get_cells $name] -filter "direction == output"]] < $other_target} {
      $inst swapMaster $master
      continue
    }
    incr swapped
    if {[worst_slack $delay -to $end] >= $target} {
      break
    }
  }
  puts [format "threshold: %s %s at %.1f ps, %d cells" $delay [get_full_name $end] [worst_slack $delay -to $end] $swapped]
}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $threshold_margin] {
  swap_path $path max {_75t_R _75t_L _75t_L _75t_SL} $threshold_margin min 0
}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $threshold_margin] {
  swap_path $path min {_75t_SL _75t_L _75t_L _75t_R} $hold_margin max $threshold_setup_room
}

# room for joint switching
# Where the top ties a partition's unused seam inputs low, the router's default
# timer delays the parity gates behind those registers as if their inputs
# switched together, by up to 36 ps at SS. Sign-off's timer does not, and the
# registers cannot change, but these endpoints are given that room as well.
if {[info exists joint_input_endpoints]} {
  foreach pattern $joint_input_endpoints {
    foreach path [find_timing_paths -path_delay max -to [get_pins $pattern] -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $joint_input_margin] {
      swap_path $path max {_75t_R _75t_L _75t_L _75t_SL} $joint_input_margin min $hold_margin
    }
  }
}

# room for the block's flat timing
# Flat, the top's port budgets count from the mean clock arrival over the
# partitions' registers as well, which stand later than the top's own, so the
# paths from the top's inputs are given that difference on top of the margin.
if {[info exists flat_input_margin]} {
  foreach path [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $flat_input_margin] {
    swap_path $path max {_75t_R _75t_L _75t_L _75t_SL} $flat_input_margin min $hold_margin
  }
}

# fill
# Decaps and fillers go in once the repairs are done. Their M1 shapes can clash
# with pin access wires, so the router runs again over them.
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
puts "fill and route: [expr {[clock seconds] - $start}] s"

write_db $out/route.odb
write_def $out/route.def
