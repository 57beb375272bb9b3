set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set swapped 0

# ASAP7's scan flop SDFH has only QN, like the DFFHQN that synthesis maps every flop to, so the
# swap keeps each net. A flop of any other kind has no scan twin here and stops the flow.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
      utl::error FLW 911 "[$inst getName] ($master) has no scan twin"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$flavor"]
  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

utl::info FLW 912 "scan swap: $swapped flops replaced by SDFH"
