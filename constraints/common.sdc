set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

set_max_transition 160 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_load 4 [all_outputs]

# Timing views are written with port_drivers set to 0, because a timing model
# would otherwise count the driving cell into every arc.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
