# What the top uses of each partition port's cycle, on the routed levels timed flat:
# for an input, the latest arrival at the partition's first cell behind the pin, and
# for an output, the cycle less the time left from its driver inside, both counted
# from the mean clock arrival at the registers of one partition.
source $::env(FLOW_DIR)/../checks/load.tcl

set reference $::env(REFERENCE_PARTITION)
set total 0.0
set count 0
foreach pin [get_pins $reference/*/CLK] {
  set paths [find_timing_paths -from $pin -path_delay max -group_path_count 1]
  if {[llength $paths] && ![catch {get_property [lindex [get_property [lindex $paths 0] points] 0] arrival} arrival]} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set mean [expr {$total / $count}]
set period [get_property [get_clocks clk] period]

set report [open $::env(REPORT) w]
puts $report [format "mean_arrival\t%s\t%.1f\t%d" $reference $mean $count]
foreach inst [get_cells -filter "is_hierarchical == 1" u_part_*] {
  foreach port [get_pins [get_full_name $inst]/*] {
    set direction [get_property $port direction]
    set name [get_property $port lib_pin_name]
    if {[regexp {^(clk|scan_|test_mode)} $name]} {
      continue
    }

    # the leaf pin inside, next to the partition's pin
    set leaf ""
    foreach candidate [get_pins -quiet -of_objects [get_nets [get_full_name $port]]] {
      if {![get_property $candidate is_hierarchical] && [string match "[get_full_name $inst]/*" [get_full_name $candidate]] &&
          [get_property $candidate direction] eq $direction} {
        set leaf $candidate
        break
      }
    }
    if {$leaf eq ""} {
      continue
    }
    set paths [find_timing_paths -through $leaf -path_delay max -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    set path [lindex $paths 0]
    set at_pin ""
    foreach point [get_property $path points] {
      if {![catch {get_full_name [get_property $point pin]} point_name] && $point_name eq [get_full_name $leaf]} {
        set at_pin [get_property $point arrival]
      }
    }
    if {$at_pin eq ""} {
      continue
    }
    if {$direction eq "input"} {
      set used [expr {$at_pin - $mean}]
    } else {
      set left [expr {[get_property $path required] - ([get_property $path arrival] - $at_pin)}]
      set used [expr {$period - ($left - $mean)}]
    }
    puts $report [format "port\t%s\t%s\t%s\t%.1f\t%.1f" [get_full_name $inst] $direction $name $used [get_property $path slack]]
  }
}
close $report
