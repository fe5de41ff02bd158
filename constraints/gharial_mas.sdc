# test pins
# scan_en and test_mode are static in each mode, so each mode times only its own paths
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

source constraints/common.sdc

# resets
# rst_n and rst_axil_n may fall at any time, so they have no input delay. Their
# paths into the synchronizers and through the gating of the port readies and
# valids are bounded to two clk periods instead, one axil_clk cycle in
# functional mode.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports {rst_n rst_axil_n}]
# an asynchronous input has no hold requirement against the clock it is synchronized to
set_false_path -hold -from [get_ports {rst_n rst_axil_n}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival $axil_clock]

# The block timed flat counts its ports from the mean clock arrival over every
# register, the eight partitions' too, which comes later than this level's
# registers alone. A repair that must hold the flat timing as well sets
# input_lag to that difference (ps), and each clk input then reaches its setup
# checks that much later; sign-off and every other reader leave it at 0.
if {![info exists input_lag]} {
    set input_lag 0
}

# links, from the deserializers at the die edge
set_input_delay {*}$outside -max [expr {330 + $input_lag}] [get_ports -filter "direction == input" link*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" link*]
set_output_delay {*}$outside -max 330 [get_ports link*_tready]
set_output_delay {*}$outside -min 0 [get_ports link*_tready]

# frame sync
set_input_delay {*}$outside -max [expr {370 + $input_lag}] [get_ports frame_sync]
set_input_delay {*}$outside -min 0 [get_ports frame_sync]

# streams, to the serializer beside the notch
set_input_delay {*}$outside -max [expr {260 + $input_lag}] [get_ports strm*_tready]
set_input_delay {*}$outside -min 0 [get_ports strm*_tready]
set_output_delay {*}$outside -max 260 [get_ports -filter "direction == output" strm*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" strm*]

# AXI4-Lite, against its own clock
set_input_delay {*}$axil_outside -max 740 [get_ports -filter "direction == input" axil_*]
set_input_delay {*}$axil_outside -min 0 [get_ports -filter "direction == input" axil_*]
set_output_delay {*}$axil_outside -max 740 [get_ports -filter "direction == output" axil_*]
set_output_delay {*}$axil_outside -min 0 [get_ports -filter "direction == output" axil_*]

# div_phase is launched by clk, so a master on clk samples it against clk
set_output_delay {*}$outside -max 260 [get_ports div_phase]
set_output_delay {*}$outside -min 0 [get_ports div_phase]

# scan
set_input_delay {*}$outside -max [expr {$scan_budget + $input_lag}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
