Release 1.1: make signoff of commit 6cdd9b5 from an empty build folder
=======================================================================

Commit ``6cdd9b5`` is release 1.1. Its RTL and flow are those of ``9b8bf54``, the second
candidate (``2026-12-26_signoff_9b8bf54.rst``); the commits between them change documents and
run records only. Against release 1.0 (``f261fac``, ``2026-12-26_release.rst``) the flow differs
at four points, read off release 1.0's drop maps and reports (``2026-12-26_hot_spots.rst``): the
tile's clock cells stand on the centres of its M5 strap pairs (``flow/common/clock_snap.tcl``);
the top's second set of M7 pairs goes on over the spine's west half (``flow/llr_top/pdn.tcl``);
register clock pins more than 45 um from their net's driver get a BUFx4 of their own after the
tree (``flow/llr_top/clock_reach.tcl``); and the top's second ECO round repairs hold to 4 ps
(the Makefile's ``top-eco-timing-2``).

This record follows one ``make signoff`` of ``6cdd9b5`` from a fresh clone with an empty
``build/``, on this machine at the Makefile's 8 threads, started at 01:50:33 UTC on 2026-12-27
with nothing else running beside it but the tile's ``signoff run --release`` (below) and, in its
first quarter hour, the bench runs of ``tb/llr_top_tb.sv``'s ring-latency count (one Verilator
build on 3 threads and twelve single-threaded runs of seconds each).

The tile
--------

The tile went from synthesis to its views in 43 minutes (01:50 to 02:33). Its whole sign-off run
with ``--record``, beside the top's flow (02:33 to 02:47), gave **SIGNOFF PASS**, 27 checks
(``lock`` included, ``record`` not applicable in the run that writes the rows). Its figures equal
the second candidate's to the last digit in ``report.json`` (but for the bench's run time):
setup +6.4 ps at SS, hold +6.3 ps at FF, 25.34 mW under the power virus, drop 0.327% VDD and
0.355% VSS, 27,352 placed cells, 4,368.5 um2, clock-pin slew 25.4 ps, port skew 11.3 ps, mutants
28 of 30 and 18 of 20, coverage 100% of lines and 99.3% of branches.

``signoff run --release`` of the tile on these databases, from the clone (where ``lock``
applies), 02:47 to 03:15 on 4 cores beside the top's flow: **SIGNOFF PASS**, 28 checks, ``lock``
and ``record`` included.

The top
-------

The top's flow ran from 02:33 to 05:10, both ECO rounds included (the first ended at 04:35, the
second at 05:10); it took 36 minutes longer than the second candidate's, with the tile's
``--release`` run beside it from 02:47 to 03:15. Its final database (``6_final.odb``) and
netlist are byte for byte those of the second candidate's run, and so are the tile's (final
database, netlist, LEF and the three timing views); the GDS files differ only in the date
fields of their library and structure headers (13,885,546 records of the top's and 3,668,534 of
the tile's compared record by record), and sign-off's SPEF files of both levels only in their
``*DATE`` line.

The top's whole sign-off run with ``--record`` (05:10 to 06:32): **SIGNOFF PASS**, 29 checks
(``lock`` included, ``record`` not applicable), nothing pending.

.. list-table:: llr_top, release 1.1 against release 1.0, sign-off (``--record``)
   :header-rows: 1

   * - figure
     - release 1.1 (6cdd9b5)
     - release 1.0 (f261fac)
   * - setup, SS / TT / FF (func)
     - +9.1 / +159.0 / +220.3 ps
     - +5.5 ps at SS
   * - hold, SS / TT / FF (func)
     - +18.3 / +10.9 / +2.3 ps
     - +1.9 ps at FF
   * - clock-pin slew at TT (limit 60 ps)
     - 43.5 ps
     - 59.94 ps
   * - port skew, core clock, SS / FF (limit 47.1 ps)
     - 31.5 / 30.8 ps
     - 24.8 / 25.5 ps
   * - drop at the virus run's power, VDD / VSS (worst: the tiles' supply pins)
     - 0.878% / 0.756%
     - 0.876% / 0.752%
   * - the top's own cells, worst drop, VDD / VSS
     - 0.486% / 0.463%
     - 0.55% / 0.58% (at the credit pool)
   * - power under the virus (TT), of it the top's own cells
     - 248.74 mW, 45.99 mW
     - 249.81 mW, 47.90 mW
   * - placed cells, cell area, wire length
     - 53,108, 5,880.1 um2, 636.3 mm
     - 55,750, 6,069.9 um2
   * - hold buffers in the top's netlist (instances named ``hold*``)
     - 15,841
     - 18,486
   * - mutants, coverage
     - 29 of 30 and 17 of 20; 100% and 98.9%
     - the same
   * - DRC, LVS, routing
     - clean
     - clean

Own checks
----------

.. list-table:: own checks of the run
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift``
     - pass at both levels, 8 chains each (tile 731, 732 and 145 flip-flops; top's core chains
       6,560 to 6,569, ring chain 1,412)
   * - ``make reset-sim``
     - pass, 1,001 core and 236 ring cycles
   * - ``tile_early_derate``
     - pass: 0.84 against 0.95 x 0.9021 = 0.8570 (``egr_out_data[111]``, slow), both modes
   * - ``flat_timing``
     - pass: setup +9.08 ps at SS, hold +1.79 ps at FF in both modes (``egr_in_data[238]`` into
       tile 5, hierarchical +2.27 ps); flat and hierarchical equal on the worst setup and SS hold
       endpoints, flat at most 1.42 ps worse on the worst FF hold endpoints; largest flat minus
       hierarchical 8.15 ps (setup at FF, ``egr_in_valid`` into tile 0's egress clock gate, 220 ps
       of slack)
   * - ``vt_share``
     - pass: 0% SLVT (tile 25.1% LVT of 27,352 cells, top 14.7% of 53,108)
   * - ``utilization``
     - pass: tile 53.70% placed, 63.47% final; top 9.26% and 12.35%
   * - ``make drop-sweep``
     - pass: worst offset 2.025% VDD (top 1.786%, tile 0.239%, tile 0) and 1.735% VSS (top 1.418%,
       tile 0.318%, tile 7) at 1.2 times the virus load, margin 0.975% and 1.265% against the
       model's 0.196% disagreement; 1.205% VDD (tile 7) and 1.004% VSS (tile 3) at the eight real
       positions
   * - ``make toggle-rates``
     - taken: tile 0.3686 (virus) and 0.2267 (workload) toggles a net a cycle, 25.34 and 18.39 mW;
       the top's own cells 0.5411 and 0.3400, 46.14 and 30.05 mW; block under the workload 177.2 mW

Every figure of these checks equals the second candidate's (``2026-12-26_signoff_9b8bf54.rst``).

Static drop report
------------------

Drop, each rail, at 1.2 times the power-virus load (drop sweep of the release run, top's own cells
at their 45.99 mW from sign-off) and at the virus run's power (sign-off), in % of 0.7 V:

.. list-table:: Static drop report, release 1.1 (release 1.0 in brackets)
   :header-rows: 1

   * - where
     - VDD: top / tile / sum
     - VSS: top / tile / sum
     - limit
   * - tile cell at the worst bump offset (1.2 x virus)
     - 1.786 / 0.239 / 2.025 (tile 0) [1.522 / 0.523 / 2.046]
     - 1.418 / 0.318 / 1.735 (tile 7) [1.320 / 0.474 / 1.794]
     - 3%
   * - tile cell at the eight real positions, worst (1.2 x virus)
     - 0.842 / 0.363 / 1.205 (tile 7) [0.867 / 0.431 / 1.298]
     - 0.584 / 0.420 / 1.004 (tile 3) [0.573 / 0.578 / 1.151]
     - 3%
   * - tile alone, sign-off (virus)
     - 0.327 [0.436]
     - 0.355 [0.482]
     - 1.25% each level
   * - top alone, sign-off (virus)
     - 0.878 [0.876]
     - 0.756 [0.752]
     - 1.25% each level

The worst offset's cell is another than release 1.0's: the sum is now largest at tile 0's cell
at (1.5, 124.5) um, near its north-west corner, where the top's share is 1.786% and the tile's
0.239%; release 1.0's worst cell had a tile share of 0.523%. The sweep does not separate the
top's share by cause, and the top's grid changed (the second set of M7 pairs) as well as the
tile's. The sweep ran on this run's final routed databases, the top's own cells at 45.99 mW from its
sign-off report, times 1.2.

Hot spots, before and after
---------------------------

Before is release 1.0 (``images/llr_tile_ir_signoff.png`` and ``images/llr_top_ir_signoff.png``,
from its release run); after is this run (``images/llr_tile_ir_signoff_release_1_1.png`` and
``images/llr_top_ir_signoff_release_1_1.png``). ``scripts/ir_maps.py`` drew all four from the
sign-off ``ir`` reports, VDD left and VSS right, 0 to 1% of 0.7 V.

- The tile: in release 1.0 the clock-tree cells of the egress stages' clock gates, between M5
  pairs 5.4 um apart, held 20 of the 50 worst VDD terminals (worst 0.436% VDD, 0.482% VSS). With
  the clock cells on the pairs' centres, 4 of the 50 worst terminals on each rail are clock-tree
  cells and the worst fell to 0.327% VDD (``input210``, the input buffer at (52.9, 64.0) um on the
  east edge) and 0.355% VSS (``egress.stage2_register.slice[6].stored[36]`` at (48.9, 97.7) um);
  the worst squares of 10 um exceed their mean by at most 0.187% (VDD) and 0.203% (VSS).
- The top: the tiles' supply pins still lead (0.878% VDD at tile 5, 0.756% VSS at tile 6), as the
  tiles' current enters there. Among the top's own cells the worst drop fell from 0.55% VDD and
  0.58% VSS (release 1.0, the credit pool in a 9.6 um gap between M7 pairs) to 0.486% and
  0.463%, with the second set of M7 pairs over the spine's west half. The worst terminals are
  still in the credit pool's stretch of the spine (y = 540 to 565 um), and are clock leaf
  buffers: on VDD ``clkbuf_leaf_16_clock_trunk_core_clk_net_19_regs`` at (97.0, 550.8) um on the
  spine's east edge, east of the last pair of that set; on VSS
  ``clkbuf_leaf_1_clock_trunk_core_clk_net_19_regs`` at (66.1, 544.6) um. Over all the top's own
  cells the 99.9th percentile is 0.443% (VDD) and 0.367% (VSS). 6 (VDD) and 13 (VSS) of the 50
  worst terminals, tiles' pins included, are clock-tree cells. Spreading those leaf buffers, or
  a pair further east, was not tried.

Timing on the same databases is closed (above, and flat timing under *Own checks*).

Toggle rates
------------

.. list-table:: Toggle rates and power, release 1.1 (``make toggle-rates``)
   :header-rows: 1

   * - level
     - virus: toggles a net a cycle, mW
     - workload: toggles a net a cycle, mW
     - virus / workload, power
   * - llr_tile (28,087 nets of its routed netlist)
     - 0.3686, 25.34
     - 0.2267, 18.39
     - 1.38
   * - llr_top's own cells (71,737 nets, the tiles' left out)
     - 0.5411, 46.14
     - 0.3400, 30.05
     - 1.54
   * - block (eight tiles and the top's own cells)
     - 248.74 mW (sign-off)
     - 177.2 mW
     - 1.40

Each rate is one transition counted as one, averaged over every net of the level's routed
netlist that the bench traced (the tile as ``gen_tile[0].u_tile``; at the top the tiles' nets
left out; clock, scan and tie nets included), per ``core_clk`` cycle of 0.941 ns over the whole
run, reset included: 13,440 cycles of ``+test=virus`` and 22,506 of ``+test=workload``. Power is
report_power's on each level's own cells of ``6_final.odb`` with their clock trees, at TT, with
sign-off's TT parasitics and each traced net's activity on its driver (100% of the nets
annotated, no cell without activity). At the RTL, the virus toggles 0.324 of the tile's net
bits a cycle and 0.373 of its register bits, the workload 0.199 and 0.208. The top's own cells
read 46.14 mW here against 45.99 mW in sign-off's power check. Release 1.0's figures were 0.3698
and 0.2269 in the tile (25.24 and 18.31 mW) and 0.5515 and 0.3521 in the top's own cells (48.02
and 31.42 mW).

Release runs and hand-off
-------------------------

``make handoff`` ran in the release run's clone from its databases after ``make signoff`` had
ended (07:40 to 08:09): 109 files, 584 MB, with the ring register map; its log ends with the
manifest listing, its last step, and holds no make error (its exit status was not kept: the
script that started it was stopped to start the top's release run early); its views are
written from the release's SDCs (tile early derate 0.84), and its copies of ``doc/`` are those
of ``6cdd9b5``, before this record's figures went in. Its Liberty sessions report 533
unannotated drivers for the tile and 493 for the top against sign-off's SPEF. The top's, listed
at TT on the same databases, are 485 dummy loads of its clock tree (``clkload*``, whose outputs
drive no net) and the 8 ring-clock tree buffers ``clkbuf_1_0__f_clock_trunk_ring_clk_net_*``
whose output nets have no load (``doc/integration.rst``).

The top's ``signoff run --release`` on this run's databases, from the clone, started at 08:03
on 8 cores beside the last port-timing sessions of ``make handoff`` (one OpenROAD session of
about 1 GB at a time), ended at 09:22: **SIGNOFF PASS**, 30 checks, ``lock`` and ``record``
included (``record`` 16 of 16 against this run's rows), ``routing`` 5 of 5, with the figures
above.

Pictures and rows
-----------------

Drawn from this run: ``images/llr_tile_routed_release_1_1.png`` (``flow/llr_tile/routed_picture.py``),
``images/llr_top_routed_whole_release_1_1.png`` (``flow/llr_top/routed_picture.py``, the whole top
at 100 pixels wide) and ``images/llr_top_routed_pool_release_1_1.png`` (y = 480 to 630 um, 560
pixels), from the GDS; the two sign-off drop maps above; ``images/llr_tile_drop_worst_offset_release_1_1.png``
and ``images/llr_tile_drop_positions_release_1_1.png`` from the run's drop sweep. Each is byte for
byte the picture drawn from the second candidate's run (``*_9b8bf54.png``), and git stores it once.

``runs/signoff.csv`` holds this run's ``--record`` rows of both levels, copied from its clone;
the rows of release 1.0 that it held before are in the history.
