# Top logic spilled into the gaps between tiles can reach the spine only along the gap, since nothing horizontal above
# M6 carries signals over a tile. The gaps are blocked through global placement, so the logic stays in the spine, and
# opened again afterwards for repair.
set block [ord::get_db_block]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tiles [$inst getBBox]
  }
}
set tiles [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $tiles]
set column_west [[lindex $tiles 0] xMin]
set column_east [[lindex $tiles 0] xMax]

# gaps between tiles
set south ""
foreach tile $tiles {
  if {$south ne "" && [$tile yMin] > $south} {
    odb::dbBlockage_create $block $column_west $south $column_east [$tile yMin]
  }
  set south [$tile yMax]
}
utl::info FLW 959 "column: [llength [$block getBlockages]] placement blockages for global placement"
