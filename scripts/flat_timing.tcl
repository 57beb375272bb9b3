proc fail {message} {
    puts "flat_timing: $message"
    exit 1
}

foreach name {FLAT_CORNER FLAT_MODE FLAT_LIBERTY FLAT_TILE_NETLIST FLAT_TOP_NETLIST FLAT_TILE_SPEF FLAT_TOP_SPEF
              FLAT_SDC FLAT_ROOT FLAT_OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)

foreach file [concat $::env(FLAT_LIBERTY) $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_SPEF) \
                  $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
    if {![file readable $file]} { fail "missing $file" }
}
file mkdir $out

# libraries of one corner
suppress_msg 1212
foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}

# netlists, linked flat
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design llr_top]} { fail "llr_top does not link" }

set black_boxes {}
foreach instance [get_cells -hierarchical *] {
    if {[$instance is_leaf] && [[$instance cell] liberty_cell] eq "NULL"} {
        lappend black_boxes "[get_full_name $instance] ([get_property $instance ref_name])"
    }
}
if {[llength $black_boxes]} {
    fail "[llength $black_boxes] instances link to neither a Liberty cell nor a module, first [lrange $black_boxes 0 4]"
}

set tiles [get_cells -filter "ref_name == llr_tile" *]
if {![llength $tiles]} { fail "no llr_tile instance in llr_top" }

# parasitics, the top's and each tile copy's
# Read the top's first, with no timing in between, since only in this order are the tiles' port nets
# stitched onto the top's nets. The other order leaves them partly unannotated.
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# constraints of the mode, on the built clock tree
set ::clock_tree_built 1
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# unannotated drivers that have loads
proc has_loads {pin} {
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    set loaded 0
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            set loaded 1
            break
        }
    }
    $edges finish
    return $loaded
}

report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set unannotated {}
set stream [open $out/annotation.rpt]
while {[gets $stream line] >= 0} {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set port [get_ports -quiet $name]
        if {![llength $port]} { fail "annotation report names $name, which is neither pin nor port" }
        set pin [sta::get_port_pin_error port $port]
    }
    if {[has_loads $pin]} { lappend unannotated $name }
}
close $stream

set stream [open $out/unannotated.txt w]
puts $stream [join $unannotated \n]
close $stream

# slack and total negative slack
proc slack {side} {
    set worst [worst_slack $side]
    if {$worst > 1e20} { return "none" }
    return [format %.2f $worst]
}

set setup [slack -max]
set setup_tns [format %.2f [total_negative_slack -max]]
set hold [slack -min]
set hold_tns [format %.2f [total_negative_slack -min]]

report_checks -path_delay max -group_path_count 20 -format end > $out/setup_ends.rpt
report_checks -path_delay max -fields {slew cap input_pins} -digits 2 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_ends.rpt
report_checks -path_delay min -fields {slew cap input_pins} -digits 2 > $out/hold.rpt

set stream [open $out/result.tsv w]
puts $stream [join [list corner $corner mode $mode tiles [llength $tiles] setup $setup setup_tns $setup_tns \
                        hold $hold hold_tns $hold_tns unannotated [llength $unannotated]] \t]
close $stream
puts "flat_timing: $mode $corner setup $setup ($setup_tns) hold $hold ($hold_tns) unannotated [llength $unannotated]"
