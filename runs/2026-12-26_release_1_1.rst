Candidate for release 1.1: make signoff of commit 3633483 from an empty build folder
====================================================================================

Commit ``3633483`` is the candidate for release 1.1. This record follows one ``make signoff`` of
it from a fresh clone with an empty ``build/``, on this machine at the Makefile's 8 threads, from
13:45:28 UTC on 2026-12-26, and the runs made on its databases. It changes the flow, not the
RTL, at the three points that the hot-spot probes read off release 1.0
(``2026-12-26_hot_spots.rst``):

- the tile's clock cells (692 tree buffers, 65 clock gates, 487 dummy loads in release 1.0) stand
  on the centres of the M5 strap pairs (``flow/common/clock_snap.tcl``, after the tree and before
  the timing repair that follows it);
- the top's second set of M7 pairs goes on over the spine's west half, at 67.2 and 76.8 um
  (``flow/llr_top/pdn.tcl``);
- register clock pins more than 45 um from their net's driver get a BUFx4 of their own after the
  tree, before clock matching (``flow/llr_top/clock_reach.tcl``).

The tile
--------

The tile went from synthesis to its views in 38 minutes (13:45 to 14:23). The clock snap moved
1,244 clock cells by 1.32 um on average. On sign-off's parasitics of the routed tile its ECO stage
read setup +6.7 ps and hold +4.8 ps against the flow's SDC and made no change. Its whole sign-off
run, beside the top's flow, gave **SIGNOFF PASS**, 27 checks (``lock`` included):

.. list-table:: llr_tile, candidate run against release 1.0, sign-off (``--record``)
   :header-rows: 1

   * - figure
     - candidate (3633483)
     - release 1.0 (f261fac)
   * - setup, SS / TT / FF (func)
     - +6.4 / +42.4 / +64.2 ps
     - +7.3 / +44.7 / +68.9 ps
   * - hold, SS / TT / FF (func)
     - +26.2 / +16.0 / +6.3 ps
     - +25.3 / +15.0 / +3.6 ps
   * - drop at the virus run's power, VDD / VSS
     - **0.327% / 0.355%**
     - 0.436% / 0.482%
   * - clock-tree cells among the 50 worst terminals, VDD / VSS
     - 4 / 4
     - 20 / 15
   * - power under the virus (TT)
     - 25.34 mW (clock 9.55)
     - 25.24 mW (clock 9.52)
   * - clock-pin slew at TT, core clock arrival at SS
     - 25.4 ps, 238.1 ps
     - 27.3 ps, 234.0 ps
   * - placed cells, cell area, utilization
     - 27,352, 4,368.5 um2, 63.47%
     - 27,193, 4,353.6 um2, 63.26%
   * - port skew, mutants, coverage
     - 11.3 ps; 28 of 30 and 18 of 20; 100% and 99.3%
     - 11.5 ps; 28 of 30 and 18 of 20; 100% and 99.3%

The tile's worst terminals are now the east-edge input buffers at y = 64 um (VDD) and the egress
stage registers at (48.9, 97.7) um (VSS), between two M5 pairs, with no clock cell among the
first eight; the largest excess of a 10 um square's worst over its mean fell from 0.327% to 0.187%
(VDD) and from 0.314% to 0.203% (VSS). ``signoff run --release`` of the tile on these databases,
from the clone (where ``lock`` applies), 14:47 to 15:13 on 4 cores beside the top's flow: **SIGNOFF
PASS**, 28 checks, ``lock`` and ``record`` included.

The top
-------

The top's flow ran from 14:23 to 16:38 on the candidate tile's views. Its clock reach step put 4
BUFx4 on 5 register clock pins (two of them tile 7's ring reset pipe), clock matching 51 buffers,
and the repair after the tree 15,693 hold buffers. The first ECO round read setup -36.0 ps and
hold -23.2 ps on sign-off's parasitics (release 1.0: -51.9 and -12.7) and added 166 cells (134 hold
buffers, 16 buffers on the tiles' tied outputs, no clock buffer for far clock pins: none was over
65 ps); the second read +11.0 and +0.3 ps and added 6 hold buffers at its margin of 2 ps. The
whole sign-off run gave **SIGNOFF PASS**, 29 checks (``lock`` included, ``record`` not applicable
in the run that writes the rows):

.. list-table:: llr_top, candidate run against release 1.0, sign-off (``--record``)
   :header-rows: 1

   * - figure
     - candidate (3633483)
     - release 1.0 (f261fac)
   * - setup, SS / TT / FF (func)
     - +8.9 / +157.1 / +220.3 ps
     - +5.5 / +155.7 / +195.1 ps
   * - hold, SS / TT / FF (func)
     - +12.7 / +9.1 / **+0.2** ps
     - +21.9 / +11.4 / +1.9 ps
   * - clock-pin slew at TT
     - **43.5 ps** (``u_ring_node.out_data[13]``)
     - 59.9 ps (tile 7's ring reset pipe)
   * - port skew, core clock, SS / FF
     - 31.5 / 30.8 ps
     - 24.8 / 25.5 ps
   * - drop at the virus run's power, VDD / VSS (worst: the tiles' supply pins)
     - 0.878% / 0.756%
     - 0.876% / 0.752%
   * - worst of the top's own cells, VDD / VSS
     - 0.486% / 0.463%
     - 0.548% / 0.575%
   * - power under the virus (TT), of it the top's own cells
     - 248.74 mW, 45.99 mW
     - 249.81 mW, 47.90 mW
   * - placed cells, cell area
     - 53,098, 5,879.4 um2
     - 55,750, 6,069.9 um2
   * - mutants, coverage
     - 29 of 30 and 17 of 20; 100% and 98.9%
     - 29 of 30 and 17 of 20; 100% and 98.9%
   * - DRC, LVS, routing
     - clean
     - clean

The clock-pin slew margin is back (43.5 ps against 60 ps), and the credit pool's VSS square no
longer leads the top's map. On VDD the top's own worst terminals moved to the spine's east half,
around (97, 551) um, east of the last M7 pair of the second set (76.8 um): the second set stops
at the spine's centre, since the loop that places it runs from the west channel to there. Hold at
FF passes sign-off by 0.18 ps on ``egr_in_data[3175]`` into tile 5, which the second ECO round
read at +0.3 ps before routing its changes.

Own checks
----------

.. list-table:: own checks of the candidate run
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift``
     - pass at both levels, 8 chains each (core chains 6,560 to 6,569 cycles, ring chain 1,412)
   * - ``make reset-sim``
     - pass, 1,001 core and 236 ring cycles
   * - ``tile_early_derate``
     - pass: 0.84 against 0.95 x 0.9021 = 0.8570 (``egr_out_data[111]``, slow)
   * - ``flat_timing``
     - **fail**: hold at FF -0.32 ps (func and shift) on ``gen_tile[5].u_tile/egress.stage1_register.slice[4].stored[39]``
       through ``egr_in_data[295]``, hierarchical +0.18 ps; setup +8.90 ps at SS, flat and
       hierarchical equal on the worst endpoints; largest flat minus hierarchical 8.15 ps (setup at FF,
       ``egr_in_valid`` into tile 0, 220 ps of slack)
   * - ``vt_share``
     - pass: 0% SLVT (tile 25.1% LVT, top 14.7%)
   * - ``utilization``
     - pass: tile 53.70% placed, 63.47% final; top 9.26% and 12.35%
   * - ``make drop-sweep``
     - pass: worst offset 2.025% VDD (top 1.786%, tile 0.239%, tile 0) and 1.735% VSS (top 1.418%,
       tile 0.318%, tile 7) at 1.2 times the virus load, margin 0.975% and 1.265% against the model's
       0.196% disagreement; 1.205% VDD (tile 7) and 1.004% VSS (tile 3) at the eight real positions
       (release 1.0: 2.046% and 1.794%; 1.298% and 1.151%)
   * - ``make toggle-rates``
     - taken: tile 0.3686 (virus) and 0.2267 (workload) toggles a net a cycle, 25.34 and 18.39 mW;
       the top's own cells 0.5411 and 0.3400, 46.13 and 30.04 mW; block under the workload 177.2 mW
       (release 1.0: 0.3698, 0.2269, 25.24, 18.31; 0.5515, 0.3521, 48.02, 31.42; 177.9 mW)

``make signoff`` ended at 18:23:54 UTC after 278 min 31 s with exit 2, printing ``make signoff:
tile sign-off 0, top flow and sign-off 0, own checks 2``.

The flat miss is the one that the hierarchical run cannot see: the tile's view gives
``egr_in_data[295]`` a hold constraint 0.50 ps looser than the path to the register behind it
(tile 4's pins read 1.24 to 1.42 ps looser), and the top's second ECO round repaired hold to 2 ps on
its own timer before routing its 12 changed nets, which left +0.18 ps in sign-off. Release 1.0 had
+1.9 ps there and +1.01 ps flat. ``flat_timing`` returns 1, so ``make own-checks`` does too, and the
run's last line gives the own checks' status 2.

The next candidate: the second ECO round's hold margin
------------------------------------------------------

The Makefile after ``3633483`` gives the top's second ECO round a hold margin of 4 ps in place of
2 ps. As a trial, that round ran with the new margin on a copy of this run's database before the
round (``6_3_eco_timing.odb``, sign-off's parasitics of it, a scratch build at 4 threads beside
this run's own checks, 17:12 to 18:01): 16 hold buffers in place of 6, 32 nets routed again.
``signoff run --only parasitics,slack`` on the result gave setup +9.1 ps (SS) and hold +2.27 ps
(FF), and ``scripts/flat_timing.py`` gave setup +9.08 ps at SS and hold +1.79 ps at FF in both
modes (``egr_in_data[238]`` into tile 5; ``egr_in_data[295]`` no longer among the worst): pass.
``signoff run --only parasitics,electrical,corners`` on it passed as well (18:39 to 18:42). The
trial's other sign-off checks and own checks were not run; the new candidate's ``make
signoff`` has not been run.

Pictures and rows
-----------------

``images/llr_tile_ir_signoff_candidate_1_1.png`` and ``images/llr_top_ir_signoff_candidate_1_1.png``
are this run's sign-off drop at both levels (``scripts/ir_maps.py``, VDD left and VSS right, 0 to
1% of 0.7 V), beside release 1.0's ``llr_tile_ir_signoff.png`` and ``llr_top_ir_signoff.png``.
This run's ``--record`` rows stay in its clone: ``runs/signoff.csv`` keeps release 1.0's, against
which release 1.0's ``signoff run --release`` compares.
