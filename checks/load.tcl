source $::env(FLOW_DIR)/read_design.tcl

# netlists and parasitics
# A hardened block's SPEF is read once for each of its instances, so the timer
# sees the level and its blocks as one design.
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $design
source $::env(TIMER_SETTINGS)
set parasitics $::env(SPEF)
if {$parasitics ne ""} {
  read_spef $parasitics
} else {
  set parasitics none
}

# the linker gives every copy of a block a module name of its own, the
# block's name followed by the instance's
set blocks {}
if {$::env(BLOCK) ne ""} {
  foreach inst [get_cells -filter "is_hierarchical == 1" *] {
    if {[string match "$::env(BLOCK)*" [get_property $inst ref_name]]} {
      lappend blocks $inst
    }
  }
  if {![llength $blocks]} {
    error "$design has no instance of $::env(BLOCK)"
  }
  foreach inst $blocks {
    read_spef -path [get_full_name $inst] $::env(BLOCK_SPEF)
  }
}

# constraints behind the built tree
# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the clocks are propagated.
set mode $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
