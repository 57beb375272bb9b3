include = "signoff/llr_top.limits.toml"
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
