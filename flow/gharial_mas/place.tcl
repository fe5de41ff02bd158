source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/gharial_mas/settings.tcl
read_db $out/pdn.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/estimate.tcl
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set start [clock seconds]

# channels kept for wires
# Only M2, M4 and M6 run east-west, and over the partitions none of them, so a
# channel packed with cells leaves too few tracks for the buses that cross it.
# Global placement sees every channel as a partial blockage, which moves most of
# the logic out to the wide margins. The blockages stop short of the taps and end
# caps, which may not stand under one, and are removed before legalization, which
# would treat them as full. A channel runs where two partitions face each other,
# so the strips between a partition and the notch stay free for the packers.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channels {}
foreach along {0 1} {
  set across [expr {1 - $along}]
  set edges [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box $along] [lindex $box $along+2] }]]]
  foreach {low high} [lrange $edges 1 end-1] {
    set lowers {}
    set uppers {}
    foreach first $boxes {
      foreach second $boxes {
        if {[lindex $first $along+2] == $low && [lindex $second $along] == $high} {
          lappend lowers [expr {max([lindex $first $across], [lindex $second $across])}]
          lappend uppers [expr {min([lindex $first $across+2], [lindex $second $across+2])}]
        }
      }
    }
    set lower [tcl::mathfunc::min {*}$lowers]
    set upper [tcl::mathfunc::max {*}$uppers]
    lappend channels [expr {$along == 0 ? [list $low $lower $high $upper] : [list $lower $low $upper $high]}]
  }
}

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set blockages 0
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set cuts {}
  foreach box $fixed {
    lassign $box fx0 fy0 fx1 fy1
    if {$fx1 > $x0 && $fx0 < $x1 && $fy1 > $y0 && $fy0 < $y1} {
      lappend cuts [list $fx0 $fx1]
    }
  }
  lappend cuts [list $x1 $x1]
  set from $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_from cut_to
    if {$cut_from - $from > $dbu} {
      create_blockage -region [lmap value [list $from $y0 $cut_from $y1] { expr {double($value) / $dbu} }] \
        -max_density $channel_density
      incr blockages
    }
    set from [expr {max($from, $cut_to)}]
  }
}
puts "channels: [llength $channels], $blockages blockages at $channel_density%"

# a channel kept for the wires that must cross it
# Where a build's settings name two facing partitions, the channel between them and
# its crossing with the column channel to the west are kept free of the named cells.
# A full blockage there holds every cell out of the first global placement; then the
# named cells stay where they stand, the blockage goes, and an incremental placement
# lets the other cells, such as the seam registers whose pins face each other across
# the channel, back in. The named cells' wires then take the other channels.
set keep_out_box {}
set keep_out_insts {}
if {[info exists channel_keep_out]} {
  set pair {}
  foreach name $channel_keep_out {
    set box [[$block findInst $name] getBBox]
    lappend pair [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [lsort -integer -index 1 $pair] lower upper
  if {[lindex $lower 3] >= [lindex $upper 1]} {
    error "channel_keep_out: $channel_keep_out do not face each other across a row channel"
  }
  set west [expr {min([lindex $lower 0], [lindex $upper 0])}]
  set crossing [tcl::mathfunc::max {*}[lmap box $boxes { expr {[lindex $box 2] <= $west ? [lindex $box 2] : 0} }]]
  set keep_out_box [list $crossing [lindex $lower 3] [expr {max([lindex $lower 2], [lindex $upper 2])}] [lindex $upper 1]]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $channel_keep_out_cells {
      if {[string match $pattern $name]} {
        lappend keep_out_insts $inst
        break
      }
    }
  }
  if {[llength $keep_out_insts] == 0} {
    error "channel_keep_out_cells match no cell"
  }
  set keep_out_named $keep_out_insts
  # the logic that feeds only those cells, such as the read words' gates, goes with them
  # into the first placement; the repairs may move it afterwards
  foreach inst $keep_out_insts {
    set held([$inst getName]) 1
  }
  for {set level 0} {$level < $keep_out_fanin_levels} {incr level} {
    set added {}
    foreach inst [$block getInsts] {
      if {[info exists held([$inst getName])] || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set loads 0
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            if {![info exists held([[$load getInst] getName])]} {
              incr outside
            }
          }
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
          incr outside
        }
      }
      if {$loads > 0 && $outside == 0} {
        lappend added $inst
      }
    }
    foreach inst $added {
      set held([$inst getName]) 1
      lappend keep_out_insts $inst
    }
  }
  set keep_out_blockage [create_blockage -region [lmap value $keep_out_box { expr {double($value) / $dbu} }]]
  puts "channel kept: [lmap value $keep_out_box { expr {double($value) / $dbu} }] um, [llength $keep_out_insts] cells held out"
}

global_placement -timing_driven -density $place_density
if {$keep_out_box ne ""} {
  odb::dbBlockage_destroy $keep_out_blockage
  foreach inst $keep_out_insts {
    $inst setPlacementStatus FIRM
  }
  global_placement -incremental -timing_driven -density $place_density
  foreach inst $keep_out_insts {
    $inst setPlacementStatus PLACED
  }
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set placed [clock seconds]
puts "global placement: [expr {$placed - $start}] s"

# chains by location, once the flops have their places
set scan_chains 16
set scan_chain_file $out/scan_chains.txt
source $::env(FLOW_DIR)/scan_stitch.tcl

# spare cells, where the level's settings ask for them
if {[info exists spare_group]} {
  source $::env(FLOW_DIR)/spares.tcl
}

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
# Legalization may push a named cell from the channel's edge into it; such a cell is
# set beside the nearer end of the channel and legalized again.
proc kept_inside {insts box} {
  lassign $box kx0 ky0 kx1 ky1
  set inside {}
  foreach inst $insts {
    set cell [$inst getBBox]
    if {[$cell xMax] > $kx0 && [$cell xMin] < $kx1 && [$cell yMax] > $ky0 && [$cell yMin] < $ky1} {
      lappend inside $inst
    }
  }
  return $inside
}
if {$keep_out_box ne ""} {
  lassign $keep_out_box kx0 ky0 kx1 ky1
  set inside [kept_inside $keep_out_named $keep_out_box]
  if {[llength $inside]} {
    foreach inst $inside {
      set cell [$inst getBBox]
      set width [expr {[$cell xMax] - [$cell xMin]}]
      set x [expr {[$cell xMin] - $kx0 < $kx1 - [$cell xMax] ? $kx0 - $width - $dbu : $kx1 + $dbu}]
      $inst setLocation $x [$cell yMin]
    }
    puts "channel kept: [llength $inside] named cells set beside it again"
    detailed_placement
    check_placement
    set inside [kept_inside $keep_out_named $keep_out_box]
  }
  if {[llength $inside]} {
    error "[llength $inside] named held-out cells stand in the kept channel, such as [[lindex $inside 0] getName]"
  }
}
puts "placement with repair: [expr {[clock seconds] - $start}] s"

# slow corner, wires by set_wire_rc, derates from the constraints
file mkdir $out/reports
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $out/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_limits.rpt

# static drop of the grid at an assumed activity, each partition at its budget
set_power_activity -input -activity $power_activity
report_power
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $block_power([[$inst getMaster] getName])
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $out/reports/place_ir_$net.csv
}

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
