# The local trees clock each tile's pin with the top's flip-flops beside it, but the tile's own tree adds its
# insertion delay behind the pin. The tile's port budgets were measured with ideal clocks, that is with the tile's
# registers clocked at the mean of the top's registers, which is also where the top's port budgets count from: the
# tile's inputs then have 46 ps and its outputs about 40 ps of the top's budgets to spare on either side at the slow
# corner (egr_in_ 545 against 470 and a 29 ps crossing; egr_out_ and xbar_ 445 and 540 against 375 and 470). Each
# tile's clock pin therefore moves up its trunk to the buffer whose output, with the tile's insertion delay from its
# Liberty view of each corner added, lies nearest that mean at both corners (the least of the larger deviation),
# plus CLOCK_TAP_LATE_PCT of it. The budgets were measured with ideal clocks; with the tree built, a port path into a
# tile runs from the budgets' reference register, timed late, to the tile's registers, timed early, and the two
# clock paths share little of the trunk: at the tiles' mean, egr_in_valid missed setup by 41 to 56 ps at the flow's
# estimate (top-flow-17's first tree), while on top-flow-16 the tiles' outputs had 106 ps or more at SS.
# In top-flow-16 the rule was "no later than the top's registers beside the tile at both corners": the fast corner
# decided, and the tiles' registers came 13 to 37 ps early at the slow corner, which cost egr_in_valid its setup.
proc liberty_insertion {path pin} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    regexp -start $at {values\("([0-9.]+)"\)} $text -> value
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0 * 1e-12}]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set block [ord::get_db_block]
set latencies [::clock_arrival::latencies {llr_tile}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles $inst
  }
}

set corners {slow fast}
set taps {}
foreach clock $::env(CLOCK_TRUNK_PORTS) {
  set insertion {}
  foreach corner $corners {
    dict set insertion $corner [liberty_insertion $::env(TILE_VIEWS)/llr_tile_$corner.lib $clock]
  }

  # the mean latency of the top's registers of this clock at each corner, and CLOCK_TAP_LATE_PCT of it after
  set values [dict values [dict get $latencies $clock]]
  set target {}
  foreach corner $corners {
    set mean [expr {[::tcl::mathop::+ {*}[lmap value $values {dict get $value $corner}]] / double([llength $values])}]
    dict set target $corner [expr {$mean * (1 + $::env(CLOCK_TAP_LATE_PCT) / 100.0) - [dict get $insertion $corner]}]
  }
  foreach tile $tiles {

    # up from the pin to the trunk, then along the trunk to its root
    set clock_pin [$tile findITerm $clock]
    set net [$clock_pin getNet]
    while {![string match clock_trunk_* [$net getName]]} {
      set net [[[driver_inst $net] findITerm A] getNet]
    }
    set chain [list $net]
    while {[llength $chain] < $::env(CLOCK_TAP_SEARCH) && [set buffer [driver_inst $net]] ne ""
           && [string match clock_trunk_* [$buffer getName]]} {
      set net [[$buffer findITerm A] getNet]
      lappend chain $net
    }
    lappend taps [list $tile $clock $target $chain]
    utl::info FLW 962 "[$tile getName] $clock: tile pin wanted by [format %.0f [expr {[dict get $target slow] * 1e12}]] ps slow and [format %.0f [expr {[dict get $target fast] * 1e12}]] ps fast, [llength $chain] trunk nets to try"
  }
}

# A trunk buffer's output leaves out the wire to the tile's pin, up to 43 ps with a 130 ps edge, which the tile's view
# (written for a sharp edge) does not see, so the tile's flip-flops came about 15 ps later in flat timing than the
# view said. Each tile clock pin therefore gets a driver of CLOCK_TAP_DRIVER_CELL beside it, every net of the trunk
# from the tile's leaf up CLOCK_TAP_SEARCH nets is tried at its input, and the one nearest the target is kept. A net
# further up the trunk is also further away, so the pin's arrival does not always fall as the driver moves up.
proc pin_arrival {iterm clock corner} {
  set pin [lindex [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 0]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock $corner]
}

# the larger deviation from the target over the corners, from arrivals or measured at the pin
proc tap_cost {times target} {
  set cost 0
  dict for {corner time} $times {
    set cost [expr {max($cost, abs($time - [dict get $target $corner]))}]
  }
  return $cost
}

proc pin_times {tile clock} {
  set times {}
  foreach corner {slow fast} {
    dict set times $corner [pin_arrival [$tile findITerm $clock] $clock $corner]
  }
  return $times
}

proc reconnect {driver net} {
  $driver setDoNotTouch false
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $net
  $driver setDoNotTouch true
}

source $::env(TOP_FLOW_DIR)/clock_cell.tcl
set driver_master [[ord::get_db] findMaster $::env(CLOCK_TAP_DRIVER_CELL)]
set drivers {}
set chosen {}
foreach tap $taps {
  lassign $tap tile clock target chain
  set clock_pin [$tile findITerm $clock]
  set pin_box [$clock_pin getBBox]
  set name "clock_tap_[llength $drivers]"
  set driver [clock_cell $driver_master $name "${name}_net" [lindex $chain 0] [expr {[$pin_box xMax] + 500}] \
    [$pin_box yMin]]
  $clock_pin disconnect
  $clock_pin connect [[$driver findITerm Y] getNet]
  lappend drivers [list $tile $clock $target $driver $chain]
}

set tried {}
for {set index 0} {$index < $::env(CLOCK_TAP_SEARCH)} {incr index} {
  foreach entry $drivers {
    lassign $entry tile clock target driver chain
    if {$index < [llength $chain]} {
      reconnect $driver [lindex $chain $index]
    }
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach entry $drivers {
    lassign $entry tile clock target driver chain
    if {$index < [llength $chain]} {
      set times {}
      foreach corner $corners {
        dict set times $corner [pin_arrival [$tile findITerm $clock] $clock $corner]
      }
      dict lappend tried $driver [list $index $times]
    }
  }
}

# the net nearest the target at both corners
foreach entry $drivers {
  lassign $entry tile clock target driver chain
  set best ""
  foreach attempt [dict get $tried $driver] {
    lassign $attempt index times
    set cost [tap_cost $times $target]
    if {$best eq "" || $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
  }
  reconnect $driver [lindex $chain $best]
  dict set chosen $driver $best
}

# Each driver's wire loads the trunk, so the choice shifts the others' arrivals: a pin that came out late by more
# than CLOCK_TAP_TOLERANCE at either corner moves one net further up its trunk, a round at a time.
set tolerance [expr {$::env(CLOCK_TAP_TOLERANCE) * 1e-12}]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set moved 0
  foreach entry $drivers {
    lassign $entry tile clock target driver chain
    set index [dict get $chosen $driver]
    set late 0
    dict for {corner time} [pin_times $tile $clock] {
      if {$time > [dict get $target $corner] + $tolerance} {
        set late 1
      }
    }
    if {$late && $index + 1 < [llength $chain]} {
      dict set chosen $driver [incr index]
      reconnect $driver [lindex $chain $index]
      incr moved
    }
  }
  utl::info FLW 967 "tile clock taps settled, round $round: $moved moved up the trunk"
  if {!$moved} {
    break
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# A trunk hop is 35 to 50 ps, so the tap alone can leave a tile that much early. Buffers of CLOCK_TAP_TRIM_CELL then
# go in ahead of the driver, one a round, each kept only where it brings the pin nearer the target.

set trim_master [[ord::get_db] findMaster $::env(CLOCK_TAP_TRIM_CELL)]
set trim_count 0
set open $drivers
for {set round 1} {$round <= 4 && [llength $open]} {incr round} {
  set tried {}
  foreach entry $open {
    lassign $entry tile clock target driver
    set before [tap_cost [pin_times $tile $clock] $target]
    set input [[$driver findITerm A] getNet]
    set name "clock_tap_trim_$trim_count"
    incr trim_count
    set trim [clock_cell $trim_master $name "${name}_net" $input {*}[$driver getLocation]]
    $driver setDoNotTouch false
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect [[$trim findITerm Y] getNet]
    $driver setDoNotTouch true
    lappend tried [list $entry $trim $input $before]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set open {}
  foreach attempt $tried {
    lassign $attempt entry trim input before
    lassign $entry tile clock target driver
    if {[tap_cost [pin_times $tile $clock] $target] >= $before} {
      set net [[$trim findITerm Y] getNet]
      $driver setDoNotTouch false
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $input
      $driver setDoNotTouch true
      $trim setDoNotTouch false
      odb::dbInst_destroy $trim
      odb::dbNet_destroy $net
    } else {
      lappend open $entry
    }
  }
  utl::info FLW 965 "tile clock trims, round $round: [llength $tried] tried, [llength $open] kept"
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $drivers {
  lassign $entry tile clock target driver
  set times [pin_times $tile $clock]
  utl::info FLW 968 "[$tile getName] $clock: pin at [format %.1f [expr {[dict get $times slow] * 1e12}]] ps slow and [format %.1f [expr {[dict get $times fast] * 1e12}]] ps fast, [format %+.1f [expr {([dict get $times slow] - [dict get $target slow]) * 1e12}]] and [format %+.1f [expr {([dict get $times fast] - [dict get $target fast]) * 1e12}]] ps from the target"
}
