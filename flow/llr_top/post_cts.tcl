# Port budgets follow the built tree, so the SDC is read again with the tree in place and the timing repair that
# the flow skipped after the tree runs on those budgets.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source $::env(TOP_FLOW_DIR)/clock_reach.tcl
source $::env(TOP_FLOW_DIR)/clock_match.tcl
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/tile_clock_taps.tcl
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
# Hold repair on top-flow-17's first tree stopped at the default share of 20% (RSZ-0060) after 11,144 buffers on
# 7,095 endpoints, so it may add buffers up to half of the top's instances.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
