# llr_top: Kitimat-LLR, eight llr_tile copies with the spine

kind = "block"
kit = "asap7"

# planned 16,000 cells of the top's own; the ceiling is twice that
cells = 32000

[limits]
# 1.5% of the supply at 1.2 times the power-virus load, the top's share from the bumps to its cells and the tiles' pins;
# static drop is linear in current, so 1.5 / 1.2 at the power-virus run's own power ([power] below)
ir_drop_pct = 1.25

[routing]
top_layer = "M7"

[power]
mode = "func"
workload = "test=virus"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# FEC words in
[[timing.port]]
name = "fec_*"
modes = ["func"]
input_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# crossbar words and commit out
[[timing.port]]
name = "xbar_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# egress bus in, from the crossbar
[[timing.port]]
name = "egr_in_*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# egress bus out, to the transmit blocks
[[timing.port]]
name = "egr_out_*"
modes = ["func"]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# acknowledgment, replay and credit outputs to the transmit blocks
[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# central-buffer credit returns in
[[timing.port]]
name = "cb_*"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# register ring, in ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every other port in either mode (clocks, resets, scan): driver and load only
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# sustained workload: one 512-bit word per port per cycle
[[goal]]
figure = "bench_port_gbps"
min = 544.0

# the top's outline at RTL freeze: two bump periods wide (100.008 um), the tile column tall (1,108.62 um)
[[goal]]
figure = "die_area_um2"
max = 110871.0
