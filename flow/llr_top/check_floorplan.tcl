read_db $::env(CHECK_ODB)
source [file dirname [info script]]/port_edges.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}

# tiles, each found from its fec_valid port through the buffers
set tiles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm fec_valid] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [lsearch -inline -all -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""}}] {}]
    set net [[[lindex $driver 0] findITerm A] getNet]
  }
  regexp {\[(\d+)\]$} [[lindex [$net getBTerms] 0] getName] -> index
  dict set tiles $index $inst
}
set orients [lsort -unique [lmap inst [dict values $tiles] {$inst getOrient}]]
if {[llength $orients] != 1} {
  fault "tiles in orientations $orients"
}
set column_west [tcl::mathfunc::min {*}[lmap inst [dict values $tiles] {[$inst getBBox] xMin}]]
set column_east [tcl::mathfunc::max {*}[lmap inst [dict values $tiles] {[$inst getBBox] xMax}]]
set gaps {}
for {set index 0} {$index < [dict size $tiles]} {incr index} {
  set box [[dict get $tiles $index] getBBox]
  set above [expr {$index == 0 ? [$die yMax] : [[[dict get $tiles [expr {$index - 1}]] getBBox] yMin]}]
  lappend gaps [expr {($above - [$box yMax]) / $dbu}]
  if {[$box xMin] != $column_west} {
    fault "tile $index is out of the column"
  }
}
lappend gaps [expr {[[[dict get $tiles [expr {[dict size $tiles] - 1}]] getBBox] yMin] / $dbu}]
set west_width [expr {($column_west - [$die xMin]) / $dbu}]
set spine_width [expr {([$die xMax] - $column_east) / $dbu}]
if {$west_width > $::env(CHANNEL_MAX)} {
  fault "west channel [format %.3f $west_width] um wide"
}
foreach gap $gaps {
  if {$gap < 0 || $gap > $::env(CHANNEL_MAX)} {
    fault "channel of [format %.3f $gap] um in the tile column"
  }
}

# regions: west channel, column channels, spine
proc region {x y} {
  if {$x < $::column_west} {
    return west
  }
  if {$x >= $::column_east} {
    return spine
  }
  return channels
}
set row_area {west 0 channels 0 spine 0}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {low high name} [list [$box xMin] [expr {min([$box xMax], $column_west)}] west \
      [expr {max([$box xMin], $column_west)}] [expr {min([$box xMax], $column_east)}] channels \
      [expr {max([$box xMin], $column_east)}] [$box xMax] spine] {
    if {$high > $low} {
      dict incr row_area $name [expr {($high - $low) * [$box dy]}]
    }
  }
}
set cell_area {west 0 channels 0 spine 0}
set cells {west 0 channels 0 spine 0}
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set name [region [expr {$x + [$master getWidth] / 2}] $y]
  dict incr cell_area $name [expr {[$master getWidth] * [$master getHeight]}]
  dict incr cells $name
  switch -glob [$master getName] {
    SDFH* { dict incr kinds flops }
    TAPCELL* { dict incr kinds taps }
    default { dict incr kinds other }
  }
}

# pins on their edges, each facing its tile
set widths {}
foreach bterm [$block getBTerms] {
  dict incr widths [regsub {\[\d+\]$} [$bterm getName] ""]
}
set buffered 0
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set side [port_side $name]
  set edge [dict get {west xMin east xMax north yMax south yMin} $side]
  if {[$box $edge] != [$die $edge]} {
    fault "$name is not on the $side edge"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer in {M8 M9}} {
    fault "$name is on $layer"
  }
  set base [regsub {\[\d+\]$} $name ""]
  set per_port [expr {[dict get $widths $base] / [dict size $tiles]}]
  if {$side in {west east} && $per_port >= 1 && [regexp {\[(\d+)\]$} $name -> bit] \
      && [dict get $widths $base] % [dict size $tiles] == 0} {
    set tile [[dict get $tiles [expr {$bit / $per_port}]] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < [$tile yMin] || $y > [$tile yMax]} {
      fault "$name does not face tile [expr {$bit / $per_port}]"
    }
  }

  # a clock port gets its buffer from the tree
  set loads [lmap iterm [[$bterm getNet] getITerms] {set iterm}]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    incr buffered
  } elseif {$name ni {core_clk ring_clk}} {
    lappend unbuffered $name
  }
}
if {[llength $unbuffered]} {
  fault "[llength $unbuffered] ports without their own buffer: [lrange $unbuffered 0 9]"
}

puts [format "die %.3f x %.3f um, west channel %.3f um, spine %.3f um, column channels %s um" \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $west_width $spine_width \
  [join [lsort -unique [lmap gap $gaps {format %.3f $gap}]] " "]]
puts "instances: [dict size $tiles] tiles, [expr {[dict get $cells west] + [dict get $cells channels] + [dict get $cells spine]}] cells ($kinds), $buffered port buffers"
foreach name {west channels spine} {
  puts [format "%-8s %6d cells, %8.1f um2 in %8.1f um2 of rows, utilization %.1f%%" $name [dict get $cells $name] \
    [expr {[dict get $cell_area $name] / $dbu / $dbu}] [expr {[dict get $row_area $name] / $dbu / $dbu}] \
    [expr {100.0 * [dict get $cell_area $name] / max(1, [dict get $row_area $name])}]]
}
if {[llength $faults]} {
  utl::error FLW 961 "[llength $faults] floorplan faults"
}
puts "floorplan checks passed"
