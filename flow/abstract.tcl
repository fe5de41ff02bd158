source $::env(FLOW_DIR)/read_design.tcl
read_db $out/final.odb

# write_timing_model counts an input's driving cell into every arc, so
# the constraints are read without their port drivers
set port_drivers 0
read_sdc $::env(SDC)

# port budgets against the routed tree's mean arrival
source $::env(FLOW_DIR)/estimate.tcl
set_propagated_clock [all_clocks]
extract_for_timing $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC)

set views $out/abstract
file mkdir $views
set name [string tolower $corner]
write_timing_model -library_name ${design}_$name $views/${design}_$name.lib
if {$name eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
