Hot spots of the release's drop maps: probes on the release databases
======================================================================

The drop maps of release 1.0 (``2026-12-26_release.rst``) left two kinds of local hot spot: in the
tile, the clock-tree cells of the egress stages' clock gates (20 of the 50 worst VDD terminals,
15 on VSS), and at the top, the squares around the credit pool in the spine (VSS up to 0.572% in
the square at (60, 560) um). This record reads their cause and measures each fix on the release
run's own databases with the same power per cell, before the fixes went into the flow (commit
``3633483``, the candidate for release 1.1). The numbers below are probes: the cells were moved or
the grid rebuilt on a copy of the routed database without routing it again, and the drop was
solved with sign-off's own drop scripts (the ``ir`` check's ``VDD.tcl`` and ``VSS.tcl`` of the
release run, with only the database's path changed), so they show the grid and the placement, not
a signed-off layout. Whether timing, routing and every other check still pass is for the
candidate's own ``make signoff``.

The tile: clock cells between the M5 pairs
------------------------------------------

Cause. The rows' M1 and M2 rails are 18 nm wide and reach the grid only where an M5 strap pair
crosses them, every 5.4 um. The release's worst tile terminals lay at about x = 33.2, 48.0 to 49.5
and 52.3 um, close to halfway between the pairs centred at 29.84, 35.24, 46.04 and 51.44 um, and
half of them were clock-tree cells: the tree builder's 692 BUFx24 buffers, the 65 clock gates and
the 487 dummy loads, which switch twice a cycle whatever the data do.

Fix. ``flow/common/clock_snap.tcl`` moves every clock cell (a cell that drives a net of type
CLOCK, or, not being a register, has an input on one and no output net) so that its centre lies
on the centre of the nearest M5 pair, and detailed placement makes the rows legal again. The tile
flow runs it after the clock tree, ahead of the timing repair that follows the tree.

Probe on the release's routed tile, fillers taken out (1,244 cells moved, 1.32 um on average; the
legalization after it moved the tile's cells by 0.2 um on average, at most 3.9 um):

.. list-table:: llr_tile drop, sign-off's scripts, virus power, % of 0.7 V
   :header-rows: 1

   * - figure
     - release 1.0
     - clock cells on the pairs
     - clock drivers alone on the pairs (dummy loads left)
   * - worst VDD
     - 0.436
     - 0.350
     - 0.413
   * - worst VSS
     - 0.482
     - 0.374
     - 0.428
   * - 99.9th percentile, VDD / VSS
     - 0.367 / 0.399
     - 0.320 / 0.343
     - 0.335 / 0.363
   * - clock-tree cells among the 50 worst terminals, VDD / VSS
     - 20 / 15
     - 0 / 2
     - --
   * - largest excess of a 10 um square's worst over its mean, VDD / VSS
     - 0.327 / 0.314
     - 0.195 / 0.213
     - --

After the fix the worst terminals are egress stage registers at about (49, 98) um, again
between two pairs: a dense register region, with no clock cell in it. Narrower M5 pairs were not
tried: the tile's north and south pins share the M5 strap plan.

The top: the credit pool
------------------------

Cause. The pool's registers, the retiming stage's slices and their clock leaves sit in the spine
at the die's middle height, at x = 64 to 70 um, west of the spine's centre. Over the tile column
a second set of M7 pairs lies halfway between the regular pairs (9.64 um apart), the last at
62.4 um; over the spine there was only the regular set, at 72.0, 81.7 and 91.3 um, so the pool
lay in a 9.6 um gap between M7 pairs, fed along the M6 pairs.

Fix. ``flow/llr_top/pdn.tcl`` lets the second set go on over the spine: two more pairs, at
67.2 and 76.8 um. The whole top routed 1.1% of M7's tracks in the release (global route).

Probe: the release's routed top with its grid taken up and built again by ``pdn.tcl`` (the same
script rebuilding the release's grid reproduces its drop to 0.001%), then with the spine's pairs:

.. list-table:: llr_top drop, sign-off's scripts, virus power, % of 0.7 V
   :header-rows: 1

   * - figure
     - release 1.0
     - M7 pairs over the spine
   * - worst of the top's own cells, VDD / VSS
     - 0.548 / 0.575
     - 0.461 / 0.468
   * - square at (60, 560) um, worst and mean, VSS
     - 0.572, 0.423
     - 0.468, 0.333
   * - median of the top's own cells, VDD / VSS
     - 0.194 / 0.178
     - 0.179 / 0.151
   * - worst terminal (the tiles' supply pins), VDD / VSS
     - 0.876 / 0.752
     - 0.877 / 0.753

The top's worst terminals stay the tiles' supply pins, which the grid over the tile column feeds;
the pool no longer leads among the top's own cells on VDD. The top's own M5 straps (2.16 um pitch,
cut around the tiles) do not form regular pairs, and its clock cells were not moved.

The top: clock-pin slew
-----------------------

Not a drop finding, but the release's thinnest margin: the clock-pin slew at TT read 59.943 ps
against 60 ps at ``gen_tile[7].u_ring_reset_pipe/stage[0]``. Its leaf buffer stands beside the
ring node at y = 211 um and also drives tile 7's ring reset pipe at y = 142 um: 9 sinks, 70 um of
wire. ``flow/llr_top/clock_reach.tcl`` takes every register clock pin more than 45 um from its
net's driver onto a BUFx4 of its own at the pins' centre, after the tree and before clock
matching. On the release's routed top it finds 10 such pins on 6 leaf nets (the ring reset pipe
pair among them); in the flow it runs on the tree as built.
