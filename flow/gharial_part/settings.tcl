set utilization 0.62
set core_margin_x 1.296
set core_margin_y 2.16
set macro_halo 2.16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

set signal_layers M2-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M6

set place_density 0.70

# straps sized for the 1.5% static drop budget at an input activity of 0.1 and 2.5 mW a SRAM,
# which the placement stage measures
set strap_width_m5 0.12
set strap_pitch_m5 2.16
set strap_offset_m5 0.54
set strap_width_m6 0.288
set strap_pitch_m6 5.4
set strap_offset_m6 1.35
set power_activity 0.1
array set block_power {fakeram7_128x64 0.0025 fakeregfile_128x64 0.0025}
