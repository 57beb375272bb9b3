# llr_tile: one port of Kitimat-LLR, hardened once and placed eight times

kind = "block"
kit = "asap7"

# planned 21,000 cells; the ceiling is twice that, because synthesis settings alone move the count by half
cells = 42000

[limits]
# 1.5% of the supply at 1.2 times the power-virus load, the tile's share from its pins to its cells;
# static drop is linear in current, so 1.5 / 1.2 at the power-virus run's own power ([power] below)
ir_drop_pct = 1.25

[routing]
top_layer = "M6"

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

# sustained workload: one 512-bit word per port per cycle
[[goal]]
figure = "bench_port_gbps"
min = 544.0

# outline at RTL freeze: 54.27 x 135.54 um, the 1 : 2.5 rectangle at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7356.0
