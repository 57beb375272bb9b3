# The credit pool's grant loop spans all eight ports, so its state flops are packed in the middle of the spine and
# held there through global placement. Each path from a tile then crosses the column once, not there and back.
set block [ord::get_db_block]
set die [$block getDieArea]
set density $::env(POOL_CLUSTER_DENSITY)

set column_east [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
  }
}

# State and return registers, without the lane registers, which sit by their tiles. They are ordered by VC (the
# decoded returns with their VC), with the registers that every VC reads (loan limit) between VC 3 and VC 4.
set named {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_credit_pool.* $name] || ![string match SDFH* [[$inst getMaster] getName]]
      || [regexp {^u_credit_pool\.(grant_|ret_)} $name]} {
    continue
  }
  if {[regexp {gen_vc\\?\[(\d+)\\?\]} $name -> vc]} {
  } elseif {[regexp {^u_credit_pool\.(free|holding|return_hit)\\?\[(\d+)\\?\]} $name -> field bit]} {
    set vc [expr {$bit / 8}]
  } else {
    set vc 3.5
  }
  lappend named [list $vc $name $inst]
}
set flops [lmap entry [lsort -real -index 0 [lsort -dictionary -index 1 $named]] {lindex $entry 2}]

# free stretches of the spine's rows, nearest the middle first
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $column_east} {
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $middle)}] $row]
  }
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set placed 0
foreach pair [lsort -real -index 0 $rows] {
  set row [lindex $pair 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [$box xMin]
  while {$placed < [llength $flops]} {
    set flop [lindex $flops $placed]
    set width [[$flop getMaster] getWidth]
    set blocked 0
    foreach span [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$high + ($site - ($high - [$box xMin]) % $site) % $site}]
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    if {$x + $width > [$box xMax]} {
      break
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [$box yMin]
    $flop setPlacementStatus FIRM
    incr placed
    set x [expr {$x + int(ceil($width / $density / $site)) * $site}]
  }
  if {$placed == [llength $flops]} {
    break
  }
}
if {$placed < [llength $flops]} {
  utl::error FLW 955 "the spine holds only $placed of the credit pool's [llength $flops] state flops"
}
utl::info FLW 956 "credit pool: $placed state flops held in the middle of the spine"
