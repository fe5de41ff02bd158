include = "signoff/gharial_part_b0.limits.toml"
name = "gharial_part-b0"
design = "designs/gharial_part.json"

[files]
synth = "build/gharial_part/synth/gharial_part.v"
def = "build/gharial_part/b0/final.def"
gds = "build/gharial_part/b0/final.gds"

# Stepping B is an ECO on the routed stepping-A database: ports, pins, outline,
# clock tree and logic stay, and only buffers, sizes and threshold flavours change.
[frozen]
start = "build/gharial_part/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "stepping B may add buffers, resize cells and swap threshold flavours on the stepping-A layout"

# added and moved cells, at most 4% of the placed cells
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_moved) / placed_cells"
max = 4.0

[[mode]]
name = "func"
sdc = ["constraints/gharial_part.b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gharial_part.b0_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the layout flow puts where a scan chain passes from one clock branch to another"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, so the RTL ties scan_out low"

# Port budgets of the partition, derived from the top's floorplan in
# constraints/gharial_part.sdc, where each has its reason.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["link_*", "strap_*", "lock_run_i"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["seam_*", "pix_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["lock_freeze_i", "lock_fill_i", "lock_step_i*"]
modes = ["func", "shift"]
input_ns = [0.030, 0.460]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["lock_stall_o", "lock_row0_ready_o", "lock_row0_step_o*"]
modes = ["func"]
output_ns = [0.0, 0.460]
load_ff = 4

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Stepping B keeps the pins of stepping A, so the table written from its own final
# layout must equal the committed stepping-A table.
[[rebuilt]]
committed = "doc/pins/gharial_part.txt"
built = "build/gharial_part/b0/pins.txt"
