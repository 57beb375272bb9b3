Release run: make signoff of commit f261fac from an empty build folder
======================================================================

Release 1.0 is commit ``f261fac``. This record follows one ``make signoff`` of it from a fresh
clone with an empty ``build/``, on this machine at the Makefile's 8 threads, from 06:47:34 UTC on
2026-12-26, and the runs made afterwards on its databases (``signoff run --release`` at both
levels, ``make handoff``). Later commits change documentation and run records only.

What changed against the clean rebuild of ``54aa9e6`` (``2026-12-26_clean_rebuild.rst``):

- The tile's M5 strap pairs are centred on the core (``TILE_M5_STRAP_OFFSET`` 1.66 um in place of
  0.3 um), which that record found to clear the tile's east-edge drop hot spot (tile-m5-centred).
  The tile's pins follow the same strap plan.
- The top's SDCs derate the tiles' early data arcs by 0.84. The check ``tile_early_derate``
  allows at most the design's early derate times the least ratio of shortest to longest
  clock-to-output path over the tile's outputs; that ratio was 0.9013 on the rebuild's tile and
  0.8971 on the tile with centred straps, so 0.857 and 0.856 each failed one of them. 0.84 holds
  for a ratio down to 0.8843, and is more pessimistic for hold at the top than either.
- ``make own-checks`` runs each of its four checks whatever the one before gave (in the rebuild
  the failed derate check stopped flat timing, Vt share and utilization).

The tile
--------

The tile went from synthesis to its views in 36 minutes (06:47 to 07:24). On sign-off's
parasitics of the routed tile its ECO stage read setup +7.0 ps and hold +3.6 ps against the flow's
SDC and made no change (FLW-0985: no routing). Its whole sign-off run, beside the top's flow, gave
**SIGNOFF PASS**, 26 checks (``lock`` not applicable in a clone without the locked copy):

.. list-table:: llr_tile, release run, sign-off (``--record``)
   :header-rows: 1

   * - figure
     - release run (f261fac)
     - clean rebuild (54aa9e6)
   * - setup, SS / TT / FF (func)
     - +7.3 / +44.7 / +68.9 ps
     - +2.9 ps at SS
   * - hold, SS / TT / FF (func)
     - +25.3 / +15.0 / +3.6 ps
     - +9.4 ps at FF
   * - power under the virus, TT
     - 25.24 mW
     - 25.22 mW
   * - static drop at the virus run's power, VDD / VSS
     - 0.436% / 0.482%
     - 0.614% / 0.665%
   * - cells: synthesized, placed; cell area
     - 21,352, 27,193; 4,353.6 um2
     - 21,352; 4,362.4 um2
   * - coverage lines / branches; mutants all / control
     - 100% / 99.3%; 28 of 30 / 18 of 20
     - the same
   * - DRC, LVS, router markers
     - clean, clean, 0
     - clean, clean, 0

The tile's figures equal those of the tile-m5-centred experiment, which ran the tile of
``54aa9e6`` with the same offset at 4 threads (setup +7.3 ps, hold +3.6 ps, 0.436% / 0.482%).

The top
-------

The top's flow ran from synthesis to the routed database in 70 minutes (07:24 to 08:34; detailed
route 32.8 minutes at 31.5 GB). Its ECO stages, on sign-off's parasitics of each round's input:

.. list-table:: llr_top, ECO rounds of the release run (against each round's SDC)
   :header-rows: 1

   * - round
     - before: setup / hold
     - change
   * - 1 (``make top-eco-timing``, 08:36 to 09:04)
     - -51.9 ps (``u_credit_pool.gen_vc[3].room[6]``) / -12.7 ps (47 endpoints)
     - repeaters on the tiles' tied VC outputs (16 buffers), one clock buffer for a far clock pin
       (``u_credit_pool.grant_vc[9]``, 106.4 ps), 49 hold buffers, 4 cells swapped to LVT:
       85 new cells, 4 resized, 161 nets routed again
   * - 2 (``make top-eco-timing-2``, to 09:34)
     - -0.6 ps / -11.3 ps (151 endpoints, mostly tile inputs ``egr_in_data``)
     - 152 hold buffers, 1 cell swapped to LVT, 306 nets routed again; the router ended at 0
       markers

The top's whole sign-off run then gave **SIGNOFF PASS**, 28 checks (``lock`` not applicable as at
the tile), 09:34 to 10:34:

.. list-table:: llr_top, release run, sign-off (``--record``)
   :header-rows: 1

   * - figure
     - release run (f261fac)
     - clean rebuild (54aa9e6)
   * - setup, SS / TT / FF (func)
     - +5.5 / +155.7 / +195.1 ps (``u_credit_pool.grant_vc[2]`` at SS)
     - +6.6 / +153.6 / +194.3 ps
   * - hold, SS / TT / FF (func)
     - +21.9 / +11.4 / +1.9 ps
     - +13.6 / +8.6 / +2.3 ps
   * - port skew (core_clk), SS / TT / FF
     - 24.8 / 25.4 / 25.5 ps (at most 47.1)
     - 26.8 / 28.8 / 30.3 ps
   * - clock-pin slew at TT
     - 59.943 ps (at most 60), ``gen_tile[7].u_ring_reset_pipe/stage[0]``
     - 54.9 ps
   * - power under the virus, TT: block / top's own cells
     - 249.81 / 47.90 mW
     - 250.90 / 49.12 mW
   * - static drop at the virus run's power, VDD / VSS
     - 0.876% / 0.752%
     - 0.876% / 0.752%
   * - placed cells, wire length
     - 55,750, 638.3 mm
     - 58,750, 634.0 mm
   * - coverage lines / branches; mutants all / control
     - 100% / 98.9%; 29 of 30 / 17 of 20
     - the same
   * - DRC, LVS, router markers
     - clean, clean, 0
     - clean, clean, 0

The clock-pin slew passes by 0.057 ps: it is the ring clock's pin on the first stage of tile 7's
ring reset pipe, at the south end of the column. Any change to the top's ring clock tree may
break it; the margin is listed as a weakness in the README.

Own checks of the run
---------------------

``make signoff`` runs them two at a time after both sign-off runs, whatever the verdicts:

.. list-table:: Own checks, release run
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift``
     - pass at both levels on the final netlists, 8 chains each: core chains of 6,560 to 6,569
       flip-flops, ring chain 1,412 (the pattern out after exactly the chain length)
   * - ``make reset-sim``
     - pass: 1,001 core and 236 ring cycles checked, no unknown control output
   * - ``tile_early_derate``
     - pass: least ratio 0.8971 at ``egr_out_data[70]`` (SS), limit 0.95 x 0.8971 = 0.8523,
       SDCs 0.84
   * - ``scripts/flat_timing.py``
     - pass: flat setup +5.50 ps (SS), hold +1.01 ps (FF), 0 unannotated nets; flat and
       hierarchical within 5.22 ps on every listed endpoint (flat up to 5.22 ps better, at a tile
       clock gate's enable at FF; hierarchical up to 1.50 ps better, on tile inputs at FF)
   * - ``scripts/vt_share.py``
     - pass: 0% SLVT at both levels (tile 25.2% LVT of 27,193 cells, top 13.9% of 55,750)
   * - ``scripts/utilization.py``
     - pass: tile 53.70% placed, 63.26% routed; top 9.26% and 12.72% of its core less the tiles
   * - ``make drop-sweep``
     - pass: worst offset 2.046% VDD and 1.794% VSS at 1.2 times the virus load, margin 0.954% and
       1.206% against the model's 0.196% disagreement with OpenROAD's analysis; 1.298% and 1.151%
       at the eight real positions
   * - ``make toggle-rates``
     - taken (table below)

``make signoff`` ended at 11:26:59 UTC after 279 min 25 s of wall time with exit 0, printing
``make signoff: tile sign-off 0, top flow and sign-off 0, own checks 0``.

Static drop report
------------------

Drop, each rail, at 1.2 times the power-virus load (drop sweep of the release run, top's own cells
at their 47.90 mW from sign-off) and at the virus run's power (sign-off), in % of 0.7 V:

.. list-table:: Static drop report, release run
   :header-rows: 1

   * - where
     - VDD: top / tile / sum
     - VSS: top / tile / sum
     - limit
   * - tile cell at the worst bump offset (1.2 x virus)
     - 1.522 / 0.523 / 2.046 (tile 0)
     - 1.320 / 0.474 / 1.794 (tile 7)
     - 3%
   * - tile cell at the eight real positions, worst (1.2 x virus)
     - 0.867 / 0.431 / 1.298 (tile 7)
     - 0.573 / 0.578 / 1.151 (tile 1)
     - 3%
   * - tile alone, sign-off (virus)
     - 0.436
     - 0.482
     - 1.25% each level
   * - top alone, sign-off (virus)
     - 0.876
     - 0.752
     - 1.25% each level

The worst offset's total rose by 0.014% on VDD against the rebuild (2.032%) while the tile's own
sign-off drop fell from 0.614% to 0.436%: the sweep reads the tile's share at its M6 vias under the
top's grid at that offset (0.523% at the worst cell, 0.472% before), and the top's share fell
(1.559% to 1.522%). At the eight real positions the tile's share fell from 0.737% to 0.431%
(VDD) and from 0.798% to 0.578% (VSS).

Hot spots, before and after
---------------------------

``scripts/ir_maps.py`` drew both levels' sign-off drop from this run's ``ir`` reports:
``images/llr_tile_ir_signoff.png`` and ``images/llr_top_ir_signoff.png`` (VDD left and VSS right,
0 to 1% of 0.7 V). The tile before the fix is ``images/llr_tile_ir_signoff_before.png`` (the clean
rebuild of ``54aa9e6``, straps at 0.3 um), whose worst terminals lay along the east edge (0.614%
VDD). After it, the east edge reads like the rest of the tile; the worst terminals are now
clock-tree cells of the egress stages' clock gates (20 of the 50 worst on VDD, 15 on VSS; worst
VDD 0.436% on ``clkbuf_3_2__f_egress.stage1_register.slice[8].gate.gated_clock`` at (33.2, 130.9)
um, worst VSS 0.482% on ``clkbuf_leaf_10_core_clk`` at (48.0, 21.1) um). Timing on the same
database is closed (above). Spreading those clock buffers was not tried.

The top's map is unchanged in kind from the rebuild: its worst terminals are the tiles' supply
pins (VDD 0.876% at tile 5, VSS 0.752% at tile 6), and among the top's own cells the worst
squares lie around the credit pool in the spine (VSS up to 0.572% in the square at (60, 560) um,
excess over its mean 0.149%). No strap was added for them. The top's map before the outline change
(top-flow-13) was not kept; ``images/llr_tile_drop_before_after.png`` (``2026-12-25_closure.rst``)
shows the tile cell's drop at the worst bump offset on the 84 um die and on the 100 um die.

Toggle rates
------------

.. list-table:: Toggle rates and power, release run (``make toggle-rates``)
   :header-rows: 1

   * - level
     - virus: toggles a net a cycle, mW
     - workload: toggles a net a cycle, mW
     - virus / workload, power
   * - llr_tile (27,928 nets of its routed netlist)
     - 0.3698, 25.24
     - 0.2269, 18.31
     - 1.38
   * - llr_top's own cells (74,390 nets, the tiles' left out)
     - 0.5515, 48.02
     - 0.3521, 31.42
     - 1.53
   * - block (eight tiles and the top's own cells)
     - 249.81 mW (sign-off)
     - 177.9 mW
     - 1.40

Each rate is one transition counted as one, averaged over every net of the level's routed
netlist that the bench traced (the tile as ``gen_tile[0].u_tile``; at the top the tiles' nets
left out; clock, scan and tie nets included), per ``core_clk`` cycle of 0.941 ns over the whole
run, reset included: 13,440 cycles of ``+test=virus`` and 22,506 of ``+test=workload``. Power is
report_power's on each level's own cells of ``6_final.odb`` with their clock trees, at TT, with
sign-off's TT parasitics and each traced net's activity on its driver (100% of the nets
annotated, no cell without activity). At the RTL, the virus toggles 0.324 of the tile's net
bits a cycle and 0.373 of its register bits, the workload 0.199 and 0.208. The top's own cells
read 48.02 mW here against 47.90 mW in sign-off's power check.

Release runs and hand-off
-------------------------

``signoff run --release`` ran on the release run's databases from a checkout of ``f261fac`` in
the workspace, where ``lock`` applies, each with its own ``--out``:

- ``llr_tile`` (07:50 to 08:07, beside the top's flow, 6 cores): **SIGNOFF PASS**, 28 checks,
  ``lock`` and ``record`` included.
- ``llr_top`` (10:34 to 11:42, beside the own checks, 6 cores): SIGNOFF FAIL, 29 checks passed,
  ``record`` failed on one item: ``cell_area_um2: 6069.9, recorded as 6280.8 (within 126)``. The
  checkout's ``runs/signoff.csv`` held the rows of the clean rebuild of ``54aa9e6``; the release
  run's own ``--record`` rows were written in its clone and committed afterwards. Every other
  check, ``lock`` included, passed with the release bars.
- A second ``llr_top`` run with the release's rows in ``runs/signoff.csv`` started at 11:43
  (14 cores) beside a clean-clone run of ``.ci/run`` and ended at 12:45 with SIGNOFF FAIL: 28
  checks passed, ``record`` included, and two could not finish: ``coverage`` (Verilator killed,
  signal 9) and ``routing`` (openroad exited with -9), both killed by the kernel for memory. The
  CI run beside it (empty HOME, ``f52078e``) passed (11:44 to 12:24).
- A third ``llr_top`` run, from ``5fcba9b`` (documents and records only after ``f261fac``), on
  6 cores from 13:27 to 14:28, beside the drop probes of ``2026-12-26_hot_spots.rst`` (up to
  four single-threaded drop solutions at a time) and, from 13:45, the first hour of the
  candidate's ``make signoff`` (8 threads): **SIGNOFF PASS**, 30 checks, ``lock`` and ``record``
  included, with the release's figures (setup +5.5 ps, hold +1.9 ps, 249.81 mW, cell area
  6,069.9 um2).

``make handoff`` ran in the release run's folder from its databases (11:27 to 11:43, 15 min, exit
0): 106 files, 587 MB, with the ring register map; its views are written from the release's SDCs
(tile early derate 0.84), and its copies of ``doc/`` are those of ``f261fac``, before this
record's figures went in. Its Liberty sessions report 533 unannotated drivers for the tile and
482 for the top against sign-off's SPEF. The tile's, listed at TT on the same databases, are the
clock tree's dummy loads (``clkload*``, 487, whose outputs drive no net) and 46 ``fec_side`` bits
that the tile does not read; the top's were not listed.

Pictures
--------

``images/llr_tile_routed.png``, ``images/llr_top_routed_whole.png`` and
``images/llr_top_routed_pool.png`` were drawn from this run's GDS (``flow/llr_tile/routed_picture.py``
and ``flow/llr_top/routed_picture.py``, the whole top at 100 pixels wide, the pool from y = 480 to
630 um at 560 pixels); ``images/llr_tile_drop_worst_offset.png`` and
``images/llr_tile_drop_positions.png`` by the run's drop sweep; ``runs/signoff.csv`` holds the
run's ``--record`` rows of both levels.
