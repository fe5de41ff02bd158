set clk_period 10000
set test_value 1

# The top's chain gets 30% of the shift period on each side of the partition.
set scan_budget 3000

create_clock -name clk -period $clk_period [get_ports clk]

source constraints/gharial_part.sdc
