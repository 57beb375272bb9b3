# scan_en's latest arrival at every scan-enable pin of one level's final layout, at the slow corner, on sign-off's
# parasitics; driven by scripts/scan_enable_settle.py, which judges the result.
proc fail {message} {
    puts "scan_enable_settle: $message"
    exit 1
}

foreach name {SETTLE_LEVEL SETTLE_LIBERTY SETTLE_NETLISTS SETTLE_SPEF SETTLE_TILE_SPEF SETTLE_OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(SETTLE_LEVEL)
set out $::env(SETTLE_OUT)
set inputs [concat $::env(SETTLE_LIBERTY) $::env(SETTLE_NETLISTS) $::env(SETTLE_SPEF)]
if {$level eq "llr_top"} { lappend inputs $::env(SETTLE_TILE_SPEF) }
foreach file $inputs {
    if {![file readable $file]} { fail "missing $file" }
}
file mkdir $out

suppress_msg 1212
foreach library $::env(SETTLE_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(SETTLE_NETLISTS) {
    read_verilog $netlist
}
if {[catch {link_design $level} linked] || $linked eq "0"} { fail "$level does not link" }

set black_boxes {}
foreach instance [get_cells -hierarchical *] {
    if {[$instance is_leaf] && [[$instance cell] liberty_cell] eq "NULL"} {
        lappend black_boxes [get_full_name $instance]
    }
}
if {[llength $black_boxes]} { fail "[llength $black_boxes] instances link to no Liberty cell, first [lrange $black_boxes 0 4]" }

# The top is read flat, every tile copy with its own parasitics: the top's first, since only in this order are the
# tiles' port nets stitched onto the top's nets.
read_spef $::env(SETTLE_SPEF)
set tiles {}
if {$level eq "llr_top"} {
    set tiles [get_cells -filter "ref_name == llr_tile" *]
    if {![llength $tiles]} { fail "no llr_tile instance in llr_top" }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(SETTLE_TILE_SPEF)
    }
}

# The sign-off SDCs' drive and late derate, and an edge at the pin at time 0 on a clock of its own.
set scan_en [get_ports scan_en]
if {![llength $scan_en]} { fail "no scan_en port" }
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_en
set_timing_derate -late 1.05
create_clock -name scan_edge -period 10000
set_input_delay 0 -clock scan_edge $scan_en
sta::worst_slack_cmd max

# every scan flip-flop's and clock gate's SE pin
set cells [get_cells -hierarchical -filter "ref_name =~ SDF* || ref_name =~ ICG*"]
if {![llength $cells]} { fail "no scan flip-flop or clock gate" }
set pins {}
foreach cell $cells {
    set pin [sta::find_pin "[get_full_name $cell]/SE"]
    if {$pin eq "NULL"} { fail "[get_full_name $cell] has no SE pin" }
    lappend pins $pin
}

# the nets of scan_en's tree, from each SE pin back through its buffers to the port, must all carry parasitics
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set unannotated_drivers {}
set report [open $out/annotation.rpt]
while {[gets $report line] >= 0} {
    if {[regexp {^ (\S+)$} $line -> name]} { dict set unannotated_drivers $name 1 }
}
close $report
set tree_drivers {}
# back through the timing graph: a wire edge leads to the net's driver, a cell's arcs to its inputs
proc in_pins {pin wire} {
    set found {}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {([$edge role] eq "wire") == $wire} { lappend found [$edge from_pin] }
    }
    $edges finish
    return $found
}
set to_walk $pins
set walked {}
set from_port 0
while {[llength $to_walk]} {
    set load [lindex $to_walk end]
    set to_walk [lrange $to_walk 0 end-1]
    set load_name [get_full_name $load]
    if {[dict exists $walked $load_name]} continue
    dict set walked $load_name 1
    set drivers [in_pins $load 1]
    if {[llength $drivers] != 1} { fail "$load_name on scan_en's tree has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
    if {[$driver is_top_level_port]} {
        if {[get_full_name $driver] ne "scan_en"} { fail "$load_name on scan_en's tree is driven by port [get_full_name $driver]" }
        incr from_port
        dict set tree_drivers scan_en 1
        continue
    }
    set name [get_full_name $driver]
    if {[dict exists $tree_drivers $name]} continue
    dict set tree_drivers $name 1
    # buffers and inverters only: a gate with more inputs ends the walk
    set inputs [lsort -unique [in_pins $driver 0]]
    if {[llength $inputs] == 1} { lappend to_walk [lindex $inputs 0] }
}
set bare [lmap name [dict keys $tree_drivers] { expr {[dict exists $unannotated_drivers $name] ? $name : [continue]} }]
if {[llength $bare]} { fail "[llength $bare] drivers of scan_en's tree are unannotated, first [lrange $bare 0 4]" }
if {!$from_port} { fail "the walk back from the SE pins never reached the scan_en port" }
puts "scan_enable_settle: scan_en's tree has [dict size $tree_drivers] drivers, all annotated"

set stream [open $out/arrivals.tsv w]
set unreached {}
foreach pin $pins {
    set cell [[[$pin instance] cell] name]
    set kind [expr {[string match ICG* $cell] ? "clock_gate" : "flip_flop"}]
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            set time [sta::time_sta_ui [$path arrival]]
            if {$latest eq "" || $time > $latest} { set latest $time }
        }
        $paths finish
    }
    set name [get_full_name $pin]
    if {$latest eq ""} {
        lappend unreached $name
        continue
    }
    puts $stream "$kind\t$name\t[format %.1f $latest]"
}
close $stream
if {[llength $unreached]} {
    fail "[llength $unreached] SE pins take no arrival from scan_en, first [lrange $unreached 0 4]"
}
puts "scan_enable_settle: [llength $pins] SE pins timed"
