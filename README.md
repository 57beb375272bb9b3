# Kitimat-LLR

Kitimat-LLR is the link-layer retry receiver for eight ports of a 64-port scale-up switch, in
ASAP7 at 1.0625 GHz. Each port's tile takes a 512-bit word and a 48-bit sideband a cycle from
the FEC block, checks each 256-byte flit's CRC-32 and sequence number (go-back-N with a replay
timer), streams the words to the crossbar with commit or drop on the last word, returns
acknowledgments, replay requests and credits to the port's transmit block, and carries the
crossbar's 576-bit egress bus through in exactly two cycles. The top `llr_top` holds eight
hardened `llr_tile` copies in one column and a spine with the crossbar retiming stage, a credit
pool shared across the ports, the register-ring controller and the reset synchronizers.

![routed tile](runs/images/llr_tile_routed.png)

The routed tile (run tile-close-2), 54.3 by 135.5 um, west edge on the left: horizontal
wires in blue, vertical in red, M6 power straps in green. The rebuilt tiles of tile-clean-1 and
tile-clean-2 have the same floorplan.

## Status

The design is **not signed off**. The tile `llr_tile`, rebuilt by `make tile` in an empty
folder on this machine (run tile-clean-2), gives **SIGNOFF PASS** in a whole run of both modes.
The top `llr_top` is now routed and streamed to GDS with the tiles merged (run top-flow-13,
`runs/2026-12-24_top_route.rst`), and its first whole sign-off run, both modes, has been made
and read: SIGNOFF FAIL with 21 checks passed, among them LVS, IR drop, power, the bench, gate
simulation, equivalence, coverage and mutants. It failed slack (setup -0.77 ps on one endpoint,
hold -6.2 ps at FF on 210), electrical (13 pins over the slew limit), clocks (port skew 90.8 ps
against 47.1 ps), routing (eight false end-of-line keep-outs between two tile pins that the
tile's abstract cuts), DRC (two M4 spacing markers), crossings (since listed; passes alone),
exceptions (reasons since added, not run again), levels (the tile's report predated a top-only
RTL file; the tile's whole run was made again and passes) and record (no `--record` run yet);
every miss stands in `signoff/pending` with its figure. What made the top
routable: a tile abstract that shows the tile's real shapes in a 1.0 um band along its edges
(`flow/llr_tile/abstract.py`), since the stock abstract blocked every tile pin's gcell, and a
spine of 26.24 um (die 83.97 x 1,108.62 um), since about 880 of the credit pool's nets cross
its middle. Flat timing across both levels fails (setup -204 ps on a long, unbuffered net from
the pool into tile 6; hold -21 ps at FF on the `fec_` inputs into the tiles), and so does the
worst-offset drop sweep (4.64% on VDD where one bump column lands on the die; the eight real
positions are at 1.70% at most). A scripted timing ECO (`make top-eco-timing`: 52 slew buffers,
704 hold buffers, routed with the same 8 false violations) has run once on top-flow-13 but has no
sign-off run yet, so it is not part of `make top`. RTL freeze is declared at `bcb7ec0`, the last change to
`rtl/`: none of these misses calls for an RTL change. Figures come from the runs named,
recorded in `runs/`; the top's are from commit `fe3216f` or later as stated there.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per port | at least 544 Gb/s | 544.0 Gb/s | bench `+test=workload` |
| acknowledgment or replay after a flit's last word | at most 6 cycles | 5 (edge 5), every flit | bench assertion, all runs |
| egress bus port to port | exactly 2 cycles | 2, every word | bench assertion, all runs |
| setup at SS, 0.63 V, 100 C, 5% OCV, tile | slack at least 0 | +19.5 ps | tile-clean-2, sign-off |
| hold at SS and FF, tile | slack at least 0 | +9.3 ps (FF) | tile-clean-2, sign-off |
| setup and hold, top | slack at least 0 | setup -0.77 ps at SS (one endpoint), hold -6.2 ps at FF (210 endpoints) | top-flow-13, sign-off |
| tile outline | 1 : 2.5, long edges east and west, 52% | 54.27 x 135.54 um, 51.65% at the floorplan, 63.1% final | tile-clean-2 |
| tile cells | planned 21,000 | 21,352 synthesized (`VC_COUNT` 6) | tile-clean-2 |
| top cells | planned 16,000 | 16,571 synthesized, own logic; 5,385 um2 of the top's own cells after routing | top-flow-13 |
| top die | west channel, tile column, spine | 83.97 x 1,108.62 um: west channel 3.46 um, channels between tiles 2.70 um, spine 26.24 um | top-flow-13 |
| SLVT share, each level | at most 35% of cells | 0% at both levels (LVT and RVT only) | tile-clean-2, top-flow-9 after the tree |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile M1 to M6; top M2 to M7, no global-route overflow, 8 detailed-route violations left (false, from the abstract) | tile-clean-2, top-flow-13 |
| scan shift through every chain | pattern out after the chain length | tile 8 chains pass; top 8 chains pass, on the final netlists | `make scan-shift` on top-flow-13 |
| no unknown control output after reset | four-state simulation | passes at 80 ns | `make reset-sim` |
| static IR drop, tile's share at the power-virus run's power | at most 1.25% per rail | 0.61% VDD, 0.59% VSS, from the tile's M6 pins | tile-clean-2, sign-off |
| static IR drop at 1.2 x power virus, tile cell at the worst bump offset | at most 3% per rail | 4.64% VDD (fails, at the two offsets with one VDD bump column on the die), 2.70% VSS; 1.70% at most at the eight real positions | `make drop-sweep` on top-flow-13 |
| power-virus and workload toggle rates | recorded side by side | tile 0.324 and 0.199 toggles a net a cycle, 24.97 and 18.07 mW | `make toggle-rates` |
| mutants | 26 of 30, 14 of 20 control | tile 28 and 18, top 29 and 15 | sign-off runs of this session |
| coverage, lines and branches | 90% | tile 100% and 99.3%, top 100% and 98.9% | bench record, CI |
| flat timing across both levels | slack at least 0 | setup -204.29 ps (func, SS), hold -21.32 ps (FF) | `scripts/flat_timing.py` on top-flow-13 |
| sign-off at both levels | SIGNOFF PASS | tile PASS (run again on the same GDS); top SIGNOFF FAIL in its first whole run, 21 checks passed, misses in `signoff/pending` | tile-clean-2, top-flow-13 |

The hot-spot maps of the drop sweep are in `runs/images/llr_tile_drop_*.png` (grid of
top-flow-13). The top's routed wires around the credit pool are in
`runs/images/llr_top_routed_pool.png` (y = 480 to 630 um, tiles 3 and 4 on the left, the spine
on the right), and its placed picture of top-flow-9 in `runs/images/llr_top_flow9_placed.png`.

![top routed around the pool](runs/images/llr_top_routed_pool.png)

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
