Second candidate for release 1.1: make signoff of commit 9b8bf54 from an empty build folder
==========================================================================================

Commit ``9b8bf54`` is the second candidate for release 1.1. Its flow is that of the first
candidate, ``3633483`` (``2026-12-26_release_1_1.rst``: the tile's clock cells on the M5 pairs'
centres, the top's M7 pairs over the spine's west half, far register clock pins buffered after the
tree), with one change: the top's second ECO round repairs hold to 4 ps in place of 2 ps (the
Makefile's ``top-eco-timing-2``). This record follows one ``make signoff`` of it from a fresh
clone with an empty ``build/``, on this machine at the Makefile's 8 threads, from 19:36 UTC on
2026-12-26, and the runs made on its databases.

The run's verdict is not a pass, for a reason outside the design: a second sign-off run of the
top (``signoff run --release``) was started beside the run's own one, the kernel killed the
detailed-route check of both for memory, and the run's top sign-off therefore ended with SIGNOFF
FAIL on ``routing`` alone. The second run had been started by a script that waited for a line
``SIGNOFF ... llr_top`` in the run's log, and the ECO rounds' ``signoff run --only parasitics``
print such a line long before the top's whole sign-off run does; it started at 22:22, seven
minutes after the whole run. A ``signoff run --release`` of the top on the same databases,
started again alone after the run had ended, gave SIGNOFF PASS (below). Until a ``make signoff``
of the candidate passes without such a run beside it, release 1.0 stays the named release.

The tile
--------

The tile went from synthesis to its views in 38 minutes (19:36 to 20:14). Its logs equal those
of the first candidate's run line for line but for run times and paths (the placement, tree and
route logs compared with ``diff``), and so do its figures. Its whole sign-off run, beside the
top's flow (20:14 to 20:28), gave **SIGNOFF PASS**, 27 checks (``lock`` included, ``record`` not
applicable in the run that writes the rows): setup +6.4 ps at SS, hold +6.3 ps at FF, 25.34 mW
under the virus, drop 0.327% VDD and 0.355% VSS, 27,352 placed cells, 4,368.5 um2, clock-pin slew
25.4 ps, port skew 11.3 ps, mutants 28 of 30 and 18 of 20, coverage 100% and 99.3%.

``signoff run --release`` of the tile on these databases, from the clone (where ``lock``
applies), 20:28 to 20:52 on 4 cores beside the top's flow: **SIGNOFF PASS**, 28 checks, ``lock``
and ``record`` included.

The top
-------

The top's flow ran from 20:14 to 22:15. Up to its first ECO round its logs equal the first
candidate's (the tree, route and report logs compared with ``diff``, the design's hash in the
flow's metrics the same), and the first round made the same change (166 new cells, 9 resized,
327 nets routed again). The second round, at its new margin of 4 ps, added 16 hold buffers and
routed 32 nets again, as the trial of that round had (``2026-12-26_release_1_1.rst``).

The top's whole sign-off run with ``--record`` (22:15 to 23:16) passed 28 checks and failed
``routing``: ``openroad exited with -9`` in its detailed-route check, the kernel's OOM kill
(``Out of memory: Killed process ... (openroad.bin) ... anon-rss:18921808kB``), with the other
run's detailed route of 17 GB beside it. Its other items of ``routing`` (no net open, no short, no
wire outside the die, no net above M7) passed. It wrote its figures to ``runs/signoff.csv``.

Three ``signoff run --release`` runs of the top were started on the same databases, from the
clone, each with ``--out build/signoff_release/llr_top``. The first (22:22, 6 cores) is the one
above; its own routing check was killed too, and it was stopped at 23:16. The second (23:17, 8
cores, beside the own checks) was itself killed by the kernel for memory three minutes in, beside
the drop sweep, flat timing and the toggle rates' gate-level build. The third ran alone after
``make signoff`` had ended (00:02:39 to 01:04:13 on 8 cores): **SIGNOFF PASS**, 30 checks,
``lock`` and ``record`` included (``record`` 16 of 16 against the rows of the run above), its
routing check among them (5 of 5, 1,739 s), with the figures below.

.. list-table:: llr_top, second candidate against the first, sign-off (``--record``)
   :header-rows: 1

   * - figure
     - second candidate (9b8bf54)
     - first candidate (3633483)
   * - setup, SS / TT / FF (func)
     - +9.1 / +159.0 / +220.3 ps
     - +8.9 / +157.1 / +220.3 ps
   * - hold, SS / TT / FF (func)
     - +18.3 / +10.9 / **+2.3** ps (``egr_in_data[3118]`` into tile 5)
     - +12.7 / +9.1 / +0.2 ps
   * - clock-pin slew at TT; port skew, core clock, SS / FF
     - 43.5 ps; 31.5 / 30.8 ps
     - 43.5 ps; 31.5 / 30.8 ps
   * - drop at the virus run's power, VDD / VSS (worst: the tiles' supply pins)
     - 0.878% / 0.756%
     - 0.878% / 0.756%
   * - power under the virus (TT), of it the top's own cells
     - 248.74 mW, 45.99 mW
     - 248.74 mW, 45.99 mW
   * - placed cells, cell area, wire length
     - 53,108, 5,880.1 um2, 636.3 mm
     - 53,098, 5,879.4 um2, 636.3 mm
   * - mutants, coverage
     - 29 of 30 and 17 of 20; 100% and 98.9%
     - the same
   * - DRC, LVS, routing
     - clean (routing: detailed-route check killed for memory in the ``--record`` run, 5 of 5 in
       the ``--release`` run)
     - clean

Own checks
----------

.. list-table:: own checks of the run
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
     - pass: setup +9.08 ps at SS, hold +1.79 ps at FF in both modes; flat and hierarchical
       equal on the worst endpoints, largest flat minus hierarchical 8.15 ps (setup at FF,
       ``egr_in_valid`` into tile 0's egress clock gate, 220 ps of slack)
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

``make signoff`` ended at 00:02:37 UTC on 2026-12-27 after 266 min with exit 2, printing ``make
signoff: tile sign-off 0, top flow and sign-off 2, own checks 0``. Every own check passed, flat
timing included: the first candidate's miss (hold -0.32 ps on ``egr_in_data[295]``) is gone, and
the worst flat hold is +1.79 ps on ``egr_in_data[238]`` into tile 5.

Pictures
--------

From this run: ``images/llr_tile_routed_9b8bf54.png`` (``flow/llr_tile/routed_picture.py``),
``images/llr_top_routed_whole_9b8bf54.png`` (``flow/llr_top/routed_picture.py``, the whole top at
100 pixels wide) and ``images/llr_top_routed_pool_9b8bf54.png`` (y = 480 to 630 um, 560 pixels),
from the GDS; ``images/llr_top_ir_signoff_9b8bf54.png`` (``scripts/ir_maps.py`` on the run's
sign-off ``ir`` report, VDD left and VSS right, 0 to 1% of 0.7 V; the tile's map that it drew is
byte for byte the first candidate's ``images/llr_tile_ir_signoff_candidate_1_1.png`` and is not
added); ``images/llr_tile_drop_worst_offset_9b8bf54.png`` and
``images/llr_tile_drop_positions_9b8bf54.png`` (the run's drop sweep, 0 to 3%).

The top's map names the same hot spots as the first candidate's: the tiles' supply pins lead
(0.878% VDD at tile 5, 0.756% VSS at tile 6); among the top's own cells the worst VDD squares lie
in the spine's east half around (80 to 90, 540 to 560) um, east of the last M7 pair of the second
set, and 6 (VDD) and 13 (VSS) of the 50 worst terminals are clock-tree cells.

Rows
----

This run's ``--record`` rows of both levels (the top's written by the run whose routing check
was killed) stay in its clone, where the ``--release`` runs' ``record`` checks compared their own
figures with them; ``runs/signoff.csv`` keeps release 1.0's, since this run is not a release.
