source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/gharial_mas/settings.tcl
read_db $out/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name Core -power VDD -ground VSS

# rails and M5/M6 straps feed the top's own cells in the channels, and the M7 straps,
# which are the pins, run over everything
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -pitch $strap_pitch_m5 -offset $strap_offset_m5
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -pitch $strap_pitch_m6 -offset $strap_offset_m6
add_pdn_stripe -grid core -layer M7 -width $strap_width_m7 -pitch $strap_pitch_m7 -offset $strap_offset_m7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the stock 34 nm spacing break the via rule, so they are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# partitions take the M7 straps on their M6 pins
define_pdn_grid -name partitions -macro -cells {gharial_part} -halo $partition_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
write_def $out/pdn.def
