# The local trees clock each tile's pin with the top's flip-flops beside it, but the tile's own tree adds its
# insertion delay behind the pin. Each tile's clock pin therefore moves up its trunk to the last buffer whose output
# is early enough, at both corners, for the tile's flip-flops to be clocked no later than the top's registers beside
# it, with the tile's insertion delay from its Liberty view of each corner. The tile's tree and the trunk scale
# differently between the corners, so the fast corner usually decides. CLOCK_TAP_WIRE (ps a corner) can allow for
# the wire from the trunk to the pin, 30 ps at the fast corner. It is left at 0: one buffer further up, the tiles'
# outputs into the retiming stage missed hold by 15 ps and their repair ran out of buffers after 10,881.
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

proc arrival {inst clock corner} {
  set pin [lindex [get_pins [$inst getName]/Y] 0]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock $corner]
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
foreach clock $::env(CLOCK_TRUNK_PORTS) {
  set insertion {}
  foreach corner $corners {
    dict set insertion $corner [liberty_insertion $::env(TILE_VIEWS)/llr_tile_$corner.lib $clock]
  }

  # latencies of the top's registers of this clock beside each tile
  set sums {}
  dict for {pin values} [dict get $latencies $clock] {
    set y [lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 1]
    set nearest ""
    foreach tile $tiles {
      set distance [expr {abs(([[$tile getBBox] yMin] + [[$tile getBBox] yMax]) / 2 - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $tile
        set best $distance
      }
    }
    dict lappend sums $nearest $values
  }

  # a tile with none of the clock's registers beside it takes the mean of them all
  set all [concat {*}[dict values $sums]]
  foreach tile $tiles {
    set values [expr {[dict exists $sums $tile] ? [dict get $sums $tile] : $all}]
    set target {}
    foreach corner $corners {
      set mean [expr {[::tcl::mathop::+ {*}[lmap value $values {dict get $value $corner}]] / double([llength $values])}]
      dict set target $corner [expr {$mean - [dict get $insertion $corner] - [dict get $::env(CLOCK_TAP_WIRE) $corner] * 1e-12}]
    }

    # up from the pin to the trunk, then along the trunk to its root
    set clock_pin [$tile findITerm $clock]
    set net [$clock_pin getNet]
    while {![string match clock_trunk_* [$net getName]]} {
      set net [[[driver_inst $net] findITerm A] getNet]
    }
    set chosen $net
    while {[set buffer [driver_inst $net]] ne "" && [string match clock_trunk_* [$buffer getName]]} {
      set chosen $net
      set early 1
      foreach corner $corners {
        if {[arrival $buffer $clock $corner] > [dict get $target $corner]} {
          set early 0
        }
      }
      if {$early} {
        break
      }
      set net [[$buffer findITerm A] getNet]
    }
    $clock_pin disconnect
    $clock_pin connect $chosen
    utl::info FLW 962 "[$tile getName] $clock: tile pin wanted by [format %.0f [expr {[dict get $target slow] * 1e12}]] ps slow and [format %.0f [expr {[dict get $target fast] * 1e12}]] ps fast, on [$chosen getName]"
  }
}

