source $::env(TILE_FUNC_SDC)

# The flow leaves scan_en free, so that the SI paths get hold repair with the functional
# paths. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 375 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
