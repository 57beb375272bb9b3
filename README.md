# Kitimat-LLR

Kitimat-LLR is the link-layer retry receiver for eight ports of a 64-port scale-up switch, in
ASAP7 at 1.0625 GHz. Each port's tile takes a 512-bit word and a 48-bit sideband a cycle from
the FEC block, checks each 256-byte flit's CRC-32 and sequence number (go-back-N with a replay
timer), streams the words to the crossbar with commit or drop on the last word, returns
acknowledgments, replay requests and credits to the port's transmit block, and carries the
crossbar's 576-bit egress bus through in exactly two cycles. The top `llr_top` holds eight
hardened `llr_tile` copies in one column and a spine with the crossbar retiming stage, a credit
pool shared across the ports, the register-ring controller and the reset synchronizers.

![routed tile](runs/images/llr_tile_routed_release_1_1.png) ![whole top](runs/images/llr_top_routed_whole_d0b2e84.png)

The routed tile (54.3 by 135.5 um, west edge on the left: horizontal wires in blue, vertical in
red, M6 power straps in green) and the whole routed top (100.0 by 1,108.6 um, tile 0 at the north,
at the scale its height allows: the tile column with the top's M7 pairs over it, and the spine on
the right): the tile from the GDS of the release run of commit `6cdd9b5` (release 1.1), drawn
byte for byte the same from the run of 2026-12-28, and the top from that run's GDS, the layout of
commit `d0b2e84`.

## Status

**The layout of record is that of commit `d0b2e84`**, which gives the top's flow the tile's bound on
`scan_en` (an input delay against `core_clk` and 4 ns from the pin, in place of a false path),
measures `scan_en`'s settling on both levels' final layouts (`scripts/scan_enable_settle.py`),
and hands off SDCs that any timer reads. Its RTL, the tile's flow and every other constraint are
those of release 1.1 (`6cdd9b5`, below), the last named release. The figures below come from
one run of the Makefile's stages from a fresh clone with an empty `build/`, on this machine at 8
threads on 2026-12-28: `make tile` (00:26 to 01:11) on `2aefb9f`, whose tile flow is release
1.1's, then from `d0b2e84` on (the top's flow SDC) `make top-flow` beside `make signoff-tile`
(01:11 to 04:02), `make signoff-top` beside `make scan-shift reset-sim` (04:02 to 05:17), then
from `776821c` on `make own-checks drop-sweep toggle-rates` with `make handoff` beside them
(05:17 to 06:03, exit 0). No file of the flows changed after `d0b2e84`. Its record is
`runs/2026-12-28_scan_en_and_handoff_sdc.rst`, and `runs/signoff.csv` holds its `--record` rows.

- `llr_tile` gives **SIGNOFF PASS** (27 checks, `lock` included), and `signoff run --release`
  on the same databases SIGNOFF PASS (28 checks): setup +6.4 ps at SS, hold +6.3 ps at FF,
  25.34 mW under the power virus, drop 0.33% VDD and 0.35% VSS, 27,352 placed cells, every
  figure as in release 1.1 (its routed picture and drop map are byte for byte release 1.1's).
- `llr_top` gives **SIGNOFF PASS** (29 checks, `lock` included, nothing pending; the outline
  goal of at most 110,871 um2 met at 110,870.9 um2): setup +2.6 ps at SS (+159.1 TT, +221.9
  FF), hold +2.4 ps at FF, port skew 36.2 ps, clock-pin slew at most 47.9 ps at TT, DRC, LVS and
  routing clean, 248.12 mW under the power virus (the top's own cells 45.37 mW), drop 0.88% VDD
  and 0.76% VSS at the tiles' supply pins (the top's own cells at most 0.49% and 0.44%), 52,403
  placed cells (15,081 hold buffers). `signoff run --release` of the top was not run on these
  databases.
- `scan_en`: the top's flow now times it (input delay 375 ps, 4 ns from the pin), and its tree
  has 1,346 drivers to 47,954 SE pins. `scripts/scan_enable_settle.py` (in `make own-checks`)
  reads its latest arrival on the final layouts at SS: 1.88 ns to the last SE pin of the block
  (tile 0's), 1.44 ns to the top's own, 1.05 ns inside a tile from its pin, against 3.625 ns;
  the block's settling time, 2.1 ns with the SE setup, is in `doc/integration.rst`, "Scan".
- Own checks of that run: scan shift at both levels on the final netlists (8 chains each), the
  four-state reset simulation (1,001 core and 236 ring cycles), the tiles' early derate (0.84
  against at most 0.8570), flat timing (setup +2.65 ps at SS, hold +1.81 ps at FF on
  `egr_in_data[225]` into tile 4, hierarchical +2.44 ps; hierarchical at most 1.15 ps better on
  any listed endpoint), Vt share (0% SLVT; tile 25.1% LVT, top 14.8%), utilization (tile 53.70%
  placed, 63.47% final; top 9.27% and 12.23%), scan_en's settling at both levels and the drop
  sweep (2.02% VDD and 1.73% VSS at the worst offset, 1.20% and 1.00% at the real positions):
  all pass; toggle rates were taken (tile 0.369 virus and 0.227 workload toggles a net a cycle,
  25.34 and 18.39 mW; the top's own cells 0.537 and 0.337, 45.51 and 29.66 mW; block under the
  workload 176.8 mW).
- `make handoff` from these databases (05:30 to 05:57, exit 0): 130 files, 649.6 MB. Each
  level's SDCs are now one for each mode and corner (12 in all) with port delays from the
  clock's edge at its port; plain OpenSTA read each with the hand-off's netlist and SPEF alone,
  and every port's setup and hold slack came within 0.01 ps of its slack under the repository's
  SDC (2,452 tile ports, 18,647 top ports). Its Liberty sessions report 533 unannotated drivers
  for the tile and 484 for the top (493 in release 1.1; not listed this time). Its copies of
  the integration notes are those of `776821c`, with the new scan and SDC text but release
  1.1's power, drop and clock-arrival figures.
- Open and weak points: setup at the top is +2.6 ps at SS (+9.1 ps in release 1.1) and hold
  +2.4 ps at FF; port skew 36.2 ps and clock-pin slew 47.9 ps (31.5 and 43.5 ps in release 1.1;
  limits 47.1 and 60 ps), not read to their cause; the top's worst own cells for drop are still
  clock leaf buffers in the credit pool's stretch of the spine (east edge, (96.6, 557.3) um on
  VDD); the top's clock tree keeps the ring clock's branch to the tiles' former `ring_clk` taps,
  16 BUFx24 and 8 buffers whose outputs drive nothing (counted in this layout's netlist;
  `doc/integration.rst`).
  `+test=replay_loss` with the bench's own `+seed=9` (not one of the sign-off runs) fails on a
  bench step, not on an output: in four attempts no stale replay request reached the partner
  model on port 3, so that case depends on the seed.
  RTL freeze stands at `bcb7ec0`.
- Reset: `make ci` runs the four-state reset simulation (`make reset-sim`, Icarus on the RTL,
  about 4 minutes), in which every control output of `llr_top` must be known in every cycle
  from the release of its domain's reset at the pins. The top's bench (a locked file) judges
  `xbar_first`, `xbar_last`, `xbar_commit` and `xbar_drop` only with `xbar_valid` at 1, so a
  crossbar retiming register without its reset passes its twelve runs; the reset simulation
  fails on it: with `out_commit`'s reset removed from `rtl/llr_retime.sv`, `xbar_commit` is
  unknown on all eight ports for the six core cycles after the pin's release (48 unknown values,
  RESET X FAIL), and the RTL as it stands passes (1,001 core and 236 ring cycles). That fault is
  the top's `[[fault]]` `retime_commit_no_reset`, which sign-off's `faults` check plants in a
  copy (`signoff run --only faults`: PASS). The layout of record is unchanged by this; its
  sign-off run held no `[[fault]]`.
- Documents: since `9001932` *Interface*, *Specification* and the integration notes give the
  reset entry and release in `core_clk` edges, the first ring access served after each reset,
  the credit export's pointer, the `cb_valid` to `tx_credit_valid` latency, `REPLAY_TIMEOUT` at
  0 and when rewritten, and what the central buffer must do across a core reset; a bench
  written from them need not guess. No RTL changed.

## Release 1.1

Release 1.1 is commit `6cdd9b5`. Its RTL and flow are those of `9b8bf54`; the commits between
them, and those after `6cdd9b5` up to `2aefb9f`, change documents, run records, the locked limits
and the bench's printout only (the bench counts each ring access's latency since `bc43e19`);
`d0b2e84` and later change the top's flow SDC, the own checks and `make handoff` (Status). Release 1.0 (`f261fac`, below) is
the release before it. The figures below come from one `make signoff` from a fresh clone of
`6cdd9b5` with an empty `build/`, on this machine at the Makefile's 8 threads (01:50 to 07:40
UTC on 2026-12-27, 5 h 50 min, exit 0): both levels rebuilt from synthesis to GDS with every ECO
stage, each level's whole sign-off run with `--record`, then the project's own checks. Its record
is `runs/2026-12-27_release_1_1.rst`, and `runs/signoff.csv` holds its `--record` rows.

- `llr_tile` gives **SIGNOFF PASS** (27 checks, `lock` included): setup +6.4 ps at SS, hold
  +6.3 ps at FF, 25.34 mW under the power virus, drop 0.33% VDD and 0.35% VSS, 27,352 placed
  cells.
- `llr_top` gives **SIGNOFF PASS** (29 checks, `lock` included, nothing pending): setup +9.1 ps
  at SS, hold +2.3 ps at FF, port skew 31.5 ps, clock-pin slew at most 43.5 ps at TT, DRC, LVS
  and routing clean, 248.74 mW under the power virus (the top's own cells 45.99 mW), drop 0.88%
  VDD and 0.76% VSS at the tiles' supply pins (the top's own cells at most 0.49% and 0.46%),
  53,108 placed cells.
- Own checks of that run: all pass. Scan shift at both levels on the final netlists (8
  chains each), the four-state reset simulation, the tiles' early derate (0.84 against at most
  0.8570), flat timing (setup +9.08 ps, hold +1.79 ps, hierarchical at most 1.42 ps better on
  any listed endpoint), Vt share (0% SLVT), utilization, the drop sweep (2.03% VDD and 1.74% VSS
  at the worst offset, 1.21% and 1.00% at the real positions), and the toggle rates were taken
  (table). The run took 5 h 50 min against 4 h 26 min for the same stages on `9b8bf54`, with
  the same figures in both levels' sign-off reports and in every own check's output.
- `signoff run --release`: the tile's on this run's databases, from the clone (where `lock` applies),
  beside the top's flow: **SIGNOFF PASS**, 28 checks, `lock` and `record` included. The top's,
  on the same databases after `make signoff` had ended (08:03 to 09:22): **SIGNOFF PASS**, 30
  checks, `lock` and `record` included.
- `make handoff` from the release run's databases (07:40 to 08:09, every step run, no error): 109 files, 584 MB,
  every view of `doc/integration.rst`'s list with the ring register map; its copies of the
  documents are those of `6cdd9b5`, before release 1.1's figures went in. Its Liberty sessions
  report 533 unannotated drivers for the tile and 493 for the top against sign-off's SPEF: the
  top's, listed at TT, are 485 dummy loads of its clock tree and the 8 unloaded ring-clock
  buffers named below.
- What release 1.1 changed against release 1.0, in the flow alone: the tile's clock cells stand
  on the centres of its M5 strap pairs (`flow/common/clock_snap.tcl`), the top's second set of
  M7 pairs goes on over the spine's west half (`flow/llr_top/pdn.tcl`), register clock pins more
  than 45 um from their net's driver get a buffer of their own after the tree
  (`flow/llr_top/clock_reach.tcl`), and the top's second ECO round repairs hold to 4 ps. The
  tile's drop fell from 0.44% and 0.48% to 0.33% and 0.35%, the top's own cells' from 0.55%
  and 0.58% to 0.49% and 0.46%, and the clock-pin slew from 59.94 ps (0.06 ps under the limit)
  to 43.5 ps. Hot-spot maps before and after are in the record.
- Open and weak points of release 1.1: the top's worst own cells are still clock leaf buffers in
  the credit pool's stretch of the spine, on VDD at its east edge, east of the last added M7 pair
  (within the limit; not worked further); port skew is 31.5 ps against 25.5 ps in release 1.0
  (limit 47.1 ps); the top's hold margin is +2.3 ps at FF in sign-off and +1.79 ps in flat
  timing; the top's clock tree keeps 16 BUFx24 that drive nothing (the ring clock's branch to
  each tile's `ring_clk` pin, left when the pin moves to its own driver, `doc/integration.rst`);
  the netlist holds 15,841 hold buffers (18,486 in release 1.0); the top's scan-shift simulation
  takes about 20 minutes. RTL freeze stands at `bcb7ec0`.

### How release 1.1 was reached

Commit `3633483`, the first candidate, brought the first three flow changes; its `make signoff`
(record `runs/2026-12-26_release_1_1.rst`) passed sign-off at both levels and every own check but
flat timing, whose hold at FF read -0.32 ps on `egr_in_data[295]` into tile 5. Commit
`9b8bf54`, the second, raised the top's second ECO round's hold margin from 2 to 4 ps; its `make
signoff` (record `runs/2026-12-26_signoff_9b8bf54.rst`) passed every own check, and lost the
top's routing check to the kernel's memory limit when a second sign-off run was started beside
it in error; its databases then gave SIGNOFF PASS with `--release` at both levels. The release
run of `6cdd9b5` rebuilt the same databases byte for byte (the GDS files but for their date
fields).

### Release 1.1 against the targets

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per port | at least 544 Gb/s | 544.0 Gb/s | bench `+test=workload`, release run |
| acknowledgment or replay after a flit's last word | at most 6 cycles | 5 (edge 5), every flit | bench assertion, all runs |
| egress bus port to port | exactly 2 cycles | 2, every word | bench assertion, all runs |
| setup at SS, 0.63 V, 100 C, 5% OCV, tile | slack at least 0 | +6.4 ps | release run, sign-off |
| hold at SS and FF, tile | slack at least 0 | +6.3 ps (FF) | release run, sign-off |
| setup and hold, top | slack at least 0 | setup +9.1 ps (SS), hold +2.3 ps (FF) | release run, sign-off |
| tile outline | 1 : 2.5, 52%; die area at most 7,356 um2 | 54.27 x 135.54 um, 7,355.8 um2 | release run |
| tile cells | planned 21,000 | 21,352 synthesized (`VC_COUNT` 6) | release run |
| top cells | planned 16,000 | 16,571 synthesized, own logic | release run |
| top die | west channel, tile column, spine | 100.008 x 1,108.62 um: west channel 8.64 um, channels between tiles 2.70 um, spine 37.10 um | release run |
| SLVT share, each level | at most 35% of cells | 0% at both levels (tile 25.1% LVT, top 14.7% LVT) | `scripts/vt_share.py`, release run |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | top M2 to M7, no router marker, no DRC marker | release run |
| scan shift through every chain | pattern out after the chain length | tile and top, 8 chains each pass (core chains 6,560 to 6,569 flip-flops, ring chain 1,412) | `make scan-shift`, release run |
| no unknown control output after reset | four-state simulation | passes (1,001 core and 236 ring cycles) | `make reset-sim`, release run |
| static IR drop, each level's share at the power-virus run's power | at most 1.25% per rail | tile 0.33% VDD, 0.35% VSS; top 0.88% VDD, 0.76% VSS | release run, sign-off |
| static IR drop at 1.2 x power virus, tile cell at the worst bump offset | at most 3% per rail | 2.03% VDD (top 1.79%, tile 0.24%), 1.74% VSS, margin 0.97% against the model's 0.20% disagreement with OpenROAD; 1.21% and 1.00% at the eight real positions | `make drop-sweep`, release run, top at 45.99 mW |
| power-virus and workload toggle rates | recorded side by side | tile 0.369 and 0.227 toggles a net a cycle, 25.34 and 18.39 mW; top's own cells 0.541 and 0.340, 46.14 and 30.05 mW; block 248.74 and 177.2 mW | `make toggle-rates`, release run |
| mutants | 26 of 30, 14 of 20 control | tile 28 and 18, top 29 and 17 | release run, sign-off |
| port skew, top | at most 47.1 ps | 31.5 ps (SS; 30.8 ps at FF); clock-pin slew at most 43.5 ps at TT against 60 ps | release run, sign-off |
| coverage, lines and branches | 90% | tile 100% and 99.3%, top 100% and 98.9% | release run, sign-off |
| flat timing across both levels | slack at least 0 | setup +9.08 ps (SS), hold +1.79 ps (FF, hierarchical +2.27 ps); hierarchical at most 1.42 ps better than flat on any listed endpoint | `scripts/flat_timing.py`, release run |
| sign-off at both levels | SIGNOFF PASS | **tile PASS (27 checks), top PASS (29 checks)**, `lock` included; `--release`: tile PASS (28 checks), top PASS (30 checks) | release run |

The release run's drop maps are `runs/images/llr_tile_ir_signoff_release_1_1.png` and
`llr_top_ir_signoff_release_1_1.png` (each level's sign-off drop, VDD left and VSS right, 0 to 1%,
by `scripts/ir_maps.py`), against release 1.0's `llr_tile_ir_signoff.png` and
`llr_top_ir_signoff.png`; `llr_tile_drop_worst_offset_release_1_1.png` and
`llr_tile_drop_positions_release_1_1.png` are its drop sweep (0 to 3%). The top's routed wires
around the credit pool are `runs/images/llr_top_routed_pool_release_1_1.png` (y = 480 to 630 um).

### Release 1.0

Release 1.0 is commit `f261fac`. Its `make signoff` from a fresh clone (06:47 to 11:27 UTC on
2026-12-26, 4 h 39 min, exit 0; record `runs/2026-12-26_release.rst`) gave SIGNOFF PASS at both
levels (tile 26 checks: setup +7.3 ps, hold +3.6 ps, drop 0.44% and 0.48%; top 28 checks: setup
+5.5 ps, hold +1.9 ps, port skew 25.5 ps, clock-pin slew 59.94 ps at TT, drop 0.88% and 0.75%,
249.81 mW), and every own check passed (flat timing setup +5.50 ps, hold +1.01 ps; drop sweep
2.05% VDD and 1.79% VSS at the worst offset). `signoff run --release` on its databases gave
SIGNOFF PASS at both levels (tile 28 checks, top 30 in its third run), and `make handoff` built
106 files from them. Its pictures are `runs/images/llr_tile_routed.png`,
`llr_top_routed_whole.png`, `llr_top_routed_pool.png` and the drop maps named below.

#### Release 1.0 against the targets

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per port | at least 544 Gb/s | 544.0 Gb/s | bench `+test=workload`, release run |
| acknowledgment or replay after a flit's last word | at most 6 cycles | 5 (edge 5), every flit | bench assertion, all runs |
| egress bus port to port | exactly 2 cycles | 2, every word | bench assertion, all runs |
| setup at SS, 0.63 V, 100 C, 5% OCV, tile | slack at least 0 | +7.3 ps | release run, sign-off |
| hold at SS and FF, tile | slack at least 0 | +3.6 ps (FF) | release run, sign-off |
| setup and hold, top | slack at least 0 | setup +5.5 ps (SS), hold +1.9 ps (FF) | release run, sign-off |
| tile outline | 1 : 2.5, 52%; die area at most 7,356 um2 | 54.27 x 135.54 um, 7,355.8 um2 | release run |
| tile cells | planned 21,000 | 21,352 synthesized (`VC_COUNT` 6) | release run |
| top cells | planned 16,000 | 16,571 synthesized, own logic | release run |
| top die | west channel, tile column, spine | 100.008 x 1,108.62 um: west channel 8.64 um, channels between tiles 2.70 um, spine 37.10 um | release run |
| SLVT share, each level | at most 35% of cells | 0% at both levels (tile 25.2% LVT, top 13.9% LVT) | `scripts/vt_share.py`, release run |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | top M2 to M7, no router marker, no DRC marker | release run |
| scan shift through every chain | pattern out after the chain length | tile and top, 8 chains each pass (core chains 6,560 to 6,569 flip-flops, ring chain 1,412) | `make scan-shift`, release run |
| no unknown control output after reset | four-state simulation | passes (1,001 core and 236 ring cycles) | `make reset-sim`, release run |
| static IR drop, each level's share at the power-virus run's power | at most 1.25% per rail | tile 0.44% VDD, 0.48% VSS; top 0.88% VDD, 0.75% VSS | release run, sign-off |
| static IR drop at 1.2 x power virus, tile cell at the worst bump offset | at most 3% per rail | 2.05% VDD (top 1.52%, tile 0.52%), 1.79% VSS, margin 0.95% against the model's 0.20% disagreement with OpenROAD; 1.30% and 1.15% at the eight real positions | `make drop-sweep`, release run, top at 47.90 mW |
| power-virus and workload toggle rates | recorded side by side | tile 0.370 and 0.227 toggles a net a cycle, 25.24 and 18.31 mW; top's own cells 0.552 and 0.352, 48.02 and 31.42 mW; block 249.81 and 177.9 mW | `make toggle-rates`, release run |
| mutants | 26 of 30, 14 of 20 control | tile 28 and 18, top 29 and 17 | release run, sign-off |
| port skew, top | at most 47.1 ps | 25.5 ps (FF; 24.8 ps at SS); clock-pin slew at most 59.94 ps at TT against 60 ps | release run, sign-off |
| coverage, lines and branches | 90% | tile 100% and 99.3%, top 100% and 98.9% | release run, sign-off |
| flat timing across both levels | slack at least 0 | setup +5.50 ps (SS), hold +1.01 ps (FF); flat and hierarchical within 5.22 ps on every listed endpoint, hierarchical at most 1.50 ps better | `scripts/flat_timing.py`, release run |
| sign-off at both levels | SIGNOFF PASS | **tile PASS (26 checks), top PASS (28 checks)**; `lock` not applicable in the clone; `--release`: tile PASS (28 checks), top PASS (30 checks) | release run |

The drop maps before and after the outline change are `runs/images/llr_tile_drop_before_after.png`
(worst offset, 84 um die above and 100 um die below, VDD left and VSS right, 0 to 3% of 0.7 V,
from the closure record). The release run's maps are `runs/images/llr_tile_drop_worst_offset.png`
and `llr_tile_drop_positions.png` (drop sweep), `llr_tile_ir_signoff.png` and
`llr_top_ir_signoff.png` (each level's sign-off drop, 0 to 1%, by `scripts/ir_maps.py`);
`llr_tile_ir_signoff_before.png` is the tile's sign-off drop before its M5 straps were centred
(clean rebuild of `54aa9e6`). The top's routed wires around the credit pool are
`runs/images/llr_top_routed_pool.png` (y = 480 to 630 um, release run).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; constants in `llr_pkg.sv` |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | Python reference model, Murphi protocol models |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration and Tcl hooks for each level, shared scan scripts |
| `scripts/` | the project's own checks: floorplan, port budgets, scan shift, scan_en settling, reset, flat timing, Vt share, utilization, drop sweep, toggle rates, ring map, hand-off |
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
| `make ci` | the test command, run by `.ci/run`: reference-model tests, sign-off `lock,design,bench`, the four-state reset simulation, coverage and mutants at both levels, the tile through global placement, the floorplan check and the early sign-off run of each level |
| `make model` | the Python model's tests and both Murphi models (outside CI) |
| `make tile-place`, `make top-place` | a level through global placement |
| `make tile`, `make top` | a level to GDS, with its scripted ECO stages |
| `make tile-eco-timing` | the tile's ECO on its routed database: hold, slew and setup repair on sign-off's parasitics at the SDC as it stands, port nets kept, then GDS (views with `make tile-views`) |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off runs with `--record` (the tile's beside the top's flow), then the project's own checks two at a time; run end to end on `6cdd9b5` (release 1.1) in 5 h 50 min, exit 0; on `f261fac` (release 1.0) in 4 h 39 min, exit 0; on `3633483` in 4 h 39 min, exit 2 (flat timing); on `9b8bf54` in 4 h 26 min, exit 2 (the top's routing check killed for memory beside a second sign-off run) |
| `python3 scripts/ir_maps.py` | each level's sign-off drop map and its hot spots, from `build/signoff/*/ir` |
| `make top-eco`, `make top-eco-timing` | the scripted ECO stages of `make top` on the routed top: port net names and supplies, then hold, slew and setup repair on sign-off's parasitics in two rounds (the second, `make top-eco-timing-2`, on the first one's result), with repeaters on the tiles' tied outputs and local buffers for far clock pins |
| `make port-budgets` | the tile's port budgets that the top leaves, read on the top's placed database |
| `make drop-sweep` | the tile cell's drop at every bump offset and at the real positions, with the model's margin against OpenROAD's analysis |
| `make toggle-rates` | power-virus and workload toggle rates and power of both levels on the routed databases |
| `make ring-map` | the ring register map from the RTL (`CHECK=1` compares the committed map) |
| `make handoff` | GDS, LEF and Liberty of both levels, netlists, SPEF, an SDC for each mode and corner with port delays from the clock's edge (read back in plain OpenSTA against the repository's SDC), timing, port and drop reports, the ring map and a manifest into `build/handoff` |

Builds go to `build/`.
