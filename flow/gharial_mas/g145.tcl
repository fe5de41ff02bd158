# speed grade 1.45 GHz, built to the stepping-B rules

# the grade's partition and its chains
set scan_block_chains [list gharial_part [file join [file dirname $out] gharial_part scan_chains.txt]]

# placement and repair
# The repairs may take SLVT cells, which the plan's threshold budget allows on
# the paths that miss the shorter cycle.
set repair_slvt 1

# global route
# East-west wires run only in the channels, since the partitions block M2, M4 and
# M6, and the channel between B1 and B2 holds B1's link, pixel, configuration and
# lockstep pins and the B1-B2 and A2-B2 seams. The 25% reserve that serves the
# cells' pin access stays on M2 and M3. M4 to M7 keep 10%: the partitions' M4 and
# M5 pins stand on the channels' edges and are reached along their own tracks, and
# a 25% reserve on M4 and M5, at the faces or everywhere, left the channel 266 or
# 748 tracks over with the same clean detailed route (runs g11 and g12).
set upper_route_layers M4-M7
set upper_route_adjustment 0.10

# inputs in the flat timing
# The block's flat timing counts the port budgets from the mean clock arrival over
# the partitions' registers too, 24 ps later at SS than over the top's own (run
# g7), where link and frame_sync inputs missed by up to 12.9 ps. Paths from the
# inputs take faster threshold twins after routing until they keep this margin,
# the top's setup margin and that difference.
set flat_input_margin 40

# repair margins
# The constraints carry the 110 ps limit and the 10 ps hold uncertainty. The slew
# margin covers the worst difference that the plan derives for the global-route
# estimate (33.0 ps and 2 ps) as a share of 110 ps; hold swaps after routing keep
# the setup margin.
set slew_margin 32
set threshold_setup_room 15

# the pins of 1.0, from the table handed to chip integration
set pin_table doc/pins/gharial_mas.txt

# test trees
# The scan-enable and test-mode trees take the 110 ps limit too, so their slew is
# repaired on the global routes as well.
set repair_test_trees_on_routes 1

# partitions on the tree
# The builder feeds each partition's clock pin by the insertion delay that the
# partition's view gives, but the partitions' registers came 21 ps after the top's
# own on average at SS (run g14). The block's flat timing counts the top's port
# budgets from the mean over both, where the partitions' registers are most, so
# the top's input registers lost that time there. Each partition's clock pin is
# fed two levels higher in the tree, about 50 ps earlier (run g17).
set partition_clock_levels_up 2
