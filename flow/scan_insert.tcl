set block [ord::get_db_block]
set db [ord::get_db]
if {![info exists ::scan_async_ports]} {
  set ::scan_async_ports {}
}

# scan twin of each plain flop, same drive and flavor
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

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

# synchronizer stages
# Logic fed by an asynchronous port reaches flops only at the first stage of a
# synchronizer. That stage and every later one but the last stay plain flops,
# because a scan path out of them would give the synchronizer a second load.
if {![info exists ::scan_sync_stages]} {
  set ::scan_sync_stages 2
}
set plain_stages {}
set frontier {}
foreach port $::scan_async_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan insertion: asynchronous port $port not found"
  }
  lappend frontier [$bterm getNet]
}
set visited [dict create]
set first_stages {}
while {[llength $frontier]} {
  set frontier [lassign $frontier net]
  if {$net eq "NULL" || [dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[dict exists $scan_twins [lindex [split [$master getName] _] 0]]} {
      if {[[$iterm getMTerm] getName] eq "D" && $inst ni $first_stages} {
        lappend first_stages $inst
      }
      continue
    }
    set clocked [$master isBlock]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {!$clocked} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
}
foreach stage $first_stages {
  for {set count 1} {$count < $::scan_sync_stages} {incr count} {
    lappend plain_stages [$stage getName]
    set loads {}
    set frontier [list [[$stage findITerm QN] getNet]]
    while {[llength $frontier]} {
      set frontier [lassign $frontier net]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict get $pin_counts [[$inst getMaster] getName]] eq {1 1}} {
          lappend frontier [[$inst getFirstOutput] getNet]
        } else {
          lappend loads $iterm
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend loads port
      }
    }
    if {[llength $loads] != 1 || [lindex $loads 0] eq "port" || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      puts "scan insertion: synchronizer stage [$stage getName] feeds more than the next flop"
      break
    }
    set stage [[lindex $loads 0] getInst]
  }
}

# swap
# The scan flop keeps the name, nets and place of the flop it replaces. SE and SI
# stay open until the chains are stitched after global placement.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set cell [lindex [split [$master getName] _] 0]
  if {$name in $plain_stages} {
    lappend unscanned "$name [$master getName] synchronizer"
    continue
  }
  if {![dict exists $scan_twins $cell]} {
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked && ![string match ICG* $cell] && ![string match SDF* $cell]} {
      lappend unscanned "$name [$master getName] no_scan_twin"
    }
    continue
  }
  set twin [$db findMaster [string map [list ${cell}_ [dict get $scan_twins $cell]_] [$master getName]]]
  if {$twin eq "NULL"} {
    error "scan insertion: no scan flop for [$master getName]"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  if {$placed} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

puts "scan insertion: $swapped flops swapped for scan flops"
if {[llength $unscanned]} {
  puts "scan insertion: [llength $unscanned] sequential cells stay out of the chains:"
  foreach line $unscanned {
    puts "  $line"
  }
}

# test enables of inferred clock gates
# Synthesis ties the test enable of each clock gate that it infers low. Each one
# joins scan_en, so that every gate is open while the chains shift.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL"} {
    error "scan insertion: clock gate [$inst getName] has no test enable"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable_net
  incr joined
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
if {$joined} {
  puts "scan insertion: $joined clock gates take scan_en as their test enable"
}
