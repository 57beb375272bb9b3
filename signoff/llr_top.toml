include = ["signoff/llr_top.limits.toml", "signoff/llr_top_bumps.toml"]
design = "designs/llr_top.json"
patience = 8

# the flow's work folder; -D top_work=... checks a trial run's top beside the tile of build/flow
[vars]
top_work = "build/flow"

[files]
synth = "$top_work/results/asap7/llr_top/base/1_2_yosys.v"
odb = "$top_work/results/asap7/llr_top/base/6_final.odb"
gds = "$top_work/results/asap7/llr_top/base/6_final.gds"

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

# crossings between core_clk and ring_clk and the asynchronous resets, the same ring node as in
# each tile
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_node.ack"]
reason = "request into core_clk and acknowledge into ring_clk, three flip-flops each"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.chain"]
modes = ["func"]
reason = "the core reset port enters core_clk only through its three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.chain"]
modes = ["func"]
reason = "the ring reset port enters ring_clk only through its three-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_pool_reset_pipe.stage"]
to = ["u_ring_node.u_core_reset_sync.chain"]
modes = ["func"]
reason = "the pool's registered core reset enters ring_clk through the ring node's own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_addr", "u_ring_node.reg_write", "u_ring_node.reg_wdata"]
reason = "the held request is stable while the synchronized request strobes the core-side access"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_data", "u_ring_node.read_status"]
reason = "the core-side answer is stable while the synchronized acknowledge loads it into ring_clk"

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

# the project's own four-state reset simulation (make reset-sim) against a control output that
# keeps its value through a reset: xbar_commit stays unknown while the core reset is held inside
[[fault]]
name = "retime_commit_no_reset"
patch = "tests/faults/retime_commit_no_reset.patch"
command = "python3 scripts/reset_sim.py"
says = "RESET X FAIL"
