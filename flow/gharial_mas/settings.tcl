set channel 11.664

# margins and notch
# The channels cannot hold the top's logic (about 10,000 um2 when placed) and
# still leave tracks for the buses. The notch therefore stands 40 um back from
# the partitions' grid, which opens an L of about 12,000 um2 along its inner
# edges for the gap splitter and the packers, beside their stream pins and the
# clock. The wider east and north margins keep the notch near a third of the die
# each way (133 of 434 um).
set margin_west 11.664
set margin_south 11.664
set margin_east 60.0
set margin_north 60.0
set notch_inset 40.0
set notch_pin_gap 0.096
set core_margin 1.08
set partition_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M7
# rebuilt layouts keep the pins that chip integration was given
set pin_table doc/pins/gharial_mas.txt
set stream_pin_pitch 0.192

set place_density 0.78
# Channels hold at most this share of cells while the logic is spread, which keeps
# their tracks for the buses and the seam registers that must stand there.
set channel_density 25

# cell of each chip as row from the south, column from the west and orientation,
# with link k serving the k-th chip
set chips {A0 A1 A2 A3 B0 B1 B2 B3}
array set chip_cell {
  A0 {0 2 MY}
  A1 {0 1 R0}
  A2 {0 0 MY}
  A3 {1 0 MY}
  B0 {1 2 R180}
  B1 {1 1 MX}
  B2 {2 1 R180}
  B3 {2 0 MX}
}

# M7 straps cross the partitions onto their M6 pins, and M5 and M6 straps feed the channels
set strap_width_m5 0.12
set strap_pitch_m5 2.16
set strap_offset_m5 0.54
set strap_width_m6 0.288
set strap_pitch_m6 5.4
set strap_offset_m6 1.35
set strap_width_m7 0.544
set strap_pitch_m7 10.8
set strap_offset_m7 2.7

# assumed power of a partition for the drop estimate
set power_activity 0.1
array set block_power {gharial_part 0.06}

# top chains thread the partitions' chains around the L, starting and ending by A2
set scan_block_order {u_part_a2 u_part_a1 u_part_a0 u_part_b0 u_part_b1 u_part_b2 u_part_b3 u_part_a3}
set scan_block_chains [list gharial_part build/gharial_part/scan_chains.txt]

# clock tree
# The partitions' views give their own insertion delay, so the builder feeds their
# clock pins about 190 ps ahead of the top's registers. The farthest pin lies about
# 550 um from the clock port, and the registers' latency at SS comes to about 500 ps.
# SLVT buffers take about 60 ps off it, which the 5% derates would otherwise charge
# to every path between two branches.
set clock_layers M4-M7
set clock_slew_limit 60
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_cluster_size 24
set clock_max_skew 40
# Clock nets of over 100 um left 80 to 90 ps of slew at buffer inputs once routed,
# so no tree cell drives farther than this.
set clock_buffer_distance 70

# ports and repair behind the tree
set port_buffer BUFx4f_ASAP7_75t_L

# Slew is repaired toward 110 ps, so that the tighter limit of the next stepping
# costs little. Hold and setup margins cover the worst difference between the
# router's timing and sign-off's on paths near the limit, which the plan derives
# under Repair margins (11.2 ps for hold at FF and 12.4 ps for setup at SS).
set slew_margin 30
set hold_margin 14
set threshold_setup_room 5
set threshold_margin 15

# inputs in the flat timing
# The block's flat timing counts the port budgets from the mean clock arrival over
# the partitions' registers too, four fifths of all. Those came 37.1 ps after the
# top's own at SS (run t14), and 59 link first-stage ends behind hold padding missed
# flat setup by up to 8.9 ps, so each partition's clock pin is fed two levels
# higher in the tree, about 50 ps earlier, as in the 1.45 GHz grade. Paths from
# the inputs also take faster threshold twins after routing until they keep 35 ps
# in the top's own timing, for what remains of the difference and the 15 ps that
# stepping B keeps for setup.
set partition_clock_levels_up 2
set flat_input_margin 35

# routing and fill
set route_adjustment 0.25
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set physical_cells [concat $fill_cells $tap_cell]

# the reset pipeline stage in front of each partition
set partition_reset_flop SDFHx4_ASAP7_75t_SL

# a speed grade's own settings, read over these
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
