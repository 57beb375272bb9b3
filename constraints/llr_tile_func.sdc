# clocks
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift is off in functional mode, and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets from the mean register arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Budgets are the top's own port delays plus the crossing that the top's placement at the 100 um die leaves
# (port_budgets.tcl at the slow corner), with 10 ps for routing, rounded up to 5 ps.

# fec words in, behind the top's west port buffers (414.2 ps measured)
set_input_delay {*}$core -max 425 [get_ports fec_*]
set_input_delay {*}$core -min 0 [get_ports fec_*]

# egress bus in from the spine (532.2 ps), out through the west port buffers (432.1 ps)
set_input_delay {*}$core -max 545 [get_ports egr_in_*]
set_input_delay {*}$core -min 0 [get_ports egr_in_*]
# egr_in_valid enables the nine stage-1 clock gates, whose setup is checked at their clock pins, early in the tree,
# and the stage-1 valid register. On the routed top (top-flow-17, after its ECO, sign-off parasitics) it missed setup
# at SS by 12.5 ps with a 40 ps hold buffer on the top's side of the pin, and reached the tile 36 ps before the
# tile's mean register arrival at FF (hold -8.4 ps against the tile's 27.7 ps): the port paths cross the top's clock
# trunk, derated without reconvergence credit, where the budgets above were measured with ideal clocks. Its budget
# takes that crossing: 545 + 12.5 + 40 ps, rounded up to 600, and 36 ps early, rounded to 40. The tile's ECO meets
# the early side with buffers before the valid register, each worth about 9 ps of hold at FF and 23 ps of setup at
# SS (at -50 ps, four of them left that register's setup at -0.5 ps).
set_input_delay {*}$core -max 600 [get_ports egr_in_valid]
set_input_delay {*}$core -min -40 [get_ports egr_in_valid]
set_output_delay {*}$core -max 445 [get_ports egr_out_*]
set_output_delay {*}$core -min 0 [get_ports egr_out_*]

# crossbar words to the spine's retiming register, which leaves 211.2 ps; the first budget stands
set_output_delay {*}$core -max 540 [get_ports xbar_*]
set_output_delay {*}$core -min 0 [get_ports xbar_*]

# acknowledgment, replay and credit exports through the west port buffers (481.6 ps)
set_output_delay {*}$core -max 495 [get_ports tx_*]
set_output_delay {*}$core -min 0 [get_ports tx_*]

# credit pool, registered in the middle of the spine, up to 550 um away (605.0 ps in, 761.6 ps out)
set_input_delay {*}$core -max 615 [get_ports {pool_grant_* pool_ret_*}]
set_input_delay {*}$core -min 0 [get_ports {pool_grant_* pool_ret_*}]
set_output_delay {*}$core -max 775 [get_ports pool_req_*]
set_output_delay {*}$core -min 0 [get_ports pool_req_*]

# core reset from the spine's reset pipeline into the tile's own reset register (164.9 ps); the first budget stands
set_input_delay {*}$core -max 495 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# ring hop and ring reset
set_input_delay {*}$ring -max 1600 [get_ports {ring_in_* ring_rst_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* ring_rst_n}]
set_output_delay {*}$ring -max 1600 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan hop to the next tile, chains 0 to 6 on core_clk and chain 7 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 375 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 375 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 1600 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 1600 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# core_clk and ring_clk are asynchronous: bound each crossing to one core_clk period, from
# the launching register's clock pin, since the synchronizer and handshake rely on it.
set_max_delay -ignore_clock_latency 941.176 -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the same bound from ring_clk to core_clk
set_max_delay -ignore_clock_latency 941.176 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# a crossing has no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the same, from ring_clk to core_clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
