source $::env(FLOW_DIR)/read_design.tcl
source $::env(ECO_SETTINGS)
read_def $out/edit.def
set block [ord::get_db_block]

# the nets that the change touched
set rerouted {}
set file [open $out/rerouted.txt]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    lappend rerouted $line
  }
}
close $file
set kept [dict create]
set file [open $out/kept.txt]
foreach line [split [read $file] \n] {
  if {$line ne ""} {
    dict set kept [lindex $line 0] [lrange $line 1 end]
  }
}
close $file

# held wires
# This session only finds the new wires, which the splice then puts into the
# base's routing. Every net that the change leaves alone gets its wires as
# special wires here, so that the router treats them as fixed shapes and cannot
# move them. A net that only gains pins keeps its wires as they are, and the
# router adds the branches to the new pins.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set tech [ord::get_db_tech]
set upper {}
foreach layer [$tech getLayers] {
  set routing_level [$layer getRoutingLevel]
  if {[$layer getType] eq "CUT"} {
    set routing_level [[$layer getLowerLayer] getRoutingLevel]
  }
  if {$routing_level >= $eco_top_level && [$layer getName] ne "M$eco_top_level"
      && $routing_level < [[$tech findLayer $level_top_layer] getRoutingLevel]
      || [$layer getName] eq $level_top_layer} {
    lappend upper [$layer getName]
  }
}
set kept_boxes [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $rerouted} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {![dict exists $kept [$net getName]]} {
      $net setSpecial
    }
    continue
  }
  $shapes begin $wire
  if {[dict exists $kept [$net getName]]} {
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer in $upper} {
            dict lappend kept_boxes $layer [list [expr {[$shape xMin] - [[$via getBBox] xMin] + [$box xMin]}] \
              [expr {[$shape yMin] - [[$via getBBox] yMin] + [$box yMin]}] \
              [expr {[$shape xMin] - [[$via getBBox] xMin] + [$box xMax]}] \
              [expr {[$shape yMin] - [[$via getBBox] yMin] + [$box yMax]}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] in $upper} {
        dict lappend kept_boxes [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      odb::dbSBox_create $swire $via $origin_x $origin_y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}

# upper layers closed
# The kept nets' wires above the change's layers must stay, so the router sees
# the level's layers up to its top, and those above the change's are closed by
# obstructions everywhere but on the kept nets' own shapes there and a small
# gap round them, too small for a new wire or via. The die is cut into bands at
# the gaps' edges, and each band is closed between the gaps.
set die [$block getDieArea]
set gap [expr {[$block getDefUnits] / 10}]
set obstructions 0
foreach layer $upper {
  set tech_layer [$tech findLayer $layer]
  set holes {}
  if {[dict exists $kept_boxes $layer]} {
    foreach box [dict get $kept_boxes $layer] {
      lassign $box x0 y0 x1 y1
      lappend holes [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
    }
  }
  set edges [list [$die yMin] [$die yMax]]
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    lappend edges [expr {max([$die yMin], min([$die yMax], $y0))}] [expr {max([$die yMin], min([$die yMax], $y1))}]
  }
  set edges [lsort -integer -unique $edges]
  foreach bottom_edge [lrange $edges 0 end-1] top_edge [lrange $edges 1 end] {
    set covered {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$y0 < $top_edge && $y1 > $bottom_edge} {
        lappend covered [list $x0 $x1]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span x0 x1
      if {$x0 > $x} {
        odb::dbObstruction_create $block $tech_layer $x $bottom_edge $x0 $top_edge
        incr obstructions
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      odb::dbObstruction_create $block $tech_layer $x $bottom_edge [$die xMax] $top_edge
      incr obstructions
    }
  }
}
puts "upper layers [join $upper {, }] closed by $obstructions obstructions"

# routes in the change's layers
set_routing_layers -signal $eco_layers
global_route -guide_file $out/scratch.guide
lassign [split $eco_layers -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $level_top_layer -output_drc $out/scratch_drc.rpt
write_def $out/scratch.def
