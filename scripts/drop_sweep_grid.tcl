# openroad -exit scripts/drop_sweep_grid.tcl, with DROP_TOP_DB and DROP_GRID set
proc um {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

proc box {shape} {
  return "[um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]"
}

proc cuts {wire} {
  set via [$wire getBlockVia]
  if {$via ne "NULL"} {
    set params [$via getViaParams]
    return [list [[$params getCutLayer] getName] [expr {[$params getNumCutRows] * [$params getNumCutCols]}]]
  }
  set count 0
  foreach shape [[$wire getTechVia] getBoxes] {
    if {[[$shape getTechLayer] getType] eq "CUT"} {
      set layer [[$shape getTechLayer] getName]
      incr count
    }
  }
  return [list $layer $count]
}

read_db $::env(DROP_TOP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(DROP_GRID) w]

# sheet resistance of each metal and resistance of one cut
foreach layer {M6 V6 M7 V7 M8 V8 M9} {
  puts $out "layer $layer [[[ord::get_db_tech] findLayer $layer] getResistance]"
}

# die and tiles
puts $out "die [box [$block getDieArea]]"

# tile supply pins, from the abstract that the top placed
set master [[ord::get_db] findMaster llr_tile]
puts $out "tile_size [um [$master getWidth]] [um [$master getHeight]]"
foreach net {VDD VSS} {
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      puts $out "pin $net [[$shape getTechLayer] getName] [box $shape]"
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "llr_tile"} {
    puts $out "tile [string map {\\ {}} [$inst getName]] [$inst getOrient] [box [$inst getBBox]]"
  }
}

# the mesh from M6 up
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        lassign [cuts $wire] layer count
        if {$layer in {V6 V7 V8}} {
          puts $out "via $net $layer $count [box $wire]"
        }
      } elseif {[[$wire getTechLayer] getName] in {M6 M7 M8 M9}} {
        puts $out "wire $net [[$wire getTechLayer] getName] [box $wire]"
      }
    }
  }
}
close $out
puts "DROP_GRID written"
