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

# The constraints as this session holds them, and the clock arrival at each register that the SDC's helper took
# as a port reference (at_mean_arrival), with the mean over the registers: scripts/handoff.py sdc writes from
# these an SDC whose port delays count from the clock's edge at its port, which any SDC timer reads.
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_WRITTEN).written.sdc
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set references [open $::env(HANDOFF_WRITTEN).references.tsv w]
puts $references "clock\treference_pin\tlate_ps\tearly_ps\tmean_ps"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  set clock [lindex [split $key ,] 0]
  set row [list $clock [sta::get_full_name $pin]]
  foreach side {max min} {
    set found ""
    dict for {edge seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
      lassign $edge edge_clock corner transition
      if {$edge_clock eq $clock && $transition eq "rise"} { set found [sta::time_sta_ui $seconds] }
    }
    if {$found eq ""} { error "no $side rise arrival of $clock at [sta::get_full_name $pin]" }
    lappend row [format %.4f $found]
  }
  lappend row [format %.4f [mean_clock_arrival $clock]]
  puts $references [join $row \t]
}
close $references

# worst paths through the ports
set paths $::env(HANDOFF_PORTS).rpt
report_checks -from [all_inputs] -path_delay max -group_path_count 3 -fields {slew cap fanout} > $paths
report_checks -from [all_inputs] -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $paths
report_checks -to [all_outputs] -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $paths
report_checks -to [all_outputs] -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $paths

# slack of each port
proc database_connected {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
}
source [file join [file dirname [info script]] port_slacks.tcl]
write_port_slacks $::env(HANDOFF_PORTS).tsv database_connected
