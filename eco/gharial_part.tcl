# Slew is repaired to 10% under the 110 ps limit and hold to 3 ps over the
# 10 ps uncertainty, which covers the gap between the flow's extraction and
# sign-off's.
set eco_slew_margin 10
set eco_hold_margin 3
set eco_setup_margin 0
