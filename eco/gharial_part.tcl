# Margins cover the worst difference between the router's timing and sign-off's on
# paths near the limit, which the plan derives under Repair margins: 3.8 ps of slew
# (6%) on the router's extraction, 4.9 ps of hold and 3.2 ps of setup.
set eco_slew_margin 10
set eco_hold_margin 7
set eco_setup_margin 6
