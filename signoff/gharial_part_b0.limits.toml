kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 1.5

# stepping B: 10 ps hold uncertainty and 110 ps transition on data nets, at 1.35 GHz
[timing]
max_slew_ns = 0.110

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_128x64 = 2.5
fakeregfile_128x64 = 2.5

# the frozen outline of 1.0: 112.968 x 115.032 um, 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 12995
