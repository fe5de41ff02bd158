set clk_period 689.6
set test_value 0

# scan ports carry no data in functional mode; they keep a budget so that their
# hold checks stay
set scan_budget 300

create_clock -name clk -period $clk_period [get_ports clk]

# The AXI4-Lite clock is the divider's clock gate output, which passes every
# second clk pulse and keeps its high phase (edges 1, 2 and 5 of clk).
create_generated_clock -name axil_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} \
    [get_pins u_clk_rst.u_gate_axil.icg/GCLK]
set axil_clock axil_clk

source constraints/gharial_mas.sdc

# scan paths
# scan_en holds every scan flop's SE at 0 here, so no flop's next state depends on
# its SI, and the lockup latches feed only SI pins and scan_out. Setup on these
# paths is false in this mode; their hold checks stay. flow/check_scan.py proves
# the structure on each layout.
set_false_path -setup -to [get_pins */SI]
set_false_path -setup -to [get_ports scan_out*]
set_false_path -setup -to [get_pins u_part_*/scan_in*]

source constraints/stepping_b.sdc
