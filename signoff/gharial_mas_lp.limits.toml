kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.5

# the low-power build keeps stepping B's rules: 10 ps hold uncertainty and 110 ps transition on data nets, at 1.35 GHz
[timing]
max_slew_ns = 0.110

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.4814
uncertainty_ns = [0.010, 0.022]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.022]

[[timing.port]]
name = "link*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "frame_sync"
modes = ["func"]
input_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "strm*"
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.740]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_frame_cycles"
max = 26000

# the frozen outline of 1.0: bounding box of the L, 433.728 x 439.83 um
[[goal]]
figure = "die_area_um2"
max = 190767

# power at the workload, partitions included, at most 90% of stepping B's 529.67 mW (run t7)
[[goal]]
figure = "power_mw"
max = 476.7
