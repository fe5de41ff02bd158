# low-power build at 1.35 GHz, to the stepping-B rules

# the build's partition and its chains
set scan_block_chains [list gharial_part [file join [file dirname $out] gharial_part scan_chains.txt]]

# the pins of 1.0, from the table handed to chip integration
set pin_table doc/pins/gharial_mas.txt

# repair margins
# The constraints carry the 110 ps limit and the 10 ps hold uncertainty. The slew
# margin covers the worst difference that the plan derives for the global-route
# estimate as a share of 110 ps, and hold swaps after routing keep the setup margin.
set slew_margin 32
set threshold_setup_room 15

# test trees
# The scan-enable tree also feeds every inferred gate's test enable, and takes the
# 110 ps limit, so its slew is repaired on the global routes as well.
set repair_test_trees_on_routes 1

# spare cells, as in release 1.2's base
set spare_group {INVx2_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L
  NOR2xp33_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L
  AO22x1_ASAP7_75t_L XOR2xp5_ASAP7_75t_L}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_pitch 18
set spare_dense_pitch 9
set spare_dense_registers {u_axil_slave.* u_lockstep.* u_clk_rst.*}

# the channel between B1 and B2
# 1.0's and 1.1's global routes overflowed where this channel meets the column
# channel west of it. Beside the seams between the partitions, whose mirrored pins
# face each other there, the configuration bus's row registers stood at that crossing,
# the centre of the row's partitions, and drew B0's and B1's read and write words
# along the channel. Held out of it, they stand by the column channels, and those
# words go north beside B2 instead.
set channel_keep_out {u_part_b1 u_part_b2}
set channel_keep_out_cells {bus_* part_* owned_rdata* row_rdata* read_owner*}
set keep_out_fanin_levels 2

# global routes after repair
# The repairs' buffers and resized cells leave the incremental route over the
# derated capacity where the first route was full; every net is routed again, with
# up to 200 rounds against overflow in place of the default 50.
set reroute_after_repair 200

# inferred clock gates
# A gate whose registers lie within 20 um drives them directly, sized by their count,
# as in the partition; the builder builds behind the others.
set inferred_gate_span 20
set inferred_gate_sizes {2 ICGx1_ASAP7_75t_L 4 ICGx2_ASAP7_75t_L 8 ICGx3_ASAP7_75t_L 12 ICGx4_ASAP7_75t_L
  1000 ICGx5_ASAP7_75t_L}
