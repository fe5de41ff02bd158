set channel 11.664
set die_margin 11.664
set core_margin 1.08
set partition_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M7
set stream_pin_pitch 0.192

set place_density 0.78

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
