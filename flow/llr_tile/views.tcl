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

write_timing_model -library_name llr_tile_$corner -cell_name llr_tile $results/llr_tile_${corner}_model.lib

# The timing model's pins carry no limits, so a top's repair would leave a long net into a tile unbuffered. Inputs
# take the tile's own slew limit, outputs the max_capacitance of the cell that drives them; the two VC bits that a
# tie cell holds low take that of the weakest buffer.
write_verilog $results/llr_tile_views.v
set pin_limits [file dirname [file dirname [file normalize [info script]]]]/common/pin_limits.py
exec python3 $pin_limits --liberty $results/llr_tile_${corner}_model.lib --out $results/llr_tile_$corner.lib \
  --netlist $results/llr_tile_views.v --cell-liberty {*}$::env([string toupper $corner]_LIB_FILES) --max-transition $::env(VIEW_MAX_TRANSITION) \
  --tied-like BUFx2_ASAP7_75t_R/Y --supply VDD VSS >@ stdout

# The stock abstract blocks each used layer over the whole tile; abstract.py opens a band along its edges.
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $results/llr_tile_stock.lef
}
