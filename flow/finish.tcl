source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
read_db $out/route.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/estimate.tcl
set_propagated_clock [all_clocks]

# checks of the routed layout
global_connect
check_placement
check_antennas -report_file $out/reports/final_antenna.rpt
check_routed_wires
drt::check_drc -output_file $out/reports/final_drc.rpt
report_design_area

# hand-off
# The netlist leaves out cells without logic, and the SPEF is the router's own
# extraction, for the top's flat timing.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_cells $out/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
