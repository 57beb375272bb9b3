egr_in_valid's window: the tile's budget, a tile ECO and the top's ECO again
===========================================================================

Top-flow-17 after its second ECO (``2026-12-25_top_flow_17.rst``) missed only on ``egr_in_valid``:
setup -12.5 ps at SS into tile 3 and hold -8.4 ps at FF into tile 2, on the same pin, with the port
buffer and, on tile 3, one hold buffer between the port and the tile. It also left 10 pins over the
320 ps slew limit on the pool's inputs from the tiles' tied VC bits, and clock slew of 99.1 ps at TT
on ``ring_clk`` pins. This record reads the three to their causes and follows the tile and the top
through the ECO stages that fix them. Every figure names the database and corner it was read on.

The tile's side of the window
-----------------------------

On tile-clean-2 with sign-off's parasitics, the pin's setup-critical path at SS ran from
``egr_in_valid`` through its input buffer ``input589`` (``BUFx2_ASAP7_75t_R``), which drives the
enables of the nine stage-1 clock gates and the stage-1 valid register (28.5 fF): 112.5 ps with a
228 ps edge, after which the clock gates' setup took 92.8 ps, checked at their clock pins 120 ps into
the tile's tree. It met the tile's 545 ps budget by 2.8 ps, so the tile's view asked the top for
128.0 ps of setup (SS, rising). At FF the valid register's hold was 27.7 ps at the budget's 0 ps
early edge.

The top delivered the pin's data later than the budget at SS and earlier than it at FF. Its port
paths run from the budgets' reference register, over the clock trunk with the late derate, to a tile
clock pin reached over another branch with the early derate, and input delays with a reference pin
get no reconvergence credit; the tile budgets were measured with ideal clocks
(``2026-12-25_closure.rst``). Read on top-flow-17 after its second ECO: at SS, 545 ps plus the
12.5 ps miss with a 40 ps hold buffer on tile 3's side; at FF, 36 ps before the tile's mean register
arrival (tile 2: 387.4 ps at the pin against a mean of about 432 ps).

The tile's budget for ``egr_in_valid`` alone is now [-40, 600] ps (``constraints/llr_tile_func.sdc``,
``signoff/llr_tile.toml``): 545 + 12.5 + 40 rounded up, and 36 rounded up. The other ``egr_in_``
pins keep [0, 545].

Tile ECO stage
--------------

``make tile`` now keeps the routed database as ``6_2_routed.odb`` and runs ``tile-eco-timing``:
sign-off's parasitics of that database (``signoff run --only parasitics``), then
``flow/common/eco_timing.tcl`` (the top's ECO script, made common) against the flow's SDC as it
stands, the GDS, and the views. On tile-clean-2:

.. list-table::
   :header-rows: 1

   * - attempt
     - what it showed
   * - 1: hold and setup repair only
     - setup met by upsizing ``input589``; hold on the valid register left at -17.4 ps (RSZ-0066):
       a hold buffer on the input buffer's net would slow the clock gates' enables too. Then
       DRT-1231 in detailed routing on a scan input that no change touched
       (``data_pipe.output_register.slice[5].stored[40]/SI``)
   * - 2: buffers before each endpoint still short of hold, while its setup slack stays over a guard
     - at -50 ps and a 60 ps guard, two buffers and -15.1 ps; at a 20 ps guard, four and +7.7 ps
       hold with -0.5 ps setup on that register (each ``BUFx2`` is worth about 9 ps of hold at FF
       and 23 ps of setup at SS). The budget's early edge became -40 ps and the guard 30 ps
   * - 3: that pin's net routed again (``ECO_REROUTE_PINS``), three router passes
     - the router counts about 480 markers over the whole tile on its first passes, which a full
       ``drt::check_drc`` of tile-clean-2's routed database before any change also shows in part
       (250, 170 of them end-of-line keep-outs; sign-off's routing and DRC checks passed that
       database); after three passes 5 were left. The upsized input buffer also moved
       ``egr_in_valid``'s own wires inside the abstract's edge band, so the tile's LEF no longer
       matched the master in the top's database
   * - 4: port nets and the cells on them kept (``ECO_KEEP_PORT_NETS``), up to ten router passes
     - 2,452 port nets and 2,407 cells kept; setup repair split the gate enables' load with 2
       buffers, 3 hold buffers went before the valid register (hold +4.0 ps, setup +36.3 ps there);
       5 new cells, none resized, 8 nets routed again; router markers 495, 476, 476, 5, 2, 0. The
       LEF abstract is the same file as tile-clean-2's

The tile's views from that database (``make tile-views``, one corner a session): ``egr_in_valid``'s
setup constraint at SS went from 128.0 to 58.8 ps (rising) and from 98.9 to 50.4 ps (falling); its
hold constraint at FF from 71.6 to 54.6 ps and from 83.6 to 64.5 ps.

The tile's whole sign-off run on it (``signoff run signoff/llr_tile.toml -j 4 --record``, beside the
top's ECO) gives SIGNOFF PASS, 27 checks passed: setup +3.8 ps at SS (``pool_req_valid``), hold
+6.9 ps at FF, power 25.07 mW under the virus, drop 0.61%, DRC and LVS clean.

Tied tile outputs and far clock pins
------------------------------------

The 10 pins over the slew limit sat on three nets, each from one tile's tied ``pool_req_vc[3]`` to
the pool: ``pool_req_vc[31]`` from tile 0 ran 471 um from the ECO's ``BUFx4`` beside the tile pin
to the pool's gates (81 fF of wire), ``pool_req_vc[3]`` from tile 7 and ``pool_req_vc[7]`` from
tile 2 about 480 and 340 um. Timing sees no edge on a net that a tie cell drives, so repair leaves
it, and the wire's own resistance gave the 1.89 ns. The ECO now puts repeaters of the same
``BUFx4`` every 100 um from the tile pin towards the loads (``ECO_TIED_SPACING``): 17 on the eight
pool-request nets, none on the credit bits, which reach the west port buffers within 100 um.

The clock slew at TT sat on four ``ring_clk`` pins. The tree builder had hung tile 0's second ring
reset stage (at y = 969.7 um) on a leaf whose buffer and other nine registers sit around
y = 1,074 to 1,106 um, 104 um of leaf wire away (99.1 ps at TT), while the first stage beside it has
a leaf of its own; the controller's reset stages 3 to 5 sat at the far end of another leaf (66 ps).
The ECO now puts a ``BUFx12`` at the centroid of each leaf's pins whose edge is over 65 ps at SS
(``ECO_CLOCK_SLEW``), here two buffers; hold repair follows.

The top's ECO again
-------------------

``make top-eco-timing`` on top-flow-17's routed database (``6_2_eco_names.odb``, the same start as
its second ECO), with the tile's new views and sign-off's parasitics of that database, 8 threads:

.. list-table::
   :header-rows: 1

   * - round
     - result
   * - 1: tied outputs, far clock pins, hold and setup repair
     - at the start setup +12.0 ps, hold -20.5 ps on 952 endpoints (the flow's SDC copy from
       before routing); 16 buffers beside the tied tile pins and 17 repeaters, 2 clock buffers
       (``gen_tile[0].u_ring_reset_pipe/stage[1]`` alone at 102.0 ps, the controller's reset
       stages 3 to 5 at 68.5 to 68.7 ps, SS), 958 hold buffers, no setup miss; 993 new cells,
       1,968 nets routed again, router markers 0 after 21 minutes of detailed routing
   * - its sign-off (run stopped after the timing checks)
     - ``egr_in_valid`` meets setup and hold at every corner; electrical passes (no pin over
       320 ps); clock pins at most 56.4 ps at TT (read with the run's parasitics). Setup
       -7.7 ps at SS on ``cb_vc[26]`` into ``u_credit_pool.return_hit[30]`` (7 hold buffers on
       the path), hold -5.1 ps at FF from the controller's reset stage 2 to stage 3, which the
       round's clock buffer now clocks later; the ECO had timed that buffer's net without
       parasitics
   * - 2: on round 1's result and its own sign-off parasitics, the flow's SDC sourced again,
       margins 2 ps hold and 3 ps setup
     - with the SDC copy from before routing, the ECO read the ``cb_vc[26]`` path at +4.9 ps:
       the port budgets count from the mean register arrival, which round 1's buffers moved.
       With the SDC sourced on the current tree: setup -9.2 ps, hold -5.1 ps at the start;
       5 hold buffers (hold +2.1 ps) and 2 Vt swaps (setup +6.7 ps); 5 new cells, 2 resized,
       22 nets routed again
   * - after round 2
     - router markers 140 after the first pass, then 19, 8, 0; GDS merged with the tile's new GDS

Round 1 of this database ran before ``ECO_SDC`` was set for the top; ``make top-eco-timing`` runs
it so still, and round 2 sources the SDC (``Makefile``). The stages that ran are those that
``make top-eco-timing`` runs now.

Sign-off
--------

The whole run (``signoff run signoff/llr_top.toml -j 12 --record``, 53 minutes, flat timing and
the scan shift beside it) on the database after round 2, with the tile of this record and an empty
pending list:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - verdict
     - **SIGNOFF PASS**, 29 checks passed; not applicable: frozen, antenna, rebuilt, faults,
       record
   * - slack
     - setup +7.8 ps at SS (``u_credit_pool.return_hit[34]``), +155.9 ps at TT, +199.8 ps at FF;
       hold +19.3 ps at SS, +11.9 ps at TT, +2.1 ps at FF; shift setup +4.52 ns
   * - electrical
     - no pin over the 320 ps slew limit
   * - clocks
     - clock-pin slew at most 56.4 ps at TT (``u_ring_ctrl.inner_out_valid``, against 60 ps);
       port skew 33.0 ps at SS against 47.1 ps (4,249 port registers), ``ring_clk`` 25.1 ps
   * - figures
     - power 248.37 mW under the virus (the top's own cells 47.78 mW), drop 0.87%, 56,610
       placed cells of the top, wire 635,143 um, 58,580 timed endpoints, no router marker

The tile's whole run (above) is on the same tile database and views.

The project's own checks on these databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``scripts/flat_timing.py``, both levels' sign-off parasitics)
     - pass: setup +7.78 ps at SS and hold +2.10 ps at FF, equal to hierarchical timing on the
       worst endpoints at every corner and mode; over the listed endpoints hierarchical timing
       reads no endpoint more than 1.72 ps better than flat timing (``egr_in_valid`` into tile
       4's first clock gate, setup at FF, 238 ps of slack), and the largest difference the
       other way is 5.59 ps (setup at FF on the same pin into another of its clock gates)
   * - scan shift (``make scan-shift``)
     - pass at both levels, 8 chains each (core chains 6,561 to 6,569 flip-flops, ring chain
       1,412)
   * - four-state reset (``make reset-sim``)
     - pass: 1,001 core and 236 ring cycles checked
   * - tile early derate, Vt share, utilization
     - pass: 0.857 against 0.95 x 0.9021; 0% SLVT (tile 25.3% LVT, top 13.7% LVT); tile 63.1%,
       top 12.8% of the core less the tiles
   * - drop sweep (``make drop-sweep``, top's own cells at 47.78 mW from this run, x 1.2)
     - pass: worst offset 2.030% VDD (top 1.729%, tile 0.301%, tile 0) and 1.791% VSS (tile 7),
       margin 0.970% against the model's 0.186% disagreement with OpenROAD's analysis; at the
       eight real positions at most 1.414% VDD and 1.276% VSS

CI (``.ci/run`` in an empty environment on a clean clone of ``6c23d2b``) passed in about 40
minutes beside the sign-off run.

Toggle rates on the final databases (``make toggle-rates``: each level's own cells at TT with
their clock trees and sign-off's TT parasitics; toggles a net a cycle over every net of the routed
netlist that the bench traced, reset included):

.. list-table::
   :header-rows: 1

   * - run
     - tile, toggles
     - tile, power
     - top's own cells, toggles
     - top's own cells, power
   * - power virus
     - 0.368
     - 25.07 mW
     - 0.544
     - 47.91 mW
   * - sustained workload
     - 0.226
     - 18.19 mW
     - 0.353
     - 31.62 mW

Hand-off
--------

``make handoff`` on these databases and sign-off runs wrote 106 files (614.4 MB, with a SHA-256
manifest) into ``build/handoff``: GDS, netlists, SPEF at three corners, SDC of both modes, timing
and port reports at every corner and mode, drop reports and maps, the tile's LEF and the top's,
and Liberty of both levels at each corner, each written in a session of its own without a
driving cell and with pin limits. The sessions that write the top's Liberty report 540
unannotated drivers against sign-off's SPEF; which nets those are was not read.

Release bars
------------

``signoff run --release`` on the same databases, with the tree at commit ``858798c``: ``llr_top``
SIGNOFF PASS, 30 checks passed (``-j 8``, about an hour); ``llr_tile`` SIGNOFF PASS, 28 checks
passed (``-j 3``). The tile's first release run, beside the top's, the hand-off and the toggle-rate
run, failed its coverage check when the kernel killed Verilator's build for memory (signal 9);
it was run again with only the top's release run beside it. Both runs' ``record`` checks find
their figures within 2% of ``runs/signoff.csv``.
