# Clock cells under the M5 strap pairs. The rows' M1 and M2 rails are 18 nm wide and reach the grid only where an
# M5 pair crosses them, so a cell halfway between two pairs draws its current along up to half a pair pitch of rail.
# The clock buffers, the clock gates and the tree's dummy loads switch twice a cycle whatever the data do, and on the
# release database of llr_tile they were 20 of the 50 worst VDD terminals (0.436% against 0.367% at the 99.9th
# percentile). Each is moved so that its centre lies on the centre of the nearest VDD/VSS pair; the detailed placement
# that follows makes the rows legal again, moving neighbours by a site or two. On that database, with the same
# power per cell, the sign-off drop fell to 0.350% VDD and 0.374% VSS (hot-spot record of 2026-12-26).
#
# A clock cell is a cell that drives a net of type CLOCK (tree buffers, clock gates) or, not being a register, has an
# input on such a net and no output net (the tree builder's dummy loads).
proc clock_snap_to_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach net {VDD VSS} {
    set xs {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
    lappend centres [lsort -unique -integer $xs]
  }
  lassign $centres vdd vss
  if {[llength $vdd] == 0 || [llength $vdd] != [llength $vss]} {
    utl::error FLW 980 "clock snap: [llength $vdd] VDD and [llength $vss] VSS straps on M5, not in pairs"
  }
  set pairs {}
  foreach a $vdd b $vss {
    if {abs($a - $b) > 2 * $dbu} {
      utl::error FLW 982 "clock snap: M5 straps at [expr {$a / double($dbu)}] and [expr {$b / double($dbu)}] um are no pair"
    }
    lappend pairs [expr {($a + $b) / 2}]
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core_xmin [[$block getCoreArea] xMin]
  set moved 0
  set distance 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set drives_clock 0
    set clock_input 0
    set output_net 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set output_net 1
        if {[$net getSigType] eq "CLOCK"} {
          set drives_clock 1
        }
      } elseif {[$net getSigType] eq "CLOCK"} {
        set clock_input 1
      }
    }
    if {!$drives_clock && !($clock_input && !$output_net && ![[$inst getMaster] isSequential])} {
      continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set best [lindex $pairs 0]
    foreach pair $pairs {
      if {abs($pair - $centre) < abs($best - $centre)} {
        set best $pair
      }
    }
    set x [expr {$best - ([$box xMax] - [$box xMin]) / 2}]
    set x [expr {$core_xmin + round(double($x - $core_xmin) / $site_width) * $site_width}]
    incr distance [expr {abs($x - [$box xMin])}]
    $inst setLocation $x [$box yMin]
    incr moved
  }
  if {$moved == 0} {
    utl::error FLW 983 "clock snap: no clock cell found"
  }
  utl::info FLW 981 [format "clock snap: %d clock cells moved onto %d M5 pairs, %.2f um on average" \
    $moved [llength $pairs] [expr {$distance / double($moved) / $dbu}]]
}
