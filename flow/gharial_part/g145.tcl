# speed grade 1.45 GHz, built to the stepping-B rules

# placement and repair
# The repairs may take SLVT cells, which the plan's threshold budget allows on
# the paths that miss the shorter cycle.
set repair_slvt 1

# clock tree
# SLVT buffers cut the insertion delay, and with it the 5% derates' share of
# the cycle and of the skew budget.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set macro_clock_buffer BUFx16f_ASAP7_75t_SL
set clock_sizes {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# repair margins
# The constraints carry the 110 ps limit and the 10 ps hold uncertainty. The slew
# margin covers the worst difference that the plan derives for the global-route
# estimate (23.8 ps and 2 ps) as a share of 110 ps; hold swaps after routing keep
# the setup margin.
set slew_margin 24
set hold_margin 9
set threshold_setup_room 7

# the pins of 1.0, from the table handed to chip integration
set pin_table doc/pins/gharial_part.txt

# test trees
# The scan-enable and test-mode trees take the 110 ps limit too, so their slew is
# repaired on the global routes as well.
set repair_test_trees_on_routes 1
