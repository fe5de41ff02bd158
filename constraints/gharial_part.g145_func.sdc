set clk_period 689.6
set test_value 0

# scan ports carry no data in functional mode; they keep a budget so that their
# hold checks stay
set scan_budget 300

# Each interface keeps the share of the cycle that it had at 1.35 GHz, except the
# lockstep ports, which take what the top's routes need; the plan derives both
# under Speed grade 1.45 GHz.
array set budget {reset 186 link 307 seam 447 pixel 447 lockstep_in 320 fill_in 390 lockstep_out 480 config_in 372 config_out 428}

create_clock -name clk -period $clk_period [get_ports clk]

source constraints/gharial_part.sdc

# scan paths
# scan_en holds every scan flop's SE at 0 here, so no flop's next state depends on
# its SI, and the lockup latches feed only SI pins and scan_out. Setup on these
# paths is false in this mode; their hold checks stay. flow/check_scan.py proves
# the structure on each layout.
set_false_path -setup -to [get_pins */SI]
set_false_path -setup -to [get_ports scan_out*]

source constraints/stepping_b.sdc
