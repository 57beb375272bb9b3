source $::env(COMMON_FLOW_DIR)/scan_stitch.tcl

# the gaps between tiles open again for repair
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# the credit pool's flops are free again for legalization and sizing
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match SDFH* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 957 "credit pool: $released state flops released"

# buffer_ports skips ports whose net is constant under case analysis, so those get their buffer here
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $name in {core_clk ring_clk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$added"]
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  # The port keeps its net, and with it its name, which the written netlist gives the port; the cells on it move to
  # an inner net. (Moved the other way, the netlist named the inner net as the port: a loop and two drivers.)
  set inner_net [odb::dbNet_create $block "port_buffered_$added"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
utl::info FLW 958 "port buffers: $added added for ports that buffer_ports left out"

# top logic left in the west channel crosses a tile to reach the spine
set column_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_west [expr {min($column_west, [[$inst getBBox] xMin])}]
  }
}
set stray 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[[$inst getBBox] xMax] <= $column_west && ![regexp {^(input|output|port_buffer)} [$inst getName]]} {
    incr stray
  }
}
utl::info FLW 960 "west channel: $stray cells other than port buffers"
