source [file join [file dirname [info script]] load.tcl]

# partition SRAMs
# The top's constraints would leave the SRAMs inside the partitions at the common
# 5% derate, so their typical-only views take the partition's 10% here, as in
# constraints/gharial_part.sdc.
foreach macro {fakeram7_128x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# worst slack and failing endpoints of each side
proc endpoints {delay count} {
  find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $count -endpoint_path_count 1
}

set summary [open $::env(REPORT) w]
puts $summary "level\t$design"
puts $summary "corner\t[string tolower $corner]"
puts $summary "mode\t$mode"
puts $summary "parasitics\t$parasitics"
puts $summary "blocks\t[llength $blocks]"
foreach {side delay} {setup max hold min} {
  set paths [endpoints $delay 1]
  if {![llength $paths]} {
    puts $summary "${side}_slack\tnone"
    continue
  }
  set worst [lindex $paths 0]
  puts $summary [format "%s_slack\t%.2f" $side [get_property $worst slack]]
  puts $summary "${side}_endpoint\t[get_full_name [get_property $worst endpoint]]"
  set failing 0
  foreach path [endpoints $delay 100000] {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  puts $summary "${side}_failing\t$failing"
}
close $summary

# the paths themselves, for the reader
set paths_report [file rootname $::env(REPORT)].rpt
sta::redirect_file_begin $paths_report
report_parasitic_annotation
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1
sta::redirect_file_end
puts "wrote $::env(REPORT) and $paths_report"
