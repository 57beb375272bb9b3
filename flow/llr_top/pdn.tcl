add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# column and spine edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set column_west [$die xMax]
set column_east [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column_west [expr {min($column_west, [$box xMin])}]
    set column_east [expr {max($column_east, [$box xMax])}]
  }
}
set west_center [expr {([$die xMin] + $column_west) / 2.0 / $dbu}]

# The tiles' east and west pins fill every M6 slot between the tiles' own M6 strap pairs, so the top's M6 pairs in the
# west channel and the spine continue the tiles' pairs: same pitch, widths, order and height (the tile pitch is a
# multiple of the strap pitch, floorplan.tcl). The first strap is centred on the offset.
set tile [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
set tile_master [$tile getMaster]
set m6_straps {}
foreach net {VDD VSS} {
  foreach mpin [[$tile_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend m6_straps [list [$box yMin] [$box yMax] $net]
      }
    }
  }
}
set m6_straps [lsort -integer -index 0 $m6_straps]
lassign [lindex $m6_straps 0] first_low first_high first_net
lassign [lindex $m6_straps 1] second_low second_high second_net
lassign [lindex $m6_straps 2] third_low
if {$first_net eq $second_net || [lindex [lindex $m6_straps 2] 2] ne $first_net} {
  utl::error FLW 970 "llr_tile's M6 straps do not alternate in pairs"
}
set m6_width [expr {($first_high - $first_low) / double($dbu)}]
set m6_spacing [expr {($second_low - $first_high) / double($dbu)}]
set m6_pitch [expr {($third_low - $first_low) / double($dbu)}]
set m6_starts [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
set core_box [$block getCoreArea]
set first_center [expr {([lindex [$tile getLocation] 1] + ($first_low + $first_high) / 2.0 - [$core_box yMin]) / $dbu}]
set m6_offset [expr {fmod($first_center, $m6_pitch)}]
if {$m6_offset < $m6_width} {
  set m6_offset [expr {$m6_offset + $m6_pitch}]
}
utl::info FLW 971 "M6 pairs: width $m6_width, spacing $m6_spacing, pitch $m6_pitch, offset $m6_offset, $m6_starts first"

# The macro grid's halo reaches across the channels between tiles, so the core grid's straps stop at the channels:
# the tiles' north and south pins on M5 and the wires between them need the channels' tracks.
set tile_boxes [lsort -integer -index 1 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] : [continue]}
}]]
set widest_channel 0
foreach lower [lrange $tile_boxes 0 end-1] upper [lrange $tile_boxes 1 end] {
  set widest_channel [expr {max($widest_channel, [lindex $upper 0] - [lindex $lower 1])}]
}
set channel_halo [expr {$widest_channel / 2.0 / $dbu + 0.1}]
# and across the strips between the end tiles and the die's north and south edges, which the scan and ring pins cross
set channel_halo [expr {max($channel_halo, ([lindex $tile_boxes 0 0] - [$die yMin]) / $dbu + 0.1,
                            ([$die yMax] - [lindex $tile_boxes end 1]) / $dbu + 0.1)}]
set spine_center [expr {($column_east + [$die xMax]) / 2.0 / $dbu}]

# M7 pairs are centered on the west channel and on the spine, and repeat over the tiles at about 10 um, so the
# channel's and spine's own grids reach the mesh through M6 and M7 beside the tiles.
set m7_width 0.544
set m7_spacing 0.4
set m7_span [expr {$spine_center - $west_center}]
set m7_pitch [expr {$m7_span / round($m7_span / 10.0)}]
set m7_offset [expr {$west_center - $m7_width - $m7_spacing / 2.0}]

# Over the tile column a second set of M7 pairs lies halfway between those. At the worst bump offset on the 100 um
# die they take a tile cell's VDD drop from 2.62% to 2.23% (drop sweep on the placed top); the top's own wires use
# about 1% of M7's tracks over the tiles. The second set goes on over the spine, whose credit pool was the top's own
# hot spot: with the release's cells and power, the pool's worst terminal fell from 0.548% to 0.461% VDD and from
# 0.575% to 0.468% VSS (hot-spot record of 2026-12-26); the whole top routed 1.1% of M7's tracks in that release.
set m7_extra_first ""
set m7_extra_count 0
for {set index 0} {$index < round($m7_span / $m7_pitch)} {incr index} {
  set center [expr {$west_center + ($index + 0.5) * $m7_pitch}]
  if {($center * $dbu > $column_west + 2 * $dbu && $center * $dbu < $column_east - 2 * $dbu)
      || $center * $dbu > $column_east + 2 * $dbu} {
    if {$m7_extra_first eq ""} {
      set m7_extra_first [expr {$center - $m7_width - $m7_spacing / 2.0}]
    }
    incr m7_extra_count
  }
}

# standard-cell grid and the mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset \
  -starts_with $m6_starts
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_extra_first \
  -number_of_straps $m7_extra_count
# M8 and M9 carry only power, so they are mostly metal: M8 at its largest width (2 um), M9 at 3 um, each pair 1 um
# apart as the wide-metal spacing asks. Where a rail's bumps land in one column only, the current runs up to 100 um
# along M9 to a tile.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6 -offset 1.5
add_pdn_stripe -grid top -layer M9 -width 3.0 -spacing 1.0 -pitch 8 -offset 2
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, through their M6 pins
define_pdn_grid -macro -name tile -cells llr_tile -voltage_domains CORE -halo [list 0.5 $channel_halo 0.5 $channel_halo]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
