source $::env(TILE_FUNC_SDC)

# The flow leaves scan_en free, so that the SI paths get hold repair with the functional
# paths. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 375 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

# scan_en changes only between shift and capture, on the 10 ns shift clock, and is constant in
# every sign-off mode. Its setup to the SE pins of both domains gets the shift mode's 4 ns, so
# the flow does not size its 5,300-pin tree against the core clock. Its hold check stays.
set_max_delay 4000 -from [get_ports scan_en]
