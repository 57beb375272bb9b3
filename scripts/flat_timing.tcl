proc fail {message} {
    puts "flat_timing: $message"
    exit 1
}

foreach name {FLAT_LEVEL FLAT_CORNER FLAT_MODE FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC FLAT_ROOT FLAT_OUT
              FLAT_PATHS} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)

if {$level eq "flat"} {
    set level_inputs {FLAT_TILE_NETLIST FLAT_TILE_SPEF}
} elseif {$level eq "hierarchical"} {
    set level_inputs {FLAT_TILE_VIEW FLAT_LEF FLAT_MATCH}
} else {
    fail "FLAT_LEVEL is $level, not flat or hierarchical"
}
set inputs [concat $::env(FLAT_LIBERTY) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]
foreach name $level_inputs {
    if {![info exists ::env($name)]} { fail "$name is not set" }
    lappend inputs {*}$::env($name)
}
foreach file $inputs {
    if {![file readable $file]} { fail "missing $file" }
}
file mkdir $out

# libraries of one corner
if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
} else {
    suppress_msg 1212
}
if {$level eq "hierarchical"} {
    foreach lef $::env(FLAT_LEF) {
        read_lef $lef
    }
}
foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}
if {$level eq "hierarchical"} {
    read_liberty $::env(FLAT_TILE_VIEW)
}

# netlists, linked flat or on the tile's view
if {$level eq "flat"} {
    read_verilog $::env(FLAT_TILE_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design llr_top} linked] || $linked eq "0"} { fail "llr_top does not link" }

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
if {$level eq "flat"} {
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
    }
}

# Port budgets count from the mean clock arrival of the top's own registers: the SDC's helper leaves a hardened
# tile's registers out, since the database knows the tile as a block. The flat netlist holds the tiles' registers
# as its own, so they are left out here by their place in the hierarchy, and both levels take their port
# reference by the same rule. The helper defines its procedures each time that it is sourced, so the filter is
# put back after every source command.
if {$level eq "flat"} {
    set ::flat_tile_prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]
    proc ::flat_filter_latencies {args} {
        if {[info commands ::clock_arrival::latencies] eq ""} { return }
        if {[info exists ::flat_filter_body] && [info body ::clock_arrival::latencies] eq $::flat_filter_body} { return }
        if {[info commands ::clock_arrival::latencies_of_all] ne ""} { rename ::clock_arrival::latencies_of_all {} }
        rename ::clock_arrival::latencies ::clock_arrival::latencies_of_all
        proc ::clock_arrival::latencies {{skip {}}} {
            set found {}
            dict for {clock pins} [::clock_arrival::latencies_of_all $skip] {
                dict for {pin corners} $pins {
                    set name [sta::get_full_name $pin]
                    set inside 0
                    foreach prefix $::flat_tile_prefixes {
                        if {[string first $prefix $name] == 0} { set inside 1; break }
                    }
                    if {!$inside} { dict set found $clock $pin $corners }
                }
            }
            return $found
        }
        set ::flat_filter_body [info body ::clock_arrival::latencies]
    }
    trace add execution source leave ::flat_filter_latencies
}

# constraints of the mode, on the built clock tree
set ::clock_tree_built 1
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
if {$level eq "flat" && ![info exists ::flat_filter_body]} { fail "the port reference's register filter was not put in place" }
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

# port reference of each clock, among the top's own registers at both levels
set stream [open $out/references.tsv w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    puts $stream [join [list [lindex [split $key ,] 0] [get_full_name $pin] \
                            [format %.2f [get_property $pin arrival_min_rise]] \
                            [format %.2f [get_property $pin arrival_max_rise]]] \t]
}
close $stream

# worst endpoints and their place in the hierarchy
proc tile_of {pin} {
    set name [get_full_name $pin]
    foreach tile $::tile_names {
        if {[string first $tile/ $name] == 0} { return $tile }
    }
    return ""
}

# The tile's pin between a driver and a load on either side of its boundary. Where one net of the top reaches
# several pins of the same tile, the tile's port net bears the pin's name.
proc boundary_pin {driver load tile} {
    set found {}
    set iterator [$load connected_pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[$pin is_hierarchical] && [get_full_name [$pin instance]] eq $tile} { lappend found $pin }
    }
    $iterator finish
    if {[llength $found] == 1} { return [get_full_name [lindex $found 0]] }
    foreach side [list $driver $load] {
        set net [$side net]
        if {$net eq "NULL"} continue
        foreach pin $found {
            if {[get_full_name $pin] eq [get_full_name $net]} { return [get_full_name $pin] }
        }
    }
    fail "no single pin of $tile between [get_full_name $driver] and [get_full_name $load]"
}

# {from throughs to} of a flat path, as the hierarchical run names them; empty for a path inside one tile
proc hierarchical_key {path_end} {
    set path [$path_end path]
    set start [[$path start_path] pin]
    set pins {}
    foreach pin [$path pins] {
        set pins [linsert $pins 0 $pin]
        if {$pin eq $start} break
    }
    if {[lindex $pins 0] ne $start} { fail "the path to [get_full_name [$path_end pin]] does not pass its startpoint" }
    set scopes [lmap pin $pins { tile_of $pin }]
    set crossings {}
    for {set i 1} {$i < [llength $pins]} {incr i} {
        set before [lindex $scopes $i-1]
        set after [lindex $scopes $i]
        if {$before eq $after} continue
        if {$before ne ""} { lappend crossings [boundary_pin [lindex $pins $i-1] [lindex $pins $i] $before] }
        if {$after ne ""} { lappend crossings [boundary_pin [lindex $pins $i-1] [lindex $pins $i] $after] }
    }
    if {![llength $crossings] && [lindex $scopes 0] ne ""} { return {} }

    set from -
    if {[lindex $scopes 0] eq ""} {
        set from [expr {[$start is_top_level_port] ? "port:" : "cell:"}]
        append from [get_full_name [expr {[$start is_top_level_port] ? $start : [$start instance]}]]
    }
    if {[lindex $scopes end] eq ""} {
        set to [get_full_name [lindex $pins end]]
    } else {
        set to [lindex $crossings end]
        set crossings [lrange $crossings 0 end-1]
    }
    return [list $from $crossings $to]
}

# Each search frees the path ends of the one before, so every end is read out at once.
proc worst_ends {side count search} {
    set picked {}
    foreach group [sta::path_group_names] {
        set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count $search \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
        set limit [expr {[llength $ends] >= $search ? [[lindex $ends end] slack] : 1e30}]
        foreach path_end $ends {
            if {[$path_end slack] > 1e20} continue
            lappend picked [list [$path_end slack] [hierarchical_key $path_end] [get_full_name [$path_end pin]] \
                                [get_full_name [[[$path_end path] start_path] pin]] $limit]
        }
    }
    set picked [lsort -real -index 0 $picked]
    set kept {}
    set skipped 0
    set seen {}
    foreach entry $picked {
        if {[llength $kept] == $count} break
        if {[dict exists $seen [lindex $entry 2]]} continue
        dict set seen [lindex $entry 2] 1
        if {![llength [lindex $entry 1]]} {
            incr skipped
            continue
        }
        lappend kept $entry
    }
    if {[llength $kept]} {
        set last [lindex $kept end 0]
        foreach entry $picked {
            if {[lindex $entry 4] < $last} {
                fail "the $search worst endpoints of a path group lie inside a tile; the $count worst that cross the top need a deeper search"
            }
        }
    }
    return [list $kept $skipped]
}

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }

set ::tile_names [lmap tile $tiles { get_full_name $tile }]
set count $::env(FLAT_PATHS)
if {$level eq "flat"} {
    if {![info exists ::env(FLAT_SEARCH)]} { fail "FLAT_SEARCH is not set" }
    set stream [open $out/ends.tsv w]
    foreach {side check} {max setup min hold} {
        lassign [worst_ends $side $count $::env(FLAT_SEARCH)] kept skipped
        puts $stream [join [list inside $check $skipped] \t]
        set rank 0
        foreach entry $kept {
            lassign $entry slack key end start
            lassign $key from throughs to
            puts $stream [join [list end $check [incr rank] [ps $slack] $end $start \
                                    $from [expr {[llength $throughs] ? [join $throughs " "] : "-"}] $to] \t]
        }
    }
    close $stream
} else {
    # the flat run's worst endpoints, each by the same start, tile pins and end
    set stream [open $::env(FLAT_MATCH)]
    set matched [open $out/matched.tsv w]
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "end"} continue
        if {[llength $fields] != 9} { fail "cannot read [file tail $::env(FLAT_MATCH)] line: $line" }
        lassign $fields - check rank - - - from throughs to
        set arguments [list -path_delay [expr {$check eq "setup" ? "max" : "min"}]]
        set found 1
        if {$from ne "-"} {
            lassign [split $from :] kind name
            set object [expr {$kind eq "port" ? [get_ports -quiet $name] : [get_cells -quiet $name]}]
            if {![llength $object]} { set found 0 }
            lappend arguments -from $object
        }
        if {$throughs ne "-"} {
            foreach name [split $throughs " "] {
                set pin [get_pins -quiet $name]
                if {![llength $pin]} { set found 0 }
                lappend arguments -through $pin
            }
        }
        set object [get_pins -quiet $to]
        if {![llength $object]} { set object [get_ports -quiet $to] }
        if {![llength $object]} { set found 0 }
        lappend arguments -to $object
        set ends {}
        if {$found} {
            set ends [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        }
        if {![llength $ends] || [[lindex $ends 0] slack] > 1e20} {
            puts $matched [join [list $check $rank none - -] \t]
            continue
        }
        set path_end [lindex $ends 0]
        puts $matched [join [list $check $rank [ps [$path_end slack]] [get_full_name [$path_end pin]] \
                                 [get_full_name [[[$path_end path] start_path] pin]]] \t]
    }
    close $stream
    close $matched
}

set stream [open $out/result.tsv w]
puts $stream [join [list corner $corner mode $mode tiles [llength $tiles] setup $setup setup_tns $setup_tns \
                        hold $hold hold_tns $hold_tns unannotated [llength $unannotated]] \t]
close $stream
puts "flat_timing: $level $mode $corner setup $setup ($setup_tns) hold $hold ($hold_tns) unannotated [llength $unannotated]"
