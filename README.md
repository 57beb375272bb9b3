# Kitimat-LLR

Kitimat-LLR is the link-layer retry receiver for eight ports of a 64-port scale-up switch, in
ASAP7 at 1.0625 GHz. Each port's tile takes a 512-bit word and a 48-bit sideband a cycle from
the FEC block, checks each 256-byte flit's CRC-32 and sequence number (go-back-N with a replay
timer), streams the words to the crossbar with commit or drop on the last word, returns
acknowledgments, replay requests and credits to the port's transmit block, and carries the
crossbar's 576-bit egress bus through in exactly two cycles. The top `llr_top` holds eight
hardened `llr_tile` copies in one column and a spine with the crossbar retiming stage, a credit
pool shared across the ports, the register-ring controller and the reset synchronizers.

![routed tile](runs/images/llr_tile_routed.png) ![whole top](runs/images/llr_top_routed_whole.png)

The routed tile (54.3 by 135.5 um, west edge on the left: horizontal wires in blue, vertical in
red, M6 power straps in green) and the whole routed top (100.0 by 1,108.6 um, tile 0 at the north,
at the scale its height allows: the tile column with the top's M7 pairs over it, and the spine on
the right), both from the GDS of the clean rebuild of commit `54aa9e6`.

## Status

The figures below come from one `make signoff` from a fresh clone of commit `54aa9e6` with an
empty `build/`, on this machine at the Makefile's 8 threads (00:53 to 05:22 UTC on
2026-12-26, 4 h 29 min): both levels rebuilt from synthesis to GDS with every ECO stage, each level's whole
sign-off run with `--record`, then the project's own checks. Its record is
`runs/2026-12-26_clean_rebuild.rst`. A first attempt on `3529929` stopped in the tile's ECO
(DRT-1231 on a pin that no change touched); `54aa9e6` routes nothing where nothing needs repair,
and routes such a pin's net again.

- `llr_tile` gives **SIGNOFF PASS** (26 checks; `lock` is not applicable in a clone without the
  locked copy): setup +2.9 ps at SS, hold +9.4 ps at FF, 25.22 mW under the power virus, drop
  0.61% VDD and 0.67% VSS. Its ECO stage found nothing to repair.
- `llr_top` gives **SIGNOFF PASS** (28 checks, nothing pending): setup +6.6 ps at SS, hold
  +2.3 ps at FF, port skew 30.3 ps, clock-pin slew at most 54.9 ps at TT, DRC, LVS and routing
  clean, 250.90 mW under the power virus (the top's own cells 49.12 mW), drop 0.88% VDD and 0.75% VSS,
  58,750 placed cells.
- Own checks of that run: scan shift passes at both levels (8 chains each), the four-state reset
  simulation passes, toggle rates were taken (table), the drop sweep passes (2.03% VDD and 1.85% VSS at the worst offset, margin
  0.97% against the model's 0.13% disagreement; 1.46% and 1.37% at the real positions).
  **`tile_early_derate` failed**: the rebuilt tile's shortest clock-to-output path is 0.9013 of its
  longest (`egr_out_data[462]`, SS), so the top's SDCs may derate the tiles' early arcs by at most
  0.95 x 0.9013 = 0.8562, and they set 0.857. `make signoff` therefore ended with a failure, and the
  recipe's later own checks (flat timing, Vt share, utilization) were run by hand on the same
  databases (results in the record). Commit `16f6118` sets 0.856; the top's timing checks on the
  same databases with it pass unchanged (+6.58 ps setup, +2.32 ps hold).
- Release 1.0 is not named: the clean run of `54aa9e6` did not pass every own check, and the clean
  `make signoff` of the commit with the derate fixed has not been run. `signoff run --release` was
  last run (PASS at both levels) on the databases of record before this rebuild (commit `858798c`).
- Static drop hot spots (the IR report is in the record): the tile's worst terminals lie on its
  east edge, where the last M5 strap pair ends 2.96 um short of the core's edge. A tile run with the
  M5 pattern centred (offset 1.66 um) read 0.44% VDD and 0.48% VSS in place of 0.61% and 0.67%,
  with setup +7.3 ps and hold +3.6 ps on that database and DRC, LVS and routing clean; it is an
  experiment, not taken through the top, and the release candidate keeps the old offset. The next
  hot spots, the clock gates' leaf buffers, were not spread.
- `make handoff` was run from the rebuild's databases in the rebuild's folder (106 files,
  620.3 MB); its views carry the release candidate's SDCs (derate 0.857).
- Open: a clean `make signoff` of the fixed commit and release 1.0; the centred M5 straps through
  both levels; the top's hold repair still puts in about 18,000 buffers after the tree (an
  earlier tile clock-tap target was not tried). RTL freeze stands at `bcb7ec0`.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per port | at least 544 Gb/s | 544.0 Gb/s | bench `+test=workload` |
| acknowledgment or replay after a flit's last word | at most 6 cycles | 5 (edge 5), every flit | bench assertion, all runs |
| egress bus port to port | exactly 2 cycles | 2, every word | bench assertion, all runs |
| setup at SS, 0.63 V, 100 C, 5% OCV, tile | slack at least 0 | +2.9 ps | clean rebuild of `54aa9e6`, sign-off |
| hold at SS and FF, tile | slack at least 0 | +9.4 ps (FF) | clean rebuild of `54aa9e6`, sign-off |
| setup and hold, top | slack at least 0 | setup +6.6 ps (SS), hold +2.3 ps (FF) | clean rebuild of `54aa9e6`, sign-off |
| tile outline | 1 : 2.5, 52%; die area at most 7,356 um2 | 54.27 x 135.54 um, 7,355.8 um2 | clean rebuild of `54aa9e6` |
| tile cells | planned 21,000 | 21,352 synthesized (`VC_COUNT` 6) | clean rebuild of `54aa9e6` |
| top cells | planned 16,000 | 16,571 synthesized, own logic | clean rebuild of `54aa9e6` |
| top die | west channel, tile column, spine | 100.008 x 1,108.62 um: west channel 8.64 um, channels between tiles 2.70 um, spine 37.10 um | clean rebuild of `54aa9e6` |
| SLVT share, each level | at most 35% of cells | 0% at both levels (tile 25.2% LVT, top 13.2% LVT) | `scripts/vt_share.py`, clean rebuild of `54aa9e6` (by hand, see Status) |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | top M2 to M7, no router marker, no DRC marker | clean rebuild of `54aa9e6` |
| scan shift through every chain | pattern out after the chain length | tile and top, 8 chains each pass (core chains 6,560 to 6,569 flip-flops, ring chain 1,412) | `make scan-shift`, clean rebuild of `54aa9e6` |
| no unknown control output after reset | four-state simulation | passes | `make reset-sim`, clean rebuild of `54aa9e6` |
| static IR drop, each level's share at the power-virus run's power | at most 1.25% per rail | tile 0.61% VDD, 0.67% VSS; top 0.88% VDD, 0.75% VSS | clean rebuild of `54aa9e6`, sign-off |
| static IR drop at 1.2 x power virus, tile cell at the worst bump offset | at most 3% per rail | 2.03% VDD (top 1.56%, tile 0.47%), 1.85% VSS, margin 0.97% against the model's 0.13% disagreement with OpenROAD; 1.46% and 1.37% at the eight real positions | `make drop-sweep`, clean rebuild of `54aa9e6`, top at 49.12 mW |
| power-virus and workload toggle rates | recorded side by side | tile 0.370 and 0.227 toggles a net a cycle, 25.22 and 18.31 mW; top's own cells 0.557 and 0.358, 49.25 and 32.28 mW | `make toggle-rates`, clean rebuild of `54aa9e6` |
| mutants | 26 of 30, 14 of 20 control | tile 28 and 18, top 29 and 17 | sign-off, clean rebuild of `54aa9e6` |
| port skew, top | at most 47.1 ps | 30.3 ps (FF; 26.8 ps at SS); clock-pin slew at most 54.9 ps at TT against 60 ps | clean rebuild of `54aa9e6`, sign-off |
| coverage, lines and branches | 90% | tile 100% and 99.3%, top 100% and 98.9% | clean rebuild of `54aa9e6`, sign-off |
| flat timing across both levels | slack at least 0 | setup +6.58 ps (SS), hold +2.32 ps (FF); flat and hierarchical within 1.40 ps on every listed endpoint, hierarchical at most 0.85 ps better | `scripts/flat_timing.py`, clean rebuild of `54aa9e6` (by hand, see Status) |
| sign-off at both levels | SIGNOFF PASS | **tile PASS (26 checks), top PASS (28 checks)**; `lock` not applicable in the clone | clean rebuild of `54aa9e6` |

The drop maps before and after the outline change are `runs/images/llr_tile_drop_before_after.png`
(worst offset, 84 um die above and 100 um die below, VDD left and VSS right, 0 to 3% of 0.7 V,
from the closure record). The clean rebuild's maps are `runs/images/llr_tile_drop_worst_offset.png`
and `llr_tile_drop_positions.png` (drop sweep), `llr_tile_ir_signoff.png` and
`llr_top_ir_signoff.png` (each level's sign-off drop, 0 to 1%, by `scripts/ir_maps.py`), and
`llr_tile_ir_signoff_m5_centered.png` (the tile with its M5 straps centred, an experiment). The
top's routed wires around the credit pool are `runs/images/llr_top_routed_pool.png` (y = 480 to
630 um, clean rebuild).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; constants in `llr_pkg.sv` |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | Python reference model, Murphi protocol models |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration and Tcl hooks for each level, shared scan scripts |
| `scripts/` | the project's own checks: floorplan, port budgets, scan shift, reset, flat timing, Vt share, utilization, drop sweep, toggle rates, ring map, hand-off |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table, run records and pictures |

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, Python 3.11, and for `make model` the Debian package
`rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: reference-model tests, sign-off `lock,design,bench`, coverage and mutants at both levels, the tile through global placement, the floorplan check and the early sign-off run of each level |
| `make model` | the Python model's tests and both Murphi models (outside CI) |
| `make tile-place`, `make top-place` | a level through global placement |
| `make tile`, `make top` | a level to GDS, with its scripted ECO stages |
| `make tile-eco-timing` | the tile's ECO on its routed database: hold, slew and setup repair on sign-off's parasitics at the SDC as it stands, port nets kept, then GDS (views with `make tile-views`) |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off runs with `--record` (the tile's beside the top's flow), then the project's own checks two at a time; run end to end on `54aa9e6` in 4 h 29 min |
| `python3 scripts/ir_maps.py` | each level's sign-off drop map and its hot spots, from `build/signoff/*/ir` |
| `make top-eco`, `make top-eco-timing` | the scripted ECO stages of `make top` on the routed top: port net names and supplies, then hold, slew and setup repair on sign-off's parasitics in two rounds (the second, `make top-eco-timing-2`, on the first one's result), with repeaters on the tiles' tied outputs and local buffers for far clock pins |
| `make port-budgets` | the tile's port budgets that the top leaves, read on the top's placed database |
| `make drop-sweep` | the tile cell's drop at every bump offset and at the real positions, with the model's margin against OpenROAD's analysis |
| `make toggle-rates` | power-virus and workload toggle rates and power of both levels on the routed databases |
| `make ring-map` | the ring register map from the RTL (`CHECK=1` compares the committed map) |
| `make handoff` | GDS, LEF and Liberty of both levels, netlists, SPEF, SDC, timing, port and drop reports, the ring map and a manifest into `build/handoff` |

Builds go to `build/`.
