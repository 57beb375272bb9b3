include = "signoff/llr_tile.limits.toml"
design = "designs/llr_tile.json"
patience = 4

[files]
synth = "build/flow/results/asap7/llr_tile/base/1_2_yosys.v"
odb = "build/flow/results/asap7/llr_tile/base/6_final.odb"
gds = "build/flow/results/asap7/llr_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after synthesis"

# tile budgets, derived from the top's in the specification
[[timing.port]]
name = "fec_*"
modes = ["func"]
input_ns = [0.0, 0.415]

[[timing.port]]
name = "egr_in_*"
modes = ["func"]
input_ns = [0.0, 0.510]

[[timing.port]]
name = "egr_out_*"
modes = ["func"]
output_ns = [0.0, 0.415]

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.465]

[[timing.port]]
name = "xbar_*"
modes = ["func"]
output_ns = [0.0, 0.540]

[[timing.port]]
name = "pool_grant_*"
modes = ["func"]
input_ns = [0.0, 0.495]

[[timing.port]]
name = "pool_ret_*"
modes = ["func"]
input_ns = [0.0, 0.495]

[[timing.port]]
name = "pool_req_*"
modes = ["func"]
output_ns = [0.0, 0.495]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.495]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.6]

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

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
