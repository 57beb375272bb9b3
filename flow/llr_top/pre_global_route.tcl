# The clock tree builder gives its root nets a non-default rule (double spacing). Where the global route keeps
# overflow, the router takes those rules off one net a round and routes again, so with the tile pins' overflow,
# which no round removes, it never ends (top-flow-4, top-flow-9). The rules are taken off here, before the route.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 975 "global route: non-default rules taken off $cleared nets"

# The stage routes the nets that power recovery changed with 'global_route -end_incremental', which does not
# take the flow's arguments, so it stopped on the kept overflow (GRT-0116, top-flow-9). Every global route of
# this stage therefore keeps its overflow.
if {[info commands ::grt_global_route_stock] eq ""} {
  rename ::global_route ::grt_global_route_stock
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::grt_global_route_stock {*}$args]
  }
}

# With the overflow kept, the router can report no routes after the incremental step (EST-0005 at the stage's last
# estimate, top-flow-9). The stage's last estimate then falls back to placement parasitics, with a warning; the
# detailed router does not read them.
if {[info commands ::est_estimate_parasitics_stock] eq ""} {
  rename ::estimate_parasitics ::est_estimate_parasitics_stock
  proc ::estimate_parasitics {args} {
    if {[catch {uplevel 1 [list ::est_estimate_parasitics_stock {*}$args]} message]} {
      utl::warn FLW 976 "estimate_parasitics $args failed ($message), placement parasitics instead"
      uplevel 1 [list ::est_estimate_parasitics_stock -placement]
    }
  }
}
