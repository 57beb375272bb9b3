include = ["signoff/llr_top.limits.toml", "signoff/llr_top_bumps.toml"]
design = "designs/llr_top.json"
patience = 8

[files]
synth = "build/flow/results/asap7/llr_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/llr_top/base/6_final.odb"
gds = "build/flow/results/asap7/llr_top/base/6_final.gds"

[[macro]]
name = "llr_tile"
lef = "build/flow/results/asap7/llr_tile/base/llr_tile.lef"
gds = "build/flow/results/asap7/llr_tile/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/llr_tile/base/llr_tile_slow.lib", fast = "build/flow/results/asap7/llr_tile/base/llr_tile_fast.lib", typical = "build/flow/results/asap7/llr_tile/base/llr_tile_typ.lib" }

[[mode]]
name = "func"
sdc = ["constraints/llr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis"

# scan ports in functional mode: chains 0 to 6 on core_clk, chain 7 on ring_clk
[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.375]

# every port in shift mode, at 10 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
