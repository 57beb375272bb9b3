global dbu tile_count spine_pins spine_width spine_x cb_names cb_pitch cb_first
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc round_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

source $::env(TOP_FLOW_DIR)/port_edges.tcl

# tiles, ordered by the port that each serves
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "llr_tile"} {
    continue
  }
  set net [[$inst findITerm fec_valid] getNet]
  set port [[lindex [$net getBTerms] 0] getName]
  if {![regexp {\[(\d+)\]$} $port -> index]} {
    utl::error FLW 951 "tile [$inst getName] has fec_valid on $port, which names no port index"
  }
  dict set tiles $index $inst
}
set tile_count [dict size $tiles]
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

# A tile's tracks must fall on the top's, so its x is a multiple of every vertical pitch and of the site, and its y a
# multiple of the M4 and M6 pitches.
set x_grid 1.728
set y_grid 0.192

# The top's M6 straps beside the tiles continue the tiles' own M6 straps (pdn.tcl), since the tiles' east and west pins
# fill every M6 slot between them. So the tile pitch is also a multiple of the tile's M6 strap pitch, read from its
# abstract.
set strap_ys {}
foreach mpin [[$tile_master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend strap_ys [$box yMin]
    }
  }
}
set strap_ys [lsort -integer -unique $strap_ys]
if {[llength $strap_ys] < 2} {
  utl::error FLW 954 "llr_tile has fewer than two M6 straps of VDD in its abstract"
}
set strap_pitch [expr {[lindex $strap_ys 1] - [lindex $strap_ys 0]}]
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set y_grid_dbu [expr {round($y_grid * $dbu)}]
set pitch_grid [expr {$y_grid_dbu * $strap_pitch / [gcd $y_grid_dbu $strap_pitch] / double($dbu)}]

# column, tile 0 at the north
set channel_min $::env(TILE_CHANNEL_MIN)
set tile_pitch [round_up [expr {$tile_height + $channel_min}] $pitch_grid]
set channel [expr {$tile_pitch - $tile_height}]
if {$channel > $::env(TILE_CHANNEL_MAX)} {
  utl::error FLW 955 "the channel between tiles is $channel um, over its limit of $::env(TILE_CHANNEL_MAX) um"
}
set south_y [round_up $channel_min $y_grid]
set die_height [round_up [expr {$south_y + ($tile_count - 1) * $tile_pitch + $tile_height + $channel_min}] $row_height]

# cell area, with every flop at its scan twin's size and a buffer on every port
set buffer [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
set spine_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cell_count
  if {[regsub {^DFFHQNx} [$master getName] SDFHx scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
  }
  set spine_area [expr {$spine_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set west_area 0.0
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr port_count
  if {[port_side [$bterm getName]] eq "west"} {
    set west_area [expr {$west_area + $buffer_area}]
  } else {
    set spine_area [expr {$spine_area + $buffer_area}]
  }
}

# The die is two periods of the bump array wide: any window of two periods lands the same pad area of each rail at
# every x offset of the array, while the 84 um die of the first full pass held a single column of a rail at some
# offsets and missed the drop there (4.64% on VDD against 3%). A wider die adds nothing over the tile column.
set die_width [round_up [expr {$::env(DIE_WIDTH_BUMP_PERIODS) * $::env(BUMP_PITCH)}] $site_width]

# The west channel's least width holds its port buffers at the target density, with the rows' halo beside the tiles.
set density [expr {$::env(CORE_UTILIZATION) / 100.0}]
set halo $::env(MACRO_ROWS_HALO_X)
set west_min [round_up [expr {$west_area / $density / $die_height + $halo}] $x_grid]

# The spine's least width follows from the credit pool's vertical demand: every net between the pool and the rest of
# the design runs along the spine from the pool, and the spine holds POOL_TRACKS_PER_NET vertical tracks on the
# routing layers for each of them; the rest of its wires, the clock trunk and the straps share those tracks.
set pool_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set in_pool 0
  set outside 0
  foreach iterm [$net getITerms] {
    if {[string match $::env(POOL_INSTANCE_PATTERN) [[$iterm getInst] getName]]} {
      set in_pool 1
    } else {
      set outside 1
    }
  }
  if {$in_pool && ($outside || [llength [$net getBTerms]] > 0)} {
    incr pool_nets
  }
}
set tracks_per_um 0.0
set vertical_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} {
    continue
  }
  set level [$layer getRoutingLevel]
  set min_level [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set max_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  if {$level < $min_level || $level > $max_level} {
    continue
  }
  set tracks_per_um [expr {$tracks_per_um + double($dbu) / [$layer getPitchX]}]
  lappend vertical_layers [$layer getName]
}
set spine_min [round_up [expr {$pool_nets * $::env(POOL_TRACKS_PER_NET) / $tracks_per_um + $halo}] $site_width]
utl::report "Top floorplan: $pool_nets nets leave the credit pool, [format %.1f $tracks_per_um] vertical tracks a micron on [join $vertical_layers {, }]: spine at least [format %.3f $spine_min] um"

# Of the width left over, the west channel takes as much as its limit allows and the spine the rest. The east
# crossing (egr_in_ from the spine's pins to the tile's east edge) missed setup by 0.77 ps in the first full pass,
# while the west inputs (fec_) missed hold at the fast corner, which a longer wire eases; a wider spine also gives the
# pool and the clock trunk more tracks.
set spare [expr {$die_width - $tile_width - $spine_min - $west_min}]
if {$spare < 0} {
  utl::error FLW 952 "the die of [format %.3f $die_width] um is [format %.3f [expr {-$spare}]] um short of the tile, the spine's and the west channel's least widths"
}
set west_max [expr {floor($::env(WEST_CHANNEL_MAX) / $x_grid + 1e-9) * $x_grid}]
set west_width [expr {min($west_max, $west_min + floor($spare / $x_grid + 1e-9) * $x_grid)}]
set spine_width [expr {$die_width - $west_width - $tile_width}]
utl::report "Top floorplan: the spine's cells fill [format %.1f [expr {100.0 * $spine_area / ($spine_width * $die_height)}]]% of it before the tree and repair"
utl::report "Top floorplan: $cell_count cells, $port_count ports, [format %.0f $spine_area] um2 in the spine and [format %.0f $west_area] um2 in the west channel"
utl::report "Top floorplan: west channel [format %.3f $west_width] um, tile [format %.3f $tile_width] x [format %.3f $tile_height] um, channel [format %.3f $channel] um, spine [format %.3f $spine_width] um"
utl::report "Top floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um"

# The core stops a row short of the north and south edges, where no strap could reach an outer rail.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# tile placement
dict for {index inst} $tiles {
  set y [expr {$south_y + ($tile_count - 1 - $index) * $tile_pitch}]
  $inst setOrient R0
  $inst setLocation [um $west_width] [um $y]
  $inst setPlacementStatus FIRM
}

# Each port's pin faces the pin of the same name on its tile, on the same layer, so the port buffer sits on a straight
# wire. Ports of the top alone take the pin of the middle tile: the clocks, resets and scan enable. The cb_ returns
# feed the credit pool, which sits in the middle of the spine, so their pins sit there too (cb_slot).
proc tile_pin {name width} {
  set base [regsub {\[\d+\]$} $name ""]
  regexp {\[(\d+)\]$} $name -> bit
  if {$base in {core_clk ring_clk core_rst_n ring_rst_n scan_en}} {
    return [list [expr {$::tile_count / 2}] $base]
  }
  if {[string match scan_* $base]} {
    return [list [expr {$base eq "scan_in" ? 0 : $::tile_count - 1}] "$base\[$bit\]"]
  }
  set per_port [expr {$width / $::tile_count}]
  if {$per_port == 1} {
    return [list $bit $base]
  }
  return [list [expr {$bit / $per_port}] "$base\[[expr {$bit % $per_port}]\]"]
}

set widths {}
foreach bterm [$block getBTerms] {
  set base [regsub {\[\d+\]$} [$bterm getName] ""]
  dict incr widths $base
}

proc pin_box {inst pin_name} {
  set mterm [[$inst getMaster] findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    utl::error FLW 953 "llr_tile has no pin $pin_name"
  }
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set origin [$inst getLocation]
  set center_x [expr {([lindex $origin 0] + ([$shape xMin] + [$shape xMax]) / 2) / double($::dbu)}]
  set center_y [expr {([lindex $origin 1] + ([$shape yMin] + [$shape yMax]) / 2) / double($::dbu)}]
  return [list [[$shape getTechLayer] getName] $center_x $center_y]
}

# north and south pins of the spine's own logic spread over the spine
set spine_x [expr {$west_width + $tile_width}]
set spine_pins {north {} south {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match ring_* $name] || [string match scan_out* $name]} {
    dict lappend spine_pins [port_side $name] $name
  }
}
proc spine_slot {side name} {
  set names [dict get $::spine_pins $side]
  set step [expr {($::spine_width - 1.0) / [llength $names]}]
  return [expr {$::spine_x + 0.5 + $step * ([lsearch -exact $names $name] + 0.5)}]
}

# cb_ pins on M4, two M4 pitches apart, centred on the channel between the two middle tiles
set cb_names {}
foreach bterm [$block getBTerms] {
  if {[string match cb_* [$bterm getName]]} {
    lappend cb_names [$bterm getName]
  }
}
set cb_names [lsort -dictionary $cb_names]
set cb_pitch [expr {2 * [[[ord::get_db_tech] findLayer M4] getPitchY] / double($dbu)}]
set cb_first [expr {round(($die_height / 2.0 - $cb_pitch * ([llength $cb_names] - 1) / 2.0) / $y_grid) * $y_grid}]
proc cb_slot {name} {
  return [expr {$::cb_first + $::cb_pitch * [lsearch -exact $::cb_names $name]}]
}

# The detailed router reaches a pin only along a track through its centre (DRT-0422 otherwise), so pins that do not
# face a tile pin take the nearest track of their layer.
proc snap_to_track {layer_name axis coord} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set coords [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set target [expr {round($coord * $::dbu)}]
  set best [lindex $coords 0]
  foreach track $coords {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {$best / double($::dbu)}]
}

set pin_depth 0.25
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set side [port_side $name]
  set base [regsub {\[\d+\]$} $name ""]
  if {$side in {north south} && ([string match ring_* $name] || [string match scan_out* $name])} {
    set layer M5
    set x [snap_to_track M5 x [spine_slot $side $name]]
  } elseif {[string match cb_* $name]} {
    set layer M4
    set y [snap_to_track M4 y [cb_slot $name]]
  } else {
    lassign [tile_pin $name [dict get $widths $base]] index pin_name
    lassign [pin_box [dict get $tiles $index] $pin_name] layer x y
  }
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  switch $side {
    west { set x [expr {$pin_depth / 2}] }
    east { set x [expr {$die_width - $pin_depth / 2}] }
    north { set y [expr {$die_height - $pin_depth / 2}] }
    south { set y [expr {$pin_depth / 2}] }
  }
  set size [expr {$side in {west east} ? [list $pin_depth $width] : [list $width $pin_depth]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  incr placed
}
utl::report "Top floorplan: $placed pins placed"
