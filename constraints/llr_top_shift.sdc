create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift: every flop takes its scan input and every clock gate is held open through its test enable
set_case_analysis 1 [get_ports scan_en]

# VC numbers are four bits wide, and with at most eight VCs each tile ties bit 3 of its credit VC and of its pool
# request's VC low. The tile's timing view has no arc for a tied output, so the constant is stated here.
set_case_analysis 0 [get_pins {gen_tile[*].u_tile/tx_credit_vc[3]}]
set_case_analysis 0 [get_pins {gen_tile[*].u_tile/pool_req_vc[3]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# A tile's timing view holds one table for each clock-to-output arc, written from the tile's longest path
# (write_timing_model), while hold at the top is timed on the shortest. On the tile's sign-off parasitics the least
# ratio of shortest to longest clock-to-output path over the core_clk outputs was 0.9013 at SS (egr_out_data[462]) in
# the clean rebuild of the tile with M5 straps at offset 0.3 um, and 0.8971 (egr_out_data[70], SS) with the straps
# centred; TT and FF read 0.928 to 0.933. Flat timing read top-flow-16's hold 22 ps worse than this hierarchical
# timing on the retiming registers fed by tile outputs. The tiles' early data arcs therefore take at most the least
# ratio times the design's early derate (0.8971 x 0.95 = 0.8522). 0.84 leaves room for a ratio down to 0.8843, so
# that a rebuilt tile does not move the limit past the SDC (0.857 failed by 0.0008 on one rebuild); the check
# tile_early_derate holds it against each build's own ratios. Where the tile is read as its netlist (flat timing)
# there is no such view and the design's derate stands alone.
if {[llength [get_lib_cells -quiet */llr_tile]]} {
  set_timing_derate -early -cell_delay -data 0.84 [get_cells {gen_tile[*].u_tile}]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Every port is budgeted at 40% of the shift period, on the clock of the logic behind it.
set core_inputs [get_ports {fec_* egr_in_* cb_*}]
set core_outputs [get_ports {egr_out_* tx_* xbar_*}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan chains, chain 7 on ring_clk
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 $core_chains
set_input_delay {*}$core_outside -min 0 $core_chains
set_output_delay {*}$core_outside -max 4000 $core_chain_ends
set_output_delay {*}$core_outside -min 0 $core_chain_ends
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# asynchronous inputs: the resets are asynchronous at the top and enter through synchronizers,
# so each is bounded to one shift period and has no hold check.
# both resets, bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# an asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# clock crossings: core_clk and ring_clk stay asynchronous in shift and no chain crosses between
# them, so each crossing is bounded to one shift period and has no hold check.
# core_clk into ring_clk, bounded to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the other way, ring_clk into core_clk, with the same bound
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# a crossing has no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the same, from ring_clk to core_clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
