source $::env(FLOW_DIR)/read_design.tcl
source $::env(ECO_SETTINGS)
read_db $::env(START_DB)
set block [ord::get_db_block]

# pins of the nets that the change names, before and after it
proc net_pins {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return {}
  }
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}

set named {}
set file [open $::env(CHANGES)]
foreach line [split [read $file] \n] {
  if {[regexp {^(?:dis)?connect_pin (\S+) } $line -> net]} {
    lappend named $net
  }
}
close $file
set named [lsort -unique $named]
foreach name $named {
  set before($name) [net_pins $block $name]
}

# the change on the spare cells, which the base keeps under dont_touch
unset_dont_touch [get_cells spare_*]
unset_dont_touch [get_nets spare_*]
source $::env(CHANGES)

# A net that only gains pins keeps its wires and gets a branch from its nearest
# old pin. A net that loses a pin, and every new net, is routed anew, which the
# layers above the ECO's may not hold.
set kept [open $out/kept.txt w]
set rerouted [open $out/rerouted.txt w]
foreach name $named {
  set after [net_pins $block $name]
  set lost [lmap pin $before($name) { expr {$pin in $after ? [continue] : $pin} }]
  set gained [lmap pin $after { expr {$pin in $before($name) ? [continue] : $pin} }]
  set net [$block findNet $name]
  if {[llength $before($name)] && ![llength $lost]} {
    puts $kept "$name $gained"
    continue
  }
  puts $rerouted $name
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [expr {[$shape isVia] ? [[$shape getTechVia] getBottomLayer] : [$shape getTechLayer]}]
    if {[$layer getRoutingLevel] > $eco_top_level} {
      error "net $name loses a pin and has wires on [$layer getName], above the ECO's layers"
    }
  }
  odb::dbWire_destroy $wire
}
close $kept
close $rerouted

write_def $out/edit.def
