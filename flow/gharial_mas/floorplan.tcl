source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/gharial_mas/settings.tcl

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# scan flops in before the outline is sized, so the core holds their area
set scan_async_ports {rst_n rst_axil_n}
source $::env(FLOW_DIR)/scan_insert.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# a partition's name ends in its chip, a0 to a3 or b0 to b3, and chip k of
# A0 A1 A2 A3 B0 B1 B2 B3 takes link k
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gharial_part"} {
    continue
  }
  if {![regexp {_([ab])([0-3])$} [$inst getName] -> chip_row chip_index]} {
    error "partition [$inst getName] does not name its chip"
  }
  set index [expr {($chip_row eq "b" ? 4 : 0) + $chip_index}]
  lappend partitions [list $index [$inst getName]]
}
set partitions [lsort -integer -index 0 $partitions]
if {[llength $partitions] != 8} {
  error "expected eight partitions, found [llength $partitions]"
}
set part_master [[$block findInst [lindex $partitions 0 1]] getMaster]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]

# a 3 x 3 grid of partitions, channels rounded down onto the 48 nm pin tracks
# (and the site in x), so that every orientation keeps the pins on track
proc snap_down {value step} {
  return [format %.3f [expr {floor($value / $step + 1e-9) * $step}]]
}
for {set i 0} {$i < 3} {incr i} {
  set column_x($i) [snap_down [expr {$margin_west + $i * ($part_width + $channel)}] 0.432]
  set row_y($i) [snap_down [expr {$margin_south + $i * ($part_height + $channel)}] 0.048]
}
set die_width [snap_down [expr {$column_x(2) + $part_width + $margin_east}] 0.432]
set die_height [snap_down [expr {$row_y(2) + $part_height + $margin_north}] 0.27]
set notch_x [snap_down [expr {$column_x(2) + $notch_inset}] 0.432]
set notch_y [snap_down [expr {$row_y(2) + $notch_inset}] 0.27]
puts [format "outline: partition %.3f x %.3f, die %.3f x %.3f, notch from (%.3f, %.3f)" \
  $part_width $part_height $die_width $die_height $notch_x $notch_y]

set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set inner_x [expr {$die_width - $core_margin}]
set inner_y [expr {$die_height - $core_margin}]
set core [list $core_margin $core_margin $inner_x $core_margin \
  $inner_x [expr {$notch_y - $core_margin}] [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin}] \
  [expr {$notch_x - $core_margin}] $inner_y $core_margin $inner_y]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

foreach chip $chips entry $partitions {
  lassign $chip_cell($chip) row column orientation
  set name [lindex $entry 1]
  place_macro -macro_name $name -location "$column_x($column) $row_y($row)" -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "$chip: $name at ($column_x($column), $row_y($row)) $orientation"
}

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# pins where a grade's pin table puts them, or else as follows
if {[info exists pin_table]} {
  source $::env(FLOW_DIR)/pins_from_table.tcl
  place_pins_from_table $pin_table
} else {
  # Links enter on the south or the west edge, whichever is nearer to the partition's link
  # pins, and beside them, so that no link runs farther than it must.
  proc span {low high} {
    return "[format %.3f $low]-[format %.3f $high]"
  }
  set link_reach 50
  foreach entry $partitions {
    lassign $entry index name
    set xs {}
    set ys {}
    foreach iterm [[$block findInst $name] getITerms] {
      if {[string match link_* [[$iterm getMTerm] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs [expr {double($x) / $dbu}]
        lappend ys [expr {double($y) / $dbu}]
      }
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {$x < $y} {
      set region "left:[span [expr {max(2, $y - $link_reach)}] [expr {min($die_height - 3, $y + $link_reach)}]]"
    } else {
      set region "bottom:[span [expr {max(2, $x - $link_reach)}] [expr {min($die_width - 3, $x + $link_reach)}]]"
    }
    set_io_pin_constraint -pin_names [get_ports "link${index}_*"] -region $region
  }
  set north [get_ports {axil_* div_phase frame_sync}]
  set_io_pin_constraint -pin_names $north -region "top:[span 0 [expr {$notch_x - 2}]]"
  set west [get_ports {rst_n rst_axil_n scan_* test_mode}]
  set_io_pin_constraint -pin_names $west -region "left:[span 2 $row_y(1)]"

  # streams on the inner edges of the notch, lower chips on its floor and upper chips on its
  # west side, and the clock in its corner. Each pin stands on an M4 or M5 track and stops
  # notch_pin_gap short of the notch, since the router counts the notch as a wide obstruction
  # that needs 72 nm of space.
  proc next_track {value} {
    return [format %.3f [expr {ceil(($value - 0.012) / 0.048 - 1e-9) * 0.048 + 0.012}]]
  }
  set pitch $stream_pin_pitch
  set length 0.192
  set inset [expr {$length / 2 + $notch_pin_gap}]
  set x [next_track [expr {$notch_x + 4 * $pitch}]]
  foreach port [get_ports strm0_*] {
    place_pin -pin_name [get_name $port] -layer $pin_layer_vertical -pin_size "0.024 $length" \
      -location "$x [expr {$notch_y - $inset}]"
    set x [expr {$x + $pitch}]
  }
  set y [next_track [expr {$notch_y + 4 * $pitch}]]
  foreach port [get_ports strm1_*] {
    place_pin -pin_name [get_name $port] -layer $pin_layer_horizontal -pin_size "$length 0.024" \
      -location "[expr {$notch_x - $inset}] $y"
    set y [expr {$y + $pitch}]
  }
  place_pin -pin_name clk -layer $pin_layer_horizontal -pin_size "$length 0.024" \
    -location "[expr {$notch_x - $inset}] [next_track [expr {$notch_y + 2 * $pitch}]]"
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
}

report_design_area
write_db $out/floorplan.odb
write_def $out/floorplan.def
