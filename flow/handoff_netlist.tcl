source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/$design/settings.tcl
read_db $out/final.odb
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# The LVS netlist keeps the fill, decap and tap cells and the supply pins, the
# timing netlist only the cells with logic.
write_verilog -include_pwr_gnd $handoff/$design.lvs.v
write_verilog -remove_cells $physical_cells $handoff/$design.v
