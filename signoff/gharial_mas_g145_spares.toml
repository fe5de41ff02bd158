include = "signoff/gharial_mas_g145.limits.toml"
name = "gharial_mas_g145-spares"
design = "designs/gharial_mas_g145_spares.json"

[files]
synth = "build/r12/gharial_mas/synth/gharial_mas.v"
def = "build/r12/gharial_mas/final.def"
gds = "build/r12/gharial_mas/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gharial_mas.g145_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gharial_mas.g145_shift.sdc"]

[[macro]]
name = "gharial_part"
lef = "build/r12/gharial_part/abstract/gharial_part.lef"
gds = "build/r12/gharial_part/final.gds"
lib = { slow = "build/r12/gharial_part/abstract/gharial_part_ss.lib", typical = "build/r12/gharial_part/abstract/gharial_part_tt.lib", fast = "build/r12/gharial_part/abstract/gharial_part_ff.lib" }
report = "build/r12/signoff/gharial_part/report.json"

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

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "the slave ignores address bits [1:0], as the interface specification states, since every register is a 32-bit word"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_part_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, so the RTL ties scan_out low and the partitions' scan_in pins to 0; these pins reach only the partitions' scan inputs, which are idle while scan_en is low"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_axil_n"]
to = ["u_axil_slave.aw_full", "u_axil_slave.w_full", "u_axil_slave.ar_full", "u_axil_slave.bvalid", "u_axil_slave.rvalid"]
modes = ["func"]
reason = "the AXI4-Lite readies and valids are gated by the raw resets, and the slave's handshake registers take the gated signals, so that the slave takes nothing that the master has not seen taken; at a falling reset such a register samples the same gated handshake as the master and is cleared by the synchronized reset two edges later, and at the release the synchronized reset still holds ready_seen, bvalid and rvalid low, so no register takes the rising edge (reset_axil and reset_min sweep each reset over every cycle of a transfer)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axil_n"]
modes = ["func"]
reason = "both resets may fall at any time and are released through a two-stage synchronizer of their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_axil_n"]
to = ["u_clk_rst.u_sync_core.meta", "u_clk_rst.u_sync_axil.meta", "u_axil_slave.aw_full", "u_axil_slave.w_full", "u_axil_slave.ar_full", "u_axil_slave.bvalid", "u_axil_slave.rvalid"]
modes = ["shift"]
reason = "the resets are held inactive while the chains shift; they reach only registers that are in no chain, the first stages of the two reset synchronizers and the AXI4-Lite slave's five handshake registers, and every register that these feed takes its scan input while scan_en is high, so nothing that they capture enters a chain"

[[timing.port]]
name = ["div_phase"]
modes = ["func"]
output_ns = [0.0, 0.260]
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
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.260]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The grade keeps the pins of 1.0, so the table written from its layout must equal
# the committed one.
[[rebuilt]]
committed = "doc/pins/gharial_mas.txt"
built = "build/r12/gharial_mas/pins.txt"
