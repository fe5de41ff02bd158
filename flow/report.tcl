source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
set stage $::env(STAGE)
read_db $out/$stage.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/estimate.tcl
set_propagated_clock [all_clocks]

# routed stages are extracted, the others estimated
if {$stage in {route final}} {
  extract_for_timing $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# clock network slew, every pin of the tree
set clock_slew 0.0
set clock_pins 0
set clock_over {}
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    incr clock_pins
    set clock_slew [expr {max($clock_slew, $slew)}]
    if {$slew > $clock_slew_limit} {
      lappend clock_over [format "%s %.1f" [get_full_name $pin] $slew]
    }
  }
}

# register latency, macros aside and the late inputs' registers apart
set latencies {}
set late 0
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {[string match clkbuf_late* [[$driver getInst] getName]]} {
    incr late
    continue
  }
  lappend latencies [get_property $pin arrival_max_rise]
}
set latencies [lsort -real $latencies]

set name [string tolower $corner]
file mkdir $out/reports
set report $out/reports/${stage}_$name.rpt
set file [open $report w]
puts $file "$design $stage, corner $name"
puts $file [format "clock slew: worst %.1f ps over %d clock pins, %d over %.0f ps" \
  $clock_slew $clock_pins [llength $clock_over] $clock_slew_limit]
puts $file [format "register latency: %.1f to %.1f ps, mean %.1f, spread %.1f ps over %d registers, %d more clocked late on purpose" \
  [lindex $latencies 0] [lindex $latencies end] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
  [expr {[lindex $latencies end] - [lindex $latencies 0]}] [llength $latencies] $late]
foreach line $clock_over {
  puts $file "  $line"
}
close $file
sta::redirect_file_append_begin $report
report_design_area
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_wns
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1
sta::redirect_file_end
puts "wrote $report"
