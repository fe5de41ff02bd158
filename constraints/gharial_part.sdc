# test pins
# scan_en and test_mode are static in each mode, so each mode times only its own paths
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

source constraints/common.sdc

# The SRAM views exist at the typical corner only, so the macros' delays and
# checks carry a 10% derate in place of the 5% on the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Delays outside the partition by interface, at 1.35 GHz. A speed grade's mode
# file sets its own before it reads this file, with their derivation in the plan.
foreach {name value} {reset 200 link 330 seam 480 pixel 480 lockstep_in 460 fill_in 460 lockstep_out 460 config_in 400 config_out 460} {
    if {![info exists budget($name)]} {
        set budget($name) $value
    }
}

# reset
# The last stage of the top's reset pipeline stands at the partition's edge.
# The remaining 520 ps fan the reset out to every register and also cover its
# gating of link_tready.
set_input_delay {*}$outside -max $budget(reset) [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# link
# The top's last link register stands within about 100 um of the south edge,
# the same reach as a link port of the top, so the top's 330 ps hold here too.
# That leaves link_tready, which the reset gates, 190 ps from rst_n. The run tag
# leaves the same register as the word that it belongs to.
set_input_delay {*}$outside -max $budget(link) [get_ports {link_tdata* link_tvalid link_tlast link_tuser lock_run_i}]
set_input_delay {*}$outside -min 0 [get_ports {link_tdata* link_tvalid link_tlast link_tuser lock_run_i}]
set_output_delay {*}$outside -max $budget(link) [get_ports link_tready]
set_output_delay {*}$outside -min 0 [get_ports link_tready]

# straps
# The straps are tie cells of the top, timed like the link so that no input is left open.
set_input_delay {*}$outside -max $budget(link) [get_ports strap_*]
set_input_delay {*}$outside -min 0 [get_ports strap_*]

# seams
# Both ends are registers, with a top register midway and up to 300 um of wire
# a hop, so the top gets 480 ps and the partition about 240 ps to its pin.
set_input_delay {*}$outside -max $budget(seam) [get_ports seam_*_i*]
set_input_delay {*}$outside -min 0 [get_ports seam_*_i*]
set_output_delay {*}$outside -max $budget(seam) [get_ports seam_*_o*]
set_output_delay {*}$outside -min 0 [get_ports seam_*_o*]

# pixel bus
# Registered on both sides like a seam hop, including the route to the packer's corner.
set_output_delay {*}$outside -max $budget(pixel) [get_ports pix_*]
set_output_delay {*}$outside -min 0 [get_ports pix_*]

# lockstep
# The stall OR and freeze registers stand near the grid centre, up to 440 um away.
# lock_freeze_i then has about 260 ps to reach every clock gate and SRAM enable,
# whose clock arrives ahead of the registers' mean. At the fast corner those
# registers' clock-to-output and the 40 um or more to the nearest partition take
# at least 30 ps, which the SRAM enables' 50 ps hold needs, since with 0 ps their
# window between the slow corner's setup and the fast corner's hold was 10 ps.
set_input_delay {*}$outside -max $budget(lockstep_in) [get_ports lock_freeze_i]
set_input_delay {*}$outside -max $budget(fill_in) [get_ports {lock_fill_i lock_step_i*}]
set_input_delay {*}$outside -min 30 [get_ports {lock_freeze_i lock_fill_i lock_step_i*}]
set_output_delay {*}$outside -max $budget(lockstep_out) [get_ports {lock_stall_o lock_row0_ready_o lock_row0_step_o*}]
set_output_delay {*}$outside -min 0 [get_ports {lock_stall_o lock_row0_ready_o lock_row0_step_o*}]

# configuration bus
# The slave's bus registers sit by the north edge, up to 400 um away. Inputs get
# 400 ps outside, since the address decode and the write fan-out to the 2,880
# coefficient bits need about 300 ps inside. Read data leaves a register.
set_input_delay {*}$outside -max $budget(config_in) [get_ports cfg_*_i*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*_i*]
set_output_delay {*}$outside -max $budget(config_out) [get_ports cfg_rdata_o*]
set_output_delay {*}$outside -min 0 [get_ports cfg_rdata_o*]

# scan
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
