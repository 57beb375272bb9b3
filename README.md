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
wires in blue, vertical in red, M6 power straps in green.

## Status

The design is **not signed off**. The tile `llr_tile` gives **SIGNOFF PASS** (28 checks, both
modes) on the routed database of run tile-close-2, made by the flow at commit `e7476be`; that
database was routed from a placement made before two flow settings of that commit (the flow's
bound on `scan_en` and the clock-wire estimate), and a rebuild from a clean checkout has not
been run yet. The top `llr_top` is synthesized and its early sign-off run passes; its
placement, clock tree, routing and whole sign-off run are open, as are the project's own
scripts for the scan shift simulation, the four-state reset simulation, flat timing across both
levels, the SLVT share and the worst-offset drop sweep. Figures come from the runs named,
recorded in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per port | at least 544 Gb/s | 544.0 Gb/s | bench `+test=workload` |
| acknowledgment or replay after a flit's last word | at most 6 cycles | 5 (edge 5), every flit | bench assertion, all runs |
| egress bus port to port | exactly 2 cycles | 2, every word | bench assertion, all runs |
| setup at SS, 0.63 V, 100 C, 5% OCV, tile | slack at least 0 | +42.6 ps | tile-close-2, sign-off |
| hold at SS and FF, tile | slack at least 0 | +9.3 ps (FF) | tile-close-2, sign-off |
| setup and hold, top | slack at least 0 | -42.9 ps functional, -310 ps on scan hops, after placement (open) | top-place-2 |
| tile outline | 1 : 2.5, long edges east and west, 52% | 54.27 x 135.54 um, 51.65% at the floorplan | tile-place-3 |
| tile cells | planned 21,000 | 21,352 synthesized (`VC_COUNT` 6) | tile-place-3 |
| top cells | planned 16,000 | 15,689 synthesized, own logic, before port buffers | CI top synthesis |
| SLVT share, each level | at most 35% of cells | 0% in the tile (LVT and RVT only) | tile-close-2 |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | tile M1 to M6 | tile-close-2, sign-off |
| static IR drop, tile's share at the workload's power | at most 1.25% per rail | 0.62% VDD, 0.74% VSS, from the tile's M6 pins | tile-close-2, sign-off |
| static IR drop at 1.2 x power virus, tile cell at the worst bump offset | at most 3% per rail | open (sweep not written) | |
| power, power-virus run | recorded | 25.13 mW a tile | tile-close-2, sign-off |
| mutants | 26 of 30, 14 of 20 control | tile 28 and 18, top 29 and 15 | bench record |
| coverage, lines and branches | 90% | tile 100% and 99.3%, top 100% and 98.9% | bench record |
| sign-off at both levels | SIGNOFF PASS | tile PASS, top open | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; constants in `llr_pkg.sv` |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | Python reference model, Murphi protocol models |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | ORFS configuration and Tcl hooks for each level, shared scan scripts |
| `scripts/` | the project's own checks (floorplan and scan targets) |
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
| `make ci` | the test command, run by `.ci/run`: reference-model tests, sign-off `lock,design,bench` and mutants at both levels, the tile through global placement, the floorplan check and the early sign-off run of each level |
| `make model` | the Python model's tests and both Murphi models (outside CI) |
| `make tile-place`, `make top-place` | a level through global placement |
| `make tile`, `make top` | a level to GDS |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off runs |

Builds go to `build/`.
