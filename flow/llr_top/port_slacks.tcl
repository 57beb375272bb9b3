# The slack table of make handoff: each port's setup and hold slack, or why it has none. connected names a command
# that takes a port's name and gives 1 where the port's net reaches at least one other pin. A clock's source port
# is listed as a clock: OpenSTA's slack on it follows the clock network, not a port budget, and reads differently
# on the database and on the netlist (the tile's core_clk in shift mode at SS: 5789.57 and -5284.57 ps).
proc write_port_slacks {path connected} {
  set rows {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
  }
  foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      # An open or tied port has no paths, but its slack properties still read as numbers.
      if {![{*}$connected $name]} {
        lappend rows [list $name $direction unconnected unconnected]
        continue
      }
      if {[dict exists $clock_ports $name]} {
        lappend rows [list $name $direction clock clock]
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
  set table [open $path w]
  puts $table "port\tdirection\tsetup_slack_ps\thold_slack_ps"
  foreach row [lsort -dictionary -index 0 $rows] {
    puts $table [join $row \t]
  }
  close $table
}
