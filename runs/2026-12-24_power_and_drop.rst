Power and drop against the bump array
=====================================

A tile cell's drop is the top's drop from the bumps to the tile's M6 power pins plus the tile's
own drop from those pins to the cell. The tile's own part comes from its sign-off run
(``build/signoff/llr_tile``), which holds the M6 pins at the supply and reads 25.07 mW under the
power virus with a worst drop of 0.61% (VDD 0.608%, VSS 0.591%). The top's part was computed by
``scripts/drop_sweep.py`` on the top's clock-tree database of today's flow (die 66.26 by
1,120.77 um, tiles 54.27 by 135.54 um at x = 3.456 um, grid from ``flow/llr_top/pdn.tcl``), for
every tile at each position of the bump array. Everything is at 1.2 times the virus load.

The eight real tile positions pass, at 2.67% on VDD and 2.45% on VSS. The sweep fails. The
block is 66 um wide, so at some positions of the array only one column of bumps lands on its
M9 straps, and the tiles at the north and south ends of the column then reach 8.9%.

Method
------

The top's part is a resistor network built from the database (``scripts/drop_sweep_grid.tcl``):
every M7, M8 and M9 strap of the rail, the tiles' M6 pins from the abstract, and each V6, V7 and
V8 array at its crossing with its own cut count (6, 147 and 196 cuts). Straps are resistors
between their nodes at the sheet resistance over the width (M6 0.380, M7 0.401 ohm per square)
and cuts at 8.2, 8.2 and 6.3 ohm each. The platform gives M8 and M9 no resistance, so they take
M7's 0.401 ohm per square, as the sign-off drop analysis does. Each bump is fed as
``flow/llr_top/bumps.tcl`` feeds it: at points 2 um apart along every M9 strap of its rail under
its 20 um pad. At the sign-off array these are exactly the 373 VDD and 496 VSS points of the
flow's ``llr_top_bumps.toml``. The network has about 8,000 nodes and 10,000 resistors a rail. It
is solved by preconditioned conjugate gradients, which agreed with a direct solve to 5e-13 V.

Each tile draws the current of its sign-off run at the 260 M5-M6 vias of each rail (35.8 mA,
times 1.2), and all eight tiles are loaded at once. The top's own cells have no measured power
yet, so the channels and the spine are loaded at the tile's power density (52.5 mW over
15,414 um2, times 1.2), shared among the V6 vias on the top's own M6 straps by the length of
strap that each serves. The estimate below (13 mW before the clock tree) suggests this is
pessimistic.

A cell's total is its own drop from the tile's run, times 1.2, plus the top's drop interpolated
to the cell from the M5-M6 vias of the two nearest M6 straps. The approximations are these:

* the tile's own drop is taken with its M6 pins at one voltage, and the top's part is added by
  superposition, with linear interpolation standing in for the tile grid's exact weights;
* every tile carries the same current map, from the activity of the tile that sign-off ran;
* the top's own cells are loaded at the tile's density, since their power is not yet measured;
* the bumps and package are ideal sources, and the mesh stops at the die's edge;
* the array moves over 100 um in x and 50 um in y in 5 um steps (200 positions), since a 50 um
  move in x swaps the rails, whose M9 straps lie 5 um apart.

As a cross-check, OpenROAD's ``analyze_power_grid`` was run on the top's floorplan database of
the same flow (die 64.53 um wide, ``scripts/drop_sweep_check.tcl``), with the eight tiles as
blocks at 30.16 mW each, the top's cells idle and the sign-off array's feed points as sources.
It reads a worst drop of 2.10% on VDD and 1.73% on VSS. The network, with the same database and
load, reads 1.97% and 1.66% at the tiles' M5-M6 vias.
The tool spreads a block's current in its own way, so the two are not the same measurement, and
the 0.13% between them is taken as the model's uncertainty. That run also showed tap cells
beside each tile (``gen_tile[k].u_tile_N`` at x = 57.68 um) on M1 rail pieces that no via
reaches, which stops the solver (PSM-0069) until they are removed.

Results
-------

At the sign-off array the worst cell of each tile is (offsets are a VDD bump's position against
the tile's origin; "top" and "tile" are the two parts at that cell)::

    tile        offset rail  total %   top %  tile % pins max % vias max %
       0    4.7,  29.3  VDD    2.526   1.796   0.730      1.893      2.105
       1   54.7,  18.8  VDD    2.554   1.824   0.730      1.738      2.006
       2    4.7,   8.4  VDD    2.596   1.921   0.675      1.884      2.177
       3    4.7,  48.0  VDD    2.668   1.939   0.730      1.853      2.061
       4   54.7,  37.6  VDD    2.573   1.898   0.675      1.805      2.120
       5    4.7,  27.2  VDD    2.488   1.937   0.550      1.886      2.096
       6   54.7,  16.8  VDD    2.592   1.862   0.730      1.758      1.991
       7    4.7,   6.4  VDD    2.612   1.937   0.675      2.060      2.261
       0    4.7,  29.3  VSS    2.334   1.633   0.700      1.600      1.810
       1   54.7,  18.8  VSS    2.285   1.646   0.639      1.656      1.787
       2    4.7,   8.4  VSS    2.385   1.675   0.709      1.532      1.688
       3    4.7,  48.0  VSS    2.322   1.717   0.605      1.602      1.725
       4   54.7,  37.6  VSS    2.391   1.752   0.639      1.622      1.781
       5    4.7,  27.2  VSS    2.336   1.635   0.700      1.506      1.666
       6   54.7,  16.8  VSS    2.236   1.597   0.639      1.641      1.772
       7    4.7,   6.4  VSS    2.449   1.740   0.709      1.579      1.747

"pins max" is the top's worst drop where its via stacks land on a tile's pins, and "vias max"
its worst at the tile's M5-M6 vias, which adds the M6 straps between the stacks. The tile's
sign-off does not see that part, because it holds each M6 pin at one voltage over its whole
length. The top's part alone (1.7 to 2.3%) is over its first share of 1.5%, and the tile's
(0.55 to 0.73%) well under its own.

Over the sweep, the worst cell of each group is:

.. list-table::
   :header-rows: 1

   * - array position
     - tiles
     - VDD (top + tile) %
     - VSS (top + tile) %
   * - sign-off array
     - 0 to 7
     - 2.67 (1.94 + 0.73)
     - 2.45 (1.74 + 0.71)
   * - sign-off x, any y
     - 1 to 6
     - 2.68 (1.95 + 0.73)
     - 2.47 (1.76 + 0.71)
   * - sign-off x, any y
     - 0 and 7
     - 3.55 (2.96 + 0.58)
     - 3.58 (3.27 + 0.31)
   * - two columns on the die
     - 1 to 6
     - 2.72 (1.99 + 0.73)
     - 2.66 (2.02 + 0.64)
   * - two columns on the die
     - 0 and 7
     - 4.30 (3.72 + 0.58)
     - 4.30 (3.71 + 0.58)
   * - one column on the die
     - 1 to 6
     - 4.07 (3.34 + 0.73)
     - 3.68 (3.04 + 0.64)
   * - any (worst offset)
     - 7 (VDD), 0 (VSS)
     - 8.93 (8.35 + 0.58)
     - 8.10 (7.52 + 0.58)

The worst offset is tile 7 with a VDD bump at (64.7, 41.4) um from its origin, where the array
has moved 60 um east and 35 um north of the sign-off array and only one VDD column lands. Inside
the column the drop hardly depends on the offset in y (2.24 to 2.68% for tiles 1 to 6 at the
sign-off x). It depends on how many bump columns land, and at the die's ends on how
far the last bump row of each rail sits from the edge. The script ends::

    FAIL  VDD worst total drop 8.930% (limit 3%)
    FAIL  VSS worst total drop 8.097% (limit 3%)

Hot-spot maps
-------------

The pictures of this section were drawn over again for the grid of top-flow-9 (see
``2026-12-24_top_route.rst``, "Drop"), which replaced the grid measured here; the text below
describes the first maps.

``images/llr_tile_drop_worst_offset.png`` shows the total drop over tile 7 at the worst offset
(VDD left, VSS right) and ``images/llr_tile_drop_positions.png`` every tile at the sign-off array
(VDD above, VSS below, tile 0 on the left). Both run from 0 (dark blue) to the 3% limit (red),
and red marks any cell at or over it.

.. image:: images/llr_tile_drop_worst_offset.png

.. image:: images/llr_tile_drop_positions.png

At the sign-off array every tile's worst cell lies within 2 um of its east edge, among the
crossbar output and egress stage 1 registers, where the tile's own drop is highest. The top's
part moves it along that edge with the bumps. At the worst offset all of tile 7's VDD is over
the limit except around the one bump over it.

Toggle rates
------------

``scripts/toggle_rates.py`` runs the top's testbench (Verilator, seed 1) with SAIF output, once
on the RTL and once with every tile as its routed netlist, whose cells are modelled from their
Liberty functions. A toggle is one transition, so a clock makes two a cycle. The RTL rates are
averages over every net bit (113,708 in ``gen_tile[0].u_tile``, 947,819 in the top with its
tiles) and over every register bit of the synthesized netlists (5,265 in the tile, 47,322 in
the top), per core cycle over the whole run, reset included. The netlist rate is over the
routed tile's 28,045 traced nets. The tile's power is ``report_power`` at TT on the routed tile
with the flow's SPEF and each net's activity from the netlist run. On the virus it reads
24.97 mW, against 25.07 mW from sign-off. The top's own cells were taken on its placed database
(``3_place.odb``) with estimated wires and no clock tree, from the RTL run's register and port
activity, so that figure leaves out the clock tree and is a lower bound.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles
     - tile, per net
     - tile, per register bit
     - tile netlist, per net
     - top, per net
     - top, per register bit
     - tile power (mW)
     - top's own cells (mW)
   * - ``+test=virus``
     - 13,440
     - 0.324
     - 0.373
     - 0.367
     - 0.323
     - 0.358
     - 24.97
     - 12.95
   * - ``+test=workload``
     - 22,506
     - 0.199
     - 0.208
     - 0.225
     - 0.199
     - 0.201
     - 18.07
     - 8.65

The virus raises the tile's toggle rate by about 60% over the sustained workload and its power
by 38%, since the clock tree's 9.5 mW does not change with the data. With eight tiles the block
draws about 213 mW under the virus and 153 mW under the workload, before the top's clock tree.

Checks
------

``drop_sweep.py`` was seen to fail on bad input as well as on the sweep: at the sign-off array
alone (``--positions-only``) it passes at 2.668%, with ``--resistance-scale 1.5`` it fails at
4.002%, with ``--limit-pct 2.5`` it fails at 2.668%, and with a missing tile run it stops with
``drop_sweep: FAIL .../VDD.current.csv is missing``.

Not checked: the drop on the top's routed database (not yet built), the top's own cells at
their real power, current density in the via stacks, and the package's own resistance. The
interpolation weights were not compared with a combined solve of the tile's grid under the top's
mesh. The tile's power at the workload was not compared with a sign-off run, which holds only the
virus. ``toggle_rates.py`` was not seen to fail on bad input, beyond stopping on a missing
netlist or a bench that does not pass.
