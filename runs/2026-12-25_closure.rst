Closure on the 100 um die
=========================

The first full pass (top-flow-13) left the top with misses in five classes: the drop at some
bump offsets, flat timing against hierarchical timing, setup and hold at the tile ports, port
skew and clock slew, and routing and DRC markers from the tile's abstract. This record follows
each to its cause, and the runs that fixed it.

Outline
-------

``floorplan.tcl`` now derives the die's width from the bump array and the spine's least width
from the credit pool's nets::

    Top floorplan: 1527 nets leave the credit pool, 64.2 vertical tracks a micron on M3, M5, M7: spine at least 26.244 um
    Top floorplan: west channel 8.640 um, tile 54.270 x 135.540 um, channel 2.700 um, spine 37.098 um
    Top floorplan: die 100.008 x 1108.620 um

The die is two bump periods wide. The 16 um over the first pass went first to the west channel,
up to its limit on the 1.728 um tile grid, and the rest to the spine, since the east crossing
(``egr_in_``) was the one short of setup.

.. list-table:: Outline
   :header-rows: 1

   * - figure
     - top-flow-13
     - top-flow-15 and later
   * - die
     - 83.97 x 1,108.62 um
     - 100.008 x 1,108.62 um
   * - west channel, spine
     - 3.46 um, 26.24 um
     - 8.64 um, 37.10 um
   * - global-route overflow
     - 0
     - 0 (top-flow-15)

Tile port budgets
-----------------

``scripts/port_budgets.tcl`` reads, on the placed top at the slow corner with ideal clocks,
the latest arrival at each tile input pin and the output delay that the top leaves at each tile
output pin (``make port-budgets``). On top-flow-15's placement:

.. list-table:: Crossings at the tile pins (ps)
   :header-rows: 1

   * - group
     - top-flow-13 (narrow die)
     - top-flow-15 (100 um die)
     - tile budget before
     - tile budget now
   * - ``fec_`` in
     - 410.9
     - 414.2
     - 415
     - 425
   * - ``egr_in_`` in
     - 526.7
     - 532.2
     - 510
     - 545
   * - ``pool_grant_``, ``pool_ret_`` in
     - 588.9
     - 605.0
     - 495
     - 615
   * - ``egr_out_`` out
     - 428.8
     - 432.1
     - 415
     - 445
   * - ``tx_`` out
     - 478.6
     - 481.6
     - 465
     - 495
   * - ``xbar_`` out
     - 223.2
     - 211.2
     - 540
     - 540
   * - ``pool_req_`` out
     - 727.9
     - 761.6
     - 495
     - 775

The narrow die already needed more than the tile's ``egr_in_`` budget, which is where the
0.77 ps miss came from. The tile's routed layout (tile-clean-2) meets the new budgets without a
new layout: its whole sign-off run at them passes (SIGNOFF PASS, 28 checks), worst setup +2.81 ps
at SS from ``egr_in_valid`` to the stage 1 clock-gate enables, hold +9.3 ps at FF.

Drop at every bump offset
-------------------------

``scripts/drop_sweep.py`` now needs the top's own virus power (no density estimate), checks
that every offset reaches every tile, and compares its network model with OpenROAD's own analysis
at the sign-off array and at each rail's worst offset. Its margin must be at least that
disagreement. Drop is in % of 0.7 V at 1.2 times the virus load, top and tile parts summed.

.. list-table:: Drop sweep (model)
   :header-rows: 1

   * - figure
     - narrow die, top-flow-13 final
     - 100 um die, top-flow-15 placed
     - 100 um die with M7 pairs over the tiles, top-flow-16 at global route
   * - top's own load
     - 34.6 mW (sign-off)
     - 34.6 mW and 7.9 mW estimated for the added wire
     - same
   * - worst VDD
     - 3.53% at shift (25, 10), tile 0
     - 2.62% at shift (40, 10), tile 0
     - 2.23% at shift (40, 10), tile 0 (top 1.93%, tile 0.30%)
   * - worst VSS
     - 2.22%
     - 2.05%
     - 1.95% at shift (40, 35), tile 7 (top 1.63%, tile 0.33%)
   * - real positions, VDD and VSS
     - 1.55%, 1.49%
     - 1.98%, 1.45%
     - 1.48%, 1.32%
   * - model against OpenROAD
     - 0.21%
     - 0.35%
     - 0.34%
   * - VDD margin
     - fails
     - 0.38%
     - 0.77%

The 4.64% of the first pass had loaded the top's cells at the tile's power density; with their
measured power the narrow die still misses (3.53%). The widened die meets 3% at every offset but
with a margin only 0.03% over the model's disagreement, so the top's grid gained an M7 pair
halfway between the existing pairs over the tile column (``pdn.tcl``). The top's wires use about
1% of M7's tracks over the tiles. Tiles 0 and 7 at the die's ends are the worst (2.23% and
2.17% VDD against at most 1.59% for tiles 1 to 6), where the end bump rows take ten positions
against each edge over the sweep.

The maps are ``images/llr_tile_drop_before_after.png`` (worst offset, narrow die above and
100 um die below, VDD left and VSS right, 0 to 3% of 0.7 V), ``images/llr_tile_drop_worst_offset.png``
and ``images/llr_tile_drop_positions.png`` (the eight real positions), from the top-flow-16 column
above. The tile's own drop is largest over the CRC fold and along the east edge under the egress
bus (0.73% at most), and at the worst offsets the top's is largest at the die's north and south
ends. No strap, via or clock buffer was moved in the tile for its hot spots in this pass; the
M7 pairs are the only change to either grid.

Clock tree
----------

Port skew failed at 90.8 ps against 47.1 ps because the tree builder grows each tap and each
clock gate's branch on its own. In top-flow-13 at SS, the retiming stage's five ungated control
registers of each port and the four-register slices behind ``slice[8]``'s clock gate sat 91 to
102 ps before the data registers behind the 64-register gates::

    gen_retime[1].u_retime.out_drop          590.7 ps
    gen_retime[1].u_retime.u_data_register   574.4 / 684.4 / 689.1 ps (min / mean / max)

``clock_match.tcl`` now buffers, after the tree, each leaf branch that lies more than 15 ps
before the mean of the registers, one buffer a round. On top-flow-13's tree it took 76 buffers in
six rounds and left none early; on top-flow-15 80 buffers in five.

The tile clock taps judged a trunk buffer's output, not the tile's pin, so the wire to the pin
(up to 43 ps, with a 130 ps edge) was left out: 13 of the 16 tile clock pins were late against
their target, which is why hold into the tiles failed at FF. ``tile_clock_taps.tcl`` now drives
each tile clock pin with a ``BUFx12`` beside it, judges the pin, and then trims with ``BUFx4``
stages while the pin stays early enough at both corners. On top-flow-13's tree the tiles then sit
2 to 23 ps early at SS with edges of 20 to 29 ps. The tile's views are written for a 25 ps edge.

Flat and hierarchical timing
----------------------------

``scripts/flat_timing.py`` now times each corner and mode a second time hierarchically and
prints, for the worst flat endpoints, both slacks and their difference. On top-flow-13:

.. list-table:: Flat against hierarchical, top-flow-13 (ps)
   :header-rows: 1

   * - mode, corner, check
     - flat
     - hierarchical
     - cause of the difference
   * - func SS setup, ``credits.grant_vc[2]`` in tile 6
     - -204.29
     - +181.77
     - 1.2 ns edge on a 350 um pool grant net, unrepaired since the view had no pin limit
   * - func FF hold, ``fec_`` inputs of tile 4
     - -21.32
     - -6.09
     - the view was written for an ideal clock edge, the pin saw 130 ps (+14.2 ps), and flat
       timing derates the tile's own paths (+7.5 ps)
   * - func FF setup, ``egr_in_valid`` gates
     - --
     - --
     - about -13 ps, mostly the input reference, which flat timing draws from every register

With a trial view written for a 130 ps edge, the ten worst hold endpoints agreed within 1.1 ps.
The derate on the tile's own paths is the part that a view can't carry; the top's timing ECO takes
a hold margin of 15 ps for it.

Abstract
--------

The eight end-of-line markers between ``egr_in_data[54]`` and ``[55]`` came from the abstract
cutting ``egr_in_data[54]``'s M6 wire at the band's inner edge, 45 nm past its via landing, which
is less than M6's 50 nm end-of-line width: the router then read the piece's long sides as line
ends, 32 nm from ``[55]``'s cut corner. Pin shapes that run on into the interior now keep the
layer's end-of-line width past the band, under the interior's obstruction. The two M4.S.2
markers in tile 1's west band were a top wire 24 nm from a minimum-area patch of
``egr_out_data[130]``: the abstract had read wires without their patches (39,858 in the tile, 532
in the band). Patches are now decoded and go through the same band handling. On top-flow-13's
routing, the router's own check with the new abstract no longer shows the eight markers, and now
does show the patch conflict, with about ten more of the same kind that the old abstract hid.
Global route on the new abstract is unchanged (0 overflow, the same blockages).

Runs
----

top-flow-15 (``build/flow_l``) placed and routed globally the 100 um die on the first-pass
abstract, to measure the budgets and try the clock changes: no global-route overflow, setup
-33.2 ps after the tree at the flow's estimate (``egr_in_valid`` into tile 1), 3,178 hold
buffers. It was not routed in detail.

top-flow-16 (``build/flow_m``) is the 100 um die with the M7 pairs, the new abstract and views
(pin limits, 25 ps clock edge), matched clock branches (73 buffers) and driven tile clock pins.
After the tree its setup was -36.1 ps at the flow's estimate on ``egr_in_valid`` into tiles 1 and
6, and 7,358 hold buffers were placed (the first hold miss was -76.8 ps on the pool's return
registers). The tile clock search left four tiles' ``core_clk`` pins 13 to 25 ps late at the fast
corner against their target: each driver's wire loads the trunk, so the choice for one tile moves
the others, and three settling rounds did not converge. Global route had no overflow.

Its first detailed route stalled at 1,577 violations after 15 passes, 1,569 of them within
0.3 um of the east edge::

    violation type: Metal Spacing
        srcs: net:VSS net:xbar_data[3154]
        bbox = (99.7050, 159.5860) - (99.7200, 159.5870) on Layer M3

The core's M5 pairs repeat every 2.16 um from the west edge, so on the 100.008 um die the last
VSS strap landed at x = 99.60 to 99.72 um, and its M2 to M5 via stacks stood beside the east pins.
``pdn_edges.tcl`` now removes strap pieces and vias below M6 within 1 um of the east edge after
the grid is built (13,838 shapes), and the route was started again from the global route with the
same script applied to it.


The second detailed route converged like top-flow-13's (9,073 violations after the first pass,
2,170 after the second, 7 from the twentieth on). The seven left are end-of-line keep-outs on M6
at x = 61.91 um, the band's inner edge of seven tiles, between ``egr_in_data[54]`` and ``[55]``:
lengthening the cut piece past the band had cleared them on top-flow-13's routing, but not in a
new route. The names ECO found nothing to do (0 port nets renamed, 0 supply pins unconnected),
since the flow's scripts no longer cause either.

Sign-off of top-flow-16
-----------------------

The whole run (``signoff run signoff/llr_top.toml -j 10 --record``) was made on the routed
database before its timing ECO. The ECO was started beside it on sign-off's parasitics and
grew to 20.5 GB, and the kernel then killed the run's routing-rules step (13.4 GB); the ECO was
stopped and the routing check was run again alone (``--only routing``). Nothing of the ECO
reached the database.

.. list-table:: Whole sign-off run, top-flow-16 (before the timing ECO)
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, placement, design, crossings, equiv, grid, parasitics, bench,
       corners, LVS, RTL, power, IR, coverage, gate simulation, mutants
     - pass
   * - DRC
     - no marker in the 245 windows drawn (the pending row for the two M4.S.2 markers is
       removed)
   * - slack
     - setup -111.22 ps at SS on 41 endpoints; hold -15.8 ps at FF on 329, -4.6 ps at TT on 10
   * - electrical
     - 49 pins over 320 ps at SS, 38 at TT and FF
   * - macros
     - 2,406 tile pins differ from the LEF given
   * - routing
     - rules step killed in the whole run (memory); run alone (``--only routing``), the
       seven M6 end-of-line keep-outs at x = 61.91 um and nothing else
   * - clocks
     - port skew 35.0 ps at SS against 47.1 ps (passes); clock slew 106.6 ps at TT against
       60 ps on 21 of the pool's clock pins
   * - exceptions, levels, record
     - pass; failed only because their pending rows held nothing, and the rows are removed
   * - verdict
     - SIGNOFF FAIL, 21 checks passed; IR 0.87%, power 238.3 mW, mutants 96.7% and 85%

The worst setup path starts at ``u_pool_reset_pipe/stage[1]``, which ``clock_match.tcl`` had put
behind ``clock_match_47`` (its leaf branch was early), so it launches 55 ps late, into the pool's
synchronous-reset fanout through ``BUFx2`` and ``BUFx3`` buffers with 134
to 186 ps edges::

    0.7028 ^ u_pool_reset_pipe/stage[1]$_DFF_P_/CLK
    1.2120 ^ place22405/Y (BUFx2_ASAP7_75t_L)
    1.6167 v u_credit_pool.gen_vc[3].room[6]$_SDFF_PN0_/D        -0.111 slack

Matching a leaf branch ignores what its registers launch; the reset pipe's fanout was already
the top's longest path. The hold misses are the retiming stage's scan hops at FF, which the
ECO's hold repair on sign-off's parasitics is meant to take.

The macro check compares the LEF given with the tile master in the top's database: the pin
shapes that the abstract lengthened past its band by the end-of-line width reached into the
interior obstruction, and the database kept them clipped at the band. The reach is removed from
``abstract.py``; its patches stay.

Flat against hierarchical, top-flow-16
--------------------------------------

.. list-table:: Flat and hierarchical timing (ps), worst endpoints
   :header-rows: 1

   * - mode, corner, check
     - flat
     - hierarchical
     - difference
   * - func SS setup, pool registers
     - -111.22
     - -111.22
     - 0.00 on the ten worst
   * - func SS setup, ``scan_out[6]``
     - -67.71
     - -30.61
     - -37.10
   * - func SS hold, retiming registers fed by ``xbar_``
     - -12.65
     - +9.32
     - -22.0
   * - func FF hold
     - -24.03
     - -15.81
     - -8.2

The tile pins' limits did their work: the 350 um grant net is buffered, and the pool's setup
paths read the same flat and hierarchical. The hold on the tiles' ``xbar_`` outputs is 22 ps
worse flat: flat timing derates each tile's own clock path, which the views can't carry, and
takes its port reference from every register, tiles included (558.6 ps early at SS against
587.7 ps hierarchically). The paths that start at a port (``scan_out[6]``) differ by that
reference as well. Agreement within a few picoseconds is therefore reached on the register
paths into the pool but not on the tiles' outputs.

Drop on the routed top
----------------------

``make drop-sweep`` on top-flow-16's routed database, with the top's own cells at the 37.74 mW
of its sign-off power run (the virus run, 9% over the narrow die's 34.62 mW):

.. list-table:: Drop at 1.2 times the virus load, top-flow-16
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - worst offset, total (top + tile)
     - 1.98% (1.68 + 0.30), tile 0, shift (40, 10)
     - 1.76% (1.18 + 0.58), tile 0, shift (90, 15)
   * - eight real positions, worst
     - 1.40%
     - 1.26%
   * - model against OpenROAD
     - 0.13%
     - 0.13%
   * - margin to 3%
     - 1.02%
     - 1.25%
