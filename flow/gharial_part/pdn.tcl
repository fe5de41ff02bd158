source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/gharial_part/settings.tcl
read_db $out/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name Core -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, and the M6 straps are the pins
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $strap_pitch_m5 -offset $strap_offset_m5
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -pitch $strap_pitch_m6 -offset $strap_offset_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros take their M4 bars from M5 straps of their own
define_pdn_grid -name macros -macro -cells {fakeram7_128x64 fakeregfile_128x64} -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid macros -layer M5 -width $strap_width_m5 -pitch $strap_pitch_m5 -offset $strap_offset_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
write_def $out/pdn.def
