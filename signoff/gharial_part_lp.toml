include = "signoff/gharial_part_lp.limits.toml"
name = "gharial_part_lp"
design = "designs/gharial_part_lp.json"

[files]
synth = "build/lp/gharial_part/synth/gharial_part.v"
def = "build/lp/gharial_part/final.def"
gds = "build/lp/gharial_part/final.gds"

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

# The low-power build keeps the pins of 1.0, so the table written from its layout
# must equal the committed one.
[[rebuilt]]
committed = "doc/pins/gharial_part.txt"
built = "build/lp/gharial_part/pins.txt"
