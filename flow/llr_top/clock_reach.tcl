# Far clock sinks get a buffer of their own. The tree builder clusters the top's few ring-clock registers by count,
# so a leaf buffer beside the ring node also drove tile 7's ring reset pipe 70 um to the south: in the release run
# those two clock pins read 59.943 ps of slew at TT against sign-off's 60 ps limit, all of it from the wire. Here
# every register clock pin more than CLOCK_REACH um (Manhattan) from the cell that drives its net is taken off that
# net, with the other far pins of the net within CLOCK_REACH / 2 of it, onto a new CLOCK_REACH_CELL at their centre;
# the wire to them then ends on one buffer input. The trunk and the tile clock taps are not touched: their sinks are
# buffers and tiles. Clock matching (clock_match.tcl) follows and sees the new branches' arrivals.
source $::env(TOP_FLOW_DIR)/clock_cell.tcl
set reach_block [ord::get_db_block]
set reach_dbu [$reach_block getDbUnitsPerMicron]
set reach_limit [expr {round($::env(CLOCK_REACH) * $reach_dbu)}]
set reach_master [[ord::get_db] findMaster $::env(CLOCK_REACH_CELL)]
if {$reach_master eq "NULL"} {
  utl::error FLW 985 "clock reach: no cell $::env(CLOCK_REACH_CELL)"
}
set reach_count 0
set reach_pins 0
set reach_nets {}
foreach net [$reach_block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend reach_nets $net
  }
}
foreach net $reach_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  if {!$found} {
    continue
  }
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found && abs($x - $driver_x) + abs($y - $driver_y) > $reach_limit} {
      lappend far [list $iterm $x $y]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $reach_limit / 2} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set inst [clock_cell $reach_master "clock_reach_$reach_count" "clock_reach_net_$reach_count" $net \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set branch [[$inst findITerm Y] getNet]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $branch
    }
    utl::info FLW 986 "clock reach: [llength $group] clock pins of [$net getName] on clock_reach_$reach_count"
    incr reach_count
    incr reach_pins [llength $group]
  }
}
utl::info FLW 987 "clock reach: $reach_count buffers for $reach_pins clock pins beyond $::env(CLOCK_REACH) um"
