source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
read_db $out/place.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/estimate.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set start [clock seconds]

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan enable tree
# scan_en is held by case analysis, so the repairs see no slew on its tree and
# may rebuild it with weak cells. The tree stays as placement built it.
set scan_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend scan_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst getFirstOutput] getNet]
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}
set_dont_touch [get_nets $scan_nets]
puts "scan enable: [llength $scan_nets] nets kept"

# port buffers
# Every input gets a buffer of its own, which the repairs keep, so that the top
# sees one known load at each pin. An output gets one where a gate or latch
# drives it, since a buffer behind a register would only cost its budget.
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

# macro clock pins off the tree
# The builder would give the macros a branch of their own, clocked well ahead of
# the registers, so their pins wait until the register tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" ||
        ([$iterm isInputSignal] && [[$iterm getMTerm] getName] in {clk wclk rclk})} {
      dict lappend macro_clocks [$inst getName] [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

# clock gates at the leaves
# The freeze reaches the gates' enables 460 ps after the registers' mean clock,
# and a gate at the root would see its clock about 200 ps early. Each gate is
# therefore split into copies that drive one leaf cluster each, so their clock
# pins sit one gate delay ahead of the registers.
proc split_sinks {sinks groups} {
  if {$groups <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set low_groups [expr {$groups / 2}]
  set cut [expr {round(double([llength $sinks]) * $low_groups / $groups)}]
  concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low_groups] \
    [split_sinks [lrange $sorted $cut end] [expr {$groups - $low_groups}]]
}

set gate_master [$db findMaster $clock_gate_cell]
set freeze_copies [dict create]
foreach gate [$block getInsts] {
  if {[$gate getName] ni $freeze_gates} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list {*}[center $iterm] $iterm]
    }
  }
  set groups [expr {int(ceil(double([llength $sinks]) / $sinks_per_gate))}]
  set index 0
  foreach group [split_sinks $sinks $groups] {
    if {$index == 0} {
      set copy $gate
      set net $gated_net
      $copy swapMaster $gate_master
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
      set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 2] connect $net
      }
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    dict set freeze_copies [$copy getName] 1
    incr index
  }
  puts "clock gate [$gate getName]: [llength $sinks] sinks on $groups copies"
}

# inferred clock gates
# A gate that synthesis inferred drives its registers with no tree behind it.
# Registers that share an enable can lie far apart, since placement follows their
# data, so each gate is split into copies that each drive registers within a
# span, at their middle, and each copy is sized by its count of registers.
proc split_span {sinks span} {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set cut [expr {[llength $sinks] / 2}]
  concat [split_span [lrange $sorted 0 [expr {$cut - 1}]] $span] [split_span [lrange $sorted $cut end] $span]
}

set gated_nets {}
set treed_gates {}
if {[info exists inferred_gate_sizes]} {
  set span [expr {round($inferred_gate_span * [$block getDefUnits])}]
  set copies 0
  set inferred 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [dict exists $freeze_copies [$gate getName]]} {
      continue
    }
    incr inferred
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list {*}[center $iterm] $iterm]
      }
    }
    if {[info exists inferred_gate_tree_cell] && [llength [split_span $sinks $span]] > 1} {
      $gate swapMaster [$db findMaster $inferred_gate_tree_cell]
      lappend gated_nets [$gated_net getName]
      lappend treed_gates $gate
      continue
    }
    set index 0
    foreach group [split_span $sinks $span] {
      foreach {most cell} $inferred_gate_sizes {
        if {[llength $group] <= $most} {
          break
        }
      }
      if {$index == 0} {
        set copy $gate
        $copy swapMaster [$db findMaster $cell]
      } else {
        set copy [odb::dbInst_create $block [$db findMaster $cell] "[$gate getName]_$index"]
        set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
        # the scan-enable tree's nets are held, and open only for the copy
        foreach pin {CLK ENA SE} {
          set source [[$gate findITerm $pin] getNet]
          set held [$source isDoNotTouch]
          $source setDoNotTouch 0
          [$copy findITerm $pin] connect $source
          $source setDoNotTouch $held
        }
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          [lindex $sink 2] connect $net
        }
        incr copies
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  puts "inferred clock gates: $inferred gates, $copies copies added, [llength $treed_gates] with a tree of their own"
}

# freeze enable tree
# The copies' enables are buffered from the bottom up in clusters, each buffer at
# the middle of its loads. The repair buffers a net this wide in up to seven
# stages, so the tree is kept from it by dont_touch.
# The repairs at placement may have split the gates' enables among copies of the
# freeze's inverter, or put buffers in front of some. The tree takes over that
# load, so each enable joins the first gate's net again, and a copy or buffer
# left without a load is removed.
proc unbuffered {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] getFirstInput] getNet]
    set driver [$net getFirstOutput]
  }
  return $net
}
proc drop_unloaded {net} {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    set next [[$driver getFirstInput] getNet]
    puts "freeze enable: [$driver getName] removed without a load"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
set enable_net ""
foreach gate [$block getInsts] {
  if {![dict exists $freeze_copies [$gate getName]]} {
    continue
  }
  set enable [$gate findITerm ENA]
  set net [unbuffered [$enable getNet]]
  if {$net ne [$enable getNet]} {
    set buffered [$enable getNet]
    $enable disconnect
    $enable connect $net
    drop_unloaded $buffered
  }
  if {$enable_net eq ""} {
    set enable_net $net
    continue
  }
  if {$net eq $enable_net} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set first [[$enable_net getFirstOutput] getInst]
  if {![string match INV* [[$driver getMaster] getName]] || ![string match INV* [[$first getMaster] getName]] ||
      [unbuffered [[$driver getFirstInput] getNet]] ne [unbuffered [[$first getFirstInput] getNet]]} {
    error "freeze enable: [$gate getName] takes its enable from [$net getName], no copy of [$first getName]"
  }
  $enable disconnect
  $enable connect $enable_net
  if {[llength [$net getITerms]] == 1} {
    puts "freeze enable: [$driver getName] removed, its gate [$gate getName] joins [$enable_net getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
set loads {}
foreach gate [$block getInsts] {
  if {[dict exists $freeze_copies [$gate getName]]} {
    lappend loads [list {*}[center [$gate findITerm ENA]] "[$gate getName]/ENA"]
  }
}
set dbu [$block getDefUnits]
set enable_buffers {}
set level 0
foreach fanout $enable_fanout {
  set next {}
  foreach group [split_sinks $loads [expr {int(ceil(double([llength $loads]) / $fanout))}]] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group])}]
    set buffer [insert_buffer -buffer_cell [lindex $enable_buffer $level] -load_pins [get_pins [lmap load $group { lindex $load 2 }]] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name freeze_enable -net_name freeze_enable_net]
    lappend next [list [expr {round($x)}] [expr {round($y)}] "[get_full_name $buffer]/A"]
    lappend enable_buffers [get_full_name $buffer]
  }
  set loads $next
  incr level
}
# The tree gets an inverter of its own beside the shared one, so that the
# freeze's other loads by the port keep theirs.
set top_pins [lmap load $loads { lindex $load 2 }]
set shared [[[sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $top_pins 0]]]] getFirstOutput] getInst]
if {![string match INV* [[$shared getMaster] getName]]} {
  error "freeze enable: [$shared getName] is no inverter"
}
set root [odb::dbInst_create $block [$db findMaster $enable_root_inverter] freeze_enable_root]
set root_net [odb::dbNet_create $block freeze_enable_root_net]
[$root getFirstInput] connect [[$shared getFirstInput] getNet]
[$root getFirstOutput] connect $root_net
foreach pin $top_pins {
  [sta::sta_to_db_pin [get_pins $pin]] connect $root_net
}
$root setLocation {*}[$shared getLocation]
$root setPlacementStatus PLACED
route_on_layers $clock_layers [get_nets -of_objects [get_pins [lmap name [lrange [concat $enable_buffers freeze_enable_root] end-5 end] { string cat $name /Y }]]]
set_dont_touch [get_cells [concat $enable_buffers freeze_enable_root]]
set_dont_touch [get_nets -of_objects [get_pins [lmap name [concat $enable_buffers freeze_enable_root] { string cat $name /Y }]]]
puts "freeze enable: [llength $enable_buffers] buffers"
detailed_placement

# tree
# The trees behind inferred gates come first, so that the main tree, which counts
# the time behind the gates, balances them against the freeze gates' registers.
# Each such gate then stands beside the root of its tree, so that its short output
# wire keeps the edge sharp, and the main tree comes to the gate.
if {[llength $gated_nets]} {
  clock_tree_synthesis -root_buf $inferred_tree_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -apply_ndr none -clk_nets $gated_nets \
    {*}[tree_bounds $clock_max_skew $clock_max_slew]
  foreach gate $treed_gates {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [center $iterm]
      }
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / double([llength $loads]))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  detailed_placement
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -apply_ndr root_only -clk_nets clk \
  {*}[tree_bounds $clock_max_skew $clock_max_slew]
puts "clock tree: [expr {[clock seconds] - $start}] s"

# macros onto the register tree
# Each macro clock pin gets a buffer fed from the net that feeds the nearest leaf
# buffer, so the macro is clocked with the registers. The buffer stands halfway
# between that leaf and the pin, since some pins lie 50 um from every leaf and
# a wire that long on either side of the buffer passes the slew limit. The freeze
# reaches the SRAM enables straight from its port, with a window between the
# slow corner's setup and the fast corner's 50 ps macro hold that is narrower
# than the corners' delay ratio allows. The pins that check those enables are
# therefore fed one level higher, which the 300 ps of read data slack pays for.
set gated_cells [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend pending [[$inst findITerm GCLK] getNet]
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      dict set gated_cells [$inst getName] 1
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
      ![dict exists $gated_cells [[$driver getInst] getName]]} {
    dict set leaves [$driver getInst] 1
  }
}
set leaves [dict keys $leaves]
dict for {name pins} $macro_clocks {
  set groups [dict create]
  foreach entry $pins {
    set pin [lindex $entry 0]
    set level [expr {"[[[$pin getInst] getMaster] getName]/[[$pin getMTerm] getName]" in $macro_early_clocks}]
    dict lappend groups $level $pin
  }
  dict for {level group} $groups {
    set box [[lindex $group 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    set feed [[$nearest getFirstInput] getNet]
    for {set up 0} {$up < $level} {incr up} {
      set feed [[[[$feed getFirstOutput] getInst] getFirstInput] getNet]
    }
    set label "${name}_[[[lindex $group 0] getMTerm] getName]"
    set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] "clkbuf_macro_$label"]
    set net [odb::dbNet_create $block "clknet_macro_$label"]
    $net setSigType CLOCK
    [$buffer getFirstInput] connect $feed
    [$buffer getFirstOutput] connect $net
    foreach pin $group {
      $pin connect $net
    }
    lassign [$nearest getLocation] leaf_x leaf_y
    $buffer setLocation [expr {($leaf_x + $pin_x) / 2}] [expr {($leaf_y + $pin_y) / 2}]
    $buffer setPlacementStatus PLACED
    puts "macro $label: fed from [$feed getName], [expr {$level ? "one level above" : "beside"}] leaf [$nearest getName]"
  }
}
detailed_placement

# clock edges
# The macro buffers join nets above the leaves once the tree stands, and a wide
# net that takes two of them passed the slew limit at its far pins (73 ps at SS
# after routing, where placement estimated the same). Drivers of nets over the
# aim take the next larger size.
set_propagated_clock [all_clocks]
for {set round 0} {$round < [llength $clock_sizes]} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set size [lsearch -exact $clock_sizes $master]
    if {![string match clkbuf* [$inst getName]] || [$inst isDoNotTouch] || $size < 0 || $size == [llength $clock_sizes] - 1} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [[[$inst getFirstOutput] getNet] getName]] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $clock_slew_aim} {
      $inst swapMaster [$db findMaster [lindex $clock_sizes [expr {$size + 1}]]]
      puts "clock edges: [$inst getName] to [lindex $clock_sizes [expr {$size + 1}]], [format %.1f $worst] ps"
      incr resized
    }
  }
  if {!$resized} {
    break
  }
}
detailed_placement

# timing behind the tree
# Port budgets count from the registers' mean clock arrival once the tree stands.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

# late inputs
# A register that takes a port's signal too late, or within a margin of it, and
# has room to spare as the start of its own paths, gets its clock pin behind one
# more buffer on its leaf.
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}
# Only a build whose settings ask for it does this. The selection reads the
# placement's estimate, so a port net that repair has not buffered yet can
# make registers look late that end with hundreds of ps to spare.
set late [dict create]
if {[info exists late_clock_margin]} {
  foreach path [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $late_clock_margin] {
    set end [get_property $path endpoint]
    if {[catch {get_property [get_lib_cells -of_objects [get_cells -of_objects $end]] name} master] ||
        ![string match SDF* $master]} {
      continue
    }
    set cell [get_cells -of_objects $end]
    if {[worst_slack -path_delay max -from $cell] < $late_clock_room} {
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    dict lappend late [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
  }
}
dict for {net pins} $late {
  for {set first 0} {$first < [llength $pins]} {incr first $late_clock_group} {
    set group [lrange $pins $first [expr {$first + $late_clock_group - 1}]]
    set_dont_touch [insert_buffer -buffer_cell $late_clock_buffer -load_pins [get_pins $group] -buffer_name clkbuf_late -net_name clknet_late]
    puts "late inputs: [llength $group] registers of $net clocked one buffer later"
  }
}

# clock edges behind gates
# Behind a gate's own tree the registers of one leaf can lie far apart, so where
# the build's settings give sizes, each late buffer and each inferred gate that
# drives registers directly takes the next size until its edge is inside the aim.
if {[info exists late_clock_sizes]} {
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_late* [$inst getName]]} {
      set sizes $late_clock_sizes
    } elseif {[string match ICG* $master] && ![dict exists $freeze_copies [$inst getName]] &&
        [lsearch -exact $treed_gates $inst] < 0 && [info exists inferred_gate_sizes]} {
      set sizes [dict values $inferred_gate_sizes]
    } else {
      continue
    }
    set size [lsearch -exact $sizes $master]
    while {$size >= 0 && $size < [llength $sizes] - 1} {
      set worst 0.0
      foreach pin [get_pins -of_objects [get_nets [[[$inst getFirstOutput] getNet] getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $clock_slew_aim} {
        break
      }
      incr size
      set dont_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster [lindex $sizes $size]]
      $inst setDoNotTouch $dont_touch
      estimate_parasitics -placement
      puts "clock edges: [$inst getName] to [lindex $sizes $size], [format %.1f $worst] ps"
    }
  }
}

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_wns
report_tns
report_worst_slack -min
report_tns -min

repair_design -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap -skip_vt_swap

# port paths behind the tree
# The tree takes about 35 ps from a path that starts at a port, which the
# freeze's way into the reorder's head registers cannot spare. Cells of port
# paths that still miss take the SLVT twin of their size, which the repair
# itself never picks.
set swapped {}
foreach path [find_timing_paths -path_delay max -from [all_inputs] -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst getName] in $swapped} {
      continue
    }
    set name [[$inst getMaster] getName]
    set twin [$db findMaster [regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL]]
    if {$twin ne "NULL" && $twin ne [$inst getMaster] && ![regexp {^(SDF|DLL|ICG)} $name]} {
      $inst swapMaster $twin
      lappend swapped [$inst getName]
    }
  }
}
puts "port paths: [llength $swapped] cells to SLVT"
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
