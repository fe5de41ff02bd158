set view $::env(CORRELATE_VIEW)
set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)

# the flow's own view of a layout, as its repairs see it
if {$view ne "signoff"} {
  source $::env(FLOW_DIR)/read_design.tcl
  source $::env(FLOW_DIR)/$design/settings.tcl
  read_db $::env(START_DB)
  read_sdc $::env(SDC)
  source $::env(FLOW_DIR)/estimate.tcl
  set_propagated_clock [all_clocks]
  switch $view {
    routed {
      extract_for_timing $platform/rcx_patterns.rules
    }
    global {
      set_routing_layers -signal $signal_layers -clock $clock_layers
      set_global_routing_layer_adjustment $signal_layers $route_adjustment
      global_route
      estimate_parasitics -global_routing
    }
    placement {
      estimate_parasitics -placement
    }
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}

# sign-off's view: its layout, Liberty, parasitics and effective constraints
# The sign-off run keeps patched copies of some kit libraries under its liberty
# folder, and those are read in place of the kit's.
if {$view eq "signoff"} {
  set run $::env(SIGNOFF_DIR)
  set corner $::env(CORNER)
  set libraries {}
  foreach group {AO INVBUF OA SIMPLE} {
    foreach vt {RVT LVT SLVT} {
      lappend libraries [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  foreach vt {RVT LVT SLVT} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach lib $::env(BLOCK_LIBS) {
    lappend libraries [string map [list _ss.lib _[string tolower $corner].lib] $lib]
  }
  foreach macro {fakeram7_128x64 fakeregfile_128x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
  }
  foreach lib $libraries {
    set copy $run/liberty[file normalize $lib]
    read_liberty [expr {[file exists $copy] ? $copy : $lib}]
  }
  read_db $run/layout/final.odb
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $run/timing/func/$corner/effective.sdc
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  set spef $run/parasitics/$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set_cmd_units -time ps -capacitance fF -resistance kohm
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(CORRELATE_OUT) w]
puts $out "view\t$view\t$design"

# nets: routed length, and the slew at every pin
# Clock nets are those of the tree's sig type or with a clock pin of a cell on
# them (the open timer crashes on that property of a port). The open tool's
# database gives no wire length to Tcl, so sign-off's view leaves it at 0 and
# the summary takes the router's.
set lengths [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" || $view eq "signoff" ? 0.0 : double([$wire getLength]) / $units}]
  dict set lengths [$net getName] $length
  set pins {}
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend pins $pin [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    if {[get_property $pin is_clock]} {
      set clock 1
    }
  }
  foreach bterm [$net getBTerms] {
    set pin [sta::get_port_pin_error port [get_ports [$bterm getName]]]
    lappend pins $pin [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
  }
  puts $out [format "net\t%s\t%.2f\t%d\t%d" [$net getName] $length $clock [expr {[llength $pins] / 2}]]
  foreach {pin direction} $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    puts $out [format "pin\t%s\t%s\t%s\t%.3f" [get_full_name $pin] [$net getName] $direction $slew]
  }
}

# nets that case analysis holds
# The router gives no slew on a constant net, and the stepping-B ECO repairs the
# scan-enable and test-mode trees with their cases lifted, so their slew is read
# again that way once the slacks are taken.
set held {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$view ne "signoff" && $driver ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {[get_property $pin slew_max] == 0} {
      lappend held $net
    }
  }
}

# endpoints: slack of the worst path, and the longest net on it
# Sign-off's own table holds its slacks, so its view gives only the worst.
set checks [expr {$view eq "signoff" ? {} : {max setup min hold}}]
foreach {delay check} $checks {
  set paths [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
  foreach path $paths {
    set longest 0.0
    set total 0.0
    set seen {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getName] in $seen} {
        continue
      }
      lappend seen [$net getName]
      set length [dict get $lengths [$net getName]]
      set longest [expr {max($longest, $length)}]
      set total [expr {$total + $length}]
    }
    puts $out [format "%s\t%s\t%.3f\t%.2f\t%.2f\t%s" $check [get_full_name [get_property $path endpoint]] \
      [get_property $path slack] $longest $total [get_full_name [get_property $path startpoint]]]
  }
}

# the timer's own worst pin, against which the dump is held
sta::redirect_file_begin $::env(CORRELATE_OUT).slew.rpt
report_check_types -max_slew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
sta::redirect_file_end

if {[llength $held]} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  foreach net $held {
    foreach iterm [$net getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      puts $out [format "lifted\t%s\t%s\t%s\t%.3f" [get_full_name $pin] [$net getName] \
        [expr {[$iterm isOutputSignal] ? "out" : "in"}] [get_property $pin slew_max]]
    }
  }
}
close $out
