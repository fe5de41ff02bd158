set clk_period 10000
set test_value 1

# The tester gets 30% of the shift period on each side of the chains.
set scan_budget 3000

create_clock -name clk -period $clk_period [get_ports clk]

# test_mode holds the divider's gate open, so the AXI4-Lite registers shift on clk
set axil_clock clk

source constraints/gharial_mas.sdc
