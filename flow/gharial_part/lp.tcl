# low-power build at 1.35 GHz, to the stepping-B rules

# the pins of 1.0, from the table handed to chip integration
set pin_table doc/pins/gharial_part.txt

# inferred clock gates
# Synthesis gives each gate at most 16 registers. A gate whose registers lie
# within a span of 20 um (half the perimeter of their box) drives them directly,
# by size as below. A gate whose registers lie further apart gets a tree of its
# own, built before the main tree, which idles with the gate and which the main tree
# balances against the rest.
set inferred_gate_span 20
set inferred_gate_sizes {2 ICGx1_ASAP7_75t_L 4 ICGx2_ASAP7_75t_L 8 ICGx3_ASAP7_75t_L 12 ICGx4_ASAP7_75t_L
  1000 ICGx5_ASAP7_75t_L}
set inferred_gate_tree_cell ICGx4_ASAP7_75t_L
set inferred_tree_root_buffer BUFx6f_ASAP7_75t_L

# repair margins
# The constraints carry the 110 ps limit and the 10 ps hold uncertainty. The slew
# margin covers the worst difference that the plan derives for the global-route
# estimate as a share of 110 ps, and hold swaps after routing keep the setup margin.
set slew_margin 24
set hold_margin 9
set threshold_setup_room 7

# test trees
# The scan-enable tree also feeds every inferred gate's test enable, and takes the
# 110 ps limit, so its slew is repaired on the global routes as well.
set repair_test_trees_on_routes 1

# spare cells, as in release 1.2's base
set spare_group {INVx2_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L
  NOR2xp33_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L
  AO22x1_ASAP7_75t_L XOR2xp5_ASAP7_75t_L}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_pitch 12
set spare_dense_pitch 6
set spare_dense_registers {u_coef.counter* u_coef.row_timeout* u_ctrl.*}

# late inputs
# Registers that take a port's signal late are clocked one buffer later. A late
# buffer drives at most eight registers: twenty behind one BUFx2 came 43 ps after
# the port registers' mean arrival at SS, over the 37 ps that the port budgets
# allow. A late buffer behind a gate's own tree may drive registers far apart, and
# takes the next size while its edge is over the aim.
set late_clock_buffer BUFx2_ASAP7_75t_L
set late_clock_room 40
set late_clock_margin 15
set late_clock_group 8
set late_clock_sizes {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
