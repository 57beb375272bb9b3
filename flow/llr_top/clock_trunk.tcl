# The spine is over a millimetre long and a few microns wide, which the tree builder's H-tree serves badly: its
# top-level flops came 500 ps apart. Each clock therefore gets a trunk of its own up the spine, a balanced binary
# tree from the middle to one tap beside each tile, and the tree builder grows a local tree from each tap. The tiles'
# clock pins are moved up their trunk after the tree is built (tile_clock_taps.tcl).
global trunk_block trunk_master trunk_hop trunk_x trunk_count trunk_clock
set trunk_block [ord::get_db_block]
set dbu [$trunk_block getDbUnitsPerMicron]
set core [$trunk_block getCoreArea]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set trunk_hop [expr {round($::env(CLOCK_TRUNK_HOP) * $dbu)}]

set tiles {}
foreach inst [$trunk_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tiles [list [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
set column_east [[[lindex $tiles 0 1] getBBox] xMax]
set trunk_x [expr {($column_east + [$core xMax]) / 2}]

source $::env(TOP_FLOW_DIR)/clock_cell.tcl

# A buffer in the spine at height y, driving a new net; it is legalized with the tree's own buffers.
set trunk_count 0
proc trunk_buffer {input y} {
  global trunk_master trunk_x trunk_count trunk_clock
  set name "clock_trunk_${trunk_clock}_$trunk_count"
  set net_name "clock_trunk_${trunk_clock}_net_$trunk_count"
  incr trunk_count
  set inst [clock_cell $trunk_master $name $net_name $input [expr {$trunk_x - [$trunk_master getWidth] / 2}] \
    [expr {$y - [$trunk_master getHeight] / 2}]]
  return [[$inst findITerm Y] getNet]
}

# an edge of the trunk, with a repeater at least every hop
proc trunk_edge {input from to} {
  global trunk_hop
  set steps [expr {max(1, int(ceil(abs($to - $from) / double($trunk_hop))))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set net [trunk_buffer $net [expr {$from + ($to - $from) * $step / $steps}]]
  }
  return $net
}

# Each node sits at the middle of the tiles that it serves and splits them in halves, so every tap is reached over
# the same length of wire and the same number of buffers.
proc trunk_node {input y group} {
  if {[llength $group] == 1} {
    return [list [lindex $group 0 1] $input]
  }
  set half [expr {[llength $group] / 2}]
  set taps {}
  foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] {
    set middle [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2}]
    lappend taps {*}[trunk_node [trunk_edge $input $y $middle] $middle $part]
  }
  return $taps
}

# each sink to the tap of the tile beside it
set clock_nets {}
set middle [expr {([lindex $tiles 0 0] + [lindex $tiles end 0]) / 2}]
foreach trunk_clock $::env(CLOCK_TRUNK_PORTS) {
  set trunk_count 0
  set clock_net [[$trunk_block findBTerm $trunk_clock] getNet]
  set sinks [lmap iterm [$clock_net getITerms] {set iterm}]
  set taps [trunk_node [trunk_buffer $clock_net $middle] $middle $tiles]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[dict exists $taps $inst]} {
      set nearest [dict get $taps $inst]
    } else {
      set y [lindex [$inst getLocation] 1]
      set best ""
      foreach {tile net} $taps {
        set distance [expr {abs(([[$tile getBBox] yMin] + [[$tile getBBox] yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best} {
          set nearest $net
          set best $distance
        }
      }
    }
    $iterm disconnect
    $iterm connect $nearest
  }
  lappend clock_nets {*}[lmap {tile net} $taps {$net getName}]
  utl::info FLW 961 "clock trunk of $trunk_clock: $trunk_count buffers, [llength $sinks] sinks on [expr {[llength $taps] / 2}] taps"
}

# The tree builder grows only the nets that it is given: the taps and the nets behind every clock gate.
foreach inst [$trunk_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $clock_nets " "]]
