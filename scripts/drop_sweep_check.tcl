# openroad -exit scripts/drop_sweep_check.tcl, with DROP_TOP_DB, DROP_NET, DROP_SOURCES, DROP_LOADS, DROP_PREPARED and
# DROP_VOLTAGES set; drop_sweep.py writes the sources and loads of one array position and runs it twice
# The timer only knows the masters that were in the database when it was read, and a load cell added later stops the
# solver, so the first run writes the prepared database and the second reads it and solves.
if {[file exists $::env(DROP_PREPARED)]} {
  read_db $::env(DROP_PREPARED)
  set block [ord::get_db_block]
  set net_name $::env(DROP_NET)

  foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage 0.7
    }
    if {[$other getSigType] eq "GROUND"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
  }

  set loads [open $::env(DROP_LOADS)]
  set count 0
  set total 0.0
  while {[gets $loads line] >= 0} {
    lassign $line name layer x y watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error DRP 4 "no load $name in $::env(DROP_PREPARED)"
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
    incr count
  }
  close $loads
  utl::report "drop check: $count loads, [format %.3f [expr {$total * 1e3}]] mW"

  analyze_power_grid -net $net_name -voltage_file $::env(DROP_VOLTAGES)
  utl::report "drop check: done"
  exit
}

read_db $::env(DROP_TOP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net_name $::env(DROP_NET)
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  utl::error DRP 1 "no net $net_name in $::env(DROP_TOP_DB)"
}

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
    lassign $box x_min y_min x_max y_max
    if {$x_min <= $x && $x <= $x_max && $y_min <= $y && $y <= $y_max} {
      return 1
    }
  }
  return 0
}

# tiles' M6 pins as plain straps
set tiles {}
set pin_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "llr_tile"} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    utl::error DRP 2 "[$inst getName] is placed [$inst getOrient], and the check takes every tile as R0"
  }
  set box [$inst getBBox]
  lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M6"} {
        lappend pin_boxes [list [expr {[$shape xMin] + [$box xMin]}] [expr {[$shape yMin] + [$box yMin]}] \
          [expr {[$shape xMax] + [$box xMin]}] [expr {[$shape yMax] + [$box yMin]}]]
      }
    }
  }
}
if {[llength $tiles] != 8} {
  utl::error DRP 3 "[llength $tiles] tiles in $::env(DROP_TOP_DB)"
}

# The model starts at the tiles' M6 pins and at the top's M7 over its own M6 straps, so every instance and the
# grid below goes. The tap cells beside the tiles also sit on rail pieces that no via reaches (PSM-0069).
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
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
set strap_wire [odb::dbSWire_create $net ROUTED]
set m6 [$tech findLayer M6]
foreach box $pin_boxes {
  odb::dbSBox_create $strap_wire $m6 {*}$box STRIPE
}
utl::report "drop check: [llength $pin_boxes] tile pins on M6"

# Each load is a cell of its own with one supply pin, a 0.1 um square on the model's node, so that the solver
# draws each current where the model does.
set library [odb::dbLib_create [ord::get_db] drop_loads $tech]
set side [expr {round(0.1 * $dbu)}]
set sig_type [expr {[$net getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
foreach layer {M6 M7} {
  set master [odb::dbMaster_create $library drop_load_$layer]
  $master setWidth $side
  $master setHeight $side
  set mterm [odb::dbMTerm_create $master $net_name INOUT $sig_type]
  set mpin [odb::dbMPin_create $mterm]
  odb::dbBox_create $mpin [$tech findLayer $layer] 0 0 $side $side
  $master setFrozen
  set masters($layer) $master
}

set loads [open $::env(DROP_LOADS)]
set count 0
while {[gets $loads line] >= 0} {
  lassign $line name layer x y watts
  set inst [odb::dbInst_create $block $masters($layer) $name]
  $inst setOrigin [expr {round($x * $dbu) - $side / 2}] [expr {round($y * $dbu) - $side / 2}]
  $inst setPlacementStatus FIRM
  [$inst findITerm $net_name] connect $net
  incr count
}
close $loads
utl::report "drop check: $count load cells"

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

write_db $::env(DROP_PREPARED)
utl::report "drop check: prepared"
