source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/gharial_part/settings.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# scan flops in before the outline is sized, so the core holds their area
set scan_async_ports {}
source $::env(FLOW_DIR)/scan_insert.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# outline from the netlist's area
set cell_area 0.0
set macro_area 0.0
set regfiles {}
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  switch [$master getName] {
    fakeregfile_128x64 { lappend regfiles [$inst getName] }
    fakeram7_128x64 { lappend rams [$inst getName] }
  }
}
set regfiles [lsort -dictionary $regfiles]
set rams [lsort -dictionary $rams]
if {[llength $regfiles] != 2 || [llength $rams] != 2} {
  error "expected two register files and two RAMs, found [llength $regfiles] and [llength $rams]"
}

# The core is the one frozen at RTL freeze, which 62% of the netlist's area gave
# then. Rows come in pairs so that the rails repeat, and the die is 24 nm off the
# 48 nm grid so that mirrored copies keep their M4 and M5 pins on the top's tracks.
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$start_utilization > $utilization_limit} {
  error [format "the netlist fills %.1f%% of the frozen core, over %.0f%%" \
    [expr {100 * $start_utilization}] [expr {100 * $utilization_limit}]]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set die_width [expr {(ceil(($die_width * 1000 - 24) / 48.0) * 48 + 24) / 1000.0}]
set die_height [expr {(ceil(($die_height * 1000 - 24) / 48.0) * 48 + 24) / 1000.0}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f, die %.3f x %.3f, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_x0 $core_y0 $core_x1 $core_y1" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# register files back to back in the middle of the link edge, pins outward
set regfile_width [expr {double([[[$block findInst [lindex $regfiles 0]] getMaster] getWidth]) / $dbu}]
set pair_width [expr {2 * $regfile_width + 2 * $macro_halo}]
set regfile_x [expr {round(($core_x0 + ($core_width - $pair_width) / 2) / 0.054) * 0.054}]
place_macro -macro_name [lindex $regfiles 0] -location "$regfile_x $core_y0" -orientation R0 -exact
place_macro -macro_name [lindex $regfiles 1] \
  -location "[expr {$regfile_x + $regfile_width + 2 * $macro_halo}] $core_y0" -orientation MY -exact

# line buffers stacked on the west edge, pins toward the logic, each on a row
# and on the M4 tracks of its pins
set ram_height [expr {double([[[$block findInst [lindex $rams 0]] getMaster] getHeight]) / $dbu}]
set ram_pitch [expr {ceil(($ram_height + 2 * $macro_halo) / 2.16) * 2.16}]
place_macro -macro_name [lindex $rams 0] -location "$core_x0 $core_y0" -orientation MY -exact
place_macro -macro_name [lindex $rams 1] -location "$core_x0 [expr {$core_y0 + $ram_pitch}]" -orientation MY -exact
foreach name [concat $regfiles $rams] {
  [$block findInst $name] setPlacementStatus FIRM
}

# rows stay out of the halos, and every row piece ends in a tap
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins where the pin table puts them, or by side in R0
if {[info exists pin_table]} {
  source $::env(FLOW_DIR)/pins_from_table.tcl
  set left [place_pins_from_table $pin_table [expr {[info exists pin_table_added] ? $pin_table_added : {}}]]
  if {[llength $left]} {
    set_io_pin_constraint -pin_names [get_ports $left] -region "bottom:*"
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
  }
} else {
  set ram_top [expr {$core_y0 + $ram_pitch + $ram_height + $macro_halo}]
  set_io_pin_constraint -pin_names [get_ports seam_first_*] -region "left:[expr {$ram_top + 1}]-$die_height"
  set_io_pin_constraint -pin_names [get_ports seam_last_*] -region "right:*"
  set_io_pin_constraint -pin_names [get_ports seam_vert_*] -region "top:*"
  set south {link_* pix_* lock_* cfg_* strap_* scan_* test_mode clk rst_n}
  set_io_pin_constraint -pin_names [get_ports $south] -region "bottom:*"
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
}

report_design_area
write_db $out/floorplan.odb
write_def $out/floorplan.def
