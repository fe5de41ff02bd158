source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
read_db $out/pdn.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/estimate.tcl
set_routing_layers -signal $signal_layers

set start [clock seconds]
global_placement -timing_driven -density $place_density
set placed [clock seconds]
puts "global placement: [expr {$placed - $start}] s"

# chains by location, once the flops have their places
set scan_chains 16
set scan_chain_file $out/scan_chains.txt
source $::env(FLOW_DIR)/scan_stitch.tcl

# spare cells, where the level's settings ask for them
if {[info exists spare_group]} {
  source $::env(FLOW_DIR)/spares.tcl
}

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
puts "placement with repair: [expr {[clock seconds] - $start}] s"

# slow corner, wires by set_wire_rc, derates from the constraints
file mkdir $out/reports
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $out/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_limits.rpt

# static drop of the grid at an assumed activity, each macro at its budget
set_power_activity -input -activity $power_activity
report_power
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $block_power([[$inst getMaster] getName])
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $out/reports/place_ir_$net.csv
}

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
