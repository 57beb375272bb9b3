# The tree builder grows each tap and each clock gate's branch on its own, so a branch with a few registers has fewer
# buffers than one with a gate and 64 registers behind it: in top-flow-13 the retiming stage's five ungated control
# registers and the four-register slices of each port came 91 ps before the mean of the port registers at the slow
# corner. Port budgets count from the mean of the top's registers, and sign-off's port skew judges the registers on
# port paths against it, so only those registers are matched: where a leaf branch's port registers are early by more
# than CLOCK_MATCH_BAND on average, a buffer at their centre takes them off the branch, one round at a time, until
# every branch's port registers lie within the band of the mean. The branch's other registers stay where they are:
# in top-flow-16, which matched whole branches, the pool's reset pipe came 55 ps later and its fanout, already the
# top's longest path, missed setup by 111 ps. A late branch is only reported. The buffer grows with its sinks
# (CLOCK_MATCH_CELLS: the smallest whose sink count reaches theirs), so that its edge stays within the clock-pin
# slew limit.
source $::env(TOP_FLOW_DIR)/clock_cell.tcl
set match_block [ord::get_db_block]
set match_masters {}
foreach {limit name} $::env(CLOCK_MATCH_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 975 "clock match: no cell $name"
  }
  lappend match_masters $limit $master
}
set match_band [expr {$::env(CLOCK_MATCH_BAND) * 1e-12}]
set match_count 0

# The top's registers that a port path starts or ends at. Ports in CLOCK_MATCH_SKIP_PORTS start none: the scan
# enable, which sign-off's modes hold constant, and the asynchronous resets, which enter through synchronizers under
# a bound of their own, not a port budget (the search would otherwise run on through every register's reset arc).
proc port_registers {} {
  set names {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $::env(CLOCK_MATCH_SKIP_PORTS)} {
      lappend inputs $port
    }
  }
  foreach inst [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
    # the database's names, which escape the brackets that the timer's do not; ports have no instance
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst ne "NULL"} {
      dict set names [$db_inst getName] 1
    }
  }
  return $names
}

# {mean of all the top's registers} {leaf net {port register clock pins (dbITerm) and their arrivals}}, at slow
proc leaf_branches {clock port_names} {
  set branches {}
  set all {}
  set latencies [::clock_arrival::latencies {llr_tile}]
  if {![dict exists $latencies $clock]} {
    utl::error FLW 973 "no register latencies of $clock: is the clock propagated?"
  }
  dict for {pin corners} [dict get $latencies $clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend all [dict get $corners slow]
    if {![dict exists $port_names [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    dict lappend branches [[$iterm getNet] getName] [list $iterm [dict get $corners slow]]
  }
  return [list [mean $all] $branches]
}

proc mean {values} {
  return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}

estimate_parasitics -placement
set port_names [port_registers]
if {![dict size $port_names]} {
  utl::error FLW 974 "clock match: no register on a port path"
}
for {set round 1} {$round <= $::env(CLOCK_MATCH_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  lassign [leaf_branches core_clk $port_names] target branches
  set early {}
  set late 0
  set registers 0
  dict for {name sinks} $branches {
    set arrivals {}
    foreach sink $sinks {
      lappend arrivals [lindex $sink 1]
    }
    incr registers [llength $sinks]
    set offset [expr {[mean $arrivals] - $target}]
    if {$offset < -$match_band} {
      lappend early $name
    } elseif {$offset > $match_band} {
      incr late
    }
  }
  utl::info FLW 971 "clock match round $round: $registers port registers on [dict size $branches] leaf branches, register mean [format %.1f [expr {$target * 1e12}]] ps, [llength $early] early, $late late"
  if {![llength $early]} {
    break
  }

  foreach name $early {
    set net [$match_block findNet $name]
    set sinks {}
    set sum_x 0
    set sum_y 0
    foreach sink [dict get $branches $name] {
      set iterm [lindex $sink 0]
      lappend sinks $iterm
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    foreach {limit master} $match_masters {
      set match_master $master
      if {[llength $sinks] <= $limit} {
        break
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
