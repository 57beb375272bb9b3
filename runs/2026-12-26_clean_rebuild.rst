Clean rebuild: make signoff from an empty build folder
=====================================================

``make signoff`` rebuilds both levels from synthesis to GDS with every ECO stage, runs the whole
sign-off of each level with ``--record`` and then the project's own checks. This record follows its
runs from a fresh clone of the repository with an empty ``build/``, on this machine at the
Makefile's pinned ``THREADS`` of 8. Each figure names the run and the commit that made it.

Running the levels side by side
-------------------------------

The target now starts the tile's sign-off run beside the top's flow, which reads only the tile's
views, and runs the own checks two at a time (commit ``3529929``). The two run from the shell and
not as make jobs: the flow's recipes call make in steps that must not overlap, and a ``make -j``
would have run, for example, ``top-eco`` and ``top-eco-timing`` together. Every own check runs
whatever the verdicts, and the target fails if any part failed.

First attempt (commit 3529929): stopped in the tile's ECO
----------------------------------------------------------

The tile went from synthesis through detailed routing in 40 minutes. On sign-off's parasitics of
that routed tile, its ECO stage read setup +6.0 ps and hold +9.4 ps against the flow's SDC, and
made no change (no new or resized cell). The Makefile still named one scan input of tile-clean-2
for routing again (``ECO_REROUTE_PINS``), a pin whose net the router had found no access to in that
database's ECO. So the router ran over the whole tile, counted 459 markers on its first pass and
458 on its second, and then stopped with DRT-1231 on a pin that nothing had touched::

    [ERROR DRT-1231] Pin ingress.word_register.slice\[6\].stored\[58\]$_DFF_P_/SE does not have access point

``make signoff`` ended there after 47.6 minutes (exit 2).

The ECO stage now (commit ``54aa9e6``, ``flow/common/eco_timing.tcl``):

- routes nothing when no net was touched: the routed database stands as it was;
- when the router stops with DRT-1231, reads the pin's name from the run's own log, takes the
  wires off that pin's net as well and runs the router again, twice at most; a pin whose net was
  routed again already, or an error without a pin, stops the stage;
- the tile's ECO no longer names tile-clean-2's pin.

Both paths were run on the first attempt's routed tile before the second attempt used them. With
no change, the stage logged ``ECO: no change, so no routing`` and wrote the database, its Verilog
and its extraction. With the old pin named again to force a route, the router stopped with the
same DRT-1231, the stage took the wires off that scan-enable branch (``net3354``) and started the
router again; its passes then read 944 and 916 markers, and the run was stopped there for
memory, beside the second attempt's tile sign-off, before it converged. So the retry path is seen
to start a second route in the same session, and not seen to end clean.

Second attempt (commit 54aa9e6)
-------------------------------

Started at 00:53 UTC from a fresh clone with an empty ``build/``. The tile reached detailed routing
in 25 minutes and its ECO stage in 44; on sign-off's parasitics of the routed tile it read setup
+6.0 ps and hold +9.4 ps against the flow's SDC, made no change and so did not route
(``ECO: no change, so no routing``). The tile's views followed, and its whole sign-off run, beside
the top's flow:

.. list-table:: llr_tile, clean rebuild, sign-off (``--record``)
   :header-rows: 1

   * - figure
     - clean rebuild (54aa9e6)
     - database of record before it (tile-clean-2 after its ECO)
   * - verdict
     - SIGNOFF PASS, 26 checks
     - SIGNOFF PASS, 27 checks
   * - setup, SS
     - +2.9 ps
     - +3.8 ps
   * - hold, FF
     - +9.4 ps
     - +6.9 ps
   * - power under the virus, TT
     - 25.22 mW
     - 25.07 mW
   * - static drop, VDD / VSS
     - 0.61% / 0.67%
     - 0.61% / 0.59%
   * - cells synthesized, cell area
     - 21,352, 4,362.4 um2
     - 21,352, 4,343 um2 placed and routed

The clean run counts one check fewer because ``lock`` compares the project's limits with a locked
copy outside the repository, which a fresh clone elsewhere does not have (not applicable); CI's
checkout is in the same position. Every other check that passed before passed again.

The top's flow ran from synthesis to the routed database in 74.5 minutes (clock tree and its
repair 17 minutes, detailed route 35 minutes at 31.8 GB). Its ECO stages, on sign-off's parasitics
of each round's input:

.. list-table:: llr_top, ECO rounds of the clean rebuild (against each round's SDC)
   :header-rows: 1

   * - round
     - before: setup / hold
     - change
   * - 1 (``make top-eco-timing``)
     - -19.2 ps / -10.8 ps
     - repeaters on the tiles' tied VC outputs (buffer and 0 to 4 repeaters a pin), 44 new cells,
       3 resized, 78 nets routed again; the router ended at 0 markers
   * - 2 (``make top-eco-timing-2``, the flow's SDC sourced again)
     - +6.6 ps / -0.3 ps
     - 12 new cells, 24 nets routed again

The top's whole sign-off run then gave **SIGNOFF PASS**, 28 checks (``lock`` not applicable as at
the tile), in 54 minutes:

.. list-table:: llr_top, clean rebuild, sign-off (``--record``)
   :header-rows: 1

   * - figure
     - clean rebuild (54aa9e6)
     - database of record before it (top-flow-17, third ECO)
   * - setup, SS / TT / FF (func)
     - +6.6 / +153.6 / +194.3 ps
     - +7.8 ps at SS
   * - hold, SS / TT / FF (func)
     - +13.6 / +8.6 / +2.3 ps
     - +2.1 ps at FF
   * - port skew (core_clk), SS / TT / FF
     - 26.8 / 28.8 / 30.3 ps (at most 47.1)
     - 33.0 ps at SS
   * - clock-pin slew at TT
     - 54.9 ps (at most 60), ``gen_tile[6].u_ring_reset_pipe/stage[0]``
     - 56.4 ps
   * - power under the virus, TT: block / top's own cells
     - 250.90 / 49.12 mW
     - 248.37 / 47.78 mW
   * - static drop, VDD / VSS
     - 0.88% / 0.75%
     - 0.87% / 0.75%
   * - placed cells, wire length
     - 58,750, 634.0 mm
     - 56,610, 635.1 mm
   * - DRC, LVS, router markers
     - clean, clean, 0
     - clean, clean, 0

Own checks of the run
---------------------

``make signoff`` runs them two at a time after both sign-off runs, whatever the verdicts:

- ``make scan-shift``: SCAN SHIFT PASS at both levels, 8 chains each on the final netlists (tile
  chains of 731 and 732 flip-flops and a ring chain of 145; top chains of 6,560 to 6,569 and a
  ring chain of 1,412).
- ``make reset-sim``: RESET X PASS (1,001 core and 236 ring cycles checked).
- ``make drop-sweep``: pass, with the top's own cells at 49.12 mW. Worst offset 2.032% VDD (top
  1.559%, tile 0.472%, tile 0 at shift (40, 10)) and 1.847% VSS (top 1.230%, tile 0.617%, tile 0
  at shift (90, 15)); margins 0.968% and 1.153% against the model's 0.131% disagreement with
  OpenROAD's own analysis; at the sign-off array 1.462% VDD and 1.368% VSS at most.
- ``make own-checks``: **failed at its first line**, ``tile_early_derate``::

      slow  1236 outputs: shortest/longest 0.9013 at egr_out_data[462] to 0.9588
      typ   1236 outputs: shortest/longest 0.9282 at xbar_data[495] to 0.9590
      fast  1236 outputs: shortest/longest 0.9308 at xbar_data[495] to 0.9584
      constraints/llr_top_func.sdc: tile early derate 0.857 against 0.95 x 0.9013 (egr_out_data[462], slow) = 0.8562: FAIL

  The top's SDCs derate the tiles' early data arcs by a factor taken from tile-clean-2's shortest
  to longest clock-to-output ratio (0.902); the rebuilt tile's is 0.9013, so 0.857 was 0.0008 too
  weak. The recipe stopped there, so its other lines (flat timing, Vt share, utilization) did not
  run inside ``make signoff``; they were run by hand on the same databases (below). ``make signoff``
  ended with this failure.

The fix, commit ``16f6118``, sets 0.856 in both top SDCs from the rebuilt tile's ratios. It was not
taken through another clean ``make signoff``.

Static drop: hot spots and the tile's strap offset
---------------------------------------------------

``scripts/ir_maps.py`` draws each level's sign-off drop (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, one value for each cell terminal, at the power-virus run's power) and lists
the worst terminals and each 10 um square whose worst stands furthest above its own mean. Read on
the tile of the clean rebuild, the tile's hot spots lie on its east edge: its worst VDD terminal is
0.614% at (52.2, 36.5) um on a leaf clock buffer of the egress stage-1 gates, against 0.252% for
its 10 um square, and the worst VSS is 0.665% on the same cell; along the east edge the rows' ends
read 0.6% where the middle of the tile reads 0.1%.

The cause is the M5 strap pattern: ten VDD/VSS pairs at a 5.4 um pitch from 0.3 um inside the
core's west edge, so the first pair stands 0.24 um inside the west edge and the last ends
2.96 um short of the east edge (core 1.08 to 53.19 um, last VDD strap 50.11 to 50.23 um). The
east rows' last 3 um hang on the 18 nm M1 and M2 rails alone.

A tile run with the pattern centred (``TILE_M5_STRAP_OFFSET`` 1.66 um in place of 0.3, both ends
1.6 um from the core's edge; ``make tile THREADS=4 TILE_M5_STRAP_OFFSET=1.66`` on commit
``54aa9e6`` in a clone of its own, then ``signoff run --only
placement,grid,parasitics,electrical,corners,slack,routing,power,ir,drc,lvs``) cleared them:

.. list-table:: llr_tile, M5 straps from the west edge against centred
   :header-rows: 1

   * - figure
     - clean rebuild, offset 0.3 um
     - offset 1.66 um (experiment)
   * - worst drop, VDD / VSS
     - 0.614% / 0.665%
     - 0.436% / 0.482%
   * - where the worst lies
     - east edge, egress stage-1 clock buffers
     - interior: a stage-1 clock buffer at (33.2, 130.9) um, a core-clock leaf buffer at (48.0, 21.1) um
   * - setup SS / hold FF (same database)
     - +2.9 / +9.4 ps
     - +7.3 / +3.6 ps
   * - DRC, LVS, routing, electrical
     - pass
     - pass
   * - power under the virus
     - 25.22 mW
     - 25.24 mW

The maps are ``images/llr_tile_ir_signoff_before.png`` (the clean rebuild; renamed when the release run drew its own) and
``images/llr_tile_ir_signoff_m5_centered.png`` (the experiment), VDD left and VSS right, 0 to 1% of
0.7 V, west edge on the left. With the straps centred, the clock-tree cells hold 20 of the 50 worst
VDD terminals (9 of 50 before): the leaf buffers of the clock gates are the next hot spots, and
spreading them was not tried. The experiment's eleven checks pass, but it is not the release's
tile: it was not taken through the top, and the release run (the second attempt above) keeps the
offset of 0.3 um. The experiment ran at 4 threads, the release at 8.

In the top of the clean rebuild, sign-off's drop is worst at the tiles (0.876% VDD at tile 5,
0.752% VSS at tile 6): each tile draws its power at one terminal in the top's analysis, so those
are points, not areas (``images/llr_top_ir_signoff.png``, VDD left and VSS right, 0 to 1%, tile
column grey). Among the top's own cells the worst squares are around the credit pool in the middle
of the spine (up to 0.564% VSS at (60, 550) um, 0.423% for the square) and at (60, 230) um
(0.498% VDD); clock-tree cells hold 10 of the 50 worst VDD terminals. Nothing was changed in the
top's grid for them: the top's part of the drop at the tile cell's worst bump offset is the larger
share (below), and it comes from the bumps and the M8 and M9 mesh, not from these squares.

Before and after at the outline: ``images/llr_tile_drop_before_after.png`` (``2026-12-25_closure.rst``)
shows the tile cell's drop at the worst bump offset on top-flow-13's 84 um die above and on the
100 um die below. A map of sign-off's own drop for top-flow-13 was not kept and was not made again.

Drop, each rail, at 1.2 times the power-virus load (drop sweep of the clean rebuild) and at the
virus run's power (sign-off), in % of 0.7 V:

.. list-table:: Static drop report, clean rebuild
   :header-rows: 1

   * - where
     - VDD: top / tile / sum
     - VSS: top / tile / sum
     - limit
   * - tile cell at the worst bump offset (1.2 x virus)
     - 1.559 / 0.472 / 2.032
     - 1.230 / 0.617 / 1.847
     - 3%
   * - tile cell at the eight real positions, worst (1.2 x virus)
     - 0.726 / 0.737 / 1.462 (tile 0)
     - 0.570 / 0.798 / 1.368 (tile 4)
     - 3%
   * - tile alone, sign-off (virus)
     - 0.614
     - 0.665
     - 1.25% each level
   * - top alone, sign-off (virus)
     - 0.876
     - 0.752
     - 1.25% each level

Own checks run by hand on the same databases
--------------------------------------------

The lines of ``make own-checks`` after the failed one, run in the clean rebuild's folder one after
another (``scripts/flat_timing.py --threads 4``, ``scripts/vt_share.py``, ``scripts/utilization.py``
with the Makefile's arguments), all exited 0:

- Flat timing (both netlists with sign-off's parasitics) passes: func setup +6.58 ps at SS, hold
  +2.32 ps at FF, shift hold +13.65 ps at SS and +2.32 ps at FF, no unannotated net. On every
  listed endpoint flat and hierarchical slack agree within 1.40 ps (flat better, at a stage-1
  clock-gate enable in tile 0, setup at FF); hierarchical is at most 0.85 ps better
  (``egr_in_data`` endpoints inside tile 5, hold).
- Vt share: 0% SLVT at both levels (tile 27,239 cells, 25.2% LVT; top 58,750 cells, 13.2% LVT).
- Utilization: tile 53.66% placed and 63.39% final; top 9.26% and 13.12% of its core less the tiles.

With the tiles' early derate at 0.856 (commit ``16f6118``), a sign-off run of the top's timing
checks on the same databases (``signoff run signoff/llr_top.toml --only
parasitics,slack,corners,electrical``) passes all four, setup +6.58 ps and hold +2.32 ps, the
same as at 0.857.

End of the run
--------------

``make toggle-rates`` (inside the run) on the rebuild's routed databases, each level's own cells
at TT with sign-off's TT parasitics:

.. list-table:: Toggle rates and power, clean rebuild
   :header-rows: 1

   * - level
     - virus: toggles a net a cycle, mW
     - workload: toggles a net a cycle, mW
   * - llr_tile (27,971 nets)
     - 0.3695, 25.22
     - 0.2269, 18.31
   * - llr_top's own cells (77,371 nets, the tiles' left out)
     - 0.5570, 49.25
     - 0.3579, 32.28

``make signoff`` ended at 05:22 UTC after 268 min 59 s of wall time with exit 2, printing
``make signoff: tile sign-off 0, top flow and sign-off 0, own checks 2``: the only failure is
``tile_early_derate`` above.

``make handoff`` then ran in the same folder from the rebuild's databases (13 min 16 s, exit 0):
106 files, 620.3 MB. Its views carry the SDCs of ``54aa9e6`` (tile early derate 0.857). Its
Liberty sessions report 536 unannotated drivers for the tile against sign-off's SPEF, as before;
their cause was not read.

``signoff run --release`` was not run on the rebuild.
