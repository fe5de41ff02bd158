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
