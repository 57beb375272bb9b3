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
red, M6 power straps in green), and the whole routed top of top-flow-16 at the same scale as
its height allows (100.0 by 1,108.6 um, tile 0 at the north): the tile column with the top's M7
pairs over it, and the spine on the right.

## Status

The design is **not signed off**. Figures below are from the runs named, made with the flow
scripts of commit `3fa2208` (top-flow-16 was routed with the tile abstract's end-of-line reach,
removed in `c2b7e90`, and its power grid's east-edge trim applied at global route); run records
are in `runs/`, the closure of this pass in `runs/2026-12-25_closure.rst`. A clean-clone CI run
of `.ci/run` passed on `f8cc42e`.

- `llr_tile` (tile-clean-2) gives **SIGNOFF PASS** in a whole run of both modes at the port
  budgets derived for the 100 um die (`--record` run, in `runs/signoff.csv`).
- `llr_top` (top-flow-16) is routed to GDS on the new outline: die 100.008 by 1,108.62 um, two
  bump periods wide, with M7 pairs over the tile column, the new tile abstract and views, matched
  clock branches and driven tile clock pins. Its whole sign-off run was made **before its timing
  ECO**: the ECO was started beside the sign-off run and stopped when the two overran the
  machine's memory, which also killed the run's routing-rules step (run alone, it finds only the
  seven false end-of-line markers). It ended **SIGNOFF FAIL with
  21 checks passed** (LVS, IR 0.87%, power 238.3 mW, bench, gate simulation, equivalence,
  coverage, mutants 96.7% and 85% control among them); open: slack, electrical, clocks,
  routing; failed: macros, and DRC, exceptions, levels and record only because their pending
  rows had nothing left to hold (those rows are removed, and the run's figures are in
  `runs/signoff.csv`). Port skew now passes (35.0 ps against 47.1 ps). Every miss stands in
  `signoff/pending` with its figure.
- Closed in this pass: the drop at every bump offset (1.98% VDD at the worst offset on the
  routed top with its measured virus power, margin 1.02% against the model's 0.13% disagreement
  with OpenROAD), the two M4 DRC markers (patches now in the tile abstract; the deck finds none),
  the flat run's -204 ps setup miss (tile views with pin limits; flat and hierarchical now agree
  to 0.00 ps on the worst setup paths), port skew (leaf clock branches matched to the mean),
  exceptions and levels, the top's toggle-rate count and the ring register map.
- Open: top setup -111.2 ps (pool reset fanout from a register that the clock matching delayed
  by 55 ps) and hold -15.8 ps at FF (retiming scan hops), 49 slew pins, clock slew 106.6 ps at TT
  on 21 of the pool's clock pins, seven false end-of-line
  router markers at the tile abstract's band, the macro check (the abstract's pin shapes reached
  past its band in this route; the reach is now removed), flat hold on the tiles' outputs
  (-24 ps at FF flat against -15.8 ps hierarchical), and the items named in `signoff/pending`.
  RTL freeze stands at `bcb7ec0`. `make handoff` builds every view from top-flow-16 and the two
  sign-off runs (107 files, 555 MB in `build/handoff`), so they are views of an unsigned top.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per port | at least 544 Gb/s | 544.0 Gb/s | bench `+test=workload` |
| acknowledgment or replay after a flit's last word | at most 6 cycles | 5 (edge 5), every flit | bench assertion, all runs |
| egress bus port to port | exactly 2 cycles | 2, every word | bench assertion, all runs |
| setup at SS, 0.63 V, 100 C, 5% OCV, tile | slack at least 0 | +2.8 ps at the new budgets | tile-clean-2, sign-off |
| hold at SS and FF, tile | slack at least 0 | +9.3 ps (FF) | tile-clean-2, sign-off |
| setup and hold, top | slack at least 0 | setup -111.2 ps at SS (41 endpoints), hold -15.8 ps at FF (329 endpoints), before the timing ECO | top-flow-16, sign-off |
| tile outline | 1 : 2.5, 52%; die area at most 7,356 um2 | 54.27 x 135.54 um, 7,355.8 um2 | tile-clean-2 |
| tile cells | planned 21,000 | 21,352 synthesized (`VC_COUNT` 6) | tile-clean-2 |
| top cells | planned 16,000 | 16,571 synthesized, own logic | top-flow-16 |
| top die | west channel, tile column, spine | 100.008 x 1,108.62 um: west channel 8.64 um, channels between tiles 2.70 um, spine 37.10 um | top-flow-16 |
| SLVT share, each level | at most 35% of cells | 0% at both levels (tile 25.3% LVT, top 17.2% LVT) | tile-clean-2, top-flow-16 |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | top M2 to M7, no global-route overflow, 7 router markers left (false, at the tile abstract's band) | top-flow-16 |
| scan shift through every chain | pattern out after the chain length | tile and top, 8 chains each pass (core chains 6,560 to 6,569 flip-flops, ring chain 1,412) | `make scan-shift` on top-flow-16 |
| no unknown control output after reset | four-state simulation | passes | `make reset-sim` |
| static IR drop, each level's share at the power-virus run's power | at most 1.25% per rail | tile 0.61% VDD, 0.59% VSS; top 0.87% | tile-clean-2 and top-flow-16, sign-off |
| static IR drop at 1.2 x power virus, tile cell at the worst bump offset | at most 3% per rail | 1.98% VDD (top 1.68%, tile 0.30%), 1.76% VSS; 1.40% and 1.26% at the eight real positions | `make drop-sweep` on top-flow-16, top at 37.74 mW |
| power-virus and workload toggle rates | recorded side by side | tile 0.368 and 0.226 toggles a net a cycle, 25.07 and 18.19 mW; top's own cells 0.508 and 0.310, 34.72 and 22.69 mW (top-flow-13) | `make toggle-rates` |
| mutants | 26 of 30, 14 of 20 control | tile 28 and 18, top 29 and 17 | sign-off, bench with the ring map test |
| port skew, top | at most 47.1 ps | 35.0 ps at SS | top-flow-16, sign-off |
| coverage, lines and branches | 90% | tile 100% and 99.3%, top 100% and 98.9% | sign-off, CI |
| flat timing across both levels | slack at least 0 | setup -111.22 ps (SS), hold -24.03 ps (FF) | `scripts/flat_timing.py` on top-flow-16 |
| sign-off at both levels | SIGNOFF PASS | tile PASS; top SIGNOFF FAIL, 21 checks passed (see above) | tile-clean-2, top-flow-16 |

The drop maps before and after the outline change are `runs/images/llr_tile_drop_before_after.png`
(worst offset, 84 um die above and 100 um die below, VDD left and VSS right, 0 to 3% of 0.7 V),
with the worst offset and the eight real positions of top-flow-16 beside it. The top's routed
wires around the credit pool are `runs/images/llr_top_routed_pool.png` (y = 480 to 630 um).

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
| `make tile`, `make top` | a level to GDS |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off runs with `--record`, then the project's own checks (not yet run end to end) |
| `make top-eco`, `make top-eco-timing` | the scripted ECO stages of `make top` on the routed top: port net names and supplies, then hold, slew and setup repair on sign-off's parasitics |
| `make port-budgets` | the tile's port budgets that the top leaves, read on the top's placed database |
| `make drop-sweep` | the tile cell's drop at every bump offset and at the real positions, with the model's margin against OpenROAD's analysis |
| `make toggle-rates` | power-virus and workload toggle rates and power of both levels on the routed databases |
| `make ring-map` | the ring register map from the RTL (`CHECK=1` compares the committed map) |
| `make handoff` | GDS, LEF and Liberty of both levels, netlists, SPEF, SDC, timing, port and drop reports, the ring map and a manifest into `build/handoff` |

Builds go to `build/`.
