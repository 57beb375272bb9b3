set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set corner_keepout 1.5

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc tracks {layer_name axis low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set coords [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set inside {}
  foreach coord $coords {
    set um [expr {$coord / double($dbu)}]
    if {$um >= $low && $um <= $high} {
      lappend inside $um
    }
  }
  return $inside
}

# Tracks that a strap pair (or its spacing halo) covers are dropped, so no pin lands on a strap.
# pdngen centres the pair's first strap on the offset.
proc clear_of_straps {coords offset width spacing pitch halo} {
  set first [expr {$offset - $width / 2}]
  set clear {}
  foreach coord $coords {
    set phase [expr {fmod($coord - $first + 100 * $pitch, $pitch)}]
    set pair_end [expr {2 * $width + $spacing}]
    if {$phase > $pair_end + $halo && $phase < $pitch - $halo} {
      lappend clear $coord
    }
  }
  return $clear
}

proc spread {count slots} {
  set picks {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picks [expr {int(($i + 0.5) * $slots / $count)}]
  }
  return $picks
}

proc place_edge {names edge layer coords} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set x0 [expr {[$die xMin] / $dbu}]
  set y0 [expr {[$die yMin] / $dbu}]
  set x1 [expr {[$die xMax] / $dbu}]
  set y1 [expr {[$die yMax] / $dbu}]
  set depth 0.25
  set layer_width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / $dbu}]
  foreach name $names coord $coords {
    switch $edge {
      west  { set location [list [expr {$x0 + $depth / 2}] $coord]; set size [list $depth $layer_width] }
      east  { set location [list [expr {$x1 - $depth / 2}] $coord]; set size [list $depth $layer_width] }
      north { set location [list $coord [expr {$y1 - $depth / 2}]]; set size [list $layer_width $depth] }
      south { set location [list $coord [expr {$y0 + $depth / 2}]]; set size [list $layer_width $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}

# east and west on m4: data bit i at the same height on both edges
set west_control [concat [ports fec_valid] [ports fec_side*] [ports tx_*]]
set east_control [concat [ports xbar_valid] [ports xbar_first] [ports xbar_last] [ports xbar_commit] \
  [ports xbar_drop] [ports xbar_vc*] [ports pool_*] [ports core_clk] [ports ring_clk] \
  [ports core_rst_n] [ports ring_rst_n] [ports scan_en]]
set fec_data [ports fec_data*]
set xbar_data [ports xbar_data*]
set half [expr {[llength $fec_data] / 2}]
set band [expr {max([llength $west_control], [llength $east_control])}]
set m4 [tracks M4 y [expr {$die_y0 + $corner_keepout}] [expr {$die_y1 - $corner_keepout}]]
set slots [lmap pick [spread [expr {[llength $fec_data] + $band}] [llength $m4]] {lindex $m4 $pick}]

set data_slots [concat [lrange $slots 0 [expr {$half - 1}]] [lrange $slots [expr {$half + $band}] end]]
set band_slots [lrange $slots $half [expr {$half + $band - 1}]]
place_edge $fec_data west M4 $data_slots
place_edge $xbar_data east M4 $data_slots
place_edge $west_control west M4 [lmap pick [spread [llength $west_control] $band] {lindex $band_slots $pick}]
place_edge $east_control east M4 [lmap pick [spread [llength $east_control] $band] {lindex $band_slots $pick}]

# egress bus on m6, between the strap pairs, straight across
set strap_offset [expr {$core_y0 + $::env(TILE_M6_STRAP_OFFSET)}]
set m6 [clear_of_straps [tracks M6 y [expr {$die_y0 + $corner_keepout}] [expr {$die_y1 - $corner_keepout}]] \
  $strap_offset $::env(TILE_M6_STRAP_WIDTH) $::env(TILE_M6_STRAP_SPACING) $::env(TILE_M6_STRAP_PITCH) 0.06]
set egress_in [ports egr_in_data*]
set egress_out [ports egr_out_data*]
set half [expr {[llength $egress_in] / 2}]
set egress_in [linsert $egress_in $half egr_in_valid]
set egress_out [linsert $egress_out $half egr_out_valid]
set egress_slots [lmap pick [spread [llength $egress_in] [llength $m6]] {lindex $m6 $pick}]
place_edge $egress_in east M6 $egress_slots
place_edge $egress_out west M6 $egress_slots

# ring and scan on m5 at the ends
set m5 [clear_of_straps [tracks M5 x [expr {$die_x0 + $corner_keepout}] [expr {$die_x1 - $corner_keepout}]] \
  [expr {$core_x0 + $::env(TILE_M5_STRAP_OFFSET)}] $::env(TILE_M5_STRAP_WIDTH) \
  $::env(TILE_M5_STRAP_SPACING) $::env(TILE_M5_STRAP_PITCH) 0.06]
set chains [llength $::env(SCAN_CHAIN_CLOCKS)]
set core_chains [llength [lsearch -all $::env(SCAN_CHAIN_CLOCKS) core_clk]]
set ring_low [expr {int(0.3 * [llength $m5])}]
set ring_high [expr {int(0.7 * [llength $m5])}]
foreach {ring_prefix scan_port edge} {ring_in_ scan_in north ring_out_ scan_out south} {
  set ring [ports ${ring_prefix}*]
  set ring_slots [lrange $m5 $ring_low $ring_high]
  set ring_coords [lmap pick [spread [llength $ring] [llength $ring_slots]] {lindex $ring_slots $pick}]
  place_edge $ring $edge M5 $ring_coords

  # Core chains enter over the stripe of flops that each one stitches, the ring chain beside
  # the ring pins. A slot already taken moves the pin to the next free track.
  set taken $ring_coords
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {[lindex $::env(SCAN_CHAIN_CLOCKS) $chain] eq "ring_clk"} {
      set pick [expr {[lsearch $m5 [lindex $ring_coords end]] + 2}]
    } else {
      set stripe [llength [lsearch -all [lrange $::env(SCAN_CHAIN_CLOCKS) 0 [expr {$chain - 1}]] core_clk]]
      set pick [expr {int(($stripe + 0.5) * [llength $m5] / $core_chains)}]
    }
    while {[lindex $m5 $pick] in $taken} {
      incr pick
    }
    lappend taken [lindex $m5 $pick]
    place_edge [list "${scan_port}\[$chain\]"] $edge M5 [list [lindex $m5 $pick]]
  }
}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 901 "port [$bterm getName] has no place on the tile's edges"
  }
}
