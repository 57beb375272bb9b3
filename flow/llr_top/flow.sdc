source $::env(TOP_FUNC_SDC)

# The flow leaves scan_en free, so that the shift paths get hold repair with the functional paths, and gives it
# the tile's treatment: an input delay against core_clk, and its hold check.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 375 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

# scan_en changes only between shift and capture, and sign-off holds it constant in each mode, so no sign-off mode
# times it. Its setup to the SE pins of the top's flip-flops and clock gates, and through the tiles' views to
# theirs, gets 40% of the shift period, as in the tile's flow, so that the flow sizes its tree for that bound
# rather than for the core clock. The settling time that this leaves is measured on the final layouts of both
# levels (scripts/scan_enable_settle.py).
set_max_delay 4000 -from [get_ports scan_en]

# The tile's Liberty pins carry no slew limit, so without one on the design a long net into a tile is left
# unbuffered (1.2 ns of slew at a pool grant's tile pin in top-flow-13, -204 ps in flat timing). 320 ps is the
# library's own limit and sign-off's.
set_max_transition 320 [current_design]
