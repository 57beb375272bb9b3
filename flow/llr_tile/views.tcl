# One corner a session: with several corners loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
# ci takes early views from the placed tile, without parasitics
set stage 6_final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
read_db $results/$stage.odb
read_sdc [file join [file dirname [info script]] views.sdc]
if {$stage eq "6_final"} {
  read_spef $results/6_final.spef
}

write_timing_model -library_name llr_tile_$corner -cell_name llr_tile $results/llr_tile_${corner}_model.lib

# write_timing_model leaves derates out, so each input's setup and hold constraints are timed again with and
# without the tile's own derates (those of its functional SDC), for each data edge, and the difference is added
# to the view's constraints (flow/common/view_derate.py). Flat timing derates the tile's paths; without this the
# view read egr_in_valid's setup 22 ps better than flat timing at SS (top-flow-16).
set offsets {}
if {$stage eq "6_final"} {
  set all_inputs_but_clocks [all_inputs -no_clocks]
  # Each input is timed against both clocks and the clocks are kept apart, so that a pin's slack is against the
  # clock of the registers that it reaches; recovery and removal count as the view's setup and hold.
  set sta_recovery_removal_checks_enabled 1
  set_clock_groups -asynchronous -group core_clk -group ring_clk
  set_input_delay 0 -clock core_clk $all_inputs_but_clocks
  set_input_delay 0 -clock ring_clk -add_delay $all_inputs_but_clocks
  proc edge_slacks {ports} {
    set found {}
    foreach port $ports {
      foreach edge {rise fall} {
        foreach side {max min} {
          set slack [get_property $port slack_${side}_$edge]
          if {[string is double -strict $slack] && abs($slack) < 1e6} {
            dict set found [get_full_name $port] $edge $side $slack
          }
        }
      }
    }
    return $found
  }
  set plain [edge_slacks $all_inputs_but_clocks]
  set tile_sdc [open [file join [file dirname [info script]] ../../constraints/llr_tile_func.sdc]]
  set derates 0
  foreach line [split [read $tile_sdc] \n] {
    if {[regexp {^set_timing_derate } $line]} {
      eval $line
      incr derates
    }
  }
  close $tile_sdc
  if {$derates != 4} {
    error "views: expected the tile SDC's four derates, found $derates"
  }
  set derated [edge_slacks $all_inputs_but_clocks]
  set stream [open $results/llr_tile_${corner}_derate_offsets.tsv w]
  puts $stream "# pin\tedge\tsetup offset (ps)\thold offset (ps), from flow/llr_tile/views.tcl"
  dict for {port edges} $plain {
    dict for {edge sides} $edges {
      set row [list $port $edge]
      foreach side {max min} {
        if {[dict exists $sides $side] != [dict exists $derated $port $edge $side]} {
          error "views: $port $edge $side is timed with or without the derates only"
        }
        if {[dict exists $sides $side]} {
          lappend row [format %.3f [expr {[dict get $sides $side] - [dict get $derated $port $edge $side]}]]
        } else {
          lappend row -
        }
      }
      puts $stream [join $row \t]
    }
  }
  close $stream
  set offsets [list --offsets $results/llr_tile_${corner}_derate_offsets.tsv]
  unset_timing_derate
}

# The model holds one table for each clock-to-output arc, from the longest path; hold at the top is timed on the
# shortest. Both are written for each output, so that scripts/tile_early_derate.py can hold the top SDC's early
# derate on the tiles against them. Each output is timed against the clock that launches it (the clocks are kept
# apart in this session, above), at a load of 2 fF.
if {$stage eq "6_final"} {
  set_load 2 [all_outputs]
  set_output_delay 0 -clock core_clk [all_outputs]
  set_output_delay 0 -clock ring_clk -add_delay [all_outputs]
  foreach side {min max} {
    report_checks -path_delay $side -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -format end \
      > $results/llr_tile_${corner}_outputs_$side.rpt
  }
}

# The timing model's pins carry no limits, so a top's repair would leave a long net into a tile unbuffered. Inputs
# take the tile's own slew limit, outputs the max_capacitance of the cell that drives them; the two VC bits that a
# tie cell holds low take that of the weakest buffer.
write_verilog $results/llr_tile_views.v
set pin_limits [file dirname [file dirname [file normalize [info script]]]]/common/pin_limits.py
exec python3 $pin_limits --liberty $results/llr_tile_${corner}_model.lib --out $results/llr_tile_$corner.lib \
  --netlist $results/llr_tile_views.v --cell-liberty {*}$::env([string toupper $corner]_LIB_FILES) --max-transition $::env(VIEW_MAX_TRANSITION) \
  --tied-like BUFx2_ASAP7_75t_R/Y --supply VDD VSS >@ stdout
if {[llength $offsets]} {
  exec python3 [file dirname $pin_limits]/view_derate.py --liberty $results/llr_tile_$corner.lib {*}$offsets >@ stdout
}

# The stock abstract blocks each used layer over the whole tile; abstract.py opens a band along its edges.
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $results/llr_tile_stock.lef
}
