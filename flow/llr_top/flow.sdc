source $::env(TOP_FUNC_SDC)

# The flow leaves scan_en free, so that the shift paths get hold repair with the functional paths. Its own paths
# are timed at the shift period in sign-off's shift mode, so the flow does not time them.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# The tile's Liberty pins carry no slew limit, so without one on the design a long net into a tile is left
# unbuffered (1.2 ns of slew at a pool grant's tile pin in top-flow-13, -204 ps in flat timing). 320 ps is the
# library's own limit and sign-off's.
set_max_transition 320 [current_design]
