# Scripted ECO stage on the routed top: net names and supply connections only, no geometry.
# Run by `make top-eco` through the flow's `run` target, after `finish`; it rewrites 6_final.odb,
# 6_final.v and 6_final.def in place and leaves the GDS, which has no net names, as it is.
#
# 1. post_global_place.tcl buffered the ports that buffer_ports skips (outputs held constant by
#    case analysis) by moving each port onto a new net, port_buffered_N. The tile's side kept the
#    port's name, so the written Verilog had a net named as the port on the buffer's input and an
#    assign from the buffer's output to the same port: a loop and two drivers on one port in
#    sign-off. The port's name goes back on the port's own net.
# 2. Cells that the flow's own scripts created and marked dont-touch (the clock trunks) were never
#    tied to VDD and VSS in the database, since global_connect passes them by; they are tied here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {![string match port_buffer_* [$inst getName]]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend nets [$iterm getNet]
    }
  }
  set port_net ""
  set other_net ""
  foreach net $nets {
    if {[llength [$net getBTerms]] > 0} {
      set port_net $net
    } else {
      set other_net $net
    }
  }
  if {$port_net eq "" || $other_net eq ""} {
    utl::error FLW 980 "[$inst getName] does not sit between a port and an inner net"
  }
  set port_name [[lindex [$port_net getBTerms] 0] getName]
  if {[$port_net getName] eq $port_name} {
    continue
  }
  if {[$other_net getName] ne $port_name} {
    utl::error FLW 981 "[$inst getName]: neither of its nets is named $port_name"
  }
  $other_net rename "[$port_net getName]_inner"
  $port_net rename $port_name
  incr renamed
}
utl::info FLW 982 "port nets renamed: $renamed"

set unconnected_before 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected_before
    }
  }
}
# global_connect leaves cells that are marked dont-touch (the trunks), so each pin is tied here
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch false
      $iterm connect [dict get $supplies $kind]
      $inst setDoNotTouch $held
    }
  }
}
set unconnected_after 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected_after
    }
  }
}
utl::info FLW 983 "supply pins on no net: $unconnected_before before, $unconnected_after after"
if {$unconnected_after > 0} {
  utl::error FLW 984 "$unconnected_after supply pins are still on no net"
}

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
