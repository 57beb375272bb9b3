# Port budgets follow the built tree: the SDC is read again with the tree in place, and the
# timing repair that the flow skipped after the tree runs on those budgets.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)

# clock cells under the M5 pairs, for the drop (clock_snap.tcl), before the repair sees the tree
source $::env(CLOCK_SNAP_TCL)
clock_snap_to_straps
detailed_placement
estimate_parasitics -placement

# The platform bars every *xp* cell, the HB delay cells among them. Port inputs and scan hops
# need 40 to 60 ps of hold delay at the slow corner, which one HB4 gives in place of three or
# four BUFx2, so the delay cells are freed for this repair.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper

detailed_placement
check_placement -verbose
