# Slew is repaired to 20% under the 110 ps limit, since at the top two nets that
# the repair left at 99 ps on estimated wires came to 110.5 ps in sign-off's
# extraction. Hold is repaired to 3 ps over the 10 ps uncertainty.
set eco_slew_margin 20
set eco_hold_margin 3
set eco_setup_margin 0
