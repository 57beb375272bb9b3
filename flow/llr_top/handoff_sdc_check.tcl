# One level's port slacks at one corner in plain OpenSTA, read from the hand-off's netlist, parasitics and resolved
# SDC alone, with the kit's Liberty (and the tile's hand-off Liberty for the top); make handoff compares them with
# the slacks under the repository's SDC (scripts/handoff.py compare).
foreach name {HANDOFF_LIBRARIES HANDOFF_NETLIST HANDOFF_CELL HANDOFF_SPEF HANDOFF_SDC HANDOFF_PORTS} {
  if {![info exists ::env($name)]} { puts "handoff_sdc_check: $name is not set"; exit 1 }
}
foreach library $::env(HANDOFF_LIBRARIES) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
if {[catch {link_design $::env(HANDOFF_CELL)} linked] || $linked eq "0"} {
  puts "handoff_sdc_check: $::env(HANDOFF_CELL) does not link"
  exit 1
}
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# a port's own net carries its name in the netlist
proc netlist_connected {name} {
  set net [get_nets -quiet $name]
  return [expr {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] >= 2}]
}
source [file join [file dirname [info script]] port_slacks.tcl]
write_port_slacks $::env(HANDOFF_PORTS) netlist_connected
