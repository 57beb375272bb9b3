# The tile's port budgets as the top sees them: for each group of tile pins, the latest arrival at an input pin and
# the output delay that the top's side of an output pin leaves, both counted from the tile's own register clock.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(BUDGET_DB)
read_sdc $::env(BUDGET_SDC)
if {$::env(BUDGET_SPEF) ne ""} {
  read_spef $::env(BUDGET_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set period [get_property [get_clocks core_clk] period]
set uncertainty $::env(BUDGET_UNCERTAINTY)
set insertion $::env(BUDGET_TILE_INSERTION)
set propagated [expr {$::env(BUDGET_PROPAGATED) eq "1"}]

proc worst {pin kind} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${kind}_max_$edge]
    if {$value ne "" && $value ne "INF" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return $values
}

# group direction: inputs arrive at the tile, outputs leave it
set groups {
  fec_ input egr_in_ input pool_grant_ input pool_ret_ input core_rst_n input
  egr_out_ output tx_ output xbar_ output pool_req_ output
}
set out [open $::env(BUDGET_OUT) w]
puts $out "group\tdirection\tpins\tunconstrained\tbudget_ps\tworst_pin"
set tiles [lsort [get_cells -filter "ref_name == llr_tile" *]]
if {[llength $tiles] != 8} {
  error "expected 8 llr_tile instances, found [llength $tiles]"
}
foreach {group direction} $groups {
  set worst ""
  set worst_pin ""
  set count 0
  set open 0
  foreach tile $tiles {
    set tile_name [get_full_name $tile]
    set reference 0.0
    if {$propagated} {
      set clock_pin [get_pins $tile_name/core_clk]
      set reference [expr {[lindex [lsort -real [worst $clock_pin arrival]] end] + $insertion}]
    }
    foreach pin [get_pins -quiet $tile_name/$group*] {
      incr count
      if {$direction eq "input"} {
        set arrivals [worst $pin arrival]
        if {![llength $arrivals]} {
          incr open
          continue
        }
        set budget [expr {[lindex [lsort -real $arrivals] end] - $reference}]
      } else {
        set required {}
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_max_$edge]
          set slack [get_property $pin slack_max_$edge]
          if {$arrival eq "" || $slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
            continue
          }
          lappend required [expr {$arrival + $slack}]
        }
        if {![llength $required]} {
          incr open
          continue
        }
        set budget [expr {$reference + $period - $uncertainty - [lindex [lsort -real $required] 0]}]
      }
      if {$worst eq "" || $budget > $worst} {
        set worst $budget
        set worst_pin [get_full_name $pin]
      }
    }
  }
  if {$count == 0 || $worst eq ""} {
    error "no timed tile pin in group $group"
  }
  puts $out [format "%s\t%s\t%d\t%d\t%.1f\t%s" $group $direction $count $open $worst $worst_pin]
}
close $out
