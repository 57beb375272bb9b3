Tile first pass
===============

The tile was taken from the placed database of tile-place-3 (commit e2f0820, the wide
clock-gated registers split into 64-bit slices behind 65 clock gates) through the clock tree,
routing and GDS. Its views were written for the three corners, and the sign-off command was run
on it whole.

Clock tree
----------

The tree was judged first in a scratch session on the placed database, before any repair.
With the clock wires estimated as M5 (``set_wire_rc -clock -layer M5``) and the tree builder's
own buffer choice, each 64-bit slice's gate drives a small tree of its own, and the builder
balanced these gated branches against the free flip-flops. The gated branches no longer arrive
late::

    core_clk slow: 5120 regs latency mean 241.4 min 234.2 max 248.3 ps
    core_clk fast: 5120 regs latency mean 144.6 min 137.8 max 152.2 ps

A buffer list of BUFx8 and BUFx12 under a BUFx24 root spread the same registers over 233 to
256 ps, and a sink cluster size of 32 saved only 82 buffers, so the stock tree was kept: 768
BUFx24 buffers, the worst clock-pin slew 55 ps at the slow corner and 48 ps at the typical one
on the routed tile.

With the SDC read again after the tree, setup missed by 142 ps, all of it on paths from
``scan_en`` to the SE pins under the flow's own 375 ps input delay. The flow SDC now bounds
``scan_en`` by the shift mode's 4 ns, since it is constant in both sign-off modes and changes
only between shift and capture. The only other setup misses were ``egr_in_valid`` to four clock
gates of egress stage 1 (-12 ps), which timing repair fixed.

Hold
----

The first clock-tree stage with a hold margin of 15 ps stopped as the old one had::

    [INFO RSZ-0046] Found 4084 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5181 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst misses are at the slow corner, on port inputs and scan-in hops. Their input delay
counts from the clock of the register nearest the mean, taken early (5% less), while the
capturing register's clock is taken late (5% more), so about 10% of a 240 ps latency adds to
the hold time and uncertainty::

      0.00  220.04 v input external delay
     21.06  242.42 v scan_in_buffer_3/Y (BUFx2_ASAP7_75t_L)
      1.31  268.05 ^ egress.stage1_register.slice[8].stored[59]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.00  276.05   clock uncertainty
      9.69  285.75   library hold time
            -43.28   slack (VIOLATED)

About 1,100 port bits need 40 to 60 ps each, and a BUFx2 gives 15 to 20 ps at the slow corner.
The platform bars the HB delay cells with every other ``*xp*`` cell, so the post-tree hook now
frees them for its repair. One HB4 replaces three or four BUFx2. With a margin of 8 ps the
repair took 2,294 HB4 cells (tile-close-1). Its routed hold at the fast corner was +4.2 ps on
a scan hop, less than flat timing at the top is expected to take from a tile, so tile-close-2
was run with a margin of 12 ps.

Routing and views
-----------------

Both passes routed the same way. In tile-close-2, global routing had no overflow, with M2 at
47%, M3 37%, M4 37%, M5 13% and M6 4% of capacity, and setup at +20.9 ps after its repair,
which added 91 hold buffers. The detailed router went from 6,655 violations to none in five
iterations (tile-close-1: 6,695 to none in seven). The GDS has fill in every row and keeps its
taps. The LEF abstract and the slow, typical and fast Liberty views were each written in a
session of their own from an SDC with clocks only, so no port carries a driving cell and no
arc a derate, both of which the top adds itself. Clock to ``xbar_data[0]`` at the smallest
load is 332.5 ps slow, 243.6 ps typical and 193.7 ps fast. The picture
``images/llr_tile_routed.png`` (M4 blue, M5 red, M6 green) is drawn from the GDS by
``flow/llr_tile/routed_picture.py``.

Sign-off
--------

The whole run (both modes, three corners) passed 27 checks on tile-close-2 and failed only
``record``, because ``runs/signoff.csv`` has no row for the tile yet. With that row in
``signoff/pending``, the same run ends::

    SIGNOFF OPEN llr_tile (not signed off): 27 passed; open: record; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults

The worst paths and figures::

    slack setup/func/SS: 0.042637 ns (at least 0), egr_in_valid to egress.stage1_register.slice[7].gate.gate/ENA
    slack hold/func/FF: 0.009307 ns (at least 0), data_pipe.stage1_register.slice[4].stored[4]$_DFF_P_/QN
        to data_pipe.stage2_register.slice[4].stored[4]$_DFF_P_/D
    clocks port_skew/func/FF/core_clk: 0.011069 ns (at most 0.047059), [...] 0 of 2281 port registers over
    clocks slew/func/TT: 21.439 ps (at most 60), seq_check.seq_equal$_DFF_P_/CLK; 0 of 5265 pins over
    ir drop/VSS: 0.74 % (at most 1.25), 5.18 mV at clkbuf_3_7_0_egress.stage1_register.slice[4].gate.gated_clock
    power total: 25.13 mW on the run test=virus, mode func, corner TT

Over every pin of the clock nets, buffers and gates included, the worst slew on the routed
tile is 54.6 ps at the slow corner and 47.4 ps at the typical one, at the input of one leaf
buffer.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - tile-cts-1
     - tile-cts-2
     - tile-close-1
     - tile-close-2
   * - hold margin
     - 10 ps
     - 15 ps
     - 8 ps
     - 12 ps
   * - hold endpoints after the tree
     - 3,946
     - 4,084
     - 2,345
     - 3,001
   * - hold cells after the tree
     - 5,396 BUFx2, stopped
     - 5,181 BUFx2, stopped
     - 2,294 HB4
     - 2,796 HB4
   * - register clock latency, SS
     - gated branches 50 to 100 ps late
     - 234 to 248 ps (placed)
     - 227 to 242 ps
     - 226 to 240 ps
   * - setup slack, SS
     - -31.7 ps (``scan_en``)
     - --
     - +31.3 ps
     - +42.6 ps
   * - hold slack, FF
     - --
     - --
     - +4.2 ps
     - +9.3 ps
   * - router violations
     - --
     - --
     - 0
     - 0
   * - cell area, routed
     - --
     - --
     - 4,316 um2
     - 4,366 um2
   * - static drop, VDD and VSS
     - --
     - --
     - 0.62% and 0.74%
     - 0.62% and 0.74%
   * - sign-off
     - --
     - --
     - 27 passed, ``record`` failed
     - 27 passed, ``record`` failed

What is open
------------

The placed database predates two settings of this pass. The flow SDC's bound on ``scan_en``
changes only the repair of that net, and the M5 estimate for clock wires touches only clock
nets, which are ideal before the tree. A rebuild from synthesis (``make tile``) has not been
run since. The views have not been read at the top, and flat timing across both levels has not
been run, so the +9.3 ps of hold inside the tile is not yet checked against the top's own
clocking. The drc check read 36 of the tile's 84 windows of 10 um. The rtl check left 242 of
17,043 compare points (CRC terms) to random cycles, and equiv and rtl compare with ``scan_en``
at 0 only. The scan chains were not flushed in simulation in this pass. The drop is measured from the tile's
M6 pins, so the top's share from the bumps to those pins is not in these figures.

tile-clean-1
------------

tile-close-2 had been routed from a placement made before two settings of its flow. ``make
tile`` was therefore run into an empty work folder from the committed scripts, at 8 threads.
It routed with no router violation, and a whole sign-off run on it gives SIGNOFF PASS (27 checks
passed; frozen, macros, antenna, rebuilt, levels and faults not applicable). That database
replaced tile-close-2's in ``build/flow`` and its figures are in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - tile-close-2
     - tile-clean-1
   * - setup, SS
     - +42.6 ps
     - +19.5 ps
   * - hold, FF
     - +9.3 ps
     - +9.3 ps
   * - cell area
     - 4,365.9 um2
     - 4,343.0 um2
   * - power, virus
     - 25.13 mW
     - 25.07 mW
   * - drop, worst rail
     - 0.74%
     - 0.61%
   * - port skew
     - 11 ps
     - 10 ps
   * - utilization, final
     - --
     - 63.1%

The die stays 54.27 by 135.54 um (7,355.8 um2), the area goal at RTL freeze. The placed
utilization is 53.7%.
