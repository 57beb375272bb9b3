# Clocks only. The top times the tile's ports with its own drivers, loads and derates, so the
# views carry no driving cell (it would add the port buffer's delay to every arc, the clock's
# too) and no derate, which the top would apply a second time. scan_en is left free, so the
# views hold the scan paths beside the functional ones.
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# The views' clock arcs take no slew, so they are written for the edge that the top's tile clock
# drivers give at the pin (20 to 29 ps on the placed top). With an ideal edge the fast view
# clocked the tile's flip-flops 14 ps early against a 130 ps edge at the pin.
set_input_transition 25 [get_ports {core_clk ring_clk}]

# write_timing_model gives each input's setup and hold one value, timed at the session's input edge. On top-flow-16
# the top drove the tiles' data pins with edges of 16 ps (median) and 22 ps (90th percentile) at SS, and the
# tile's input buffers are timed for 20 ps here; an ideal edge had read egr_in_valid's setup 7 ps better than flat
# timing.
set_input_transition 20 [all_inputs -no_clocks]
