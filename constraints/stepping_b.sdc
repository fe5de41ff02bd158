# stepping B
# The reliability group's rules for stepping B double the hold uncertainty and
# tighten the transition limit on data nets. They are read after a level's
# stepping-A constraints and override those two settings only.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 110 [current_design]
set_max_transition -clock_path 60 [all_clocks]
