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

global_placement -timing_driven -density $place_density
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
