foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# Sign-off's SPEF names the hierarchy with its own divider, so the reader takes the one in its header.
set spef $::env(HANDOFF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /
report_parasitic_annotation

# The SDC budgets the ports against the tree's mean arrival, so it follows the parasitics, and the helper that
# it sources propagates the clocks only when told that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# worst paths through the ports
set paths $::env(HANDOFF_PORTS).rpt
report_checks -from [all_inputs] -path_delay max -group_path_count 3 -fields {slew cap fanout} > $paths
report_checks -from [all_inputs] -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $paths
report_checks -to [all_outputs] -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $paths
report_checks -to [all_outputs] -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $paths

# slack of each port
set block [ord::get_db_block]
set rows {}
foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    set net [[$block findBTerm $name] getNet]
    # An open or tied port has no paths, but its slack properties still read as numbers.
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      lappend rows [list $name $direction unconnected unconnected]
      continue
    }
    set value [sta::pin_sim_logic_value [sta::find_pin $name]]
    if {$value in {0 1}} {
      lappend rows [list $name $direction constant_$value constant_$value]
      continue
    }
    set row [list $name $direction]
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        lappend row unconstrained
      } else {
        lappend row [format %.2f $slack]
      }
    }
    lappend rows $row
  }
}
set table [open $::env(HANDOFF_PORTS).tsv w]
puts $table "port\tdirection\tsetup_slack_ps\thold_slack_ps"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $table [join $row \t]
}
close $table
