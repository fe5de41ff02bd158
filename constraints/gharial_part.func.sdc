set clk_period 740.7
set test_value 0

# The scan ports carry no data in functional mode, but a chain hop between
# partitions is still timed, so each side gets 300 ps.
set scan_budget 300

create_clock -name clk -period $clk_period [get_ports clk]

source constraints/gharial_part.sdc
