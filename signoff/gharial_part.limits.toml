kind = "block"
kit = "asap7"
cells = 72000

[limits]
ir_drop_pct = 1.5

[timing]
max_slew_ns = 0.160

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.005, 0.022]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.022]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_128x64 = 2.5
fakeregfile_128x64 = 2.5

# outline at RTL freeze: 112.968 x 115.032 um, 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 12995
