# What the top uses of each partition port's cycle, on the routed levels timed flat:
# for an input, the latest arrival at the partition's first cell behind the pin, and
# for an output, the cycle less the time left from its driver inside, both counted
# from the mean clock arrival at the registers of the partition.
source $::env(FLOW_DIR)/../checks/load.tcl

# mean clock arrival at the registers of one partition, from a sample of its
# clock pins; a path's first point is the register's output, so the clock pin's
# arrival is read from the report of its clock path
proc mean_arrival {inst samples} {
  set pins [get_pins $inst/*/CLK]
  set step [expr {max(1, [llength $pins] / $samples)}]
  set total 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set pin [lindex $pins $index]
    set name [get_full_name $pin]
    sta::redirect_string_begin
    report_checks -from $pin -path_delay max -format full_clock_expanded -digits 3
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[string first " $name (" $line] >= 0 && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s} $line -> delay time]} {
        set total [expr {$total + $time}]
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "no clock arrival read at the registers of $inst"
  }
  return [list [expr {$total / $count}] $count]
}
set period [get_property [get_clocks clk] period]

set report [open $::env(REPORT) w]
foreach inst [get_cells -filter "is_hierarchical == 1" u_part_*] {
  lassign [mean_arrival [get_full_name $inst] 200] mean count
  puts $report [format "mean_arrival\t%s\t%.1f\t%d" [get_full_name $inst] $mean $count]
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
    # the worst path through that pin, read from its report
    set leaf_name [get_full_name $leaf]
    sta::redirect_string_begin
    report_checks -through $leaf -path_delay max -format full -fields {input_pin} -digits 3
    set text [sta::redirect_string_end]
    set at_pin ""
    set arrival ""
    set required ""
    set slack ""
    foreach line [split $text "\n"] {
      if {$at_pin eq "" && [string first " $leaf_name (" $line] >= 0} {
        regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s} $line -> delay at_pin
      } elseif {$arrival eq "" && [regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> value]} {
        set arrival $value
      } elseif {$required eq "" && [regexp {^\s*(-?[\d.]+)\s+data required time} $line -> value]} {
        set required $value
      } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> value]} {
        set slack $value
      }
    }
    if {$at_pin eq "" || $arrival eq "" || $required eq "" || $slack eq ""} {
      continue
    }
    if {$direction eq "input"} {
      set used [expr {$at_pin - $mean}]
    } else {
      set left [expr {$required - ($arrival - $at_pin)}]
      set used [expr {$period - ($left - $mean)}]
    }
    puts $report [format "port\t%s\t%s\t%s\t%.1f\t%.1f" [get_full_name $inst] $direction $name $used $slack]
  }
}
close $report
