source $::env(FLOW_DIR)/read_design.tcl
read_def $out/spliced.def

# the spares left free stay held for a later change
set free {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend free [$inst getName]
  }
}
set_dont_touch [get_cells $free]
write_db $out/route.odb
