set clk_period 740.7
set test_value 0

# The scan ports carry no data in functional mode, but the chain hop to the
# first and last partition is still timed, so each side gets 300 ps.
set scan_budget 300

create_clock -name clk -period $clk_period [get_ports clk]

# The AXI4-Lite clock is the divider's clock gate output, which passes every
# second clk pulse and keeps its high phase (edges 1, 2 and 5 of clk).
create_generated_clock -name axil_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} \
    [get_pins u_clk_rst.u_gate_axil.icg/GCLK]
set axil_clock axil_clk

source constraints/gharial_mas.sdc
