# stepping B on top of stepping A's constraints, in both modes

# clocks
set_clock_uncertainty -hold 0.06 [all_clocks]

# design rules
# The limit on data nets comes down to that of the clock paths. The SRAM address and mask pins
# are held to it as in stepping A.
set_max_transition 1.0 [current_design]
set_max_transition 1.0 -clock_path [all_clocks]
