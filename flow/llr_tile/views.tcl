# One corner a session: with several corners loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
# ci takes early views from the placed tile, without parasitics
set stage 6_final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
read_db $results/$stage.odb
read_sdc [file join [file dirname [info script]] views.sdc]
if {$stage eq "6_final"} {
  read_spef $results/6_final.spef
}

write_timing_model -library_name llr_tile_$corner -cell_name llr_tile $results/llr_tile_$corner.lib
# The stock abstract blocks each used layer over the whole tile; abstract.py opens a band along its edges.
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $results/llr_tile_stock.lef
}
