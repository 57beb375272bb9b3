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

The routed tile after its ECO (54.3 by 135.5 um, west edge on the left: horizontal wires in blue,
vertical in red, M6 power straps in green), and the whole routed top of top-flow-17 after its
third ECO at the same scale as its height allows (100.0 by 1,108.6 um, tile 0 at the north): the tile column with the top's M7
pairs over it, and the spine on the right.

## Status

The top of record is top-flow-17 after its third timing ECO (two rounds, `make top-eco-timing`
on commit `393c2f8`), built from synthesis with the flow scripts of commit `e684d21`; the tile of
record is tile-clean-2 after its timing ECO (`make tile-eco-timing`, commit `e544e48`). Their
record is `runs/2026-12-25_egr_in_valid_window.rst`; top-flow-17's earlier ECOs are in
`runs/2026-12-25_top_flow_17.rst`. A clean-clone CI run of `.ci/run` passed on `6c23d2b`.

- `llr_tile` gives **SIGNOFF PASS** in a whole run of both modes (`--record`, in
  `runs/signoff.csv`): setup +3.8 ps at SS, hold +6.9 ps at FF, 25.07 mW under the power
  virus, drop 0.61%. `egr_in_valid` now has its own budget, [-40, 600] ps, its crossing on the
  routed top; the tile's ECO meets it without moving a port net, so the LEF abstract is the
  same file as before.
- `llr_top` gives **SIGNOFF PASS** in a whole run of both modes (`--record`, 29 checks
  passed, nothing pending): setup +7.8 ps at SS, hold +2.1 ps at FF, port skew 33.0 ps, clock-pin
  slew at most 56.4 ps at TT, no pin over the slew limit, DRC, LVS and routing clean, power
  248.37 mW under the power virus (the top's own cells 47.78 mW), drop 0.87%.
- `signoff run --release` (the release bars, nothing open) gives **SIGNOFF PASS** at both
  levels on these databases, run on commit `858798c`: tile 28 checks, top 30, the `record`
  check (figures within 2% of `runs/signoff.csv`) among them. Release 1.0 is not named: the
  clean `make signoff` of a release commit that it needs has not been run.
- Flat timing across both levels passes: setup +7.78 ps at SS, hold +2.10 ps at FF, and
  hierarchical timing reads no listed endpoint more than 1.72 ps better than flat timing.
- Closed at their causes in this pass: `egr_in_valid`'s window (a `BUFx2` inside the tile drove
  nine clock-gate enables, and the tile's budget had been measured with ideal clocks), the
  edges up to 1.89 ns on the pool's inputs from the tiles' tied VC bits (up to 480 um of thin
  wire behind one buffer; a repeater every 100 um now), and the clock slew on four `ring_clk`
  pins (registers hung at the far end of their leaves now have a local clock buffer).
- Open: `make signoff` from a clean checkout has not been run end to end (it rebuilds both
  levels from synthesis, and was not run in one piece); the databases of record come from the stages
  that it runs, but top-flow-17's first ECO round ran before the second round's SDC setting
  existed and tile-clean-2 was routed before the tile's new `egr_in_valid` budget. The tile's
  clock taps still aim 6.5% after the top's mean, which was chosen for `egr_in_valid`'s old
  setup window; the top's hold repair puts in 18,388 buffers after the tree, and whether an
  earlier tap target would cut them was not tried. RTL freeze stands at `bcb7ec0`.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput per port | at least 544 Gb/s | 544.0 Gb/s | bench `+test=workload` |
| acknowledgment or replay after a flit's last word | at most 6 cycles | 5 (edge 5), every flit | bench assertion, all runs |
| egress bus port to port | exactly 2 cycles | 2, every word | bench assertion, all runs |
| setup at SS, 0.63 V, 100 C, 5% OCV, tile | slack at least 0 | +3.8 ps | tile-clean-2 after its ECO, sign-off |
| hold at SS and FF, tile | slack at least 0 | +6.9 ps (FF) | tile-clean-2 after its ECO, sign-off |
| setup and hold, top | slack at least 0 | setup +7.8 ps (SS), hold +2.1 ps (FF) | top-flow-17 after its third ECO, sign-off |
| tile outline | 1 : 2.5, 52%; die area at most 7,356 um2 | 54.27 x 135.54 um, 7,355.8 um2 | tile-clean-2 |
| tile cells | planned 21,000 | 21,352 synthesized (`VC_COUNT` 6) | tile-clean-2 |
| top cells | planned 16,000 | 16,571 synthesized, own logic | top-flow-16 |
| top die | west channel, tile column, spine | 100.008 x 1,108.62 um: west channel 8.64 um, channels between tiles 2.70 um, spine 37.10 um | top-flow-17 |
| SLVT share, each level | at most 35% of cells | 0% at both levels (tile 25.3% LVT, top 13.7% LVT) | final databases of both levels |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power | top M2 to M7, no global-route overflow, no router marker, no DRC marker | top-flow-17 after its third ECO |
| scan shift through every chain | pattern out after the chain length | tile and top, 8 chains each pass (core chains 6,561 to 6,569 flip-flops, ring chain 1,412) | `make scan-shift` on the final netlists |
| no unknown control output after reset | four-state simulation | passes | `make reset-sim` |
| static IR drop, each level's share at the power-virus run's power | at most 1.25% per rail | tile 0.61%; top 0.87% | final databases, sign-off |
| static IR drop at 1.2 x power virus, tile cell at the worst bump offset | at most 3% per rail | 2.03% VDD (top 1.73%, tile 0.30%), 1.79% VSS, margin 0.97% against the model's 0.19% disagreement with OpenROAD; 1.41% and 1.28% at the eight real positions | `make drop-sweep` on the final databases, top at 47.78 mW |
| power-virus and workload toggle rates | recorded side by side | tile 0.368 and 0.226 toggles a net a cycle, 25.07 and 18.19 mW; top's own cells 0.544 and 0.353, 47.91 and 31.62 mW | `make toggle-rates` on the final databases |
| mutants | 26 of 30, 14 of 20 control | tile 28 and 18, top 29 and 17 | sign-off, bench with the ring map test |
| port skew, top | at most 47.1 ps | 33.0 ps at SS; clock-pin slew at most 56.4 ps at TT against 60 ps | top-flow-17 after its third ECO, sign-off |
| coverage, lines and branches | 90% | tile 100% and 99.3%, top 100% and 98.9% | sign-off, CI |
| flat timing across both levels | slack at least 0 | setup +7.78 ps (SS), hold +2.10 ps (FF); hierarchical at most 1.72 ps better on any listed endpoint | `scripts/flat_timing.py` on the final databases |
| sign-off at both levels | SIGNOFF PASS | **tile PASS (27 checks), top PASS (29 checks)** | tile-clean-2 after its ECO, top-flow-17 after its third ECO |

The drop maps before and after the outline change are `runs/images/llr_tile_drop_before_after.png`
(worst offset, 84 um die above and 100 um die below, VDD left and VSS right, 0 to 3% of 0.7 V),
with the worst offset and the eight real positions of the final databases beside it. The top's routed
wires around the credit pool on top-flow-17 after its third ECO are `runs/images/llr_top_routed_pool.png`
(y = 480 to 630 um).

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
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off runs with `--record`, then the project's own checks (not yet run end to end) |
| `make top-eco`, `make top-eco-timing` | the scripted ECO stages of `make top` on the routed top: port net names and supplies, then hold, slew and setup repair on sign-off's parasitics in two rounds (the second, `make top-eco-timing-2`, on the first one's result), with repeaters on the tiles' tied outputs and local buffers for far clock pins |
| `make port-budgets` | the tile's port budgets that the top leaves, read on the top's placed database |
| `make drop-sweep` | the tile cell's drop at every bump offset and at the real positions, with the model's margin against OpenROAD's analysis |
| `make toggle-rates` | power-virus and workload toggle rates and power of both levels on the routed databases |
| `make ring-map` | the ring register map from the RTL (`CHECK=1` compares the committed map) |
| `make handoff` | GDS, LEF and Liberty of both levels, netlists, SPEF, SDC, timing, port and drop reports, the ring map and a manifest into `build/handoff` |

Builds go to `build/`.
