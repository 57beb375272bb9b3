source $::env(TOP_FLOW_DIR)/pool_cluster.tcl
source $::env(TOP_FLOW_DIR)/column_blockages.tcl
