# spare cells
# Sourced by the placement stage after global placement, where a level's settings
# name spare_group. A group of spare gates and one tie cell goes to the mean place
# of the registers in each square of spare_pitch that holds any, and a second set
# at spare_dense_pitch over the registers that spare_dense_registers names. Every
# input is tied low, the outputs are left open, and dont_touch keeps the repairs
# from removing or resizing them. The legalizer then moves each group to rows
# nearby.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc spare_bins {registers pitch dbu} {
  set bins [dict create]
  foreach register $registers {
    lassign [[lindex $register 0] getLocation] x y
    set key "[expr {int($x / ($pitch * $dbu))}],[expr {int($y / ($pitch * $dbu))}]"
    dict update bins $key entry {
      if {![info exists entry]} {
        set entry {0 0 0}
      }
      lassign $entry sum_x sum_y count
      set entry [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
    }
  }
  set places {}
  foreach key [lsort [dict keys $bins]] {
    lassign [dict get $bins $key] sum_x sum_y count
    lappend places [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $places
}

# registers and their places
set registers {}
set dense {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    continue
  }
  lappend registers [list $inst]
  foreach pattern $spare_dense_registers {
    if {[string match $pattern [$inst getName]]} {
      lappend dense [list $inst]
      break
    }
  }
}
set places [concat [spare_bins $registers $spare_pitch $dbu] [spare_bins $dense $spare_dense_pitch $dbu]]

# groups
set tie_master [[ord::get_db] findMaster $spare_tie]
set group_width [$tie_master getWidth]
foreach cell $spare_group {
  incr group_width [[[ord::get_db] findMaster $cell] getWidth]
}
set index 0
foreach place $places {
  lassign $place x y
  set x [expr {min(max($x - $group_width / 2, [$core xMin]), [$core xMax] - $group_width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$tie_master getHeight])}]
  set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie"]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block "spare_${index}_low"]
  [$tie findITerm L] connect $tie_net
  set x [expr {$x + [$tie_master getWidth]}]
  set slot 0
  foreach cell $spare_group {
    set master [[ord::get_db] findMaster $cell]
    set spare [odb::dbInst_create $block $master "spare_${index}_${slot}"]
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    foreach term [$master getMTerms] {
      if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
        [$spare findITerm [$term getName]] connect $tie_net
      }
    }
    set x [expr {$x + [$master getWidth]}]
    incr slot
  }
  incr index
}
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]
puts "spare groups: $index of [expr {[llength $spare_group] + 1}] cells ([llength $dense] registers at the dense pitch)"
