set block [ord::get_db_block]
set db [ord::get_db]
foreach name {scan_chains scan_chain_file} {
  if {![info exists ::$name]} {
    error "scan stitching: set ::$name before sourcing scan_stitch.tcl"
  }
}
set chains $::scan_chains
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# signal inputs and outputs of every master, to tell buffers, inverters and ties
set pin_counts [dict create]
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    dict set pin_counts [$master getName] [list $inputs $outputs]
  }
}

proc center {rect} {
  return [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
}

# ports, and the hardened blocks that bring chains of their own
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_ins {}
set scan_outs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach {port list} {scan_in scan_ins scan_out scan_outs} {
    set bterm [$block findBTerm "$port\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "scan stitching: port $port\[$chain\] not found"
    }
    lappend $list $bterm
  }
}
set port_placed [expr {[llength [[lindex $scan_ins 0] getBPins]] > 0}]
set scan_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm {scan_in[0]}] ne "NULL"} {
    lappend scan_blocks $inst
  }
}

# clock domain of each clock net
# A net is followed back through buffers, inverters and clock gates until it meets
# the source of a clock of the constraints. Gate branches of one clock form one domain.
set clock_sources [dict create]
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] [get_name $clock]
  }
}
set net_domain [dict create]
set flops {}
set flop_x [dict create]
set flop_y [dict create]
set flop_domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan stitching: [$inst getName] has no clock"
  }
  if {![dict exists $net_domain $clock_net]} {
    set net $clock_net
    set domain ""
    for {set depth 0} {$domain eq "" && $depth < 100} {incr depth} {
      if {[llength [$net getBTerms]]} {
        set port [[lindex [$net getBTerms] 0] getName]
        set domain [expr {[dict exists $clock_sources $port] ? [dict get $clock_sources $port] : $port}]
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set domain "undriven:[$net getName]"
        break
      }
      if {[dict exists $clock_sources [$driver getName]]} {
        set domain [dict get $clock_sources [$driver getName]]
        break
      }
      set next ""
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set next [$iterm getNet]
        }
      }
      if {$next eq "" && [dict get $pin_counts [[[$driver getInst] getMaster] getName]] eq {1 1}} {
        set next [[[$driver getInst] getFirstInput] getNet]
      }
      if {$next eq "" || $next eq "NULL"} {
        set domain [$driver getName]
      }
      set net $next
    }
    if {$domain eq ""} {
      error "scan stitching: no clock source found behind [$clock_net getName]"
    }
    dict set net_domain $clock_net $domain
  }
  set name [$inst getName]
  lassign [center [$inst getBBox]] x y
  lappend flops $name
  dict set flop_x $name $x
  dict set flop_y $name $y
  dict set flop_domain $name [dict get $net_domain $clock_net]
}
if {[llength $flops] < $chains} {
  error "scan stitching: [llength $flops] scan flops for $chains chains"
}

# lanes of one segment
# The segment's flops are cut across its direction into one lane a chain, in the
# order of the chains' pins, and every lane is ordered along the direction. A
# segment that starts and ends on the same edge turns back at its middle, so
# that a chain leaves near its scan_in pin and comes back near its scan_out pin.
# Each flop goes to the lane of the chain that is shortest so far.
# The flops of the lane's other clock domains are taken together where the first
# of them comes up, so each of those costs two lockup latches.
set chain_length [lrepeat $chains 0]
proc lanes {names origin direction entry_keys exit_keys turn} {
  global flop_x flop_y flop_domain chain_length chains
  lassign $origin origin_x origin_y
  lassign $direction dx dy
  set records {}
  foreach name $names {
    set x [expr {[dict get $flop_x $name] - $origin_x}]
    set y [expr {[dict get $flop_y $name] - $origin_y}]
    lappend records [list $name [expr {$x * $dx + $y * $dy}] [expr {$y * $dx - $x * $dy}]]
  }
  set records [lsort -real -index 2 $records]

  set keys {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend keys [list $chain [expr {([lindex $entry_keys $chain] + [lindex $exit_keys $chain]) / 2.0}]]
  }
  set sizes [lrepeat $chains 0]
  for {set count 0} {$count < [llength $records]} {incr count} {
    set shortest 0
    for {set chain 1} {$chain < $chains} {incr chain} {
      if {[lindex $chain_length $chain] + [lindex $sizes $chain] <
          [lindex $chain_length $shortest] + [lindex $sizes $shortest]} {
        set shortest $chain
      }
    }
    lset sizes $shortest [expr {[lindex $sizes $shortest] + 1}]
  }

  set result [lrepeat $chains {}]
  set start 0
  foreach key [lsort -real -index 1 $keys] {
    set chain [lindex $key 0]
    set size [lindex $sizes $chain]
    set lane [lrange $records $start [expr {$start + $size - 1}]]
    incr start $size
    if {$turn} {
      set half [expr {($size + 1) / 2}]
      set low [lrange $lane 0 [expr {$half - 1}]]
      set high [lrange $lane $half end]
      if {[lindex $entry_keys $chain] > [lindex $exit_keys $chain]} {
        lassign [list $high $low] low high
      }
      set lane [concat [lsort -real -index 1 $low] [lsort -real -decreasing -index 1 $high]]
    } else {
      set lane [lsort -real -index 1 $lane]
    }
    set by_domain [dict create]
    foreach record $lane {
      dict lappend by_domain [dict get $flop_domain [lindex $record 0]] [lindex $record 0]
    }
    set main ""
    dict for {domain names} $by_domain {
      if {$main eq "" || [llength $names] > [llength [dict get $by_domain $main]]} {
        set main $domain
      }
    }
    set ordered {}
    set inserted {}
    foreach record $lane {
      set domain [dict get $flop_domain [lindex $record 0]]
      if {$domain eq $main} {
        lappend ordered [lindex $record 0]
      } elseif {$domain ni $inserted} {
        lappend ordered {*}[dict get $by_domain $domain]
        lappend inserted $domain
      }
    }
    lset result $chain $ordered
    lset chain_length $chain [expr {[lindex $chain_length $chain] + $size}]
  }
  return $result
}

# pin positions
set entry_points {}
set exit_points {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$port_placed} {
    lappend entry_points [center [[lindex $scan_ins $chain] getBBox]]
    lappend exit_points [center [[lindex $scan_outs $chain] getBBox]]
  } else {
    lappend entry_points {0 0}
    lappend exit_points {0 0}
  }
}
proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc keys {points direction} {
  lassign $direction dx dy
  set result {}
  foreach point $points {
    lassign $point x y
    lappend result [expr {$y * $dx - $x * $dy}]
  }
  return $result
}

# chains of a level without blocks
# The chains start and end on the edge that holds the scan pins and run inward
# from it, each in a strip of its own.
set elements [lrepeat $chains {}]
if {![llength $scan_blocks]} {
  set core [$block getCoreArea]
  set direction {0 1}
  set origin [list [$core xMin] [$core yMin]]
  if {$port_placed} {
    lassign [mean [concat $entry_points $exit_points]] x y
    set edges [list \
      [list [expr {$y - [$core yMin]}] {0 1} [list [$core xMin] [$core yMin]]] \
      [list [expr {[$core yMax] - $y}] {0 -1} [list [$core xMax] [$core yMax]]] \
      [list [expr {$x - [$core xMin]}] {1 0} [list [$core xMin] [$core yMax]]] \
      [list [expr {[$core xMax] - $x}] {-1 0} [list [$core xMax] [$core yMin]]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance direction origin
    set entry_keys [keys $entry_points $direction]
    set exit_keys [keys $exit_points $direction]
  } else {
    set entry_keys {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      lappend entry_keys $chain
    }
    set exit_keys $entry_keys
  }
  set lanes [lanes $flops $origin $direction $entry_keys $exit_keys 1]
  for {set chain 0} {$chain < $chains} {incr chain} {
    foreach name [lindex $lanes $chain] {
      lset elements $chain end+1 [list flop $name]
    }
  }
}

# chains of a level with blocks
# Every top chain threads chain i of each block in the order of
# ::scan_block_order, or else from the block nearest the scan_in pins to the
# nearest one not yet taken. The level's own flops join the hop, from scan_in to
# the first block, between two blocks or from the last block to scan_out, that
# passes nearest to them, and each hop is cut into lanes like a segment.
if {[llength $scan_blocks]} {
  if {[info exists ::scan_block_order]} {
    set order {}
    foreach name $::scan_block_order {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || $inst ni $scan_blocks} {
        error "scan stitching: $name in ::scan_block_order is no block with scan chains"
      }
      lappend order $inst
    }
    if {[llength $order] != [llength $scan_blocks]} {
      error "scan stitching: ::scan_block_order names [llength $order] of [llength $scan_blocks] blocks"
    }
  } else {
    set order {}
    set left $scan_blocks
    set here [mean $entry_points]
    while {[llength $left]} {
      set nearest {}
      foreach inst $left {
        lassign [center [$inst getBBox]] x y
        lappend nearest [list $inst [expr {hypot($x - [lindex $here 0], $y - [lindex $here 1])}]]
      }
      set inst [lindex [lsort -real -index 1 $nearest] 0 0]
      lappend order $inst
      set left [lsearch -all -inline -not -exact $left $inst]
      set here [center [$inst getBBox]]
    }
  }
  puts "scan stitching: block order [join [lmap inst $order {string map {\\ {}} [$inst getName]}]]"

  # The blocks' own lengths, where their chain files are given in
  # ::scan_block_chains (design, file), let the level's flops even out the chains.
  set block_lengths [dict create]
  foreach inst $order {
    set design [[$inst getMaster] getName]
    if {![dict exists $block_lengths $design]} {
      set lengths [lrepeat $chains 0]
      if {[info exists ::scan_block_chains] && [dict exists $::scan_block_chains $design]} {
        set handle [open [dict get $::scan_block_chains $design]]
        set chain -1
        while {[gets $handle line] >= 0} {
          switch [lindex $line 0] {
            chain { set chain [lindex $line 1] }
            flop { lset lengths $chain [expr {[lindex $lengths $chain] + 1}] }
          }
        }
        close $handle
      } else {
        puts "scan stitching: no chain file for $design, its chains are taken as equal"
      }
      dict set block_lengths $design $lengths
    }
    set chain_length [lmap total $chain_length length [dict get $block_lengths $design] {expr {$total + $length}}]
  }

  set hop_starts [list $entry_points]
  set hop_ends {}
  foreach inst $order {
    set block_ins {}
    set block_outs {}
    for {set chain 0} {$chain < $chains} {incr chain} {
      lappend block_ins [center [[$inst findITerm "scan_in\[$chain\]"] getBBox]]
      lappend block_outs [center [[$inst findITerm "scan_out\[$chain\]"] getBBox]]
    }
    lappend hop_ends $block_ins
    lappend hop_starts $block_outs
  }
  lappend hop_ends $exit_points

  set hop_flops [lrepeat [llength $hop_starts] {}]
  foreach name $flops {
    set x [dict get $flop_x $name]
    set y [dict get $flop_y $name]
    set best {}
    foreach starts $hop_starts ends $hop_ends {
      lassign [mean $starts] ax ay
      lassign [mean $ends] bx by
      set length2 [expr {($bx - $ax) ** 2 + ($by - $ay) ** 2}]
      set t [expr {$length2 > 0 ? max(0.0, min(1.0, (($x - $ax) * ($bx - $ax) + ($y - $ay) * ($by - $ay)) / $length2)) : 0.0}]
      lappend best [expr {hypot($x - $ax - $t * ($bx - $ax), $y - $ay - $t * ($by - $ay))}]
    }
    set hop [lindex [lsort -real -indices $best] 0]
    lset hop_flops $hop end+1 $name
  }

  set hop 0
  foreach starts $hop_starts ends $hop_ends names $hop_flops {
    set origin [mean $starts]
    lassign [mean $ends] bx by
    set length [expr {hypot($bx - [lindex $origin 0], $by - [lindex $origin 1])}]
    set direction [expr {$length > 0 ? [list [expr {($bx - [lindex $origin 0]) / $length}] [expr {($by - [lindex $origin 1]) / $length}]] : {1 0}}]
    set keys [keys $starts $direction]
    if {[llength $names]} {
      set lanes [lanes $names $origin $direction $keys $keys 0]
    } else {
      set lanes [lrepeat $chains {}]
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
      foreach name [lindex $lanes $chain] {
        lset elements $chain end+1 [list flop $name]
      }
      if {$hop < [llength $order]} {
        lset elements $chain end+1 [list block [[lindex $order $hop] getName]]
      }
    }
    incr hop
  }
}

# clear what the RTL put on scan_out and on the blocks' scan_in pins
# These are ties or feedthroughs from scan_in. Their buffers and ties go once
# nothing else uses them.
set dead_nets {}
foreach bterm $scan_outs {
  set net [$bterm getNet]
  if {[$net getBTermCount] > 1} {
    $bterm disconnect
    $bterm connect [odb::dbNet_create $block "scan_out_net_[lsearch -exact $scan_outs $bterm]"]
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      error "scan stitching: [$bterm getName] also feeds [$iterm getName]"
    }
    set inst [$iterm getInst]
    set counts [dict get $pin_counts [[$inst getMaster] getName]]
    if {$counts ni {{0 1} {1 1}}} {
      error "scan stitching: [$bterm getName] is driven by [$inst getName], not by a constant"
    }
    if {$counts eq {1 1}} {
      lappend dead_nets [[[$inst getFirstInput] getNet] getName]
    }
    odb::dbInst_destroy $inst
  }
}
foreach inst $scan_blocks {
  for {set chain 0} {$chain < $chains} {incr chain} {
    set iterm [$inst findITerm "scan_in\[$chain\]"]
    if {[$iterm getNet] ne "NULL"} {
      lappend dead_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
    set iterm [$inst findITerm "scan_out\[$chain\]"]
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      error "scan stitching: [$iterm getName] already drives [$net getName]"
    }
  }
}
while {[llength $dead_nets]} {
  set dead_nets [lassign $dead_nets name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set counts [dict get $pin_counts [[$inst getMaster] getName]]
    if {$counts ni {{0 1} {1 1}}} {
      continue
    }
    if {$counts eq {1 1}} {
      lappend dead_nets [[[$inst getFirstInput] getNet] getName]
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# stitch
# A lockup latch, open while its clock is low, follows the last flop of a domain
# before a flop of another domain, before a block (whose tree is built apart) and
# before scan_out, so the next stage sees the data half a cycle after its own
# edge whatever the skew between the trees.
set lockups 0
set report {}
set hop_total 0
set hop_longest 0
proc hop {from to} {
  global hop_total hop_longest
  if {$from eq "" || $to eq ""} {
    return
  }
  set distance [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
  incr hop_total $distance
  set hop_longest [expr {max($hop_longest, $distance)}]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![llength [lindex $elements $chain]]} {
    error "scan stitching: chain $chain is empty"
  }
  set point [expr {$port_placed ? [center [[lindex $scan_ins $chain] getBBox]] : ""}]
  set port_net [[lindex $scan_outs $chain] getNet]
  set source_net [[lindex $scan_ins $chain] getNet]
  set source_inst ""
  set source_domain ""
  set lines {}
  set flop_count 0
  set step 0
  foreach element [concat [lindex $elements $chain] {{end {}}}] {
    lassign $element kind name
    if {$source_inst ne "" && ($kind ne "flop" || [dict get $flop_domain $name] ne $source_domain)} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$step"]
      if {$kind eq "end"} {
        set output $port_net
      } else {
        set output [odb::dbNet_create $block "scan_net_${chain}_$step"]
      }
      [$latch findITerm D] connect $source_net
      [$latch findITerm CLK] connect [[$source_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $output
      $latch setLocation {*}[$source_inst getLocation]
      $latch setPlacementStatus PLACED
      lappend lines "lockup [$latch getName] [$lockup_master getName] 0"
      set source_net $output
      set source_inst ""
      incr lockups
    }
    incr step
    switch $kind {
      flop {
        set inst [$block findInst $name]
        foreach {pin net} [list SI $source_net SE $scan_en_net] {
          set iterm [$inst findITerm $pin]
          if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
          }
          $iterm connect $net
        }
        set output [$inst getFirstOutput]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "scan_net_${chain}_$step"]
        }
        set source_net [$output getNet]
        set source_inst $inst
        set source_domain [dict get $flop_domain $name]
        hop $point [center [$inst getBBox]]
        set point [center [$inst getBBox]]
        lappend lines "flop [string map {\\ {}} $name] [[$inst getMaster] getName] [expr {[[$output getMTerm] getName] eq "QN"}]"
        incr flop_count
      }
      block {
        set inst [$block findInst $name]
        set input [$inst findITerm "scan_in\[$chain\]"]
        $input connect $source_net
        set output [$inst findITerm "scan_out\[$chain\]"]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "scan_net_${chain}_$step"]
        }
        set source_net [$output getNet]
        hop $point [center [$input getBBox]]
        set point [center [$output getBBox]]
        lappend lines "block [string map {\\ {}} $name] [[$inst getMaster] getName] $chain"
      }
      end {
        if {$port_placed} {
          hop $point [center [[lindex $scan_outs $chain] getBBox]]
        }
        # a chain that ends on a block leaves through that block's own lockup latch
        if {$source_net ne $port_net} {
          set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
          [$buffer getFirstInput] connect $source_net
          [$buffer getFirstOutput] connect $port_net
          lassign [center [[$source_net getFirstOutput] getBBox]] x y
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
        }
      }
    }
  }
  lappend report [list $chain [lindex $scan_ins $chain] [lindex $scan_outs $chain] $flop_count $lines]
}
global_connect

# chain description
set file [open $::scan_chain_file w]
puts $file "design [$block getName]"
puts $file "chains $chains"
foreach entry $report {
  lassign $entry chain scan_in scan_out flop_count lines
  puts $file "chain $chain [$scan_in getName] [$scan_out getName] flops $flop_count"
  foreach line $lines {
    puts $file $line
  }
  puts $file "end"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match {SDF*} [$master getName]] || [string match {ICG*} [$master getName]]} {
    continue
  }
  if {[string match scan_lockup_* [$inst getName]]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
      puts $file "unscanned [string map {\\ {}} [$inst getName]] [$master getName]"
      break
    }
  }
}
close $file
set dbu [$block getDefUnits]
puts "scan stitching: [llength $flops] scan flops in $chains chains, lengths [lsort -integer -unique $chain_length], $lockups lockup latches"
puts [format "scan stitching: %.0f um from pin to pin, longest hop %.1f um" \
  [expr {double($hop_total) / $dbu}] [expr {double($hop_longest) / $dbu}]]
