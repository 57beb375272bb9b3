# Clocks only, as in the tile's views: integration times the ports with its own drivers, loads and derates.
# scan_en is left free, so the views hold the scan paths beside the functional ones.
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
