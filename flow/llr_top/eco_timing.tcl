# Only new and resized cells move: every other cell is locked around the legalization, and only
# the nets of new or resized cells lose their wires and are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_2_eco_names.odb 6_final.sdc
# The flow's stages bar the platform's delay cells themselves; without this the hold repair of top-flow-17's ECO put
# 825 HB4xp67 cells (148 ps at SS) on egr_in_ port paths and broke their setup at SS by up to 26 ps.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_PARASITICS_FILE)

set spef_dir $::env(ECO_SPEF_DIR)
foreach {corner file} {slow SS.spef fast FF.spef} {
  if {![file exists $spef_dir/$file]} {
    utl::error FLW 990 "no sign-off parasitics $spef_dir/$file"
  }
  read_spef -corner $corner $spef_dir/$file
}
set_propagated_clock [all_clocks]
# The tile's Liberty pins carry no slew limit, so a long net into a tile went unrepaired: the pool's grant to tile 6
# reached its pin at 1.2 ns of slew, and flat timing missed by 204 ps inside the tile. The library's own limit
# (320 ps, sign-off's electrical limit) is set on the design, so repair_design buffers such nets too.
set_max_transition $::env(ECO_MAX_SLEW) [current_design]

set block [ord::get_db_block]
# The flow's fill and decap cells (FILL_CELLS) come out, so that new cells find room; remove_fillers takes only
# spacer cells, and the kit's fill and decap cells are plain core cells.
set fill_masters [dict create]
foreach name $::env(FILL_CELLS) {
  dict set fill_masters $name 1
}
set removed 0
foreach inst [$block getInsts] {
  if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 992 "ECO: $removed fill and decap cells removed"
set masters [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

global_route -start_incremental
# Each tile ties the top bit of its credit and pool-request VC low inside, and the view has no arc for a tied output,
# so the repair does not see the wire that the tie cell drives to the pool (2.5 ns of edge at SS on top-flow-17). A
# buffer of ECO_TIED_BUFFER goes beside each such tile pin.
set tied 0
foreach cell [get_cells -filter "ref_name == llr_tile" *] {
  set inst [sta::sta_to_db_inst $cell]
  set tile_box [$inst getBBox]
  foreach pin [get_pins -of_objects $cell] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name ni $::env(ECO_TIED_TILE_PINS)} {
      continue
    }
    set box [[$inst findITerm $pin_name] getBBox]
    if {[$box xMin] - [$tile_box xMin] < [$tile_box xMax] - [$box xMax]} {
      set x [expr {([$box xMin] - 1000) / double([$block getDbUnitsPerMicron])}]
    } else {
      set x [expr {([$box xMax] + 1000) / double([$block getDbUnitsPerMicron])}]
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $::env(ECO_TIED_BUFFER) -net [get_nets -of_objects $pin] -location [list $x $y] \
      -buffer_name "tied_buffer_$tied"
    incr tied
  }
}
if {$tied != 8 * [llength $::env(ECO_TIED_TILE_PINS)]} {
  utl::error FLW 993 "ECO: $tied tied tile outputs found, expected [llength $::env(ECO_TIED_TILE_PINS)] on each of 8 tiles"
}
utl::info FLW 994 "ECO: $tied buffers on the tiles' tied outputs"
repair_design -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -skip_last_gasp -verbose

# new cells are PLACED and move; the rest stay
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
set new_cells 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {[dict exists $masters $name]} {
    incr resized
  } else {
    incr new_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 991 "ECO: $new_cells new cells, $resized resized, [dict size $touched] nets routed again"

# Hold buffers that land where the routing is full leave the incremental route congested: with ECO_ALLOW_CONGESTION
# set to 1 the detailed router is left to resolve it, and its markers are counted by sign-off's routing check.
if {$::env(ECO_ALLOW_CONGESTION)} {
  global_route -end_incremental -allow_congestion
} else {
  global_route -end_incremental
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_timing_drc.rpt -verbose 1 -droute_end_iter 20
filler_placement $::env(FILL_CELLS)

# new cells take their supplies like the others
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
