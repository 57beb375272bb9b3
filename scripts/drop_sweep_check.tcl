# openroad -exit scripts/drop_sweep_check.tcl, with DROP_TOP_DB, DROP_NET, DROP_TILE_WATTS, DROP_SOURCES and
# DROP_VOLTAGES set
read_db $::env(DROP_TOP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $::env(DROP_NET)]

# M8 and M9 carry no resistance in the platform, so they take M7's
set m7_ohms [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $m7_ohms
}

foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0.7
  }
  if {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

proc over_tile {wire} {
  if {![$wire isVia]} {
    return 0
  }
  set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
  set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
  foreach box $::tiles {
    if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Only the tiles draw current here, so the top's own cells and the grid up to M6 that serves them are removed.
# Some tap cells beside the tiles sit on rail pieces that no via reaches, which stops the solver (PSM-0069).
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "llr_tile"} {
    odb::dbInst_destroy $inst
  } else {
    lappend tiles [$inst getBBox]
  }
}
foreach swire [$net getSWires] {
  foreach wire [$swire getWires] {
    if {[$wire isVia]} {
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$wire getTechLayer] getName]
    }
    if {$layer in {M1 M2 M3 M4 M5} || ($layer eq "M6" && ![over_tile $wire])} {
      odb::dbSBox_destroy $wire
    }
  }
}
set loaded 0
foreach inst [$block getInsts] {
  psm::set_inst_power $inst [sta::cmd_scene] $::env(DROP_TILE_WATTS)
  incr loaded
}
utl::report "drop check: $loaded tiles at $::env(DROP_TILE_WATTS) W each"

# The solver feeds a net over its pins, so the net's pins become the bump feed points.
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net drop_source]
}
set pin [odb::dbBPin_create $port]
set m9 [$tech findLayer M9]
set sources [open $::env(DROP_SOURCES)]
set count 0
while {[gets $sources line] >= 0} {
  lassign $line x y half_width
  odb::dbBox_create $pin $m9 [expr {round(($x - $half_width) * $dbu)}] [expr {round(($y - 0.05) * $dbu)}] \
    [expr {round(($x + $half_width) * $dbu)}] [expr {round(($y + 0.05) * $dbu)}]
  incr count
}
close $sources
$pin setPlacementStatus FIRM
utl::report "drop check: $count feed points on M9"

analyze_power_grid -net $::env(DROP_NET) -voltage_file $::env(DROP_VOLTAGES)
