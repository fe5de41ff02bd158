source $::env(FLOW_DIR)/read_design.tcl
read_def $out/final.def
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# via resistances
# The kit's values stand in the platform's setRC.tcl, in the units of its
# Liberty, which is read first. Only the cut-layer lines are taken, since the
# wire values there are estimates for placement.
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s} $line]} {
    eval $line
  }
}
close $rc_file

# The platform's extraction rules hold one model, so the files of the three
# corners come from one extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $handoff/${design}_$corner.spef
}
