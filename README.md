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
folder on this machine (run tile-clean-2, the same figures as tile-clean-1), gives **SIGNOFF
PASS** in a whole run of both modes. The top `llr_top` has a new floorplan for routing (run
top-flow-9, `runs/2026-12-24_top_route.rst`): the top's M6 straps continue the tiles' own so
that no tile pin faces a strap, the channels between tiles carry only wires, the credit pool's
`cb_` pins sit beside it in the middle of the spine, and the spine is 19.06 um wide, since the
pool's wires, not its cells, size it. The top places with setup met at SS and stands at -0.4 ps
after its clock tree, with hold repaired. Its global route now keeps 17,329 gcell overflows, most at the tiles' pins, which the tile's abstract blocks, and hands them to the detailed router, which had 18,984 violations left after four optimization passes; the top's detailed route, GDS and whole sign-off run are open, and every check that needs them stands in `signoff/pending`. The worst-offset drop sweep still
fails (4.95% against 3% with the script's pessimistic load of the top's own cells, 3.69% at
their measured power): where only one column of a rail's bumps lands on the 77 um die, the
current runs up to 95 um along M9, and no more metal in M8 and M9 can bring that under 3%. The
eight real tile positions pass at 2.04% at most. RTL freeze is not declared until the top's
sign-off run has been read. Figures come from the runs named, recorded in `runs/`, at commit
`48833c2` or later as stated there.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per port | at least 544 Gb/s | 544.0 Gb/s | bench `+test=workload` |
| acknowledgment or replay after a flit's last word | at most 6 cycles | 5 (edge 5), every flit | bench assertion, all runs |
| egress bus port to port | exactly 2 cycles | 2, every word | bench assertion, all runs |
| setup at SS, 0.63 V, 100 C, 5% OCV, tile | slack at least 0 | +19.5 ps | tile-clean-2, sign-off |
| hold at SS and FF, tile | slack at least 0 | +9.3 ps (FF) | tile-clean-2, sign-off |
| setup and hold, top | slack at least 0 | setup met after placement, -0.4 ps after the clock tree, hold repaired (3,487 buffers); not routed | top-flow-9 |
| tile outline | 1 : 2.5, long edges east and west, 52% | 54.27 x 135.54 um, 51.65% at the floorplan, 63.1% final | tile-clean-2 |
| tile cells | planned 21,000 | 21,352 synthesized (`VC_COUNT` 6) | tile-clean-2 |
| top cells | planned 16,000 | 16,571 synthesized, own logic | top-flow-9 |
| top die | west channel, tile column, spine | 76.79 x 1,108.62 um: west channel 3.46 um, channels between tiles 2.70 um, spine 19.06 um | top-flow-9 |
| SLVT share, each level | at most 35% of cells | 0% at both levels (LVT and RVT only) | tile-clean-2, top-flow-9 after the tree |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile M1 to M6; top M2 to M7 in the global route, detailed route open (18,984 violations after four passes) | tile-clean-2, top-flow-9 |
| scan shift through every chain | pattern out after the chain length | tile 8 chains pass; top 8 chains pass (on the clock-tree netlist of top-flow-9) | `make scan-shift` |
| no unknown control output after reset | four-state simulation | passes at 80 ns | `make reset-sim` |
| static IR drop, tile's share at the workload's power | at most 1.25% per rail | 0.61% VDD, 0.59% VSS, from the tile's M6 pins | tile-clean-2, sign-off |
| static IR drop at 1.2 x power virus, tile cell at the worst bump offset | at most 3% per rail | 4.95% VDD, 4.53% VSS (fails; 3.69% and 3.41% at the top's measured power); 1.88% and 2.04% at the eight real positions | `make drop-sweep` on top-flow-9 |
| power-virus and workload toggle rates | recorded side by side | tile 0.324 and 0.199 toggles a net a cycle, 24.97 and 18.07 mW | `make toggle-rates` |
| mutants | 26 of 30, 14 of 20 control | tile 28 and 18, top 29 and 15 | sign-off runs of this session |
| coverage, lines and branches | 90% | tile 100% and 99.3%, top 100% and 98.9% | bench record, CI |
| flat timing across both levels | slack at least 0 | not run (no routed top) | |
| sign-off at both levels | SIGNOFF PASS | tile PASS, top open | |

The hot-spot maps of the drop sweep are in `runs/images/llr_tile_drop_*.png` (grid of top-flow-9),
and the top's placed picture is `runs/images/llr_top_flow9_placed.png` (north to the left:
cells by kind, density of the top's own cells, and the global router's usage).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; constants in `llr_pkg.sv` |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | Python reference model, Murphi protocol models |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration and Tcl hooks for each level, shared scan scripts |
| `scripts/` | the project's own checks: floorplan, scan shift, reset, flat timing, Vt share, utilization, drop sweep, toggle rates |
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
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off runs, then the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC and sign-off reports into `build/handoff` |

Builds go to `build/`.
