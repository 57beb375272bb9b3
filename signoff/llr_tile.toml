include = "signoff/llr_tile.limits.toml"
design = "designs/llr_tile.json"
patience = 4

[vars]
results = "build/flow/results/asap7/llr_tile/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_tile_shift.sdc"]

# crossings between core_clk and ring_clk, all inside the ring node
[[crossing]]
scheme = "synchroniser"
from = ["ring_node.req", "ring_node.ack"]
reason = "request into core_clk and acknowledge into ring_clk, three flip-flops each"

[[crossing]]
scheme = "reset"
from = ["core_reset_n"]
modes = ["func"]
reason = "the tile's registered core reset enters ring_clk through its own three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ring_node.reg_addr", "ring_node.reg_write", "ring_node.reg_wdata"]
reason = "the held request is stable while the synchronized request strobes the core-side access"

[[crossing]]
scheme = "qualified"
from = ["ring_node.read_data", "ring_node.read_status"]
reason = "the core-side answer is stable while the synchronized acknowledge loads it into ring_clk"

# inputs and outputs that the specification leaves unused
[[allow]]
what = "unread_input"
names = [
  "fec_side[2]", "fec_side[3]", "fec_side[4]", "fec_side[5]", "fec_side[6]", "fec_side[7]", "fec_side[8]", "fec_side[9]",
  "fec_side[10]", "fec_side[11]", "fec_side[12]", "fec_side[13]", "fec_side[14]", "fec_side[15]", "fec_side[16]", "fec_side[17]",
  "fec_side[18]", "fec_side[19]", "fec_side[20]", "fec_side[21]", "fec_side[22]", "fec_side[23]", "fec_side[24]", "fec_side[25]",
  "fec_side[26]", "fec_side[27]", "fec_side[28]", "fec_side[29]", "fec_side[30]", "fec_side[31]", "fec_side[32]", "fec_side[33]",
  "fec_side[34]", "fec_side[35]", "fec_side[36]", "fec_side[37]", "fec_side[38]", "fec_side[39]", "fec_side[40]", "fec_side[41]",
  "fec_side[42]", "fec_side[43]", "fec_side[44]", "fec_side[45]", "fec_side[46]", "fec_side[47]"
]
reason = "reserved sideband bits, ignored by the design"

[[allow]]
what = "constant_output"
names = ["pool_req_vc[3]", "tx_credit_vc[3]"]
reason = "VC numbers are four bits wide at the ports, and with VC_COUNT of 6 the top bit is always 0"

# The tile's drop is measured from its own M6 power pins, where the top's via stacks land, so
# [power] names no sources. The top's share, from the bumps to these pins, is the top's own.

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

# egr_in_valid's window at the top (the functional SDC says how it was measured)
[[timing.port]]
name = "egr_in_valid"
modes = ["func"]
input_ns = [-0.040, 0.600]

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
