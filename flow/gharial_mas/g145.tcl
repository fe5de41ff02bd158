# speed grade 1.45 GHz, built to the stepping-B rules

# the grade's partition and its chains
set scan_block_chains [list gharial_part [file join [file dirname $out] gharial_part scan_chains.txt]]

# placement and repair
# The repairs may take SLVT cells, which the plan's threshold budget allows on
# the paths that miss the shorter cycle.
set repair_slvt 1

# repair margins
# The constraints carry the 110 ps limit and the 10 ps hold uncertainty, so the
# margins are those that the plan derives for stepping B's repairs.
set slew_margin 20
