# A dont-touch clock buffer from input to a new clock net, placed at (x, y) in DBU. global_connect passes
# dont-touch cells by, so its supplies are tied here.
proc clock_cell {master name net_name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch true
  return $inst
}
