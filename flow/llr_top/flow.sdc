source $::env(TOP_FUNC_SDC)

# The flow leaves scan_en free, so that the shift paths get hold repair with the functional paths. Its own paths
# are timed at the shift period in sign-off's shift mode, so the flow does not time them.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
