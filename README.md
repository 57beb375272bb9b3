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
wires in blue, vertical in red, M6 power straps in green. The rebuilt tile of tile-clean-1 has
the same floorplan.

## Status

The design is **not signed off**. The tile `llr_tile`, rebuilt by `make tile` from a clean
checkout at commit `962eff0` (run tile-clean-1), gives **SIGNOFF PASS** in a whole run of both
modes. The top `llr_top` is placed (top-place-3) and has its clock tree (top-flow-4, a trunk of
its own up the spine), but its global route did not converge, so it has no routed database,
GDS or whole sign-off run yet; every check that needs them stands in `signoff/pending`. The
top's credit pool misses setup by 106.9 ps after the tree, since its returns and requests
cross up to 560 um of spine within one cycle. The worst-offset drop sweep fails (8.93% against
3%), while the eight real tile positions pass. RTL freeze is not declared: the pool's timing
may call for a register stage near each port. Figures come from the runs named, recorded in
`runs/`, at commit `4b45192` or later as stated there.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per port | at least 544 Gb/s | 544.0 Gb/s | bench `+test=workload` |
| acknowledgment or replay after a flit's last word | at most 6 cycles | 5 (edge 5), every flit | bench assertion, all runs |
| egress bus port to port | exactly 2 cycles | 2, every word | bench assertion, all runs |
| setup at SS, 0.63 V, 100 C, 5% OCV, tile | slack at least 0 | +19.5 ps | tile-clean-1, sign-off |
| hold at SS and FF, tile | slack at least 0 | +9.3 ps (FF) | tile-clean-1, sign-off |
| setup and hold, top | slack at least 0 | setup -106.9 ps after the clock tree, hold repaired (open) | top-flow-4 |
| tile outline | 1 : 2.5, long edges east and west, 52% | 54.27 x 135.54 um, 51.65% at the floorplan, 63.1% final | tile-clean-1 |
| tile cells | planned 21,000 | 21,352 synthesized (`VC_COUNT` 6) | tile-clean-1 |
| top cells | planned 16,000 | 15,805 synthesized, own logic; 37,048 placed with port buffers, taps aside | top-flow-1 |
| top die | west channel, tile column, spine | 66.26 x 1,120.77 um, spine 8.53 um | top-place-3 |
| SLVT share, each level | at most 35% of cells | 0% at both levels (LVT and RVT only) | tile-clean-1, top-flow-1 placed |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile M1 to M6; top not routed | tile-clean-1 |
| scan shift through every chain | pattern out after the chain length | tile 8 chains pass; top 8 chains pass on the placed netlist of top-place-2 | `make scan-shift` |
| no unknown control output after reset | four-state simulation | passes at 80 ns | `make reset-sim` |
| static IR drop, tile's share at the workload's power | at most 1.25% per rail | 0.61% VDD, 0.59% VSS, from the tile's M6 pins | tile-clean-1, sign-off |
| static IR drop at 1.2 x power virus, tile cell at the worst bump offset | at most 3% per rail | 8.93% VDD, 8.10% VSS (fails); 2.67% and 2.45% at the eight real positions | `make drop-sweep` |
| power-virus and workload toggle rates | recorded side by side | tile 0.324 and 0.199 toggles a net a cycle, 24.97 and 18.07 mW | `make toggle-rates` |
| mutants | 26 of 30, 14 of 20 control | tile 28 and 18, top 29 and 15 | bench record |
| coverage, lines and branches | 90% | tile 100% and 99.3%, top 100% and 98.9% | bench record, CI |
| flat timing across both levels | slack at least 0 | not run (no routed top) | |
| sign-off at both levels | SIGNOFF PASS | tile PASS, top open | |

The hot-spot maps of the drop sweep are in `runs/images/llr_tile_drop_*.png`, and the top's
placed picture is `runs/images/llr_top_placed.png`.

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
