source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
source [file dirname [info script]]/$design.tcl
read_db $::env(START_DB)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/estimate.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set start [clock seconds]

# the stepping-A layout
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# timing by the stepping-B rules
extract_for_timing $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC)

# the block's flat clock reference
# Where the level holds the partitions, the block timed flat counts its inputs
# from the mean clock arrival over every register (FLAT_REFERENCE), which comes
# later than this level's own, so each clk input has that much less setup slack
# flat than here. Hold buffers on an input's path spend that slack, so hold
# repair times each clk input's setup that much later again, and the setup
# margin on top: padding then leaves every input the margin in the flat timing
# too, or stops at the hold slack that the level already has. Setup repair
# and sign-off keep this level's reference.
set hold_lag 0
if {[info exists ::env(FLAT_REFERENCE)] && $::env(FLAT_REFERENCE) ne ""} {
  set reference [open $::env(FLAT_REFERENCE)]
  set flat_mean [dict get [string map {\t " "} [read $reference]] mean_clock_arrival_ps]
  close $reference
  set level_mean [mean_clock_arrival clk [string tolower $corner]]
  if {$level_mean <= 0} {
    error "no clock arrival at the registers of $design"
  }
  set hold_lag [expr {max(0.0, $flat_mean - $level_mean) + $eco_setup_margin}]
  puts [format "flat clock reference %.1f ps, this level's %.1f ps: hold repair times clk inputs %.1f ps later" \
    $flat_mean $level_mean $hold_lag]
}
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/start_limits.rpt

# what stays
# The clock tree, the registers, the clock gates and latches and the macros keep
# their cells, so that only data nets are buffered and resized.
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets [$net getName]]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DLL|ICG)} [$master getName]] || [string match clkbuf* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# test trees
# scan_en and test_mode are held by case analysis, which hides the slew of their
# trees from the repairs, and the stepping-A flow kept those trees from the
# repairs. They are freed and their cases lifted for the slew repair.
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
      unset_dont_touch [get_cells [$inst getName]]
    }
  }
}
unset_dont_touch [get_nets $test_nets]

# repairs
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin
set ::input_lag $hold_lag
read_sdc $::env(SDC)
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap
set ::input_lag 0
read_sdc $::env(SDC)
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap

# legalize what changed
# Cells that kept their master and place are locked, so that only new and
# resized cells move.
proc legalize_changed {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [[$inst getMaster] getName] eq [lindex [dict get $before $name] 0] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_changed $block $start_cells
global_route -end_incremental
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1

# repair on the extracted routes
# Buffers put in for slew on estimated wires can land on detours once routed,
# which cost one top path 14 ps of setup. Where hold repair times the inputs
# later, setup is repaired on the routes first and hold after it, each against
# its own reference.
if {$hold_lag == 0} {
  repair_on_routes $eco_setup_margin $eco_hold_margin $platform/rcx_patterns.rules
} else {
  repair_on_routes $eco_setup_margin $eco_hold_margin $platform/rcx_patterns.rules 0
  set routed_cells [dict create]
  foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set ::input_lag $hold_lag
  read_sdc $::env(SDC)
  extract_for_timing $platform/rcx_patterns.rules
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap
  legalize_changed $block $routed_cells
  global_route -end_incremental
  detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1
  set ::input_lag 0
  read_sdc $::env(SDC)
}
puts "stepping B repairs and routing: [expr {[clock seconds] - $start}] s"

# fill
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $out/reports/route_drc.rpt -verbose 1

# what the ECO changed
set added 0
set resized 0
set moved 0
set registers_moved 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getName] in $physical_cells} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
  } else {
    lassign [dict get $start_cells $name] start_master start_location
    if {[$master getName] ne $start_master} {
      incr resized
    }
    if {[$inst getLocation] ne $start_location} {
      incr moved
      if {[regexp {^(SDF|DLL|ICG)} $start_master] || [$master isBlock]} {
        incr registers_moved
      }
    }
  }
  if {[string match hold* $name]} {
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set counted [dict size [dict filter $start_cells script {name cell} {
  expr {[lindex $cell 0] ni $physical_cells}
}]]
set changes [open $out/reports/changes.txt w]
puts $changes "level\t$design"
puts $changes "start_cells\t$counted"
puts $changes "added\t$added"
puts $changes "resized\t$resized"
puts $changes "moved\t$moved"
puts $changes "registers_and_macros_moved\t$registers_moved"
puts $changes [format "added_and_moved_percent\t%.2f" [expr {100.0 * ($added + $moved) / $counted}]]
puts $changes [format "hold_buffer_area_um2\t%.1f" $hold_area]
close $changes
puts "stepping B: $added added, $resized resized, $moved moved of $counted cells"

# checks and hand-off
global_connect
check_placement
check_antennas -report_file $out/reports/final_antenna.rpt
check_routed_wires
drt::check_drc -output_file $out/reports/final_drc.rpt
report_design_area
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_cells $out/final.v

# timing after the ECO
# Extraction drops the router's patches, so it follows the database's last write.
extract_for_timing $platform/rcx_patterns.rules
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_limits.rpt
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
