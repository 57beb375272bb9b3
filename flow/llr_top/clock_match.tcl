# The tree builder grows each tap and each clock gate's branch on its own, so a branch with a few registers has fewer
# buffers than one with a gate and 64 registers behind it: in top-flow-13 the retiming stage's five ungated control
# registers and the four-register slices of each port came 91 ps before the mean of the port registers at the slow
# corner. Each leaf branch that is early by more than CLOCK_MATCH_BAND gets a buffer at its root, one round at a
# time, until every branch lies within the band of the mean. A late branch is only reported.
source $::env(TOP_FLOW_DIR)/clock_cell.tcl
set match_block [ord::get_db_block]
set match_master [[ord::get_db] findMaster $::env(CLOCK_MATCH_CELL)]
set match_band [expr {$::env(CLOCK_MATCH_BAND) * 1e-12}]
set match_count 0

proc leaf_branches {clock} {
  set branches {}
  set latencies [::clock_arrival::latencies {llr_tile}]
  if {![dict exists $latencies $clock]} {
    utl::error FLW 973 "no register latencies of $clock: is the clock propagated?"
  }
  dict for {pin corners} [dict get $latencies $clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    dict lappend branches [$net getName] [dict get $corners slow]
  }
  return $branches
}

proc mean {values} {
  return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}

for {set round 1} {$round <= $::env(CLOCK_MATCH_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set branches [leaf_branches core_clk]
  set target [mean [concat {*}[dict values $branches]]]
  set early {}
  set late 0
  dict for {name arrivals} $branches {
    set offset [expr {[mean $arrivals] - $target}]
    if {$offset < -$match_band} {
      lappend early $name
    } elseif {$offset > $match_band} {
      incr late
    }
  }
  utl::info FLW 971 "clock match round $round: [dict size $branches] leaf branches, mean [format %.1f [expr {$target * 1e12}]] ps, [llength $early] early, $late late"
  if {![llength $early]} {
    break
  }

  foreach name $early {
    set net [$match_block findNet $name]
    set sinks {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
    }
    set inst [clock_cell $match_master "clock_match_$match_count" "clock_match_net_$match_count" $net \
      [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    incr match_count
    set branch [[$inst findITerm Y] getNet]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $branch
    }
  }
}
utl::info FLW 972 "clock match: $match_count buffers"
