Top floorplan for routing
=========================

top-flow-4 placed and built the clock tree of ``llr_top`` but its global route did not converge
(``2026-12-24_top_clock_tree.rst``). The runs below find the causes and change the floorplan,
the power grid and the credit pool until the top routes. All are at 8 threads, with the tile
views of run tile-clean-2 (the tile rebuilt by ``make tile`` in an empty folder on this machine:
SIGNOFF PASS, setup +19.5 ps at SS, hold +9.3 ps at FF, the same figures as tile-clean-1).
Congestion figures come from ``global_route -allow_congestion`` with no extra iterations and
the platform's layer adjustment of 0.25, run on the placed or clock-tree database; on a placed
database the unbuilt clock nets add to the vertical demand.

Tile pins against the top's straps
----------------------------------

The tile's abstract puts 1,212 pins on its west edge and 1,118 on its east edge, on M4 and M6,
one every 0.192 um, and leaves out only the heights of the tile's own M6 strap pairs (every
5.12 um). The top's M6 straps in the west channel and the spine were pairs every 4.32 um, so
about one M6 pin in seven met a top strap on its own track beside the tile and could not be
reached along M6. The top's M5 straps (every 2.16 um) also crossed the channels between tiles,
where the tiles' north and south pins on M5 meet.

From top-flow-6 on:

* the tile pitch is a multiple of the tile's M6 strap pitch and of the 0.192 um track grid
  (15.36 um), which gives 138.24 um and channels of 2.70 um between tiles
  (``flow/llr_top/floorplan.tcl``);
* the top's M6 pairs beside the tiles continue the tiles' own pairs at the same pitch, width,
  spacing, order and height (``flow/llr_top/pdn.tcl``: pitch 5.12 um, offset 0.938 um, ground
  first), so no tile pin faces a strap;
* the channels between tiles hold no rows (``MACRO_ROWS_HALO_Y`` 1.4 um) and the tiles' macro
  grid has a halo across them, so none of the top's core straps enters a channel;
* M8 and M9 are widened for the drop (below): M8 straps of 2 um in pairs every 6 um, M9 straps
  of 3 um in pairs every 8 um.

The credit pool
---------------

top-flow-6 (the floorplan above, the credit pool of ``4b45192``, the ``cb_`` pins moved from
beside each tile to the middle of the east edge, where the pool sits) placed at -48.85 ps
after detailed placement. The worst path ran from the pool's return register through an
eight-step chain of adds (the count of repayments) to ``repaid``. Its stage metrics took over
ten minutes after detailed placement, so it was stopped there, and the top's stages now skip
them (``SKIP_REPORT_METRICS``).

top-flow-7 counted the repayments with a balanced tree of adds and placed at -11.9 ps (TNS
-12.2 ps, two endpoints, both in the pool's loan counts). After the clock tree and repair it
stood at -35.4 ps at ``u_credit_pool.gen_vc[0].repaid[1]`` (107 endpoints), with 5,255 hold
buffers inserted, almost all on ``fec_`` and ``egr_in_`` inputs. Its global route again did not
converge. The congestion report put the overflow in the middle of the spine, where the pool
sits:

.. list-table::
   :header-rows: 1

   * - figure
     - top-flow-7, placed
     - top-flow-7, after the tree
   * - total overflow (gcell edges)
     - 167,978
     - 218,637
   * - M3 overflow
     - 123,409
     - 155,282
   * - worst vertical overflow of one edge
     - 99
     - 175

The spine's cells in the 100 um around the pool filled 80% of an 8.64 um spine (25 to 40%
elsewhere), the placer had spread pool logic into the west channel beside tiles 3 and 4 (57 to
66% there, 36% elsewhere), and the pool's nets then ran up to 250 um along the spine and across
the tiles, where no horizontal layer is free. The tile-edge overflow of the picture in
``2026-12-24_top_placement.rst`` is a smaller part.

top-flow-8 decodes each ``cb_`` return to its VC before the pool's input register, so that the
repayment and grant paths start from a register bit (the pool's behaviour is unchanged; the
bench passes all sixteen items), and doubles the spine's cells when the spine is sized
(``SPINE_GROWTH`` 2.0), which makes it 13.07 um wide:

.. list-table::
   :header-rows: 1

   * - figure
     - top-flow-7
     - top-flow-8
   * - die
     - 66.37 x 1,108.62 um
     - 70.79 x 1,108.62 um
   * - spine
     - 8.64 um
     - 13.07 um
   * - synthesized cells (own)
     - 15,805
     - 16,571
   * - pool bands of the spine, utilization after global placement
     - 79 to 82%
     - 62 to 65%
   * - cells in the west channel other than port buffers
     - (not counted)
     - 0
   * - worst setup after detailed placement (SS)
     - -11.9 ps
     - met (TNS 0)
   * - total overflow, placed
     - 167,978
     - 75,745 (M3 61,447)
   * - total overflow, after the tree
     - 218,637
     - 79,045 (M3 62,313)

After the tree, top-flow-8 stood at -2.6 ps (four endpoints, a tile's ``egr_in_valid`` input) with
2,801 hold buffers, but its overflow lay over 150 um of the spine around the pool, across the
spine's whole width, at about 35 tracks of demand on 27 (M3, M5 and M7 together) per gcell edge:
the pool's nets cross its middle about 800 times and the spine offered about 620 tracks. It was
stopped in its global route.

top-flow-9 sizes the spine for three times its cells (``SPINE_GROWTH`` 3.0), the rest as in
top-flow-8:

.. list-table::
   :header-rows: 1

   * - figure
     - top-flow-8
     - top-flow-9
   * - die
     - 70.79 x 1,108.62 um
     - 76.79 x 1,108.62 um
   * - spine
     - 13.07 um
     - 19.06 um
   * - worst setup after detailed placement (SS)
     - met
     - met (TNS 0)
   * - total overflow, placed
     - 75,745 (M3 61,447)
     - 13,635 (M3 10,438)
   * - worst setup after the tree and repair (SS)
     - -2.6 ps
     - -0.4 ps (one endpoint, ``gen_tile[7].u_tile/egr_in_valid``)
   * - hold buffers after the tree
     - 2,801
     - 3,487

Drop
----

``scripts/drop_sweep.py`` on the clock-tree database of top-flow-9 (die 76.79 x 1,108.62 um,
M8 and M9 as above, the tile's current map from its sign-off run of tile-clean-2), at 1.2 times
the power-virus load:

.. list-table::
   :header-rows: 1

   * - load of the top's own cells
     - eight real positions, worst (VDD / VSS)
     - worst offset (VDD / VSS)
   * - the tile's power density over the channels and the spine (89.6 mW; the script's default)
     - 1.88 / 2.04%
     - 4.95 / 4.53% (FAIL)
   * - 12.95 mW, the top's own power at the virus load measured on top-place-3
       (``2026-12-24_power_and_drop.rst``)
     - 1.87%
     - 3.69 / 3.41% (FAIL)

With the first grid (M8 and M9 straps of 1.6 um every 10 um) the worst offset read 8.93% and
8.10%. At the eight real positions the top's part is now 1.04 to 1.36% with the pessimistic
load, inside its first share of 1.5%. The sweep still fails wherever only one column of a
rail's bumps lands on the die: a rail's bumps in one column stand 100 um apart, the die's edge
cuts off the next one, and the current for up to 95 um of column runs along M9. With the
column's load at about 0.45 mA a micron and the M9 straps of one rail about 29 um wide at
0.4 ohm a square, that run alone costs about 28 mV (4.0%) at the default load, so more metal in
the same layers cannot bring it to 3%. The maps in
``images/llr_tile_drop_worst_offset.png`` and ``images/llr_tile_drop_positions.png`` are from
the default load (``make drop-sweep``).

Global route of top-flow-9
--------------------------

The stock global route stage did not end: after each 30 rounds it took the non-default rule off
one more clock net and routed again, as in top-flow-4, and its overflow stayed between 15,000
and 27,000 (reports of every fifth round). About half of it lies in gcells over the tiles with
no capacity: each tile pin sits 0.25 um inside the tile, which the abstract blocks on M1 to M6,
so every connection to a tile pin counts one overflow that no round can remove. The stage now:

* takes the non-default rules off the 208 clock nets that the tree builder gave them
  (``flow/llr_top/pre_global_route.tcl``);
* keeps the overflow after 15 rounds, in the first route and in the stage's incremental routes,
  whose calls do not take the flow's arguments (the first attempt stopped there with GRT-0116);
* skips the repair at global route (its incremental route ran over 16 minutes) and the antenna
  repair (the kit has no antenna rules; after it the stage's parasitics estimate found no
  routes, EST-0005).

The route then ended in 5 minutes with 17,329 overflows: 10,082 in gcells over the tiles, 6,988
in the spine around the pool (M3 10,159, M5 2,512, M2 2,750), and none in the west channel.
Timing was not repaired at this stage; after the tree it stood at -0.4 ps. The top's chains,
written from the clock-tree database, pass ``scripts/scan_shift.py`` (712 or 713 of the top's
own flip-flops in each ``core_clk`` chain, 252 in the ``ring_clk`` chain), and no cell is SLVT
(18.6% LVT, 81.4% RVT of 40,795 cells, taps and fill aside).

Detailed route of top-flow-9
----------------------------

The detailed router's first pass over the top (8 threads, 12 minutes) left 84,422 violations,
most of them end-of-line keep-outs (M4 9,274, M6 8,377, M5 6,344, M7 5,769), shorts (M6 5,757,
M3 5,132, M4 4,658) and cut spacing on V3 to V6. Where they lie has not been read yet: the
tiles' edge pins on M4 and M6, 0.192 um apart, and the pool's part of the spine are the places
that the global route marked. The run was still in its optimization passes when this was
recorded, so the top has no routed database, GDS or sign-off run from it here. Its first
optimization passes, about 11 minutes each, left 43,761, 33,639, 22,057 and 18,984 violations
(after the fourth: shorts on M6 2,050, M3 1,667, M4 941; end-of-line keep-outs on M4 2,512 and
M5 2,210). At that rate the route would need many more passes; the cause of the violations has
to be found from their positions before the next run, not waited out.

Where the violations of top-flow-9 lay
--------------------------------------

The detailed route of top-flow-9 was run again from its global route for two passes with a
report after each (8 threads, 13 minutes a pass). Of the violations in the report after the
second pass, sorted by where each one's centre lies:

.. list-table::
   :header-rows: 1

   * - region
     - violations
     - layers
   * - inside a tile, over 1 um from its edge
     - 15,766 (65%)
     - M6 4,401, M5 3,519, M4 2,945, M7 1,678, V6 1,486
   * - within 1 um of a tile's edge
     - 3,957 (16%)
     - M4 2,329, M3 981, M2 580
   * - spine
     - 4,658 (19%)
     - M3 1,462, M4 944, V3 683, M2 611
   * - west channel and channels between tiles
     - 10
     -

The top had routed its own wires across the tiles on M4 to M6 and shorted them to the tiles'
blockages: the global router's guides ran through the tiles, since every tile pin already
counted as overflow, and the detailed router follows its guides. The tile's abstract, as
OpenROAD writes it with ``-bloat_occupied_layers``, blocks each used layer over the whole tile,
pins included, so the gcell of each tile pin has no capacity.

top-flow-10: the tile's abstract open along its edges
-----------------------------------------------------

``flow/llr_tile/abstract.py`` rewrites the abstract from the routed tile: M1 to M6 stay blocked
inside, and a band of 1.0 um along each edge holds the tile's real shapes. In the band the
tile has only its pins' own wires (11,694 shapes of 2,406 pin nets, joined to their pins) and
their vias (3,094 cuts, kept as blockages); its cells start 1.08 um in and its straps end there.
top-flow-10 is top-flow-9 with that abstract and with the pins that face no tile pin (the
``cb_`` returns and the ring and scan pins of the spine) moved onto their layers' tracks, where
top-flow-9's router found no track through 153 of them (DRT-0421, DRT-0422).

.. list-table::
   :header-rows: 1

   * - figure
     - top-flow-9
     - top-flow-10
   * - global route, time
     - 96 minutes
     - 4 minutes 39 seconds
   * - global route, overflow
     - 17,329
     - 10,689 (M3 5,866, M5 2,116, M2 1,339)
   * - detailed route, violations after the first pass
     - 84,422
     - 43,427
   * - detailed route, violations in the report after the second pass
     - 24,391
     - 17,105, of which 16,618 between y = 500 and 600 um
   * - worst setup after the tree and repair (SS)
     - -0.4 ps
     - -1.3 ps (``gen_tile[7].u_tile/egr_in_valid``)

All of top-flow-10's overflow lay between y = 530 and 575 um: in the spine, where vertical
demand stood up to 16% over the tracks in every gcell across its width, and over tiles 3 and 4
beside it, where the router had sent the rest. Elsewhere the column, the channels and the band
at the tiles' edges had none. Its detailed route was stopped after the first pass.

top-flow-11 widened the spine (``SPINE_GROWTH`` 3.4: 21.44 um, die 79.16 x 1,108.62 um) and
packed the pool's flops at 30% of their rows instead of 50%. Its global route kept 1,185
overflows (M3 540, M5 428, M7 162), again only between y = 530 and 575 um. There the spine's
cells filled 64% of the area (7,277 cells, 956 um2 in 70 um of spine), at the placer's target
density of 0.62, while the spine's average is about 20%; after the tree it stood at -5.1 ps
(``gen_tile[5].u_tile/egr_in_valid``) with 4,823 hold buffers.

top-flow-12 lowered the placer's target density from 0.62 to 0.45 to spread the pool's logic.
The spine around the pool still held 54% (5,932 cells, 812 um2 in the same 70 um), and the
global route kept 2,385 overflows (M3 1,322, M5 741), again all between y = 530 and 575 um and
evenly across the spine's width. Counting the nets of top-flow-12 whose pins lie on both sides
of the die's middle (y = 554.3 um) and which reach the spine gives 880, nearly all of them the
pool's own (608 with only synthesized names, 124 between the VC state registers, the rest
between the VC state, the free counts and the decoded returns), against about 1,000 vertical
tracks (M3, M5 and M7, power straps aside) across a 21.4 um spine. The pool is cut across its
middle by that many nets however it is spread along the spine, so only a wider spine adds
tracks there. The detailed route of top-flow-11, run on meanwhile (8 threads), left 13,836
violations after its first pass, 3,761 after its second and 3,427 after its third, 3,221 of
them between y = 500 and 600 um.

top-flow-11's detailed route went on to 495 violations after its fourth pass, 108 after its
fifth and 29 after its twelfth (2 minutes a pass by then). Of those 29, 22 were shorts of the
top's own wires that its guides had sent across tiles 3 and 4 beside the pool (the global
route's overflow), and 7, one a tile, were end-of-line keep-outs between two of the tile's pins
on neighbouring M6 tracks (``egr_in_data[54]`` and ``[55]``), whose wires the abstract cuts at
the band's inner edge, so that both seem to end there side by side. The tile does not end them
there. It was stopped after the twelfth pass.

top-flow-13 sizes the spine for 4.2 times its cells (26.24 um, die 83.97 x 1,108.62 um) with the
placer's target back at 0.62. Its global route has **no overflow** (M2 to M7 at 25%, 22%, 26%,
7%, 5% and 4% of their tracks). After the tree it stands at -21.5 ps (TNS -125.6 ps), on eight
endpoints only, each tile's ``egr_in_valid``; the next worst endpoint has +3.2 ps. The input's
external delay is counted from the mean clock arrival of the top's registers (700 ps at SS
here, 684 ps in top-flow-11), and each tile's clock pin is tapped from the trunk at the last
buffer early enough for the tile's flip-flops to be clocked no later than the top's registers
beside it, so the tile's flip-flops can be up to one trunk stage (about 35 ps) earlier than
that reference. The input's own path in the top is its port, its buffer and the 26 um across
the spine (41 ps).

top-flow-14 kept each tile pin's wires whole in the abstract instead of cutting them at the
band's edge. The global router then put some pins' positions on those wires inside the tile,
and its route kept 9,902 overflows, all over the tiles (M4 3,615, M6 2,513). It was stopped at
global route, and the abstract cuts the wires at the band's edge again.

Detailed route, ECO and GDS of top-flow-13
------------------------------------------

The detailed route of top-flow-13 (8 threads, 56 minutes, 26.5 GB at its peak) went from
10,435 violations after its first pass to 2,040, 1,517, 87, 32 and 27, to 10 after its ninth
and 8 after its eighteenth, and ended at 8 after its 64 passes: one in each tile, the
end-of-line keep-out between ``egr_in_data[54]`` and ``[55]`` that the abstract's cut makes
(above). The tile's layout has both wires running on, so the GDS does not have them. The routed
top has 493,140 um of wire and 390,914 vias; the design area with the eight tiles is
64,231 um2 (69% of the core), of which the top's own cells take 5,385 um2. The fill stage, the
final report and the GDS merge with the tile's layout took 6 minutes.

The first sign-off run on it failed ``structure``, ``equiv``, ``power`` and ``ir`` on eight
combinational loops through the tiles: the eight constant ``tx_credit_vc`` outputs (bit 3 of
each port's VC), whose buffers ``flow/llr_top/post_global_place.tcl`` had added by moving the
port onto a new net, so that the written netlist gave the tile's side the port's name. It also
found 156 supply pins on no net, those of the clock trunks' buffers, which are marked
dont-touch, so ``global_connect`` passes them by. That run was stopped. The scripted stage
``flow/llr_top/eco_names.tcl`` (``make top-eco``) puts each port's name back on its own net and
ties those pins, with no change to the layout, and the two scripts now do both when they add the
cells. ``gen_tile[*].u_tile/pool_req_vc[3]``, tied low in the tile like ``tx_credit_vc[3]``,
now has its constant stated in the top's SDC, and the top's configuration lists the ring node's
crossings and the reset synchronizers as the tile's does.

The picture ``images/llr_top_routed_pool.png`` shows the top's own wires between y = 480 and
630 um from the GDS (``flow/llr_top/routed_picture.py``; M2 grey, M3 ochre, M4 blue, M5 red,
M6 green, M7 violet; cells and via arrays as outlines): tiles 3 and 4 with the channel between
them and their M7 straps, and the spine beside them, where the pool's wires take most of M7.

First whole sign-off run of the top (top-flow-13)
-------------------------------------------------

``signoff run signoff/llr_top.toml -j 8`` on top-flow-13 after ``eco_names.tcl`` (both modes,
three corners, 75 minutes, most of it in the clock and constraint audits and in DRC on 200 of
the die's 999 windows) ended **SIGNOFF FAIL**, 21 checks passed. Its figures: 39,333 placed
cells of the top's own with 4,846 um2 of cell area (the tiles' cells are not counted), 69.0%
utilization with the tiles, 493,140 um of wire, 235.2 mW with each tile at its own run's
25.07 mW, IR drop 0.88% at the sign-off bump array, lines 100% and branches 98.9%, mutants
96.7% and 75.0% of control mutants, setup -0.77 ps and hold -6.2 ps.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, structure, design, equiv, rtl, macros, parasitics, corners,
       lvs, bench, power, coverage, ir, gatesim, mutants, constrained, sdc, goals
     - pass (``goals`` and ``lock`` among the 21)
   * - slack
     - setup -0.77 ps at SS on ``egr_in_valid[3]`` into tile 3, one endpoint; hold -6.2 ps at
       FF in both modes, ``cb_`` and ``fec_`` inputs, 210 endpoints, -0.818 ns in all
   * - electrical
     - 13 pins over the 320 ps slew limit at SS (worst 421 ps, ``place22405/A``), 3 at TT
       and FF
   * - clocks
     - port skew 90.8 ps at SS against 47.1 ps (30 of 4,248 port registers), 68.9 ps at TT,
       56.2 ps at FF; clock slew 68.9 ps at TT against 60 ps on one pin
   * - routing
     - the eight false end-of-line keep-outs of the abstract (above)
   * - drc
     - two M4.S.2 markers at (3.63, 863.68) and (3.65, 863.68) um, 0.17 um inside tile 1's
       west edge, in the top's own cell; not read yet
   * - crossings
     - 222 crossings unlisted; the configuration now lists them, and ``--only crossings``
       passes (8 items)
   * - exceptions
     - four of 17 exceptions had no reason of their own; each now has a comment line; not
       run again
   * - levels
     - the tile's report predated a change to ``rtl/llr_credit_pool.sv``, a top-only file;
       the tile's whole run was then made again on the same GDS: SIGNOFF PASS, 28 checks
   * - record
     - no row for ``llr_top`` in ``signoff.csv``; no ``--record`` run was made

Scan shift (``make scan-shift``) passes on the final netlists of both levels: every top chain
gives its pattern back after exactly its length (6,561 to 6,569 flip-flops through the tiles
on ``core_clk``, 1,412 on ``ring_clk``). The drop sweep on this grid (``make drop-sweep``, 83.97
um die, the script's load of the top's own cells, 116.7 mW): 4.64% on VDD at the worst offset,
at the two x shifts (25 and 75 um) where only one VDD bump column lands on the die, and at most
2.70% elsewhere and on VSS; the eight real positions are at 1.70% at most.

Flat timing (``scripts/flat_timing.py``, both levels' final netlists and sign-off parasitics)
fails: func setup -204.29 ps at SS, from ``u_credit_pool.grant_vc[26]`` into tile 6, where the
top's net of about 350 um from an ``INVx3`` reaches the tile's pin at 1.22 ns of slew (401 ps
of wire), which the tile's Liberty view, with no slew limit on its pins, hides from the top's
own run; and hold -21.32 ps at FF (TNS -25,384 ps) on ``fec_`` inputs into the tiles' word
registers, where a tile flip-flop is clocked at 488 ps against the inputs' reference of 409 ps.
Why the tile's tree is that late there has not been read. The flow's SDC now sets the
library's 320 ps slew limit on the design, so that long nets into tiles are buffered.

``flow/llr_top/eco_timing.tcl`` then ran once on top-flow-13 with the sign-off parasitics
(8 threads, 37 minutes): 52 buffers for 39 nets over the slew limit, 704 hold buffers at a
margin of 8 ps, and no setup repair of the six ``egr_in_valid`` endpoints that it read at
-9.5 ps; 1,891 nets were routed again, and its detailed route ended with the same 8 false
violations. It has no sign-off run yet, so it is not part of ``make top``, and the top's
databases in ``build/flow`` are those before it.
