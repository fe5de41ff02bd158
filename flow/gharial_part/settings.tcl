# outline frozen at RTL freeze (b071f9e), sized then for 62% starting utilization;
# a netlist that fills more of it than the limit stops the floorplan
set core_width 110.376
set core_height 110.7
set utilization_limit 0.63
set core_margin_x 1.296
set core_margin_y 2.16
set macro_halo 2.16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

set signal_layers M2-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M6

# pins
# Rebuilt layouts keep the committed pin table.
set pin_table doc/pins/gharial_part.txt

set place_density 0.70

# straps sized for the 1.5% static drop budget at an input activity of 0.1 and 2.5 mW a SRAM,
# which the placement stage measures
set strap_width_m5 0.12
set strap_pitch_m5 2.16
set strap_offset_m5 0.54
# The M6 straps are the pins that the top's M7 straps feed, 10.8 um apart, and the
# top's drop analysis draws the partition's current from their middles. At 0.288 um
# that cost the top 16 mV (2.3%), so they are twice as wide.
set strap_width_m6 0.576
set strap_pitch_m6 5.4
set strap_offset_m6 1.35
set power_activity 0.1
array set block_power {fakeram7_128x64 0.0025 fakeregfile_128x64 0.0025}

# clock tree
# LVT buffers keep the insertion near 200 ps, so the 5% derates cost about 20 ps
# of the 60 ps skew budget. The tree's own bound is what is left, less a reserve
# for routing.
set clock_layers M4-M6
set clock_slew_limit 60
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_max_skew 30
set clock_max_slew 45
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set clock_slew_aim 50
set clock_sizes {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set macro_early_clocks {fakeram7_128x64/clk fakeregfile_128x64/rclk}

# freeze gates
# 16 registers keep an ICGx5 edge under 50 ps. SLVT gates and enable buffers
# win back the time that a gate's clock runs ahead of the registers.
set freeze_gates {gate_pipe.icg gate_lanes.icg}
set clock_gate_cell ICGx5_ASAP7_75t_SL
set sinks_per_gate 16
set enable_root_inverter INVx8_ASAP7_75t_SL
set enable_buffer {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set enable_fanout {12 5 5}

# ports and repair behind the tree
set port_buffer BUFx4f_ASAP7_75t_L

# Slew is repaired toward 110 ps and hold to 10 ps, so that the tighter limits of
# the next stepping cost little. The setup margin after routing covers the worst
# difference between the router's timing and sign-off's on paths near the limit
# (4.1 ps), which the plan derives under Repair margins.
set slew_margin 30
set hold_margin 10
set threshold_setup_room 5
set threshold_margin 7
# The seam parity counter's inputs see 36 ps more at SS in the flat top under the
# router's joint-input timing (runs/joint_inputs.rst), on top of the 7 ps above, and
# 2 ps for the difference between the partition alone and the flat top.
set joint_input_endpoints {u_seam.pending*/D}
set joint_input_margin 45

# routing and fill
set route_adjustment 0.25
# The placement's estimate of the test-mode and scan-enable trees' long nets runs
# fast, and a BUFx2 left on 16 clock-gate enables read 173 ps at sign-off, so those
# trees are repaired on the global routes too.
set repair_test_trees_on_routes 1
# each Vt's rows take fill of their own implant
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set physical_cells [concat $fill_cells $tap_cell]

# a speed grade's own settings, read over these
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
