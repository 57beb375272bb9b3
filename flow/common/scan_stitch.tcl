proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind clock gates and buffers
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A flop whose output feeds one flop and nothing else, as a synchronizer stage does. Ending a
# chain on it would give it a second load at the scan output port.
proc feeds_one_flop {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set hop 0} {$hop < 2 && $net ne "NULL"} {incr hop} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set load [lindex $loads 0]
    set master [[[$load getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[[$load getMTerm] getName] eq "D"}]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return 0
}

# detailed placement legalizes it later
proc place_near {inst bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - $width, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, ([$box yMin] + [$box yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set band_height [expr {round(2.16 * $dbu)}]

# flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni $chain_clocks} {
    utl::error FLW 921 "scan flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  dict lappend domains $clock [list $inst [expr {$x + $width / 2}] $y]
}

# A chain whose scan output is already driven by the chains of blocks below (a top level, where each
# chain leaves the last tile of the column at the south) continues from there.
proc from_blocks {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"] getNet]
  set source [driver_of $net]
  if {$source ne "" && [regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
    set source [driver_of [[[$source getInst] findITerm A] getNet]]
  }
  return [expr {$source ne "" && ![string match TIE* [[[$source getInst] getMaster] getName]]}]
}

# Each domain's flops are cut by x into as many stripes as the domain has chains, with equal
# counts. A stripe whose chain starts at its scan input is stitched north to south in bands that
# alternate direction. A stripe whose chain comes from the blocks at the south end is stitched as
# a loop: up its west half and back down its east half, so that it starts and ends at the south.
set top [[$block getCoreArea] yMax]
set order {}
foreach clock [lsort -unique $chain_clocks] {
  set chains [lsearch -all $chain_clocks $clock]
  if {![dict exists $domains $clock]} {
    utl::error FLW 922 "no scan flop is clocked from $clock"
  }
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set count [llength $flops]
  foreach chain $chains stripe [lsearch -all $chains *] {
    set first [expr {$stripe * $count / [llength $chains]}]
    set last [expr {($stripe + 1) * $count / [llength $chains] - 1}]
    set stripe_flops [lrange $flops $first $last]
    if {[from_blocks $chain]} {
      set by_x [lsort -integer -index 1 $stripe_flops]
      set half [expr {[llength $by_x] / 2}]
      set up {}
      foreach flop [lrange $by_x 0 [expr {$half - 1}]] {
        lassign $flop inst x y
        lappend up [list $inst [expr {($top - $y) / $band_height}] $x]
      }
      set down {}
      foreach flop [lrange $by_x $half end] {
        lassign $flop inst x y
        lappend down [list $inst [expr {($top - $y) / $band_height}] $x]
      }
      set ordered [concat \
        [lmap flop [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $up]] {lindex $flop 0}] \
        [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $down]] {lindex $flop 0}]]
    } else {
      set keyed {}
      foreach flop $stripe_flops {
        lassign $flop inst x y
        set band [expr {($top - $y) / $band_height}]
        lappend keyed [list $inst $band [expr {$band % 2 ? -$x : $x}]]
      }
      set ordered [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $flop 0}]
    }
    if {[feeds_one_flop [lindex $ordered end]]} {
      for {set i [expr {[llength $ordered] - 2}]} {$i >= 0} {incr i -1} {
        if {![feeds_one_flop [lindex $ordered $i]]} {
          set ordered [concat [lreplace $ordered $i $i] [list [lindex $ordered $i]]]
          break
        }
      }
    }
    dict set order $chain $ordered
  }
}

# Stitching, with a buffer at each scan port. A chain starts at its scan input, or, where its
# scan output is already driven by the chains of blocks below (a top level), at their end.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set flops [dict get $order $chain]
  set in_port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]

  set port_buffer ""
  set source_net [$out_port getNet]
  set source [driver_of $source_net]
  if {$source ne "" && [regexp {^BUF} [[[$source getInst] getMaster] getName]]} {
    set port_buffer [$source getInst]
    set source_net [[$port_buffer findITerm A] getNet]
    set source [driver_of $source_net]
  }
  set tied [expr {$source eq "" || [string match TIE* [[[$source getInst] getMaster] getName]]}]

  if {$tied} {
    set loads [lmap iterm [[$in_port getNet] getITerms] {set iterm}]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    } else {
      set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
      set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
      [$buffer findITerm A] connect [$in_port getNet]
      [$buffer findITerm Y] connect $net
      place_near $buffer $in_port
    }
  } else {
    set net $source_net
  }

  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }

  if {$port_buffer ne ""} {
    [$port_buffer findITerm A] connect $net
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $out_port connect $out_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    place_near $buffer $out_port
  }
  # the RTL ties each scan output low until the chain is stitched
  if {$tied && $source ne "" && [llength [$source_net getITerms]] == 1 && [llength [$source_net getBTerms]] == 0} {
    odb::dbInst_destroy [$source getInst]
    odb::dbNet_destroy $source_net
  } elseif {[llength [$source_net getITerms]] == 0 && [llength [$source_net getBTerms]] == 0} {
    odb::dbNet_destroy $source_net
  }

  puts $report "chain $chain clock [lindex $chain_clocks $chain] length [llength $flops]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
  utl::info FLW 923 "scan chain $chain: [lindex $chain_clocks $chain], [llength $flops] flops"
}
close $report
