# The block's mean clock arrival, timed flat
# The level's netlist is read with the partition's, the partition's parasitics
# once for each instance, as the project's flat timing check reads them, and the
# mean clock arrival over every register, the partitions' too, is written to
# REPORT for the level's repairs. One corner a session.
source [file join [file dirname [info script]] .. checks load.tcl]

if {[llength $blocks] == 0} {
  error "flat reference: $design was read without its partitions"
}
set mean [mean_clock_arrival clk]
if {![string is double -strict $mean] || $mean <= 0} {
  error "flat reference: no clock arrival at the registers of $design ($mean)"
}
set registers [llength [all_registers -clock_pins -edge_triggered]]
set report [open $::env(REPORT) w]
puts $report "corner\t[string tolower $corner]"
puts $report "registers\t$registers"
puts $report [format "mean_clock_arrival_ps\t%.2f" $mean]
close $report
puts [format "flat reference of %s at %s: %.2f ps over %d registers" $design $corner $mean $registers]
