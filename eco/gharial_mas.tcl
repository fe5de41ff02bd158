# Margins cover the worst difference between the router's timing and sign-off's on
# paths near the limit, which the plan derives under Repair margins: 11.5 ps of slew
# (13%) on the router's extraction, and on the scan-enable and test-mode trees that
# this repair sees once, 11.3 ps of hold at FF and 12.5 ps of setup.
set eco_slew_margin 20
set eco_hold_margin 14
set eco_setup_margin 15
