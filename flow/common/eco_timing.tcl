# Timing ECO on a routed database, at both levels (make tile-eco-timing, make top-eco-timing): hold, slew and setup
# repair on sign-off's own parasitics of ECO_INPUT_ODB. Only new and resized cells move: every other cell is locked
# around the legalization, and only the nets of new or resized cells lose their wires and are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_ODB) 6_final.sdc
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
# The flow's own SDC again, with the tree built, where its budgets have changed since the database was routed
# (6_final.sdc is the flow's copy from that run); the port budgets count from the registers' mean arrival.
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}
# The tile's Liberty pins carry no slew limit, so a long net into a tile went unrepaired: the pool's grant to tile 6
# reached its pin at 1.2 ns of slew, and flat timing missed by 204 ps inside the tile. The library's own limit
# (320 ps, sign-off's electrical limit) is set on the design, so repair_design buffers such nets too.
set_max_transition $::env(ECO_MAX_SLEW) [current_design]

set block [ord::get_db_block]
# The tile's abstract carries each pin's own wires in its edge band (abstract.py), and the top's database holds the
# abstract it was placed with: an ECO that moved a port net's wires would set the two apart (a resized input buffer
# on egr_in_valid did). With ECO_KEEP_PORT_NETS set, the port nets and the cells on them stay as they are.
if {[info exists ::env(ECO_KEEP_PORT_NETS)] && $::env(ECO_KEEP_PORT_NETS)} {
  set port_nets [dict create]
  set port_cells [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set port_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      dict set port_cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  foreach net [dict values $port_nets] {
    $net setDoNotTouch 1
  }
  foreach inst [dict values $port_cells] {
    $inst setDoNotTouch 1
  }
  utl::info FLW 986 "ECO: [dict size $port_nets] port nets and [dict size $port_cells] cells on them kept"
}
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
# buffer of ECO_TIED_BUFFER goes beside each such tile pin, and more of them every ECO_TIED_SPACING um towards the
# loads: with the one buffer alone, pool requests from tiles 0, 2 and 7 still crossed 330 to 470 um of wire to the
# pool (up to 82 fF, 1.89 ns of edge at SS on top-flow-17's second ECO), since timing sees no edge on a tied net.
proc eco_output_net {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      return [get_nets -of_objects $pin]
    }
  }
  utl::error FLW 997 "ECO: [get_full_name $inst] drives no net"
}
proc eco_tied_chain {first spacing block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set buffer $first
  set count 0
  while {1} {
    set net [eco_output_net $buffer]
    set xs 0.0
    set ys 0.0
    set loads [get_pins -of_objects $net -filter "direction == input"]
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
      set xs [expr {$xs + $x / $dbu}]
      set ys [expr {$ys + $y / $dbu}]
    }
    set cx [expr {$xs / [llength $loads]}]
    set cy [expr {$ys / [llength $loads]}]
    lassign [[sta::sta_to_db_inst $buffer] getLocation] bx by
    set bx [expr {$bx / $dbu}]
    set by [expr {$by / $dbu}]
    set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
    if {$distance <= $spacing} {
      return $count
    }
    set fraction [expr {$spacing / $distance}]
    set x [expr {$bx + ($cx - $bx) * $fraction}]
    set y [expr {$by + ($cy - $by) * $fraction}]
    set name "[get_full_name $buffer]_repeater"
    insert_buffer -buffer_cell $::env(ECO_TIED_BUFFER) -net $net -location [list $x $y] -buffer_name $name
    # the new buffer is the one load left on the old buffer's output
    set buffer [get_cells -of_objects [get_pins -of_objects [eco_output_net $buffer] -filter "direction == input"]]
    incr count
  }
}
set tied 0
set tied_pins {}
if {[info exists ::env(ECO_TIED_TILE_PINS)]} {
  set tied_pins $::env(ECO_TIED_TILE_PINS)
}
foreach cell [get_cells -quiet -filter "ref_name == llr_tile" *] {
  set inst [sta::sta_to_db_inst $cell]
  set tile_box [$inst getBBox]
  foreach pin [get_pins -of_objects $cell] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name ni $tied_pins} {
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
    set first [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    if {[llength $first] != 1} {
      utl::error FLW 998 "ECO: tile pin [get_full_name $pin] drives [llength $first] cells after its buffer"
    }
    set repeaters [eco_tied_chain $first $::env(ECO_TIED_SPACING) $block]
    utl::info FLW 999 "ECO: [get_full_name $pin]: buffer and $repeaters repeaters"
  }
}
if {$tied != 8 * [llength $tied_pins]} {
  utl::error FLW 993 "ECO: $tied tied tile outputs found, expected [llength $tied_pins] on each of 8 tiles"
}
utl::info FLW 994 "ECO: $tied buffers on the tiles' tied outputs"
# Clock pins whose edge is over ECO_CLOCK_SLEW (ps, at the slowest corner loaded) lie far from the rest of their
# leaf net: on top-flow-17 the tree hung tile 0's second ring reset stage 100 um from its leaf buffer (99 ps at
# TT against sign-off's 60) and three controller reset stages at the end of another leaf (66 ps). The far pins of
# each net get a buffer of ECO_CLOCK_BUFFER at their centroid; hold repair follows.
if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) ne ""} {
  set far [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(ECO_CLOCK_SLEW)} {
      dict lappend far [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  set clock_buffers 0
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  dict for {net pins} $far {
    set xs 0.0
    set ys 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      set xs [expr {$xs + $x / $dbu}]
      set ys [expr {$ys + $y / $dbu}]
    }
    set location [list [expr {$xs / [llength $pins]}] [expr {$ys / [llength $pins]}]]
    utl::info FLW 989 "ECO: clock buffer at $location for [llength $pins] pins of $net:\
      [join [lmap pin $pins {format "%s %.1f ps" [get_full_name $pin] [get_property $pin slew_max]}] {, }]"
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins $pins -location $location \
      -buffer_name "clock_slew_$clock_buffers"
    incr clock_buffers
  }
  utl::info FLW 988 "ECO: $clock_buffers clock buffers for far clock pins"
}
repair_design -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -verbose

# Hold repair moves no load of a net whose other loads miss setup: in the tile, egr_in_valid's input buffer drives
# the stage-1 clock gates (setup-critical) and the stage-1 valid register, whose hold it left at -17.4 ps. Each
# endpoint still below the hold margin gets buffers of ECO_HOLD_BUFFER in front of its own pin, one at a time,
# while its setup slack stays above ECO_HOLD_SETUP_GUARD (more than one buffer's setup cost), ECO_HOLD_STEPS at most.
if {[info exists ::env(ECO_HOLD_BUFFER)] && $::env(ECO_HOLD_BUFFER) ne ""} {
  set hold_buffers 0
  set held_out {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 1000 \
                      -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    for {set step 0} {$step < $::env(ECO_HOLD_STEPS)} {incr step} {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= $::env(ECO_HOLD_MARGIN)} {
        break
      }
      if {$setup < $::env(ECO_HOLD_SETUP_GUARD)} {
        lappend held_out $name
        break
      }
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -buffer_name "eco_hold_$hold_buffers"
      incr hold_buffers
    }
    utl::info FLW 995 "ECO: $name hold [format %.1f [get_property $pin slack_min]] setup [format %.1f [get_property $pin slack_max]] after $step buffers"
  }
  utl::info FLW 996 "ECO: $hold_buffers hold buffers at endpoints; left for want of setup slack: $held_out"
}

# new and resized cells are PLACED and move; the rest stay. A resized cell kept locked overlapped its neighbour in
# the tile's ECO (its input buffer on egr_in_valid, upsized), and the router then found no access to the
# neighbour's scan input (DRT-1231).
foreach inst $locked {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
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
# The router runs again only on the nets that lost their wires, and found no access point for some pins of nets
# that kept them (DRT-1231, on a scan input of the tile that no change touched). The nets of the instance pins in
# ECO_REROUTE_PINS lose their wires too.
set rerouted 0
if {[info exists ::env(ECO_REROUTE_PINS)]} {
  foreach name $::env(ECO_REROUTE_PINS) {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      utl::error FLW 987 "ECO: no pin $name to route again"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set touched [$net getName] $net
    incr rerouted
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 991 "ECO: $new_cells new cells, $resized resized, $rerouted pins' nets as well, [dict size $touched] nets routed again"

# Hold buffers that land where the routing is full leave the incremental route congested: with ECO_ALLOW_CONGESTION
# set to 1 the detailed router is left to resolve it, and its markers are counted by sign-off's routing check.
if {$::env(ECO_ALLOW_CONGESTION)} {
  global_route -end_incremental -allow_congestion
} else {
  global_route -end_incremental
}
# The router counts markers over the whole block, and on the tile it counts about 480 (M1 and M2 spacing, M3 width)
# that its repeated passes do not change: a full check of tile-clean-2's routed database, before any change, reads
# 250 (170 of them end-of-line keep-outs), and sign-off's routing and DRC checks passed it. ECO_DROUTE_END_ITER
# bounds the passes; sign-off's checks judge the result.
set end_iter 20
if {[info exists ::env(ECO_DROUTE_END_ITER)]} {
  set end_iter $::env(ECO_DROUTE_END_ITER)
}
# With no net touched there is nothing to route: the routed database stands as it was, and the router is not run,
# since on a routed block it can stop on pins that no change touched (below).
# The router can stop with DRT-1231 (no access point) on a pin of a net that kept its wires: in the clean rebuild
# of the tile, on the scan enable of an ingress register that no change touched. The pin's net then loses its
# wires too and the router runs again, ECO_DRT_RETRIES times at most. The pin's name is read from this run's log
# (LOG_DIR/RUN_LOG_NAME_STEM.log, which the flow's run target writes as the run goes); without it the error stands.
proc eco_missing_access_pin {} {
  set path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if {![file exists $path]} {
    return ""
  }
  set file [open $path]
  set text [read $file]
  close $file
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$pins eq ""} {
    return ""
  }
  return [string map {\\ {}} [lindex $pins end]]
}
set retries 2
if {[info exists ::env(ECO_DRT_RETRIES)]} {
  set retries $::env(ECO_DRT_RETRIES)
}
if {[dict size $touched] == 0} {
  utl::info FLW 985 "ECO: no change, so no routing"
} else {
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_timing_drc.rpt -verbose 1 \
                   -droute_end_iter $end_iter} message]} {
      break
    }
    set name [eco_missing_access_pin]
    if {$attempt >= $retries || ![string match *DRT-1231* $message] || $name eq ""} {
      utl::error FLW 984 "ECO: detailed route stopped ($message)"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    if {[dict exists $touched [$net getName]]} {
      utl::error FLW 983 "ECO: $name has no access point, and its net [$net getName] was routed again already"
    }
    dict set touched [$net getName] $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::warn FLW 982 "ECO: $name had no access point; its net [$net getName] loses its wires and the router runs again"
  }
}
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

# The tile's views read the flow's own extraction (6_final.spef), which must follow the ECO.
if {[info exists ::env(ECO_WRITE_SPEF)] && $::env(ECO_WRITE_SPEF)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_final.spef
  file delete $::env(DESIGN_NAME).totCap
}
