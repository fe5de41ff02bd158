# The layout scripts keep to OpenROAD's commands. What they need beyond those,
# the router's own commands and options, stands here behind procedures; another
# router needs its own version of this file.

# bounds of the clock tree builder, as further options of clock_tree_synthesis
proc tree_bounds {skew {slew ""}} {
  set options [list -max_skew $skew]
  if {$slew ne ""} {
    lappend options -max_slew $slew
  }
  return $options
}

# the repairs leave the buffers that buffer_ports put in
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# nets routed on the given layers only
proc route_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# extraction as the timer reads it, with the router's correction toward sign-off
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# setup and hold repair on the detailed routes, extracted again after each round;
# with hold 0, setup repair alone
proc repair_on_routes {setup_margin hold_margin rules {hold 1}} {
  set options [expr {$hold ? {} : {-skip_hold}}]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$options \
    -repair_args "-skip_pin_swap -skip_vt_swap" -extract_args "-ext_model_file $rules"
}

# opens and shorts in the routed wires, printed to the log
proc check_routed_wires {} {
  check_wiring
}
