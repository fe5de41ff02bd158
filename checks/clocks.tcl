source [file join [file dirname [info script]] load.tcl]

set report [open $::env(REPORT) w]
puts $report "level\t$design"
puts $report "corner\t[string tolower $corner]"
puts $report "mode\t$mode"
puts $report "parasitics\t$parasitics"
foreach inst $blocks {
  puts $report "block\t[get_full_name $inst]"
}

# every port and pin that a clock reaches
foreach port [get_ports *] {
  if {[llength [get_property $port clocks]]} {
    puts $report [format "pin\t%s\t%.2f" [get_full_name $port] [get_property $port slew_max]]
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![llength [get_property $pin clocks]]} {
    continue
  }
  puts $report [format "pin\t%s\t%.2f" [get_full_name $pin] [get_property $pin slew_max]]
}

# late arrival of the rising clock edge at every register and macro
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "register"}]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set arrival [expr {[llength $clocks] ? [format %.2f [get_property $pin arrival_max_rise]] : "none"}]
  puts $report "sink\t$kind\t[join $clocks ,]\t[get_full_name $pin]\t$arrival"
}
close $report
puts "wrote $::env(REPORT)"
