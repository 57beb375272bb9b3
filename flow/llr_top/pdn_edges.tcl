# The core's M5 straps run on a 2.16 um pitch from the west edge, so on a 100.008 um die the last VSS strap lands
# 0.29 um from the east edge, and its M2 to M5 via stacks stand next to the east pins on M3 and M4 (1,569 of the
# detailed router's 1,577 violations in top-flow-16). Strap pieces and vias below M6 within PDN_EDGE_CLEARANCE of
# the east edge come out; the rails there take their supply from the strap 2.16 um further in.
set edge_block [ord::get_db_block]
set edge_dbu [$edge_block getDbUnitsPerMicron]
set edge_die [$edge_block getDieArea]
set clearance [expr {round($::env(PDN_EDGE_CLEARANCE) * $edge_dbu)}]
set m6_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$edge_block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] < [$edge_die xMax] - $clearance} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set top_level [[$via getTopLayer] getRoutingLevel]
      } else {
        set top_level [[$box getTechLayer] getRoutingLevel]
      }
      # the rails on M1 and M2 run to the edges and stay
      if {$top_level <= 2 || $top_level >= $m6_level} {
        continue
      }
      if {![$box isVia] && [$box xMin] < [$edge_die xMax] - 2 * $clearance} {
        continue
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
utl::info FLW 968 "power grid: $removed strap pieces and vias below M6 removed within $::env(PDN_EDGE_CLEARANCE) um of the east edge"
