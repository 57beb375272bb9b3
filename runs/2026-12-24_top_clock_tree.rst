Top clock tree
==============

The top's clock sinks are the eight tiles' clock pins and about 5,000 of the top's own
registers and clock gates, spread over a spine 8.5 um wide and 1,120 um tall. The clock ports
enter at the east edge beside tile 4. All runs below start from the placement of top-place-3
and use the clock-wire estimate of M5 (19 ohm/um, ``flow/common/parasitics.tcl``) unless said
otherwise. Latencies and skews are from ``report_clock_skew`` with placement parasitics.

Stock tree
----------

top-flow-1 built the tree with the flow's stock settings and the platform's clock wire
(51 ohm/um). The builder put the tiles' pins on a macro tree and the registers on a second
tree, balanced the two with 166 delay buffers, and still clocked the top's registers between
855 and 1,723 ps at SS::

    -983.30 hold skew (core_clk, SS)      u_pool_reset_pipe/stage[1] to u_credit_pool.ret_valid[2]

Timing repair after the tree found 10,101 hold endpoints, inserted 1,264 buffers, and
detailed placement then failed (DPL-0036) because the hold buffers of the ``fec_`` inputs no
longer fitted in the west channel. Three probes of the stock builder with the M5 wire
estimate, ``-obstruction_aware -balance_levels``, and clusters of 20 within 40 um with a buffer
every 80 um, all left 450 to 510 ps of hold skew at SS (``build/scratch/probe_p*.log``).

Trunk
-----

``flow/llr_top/clock_trunk.tcl`` (the flow's PRE_CTS_TCL) builds for each clock a balanced
binary tree of ``BUFx24`` up the spine from the middle of the column to one tap beside each
tile, with a repeater at least every 60 um (39 buffers a clock), moves each sink to the tap of
the tile beside it, and hands the tap nets and the nets behind every clock gate to the tree
builder. ``flow/llr_top/tile_clock_taps.tcl``, after the tree, moves each tile's clock pin up
its trunk by the tile's insertion delay, read from the tile's Liberty view of each corner.

.. list-table::
   :header-rows: 1

   * - figure
     - stock, M5 estimate (probe p1)
     - trunk, tile pins on the taps
     - trunk, tile pins moved
   * - hold skew, core_clk, SS / FF
     - -476 / -306 ps
     - -249 / -159 ps
     - (pins moved)
   * - worst hold before repair
     - -393 ps
     - -393 ps (ring_clk stock)
     - -62.8 ps
   * - hold TNS before repair
     - -138.8 ns
     - -648.8 ns
     - -4.1 ns
   * - worst setup before repair
     - -100.5 ps
     - -135.6 ps
     - -119.1 ps

With the pins on the taps, the tiles' registers came a tile's insertion delay after the top's,
and every ``fec_`` input and scan hop into a tile missed hold. Moving the pins fixed that.

top-flow-4 is the flow with the trunk (the tile pins chosen at the slow corner). Timing repair
after the tree left setup at -106.9 ps (TNS -2.4 ns, 41 endpoints) at the credit pool's return
register ``u_credit_pool.returned_vc[1]``, and repaired hold at both corners with 5,087 buffers,
almost all on ``fec_`` inputs in the west channel. At the fast corner a tile's pin still came
53 ps after the wanted time, because the tile's tree is 1.48 times slower at SS than at FF and
the trunk 1.42 times::

    clock_trunk_core_clk_34/Y (BUFx24)        267 ps (FF)
    gen_tile[1].u_tile/core_clk               298 ps (FF)    wanted by 262 ps
    fec_data[731] -> gen_tile[1].u_tile/fec_data[219]  hold slack +10.0 ps after repair

top-flow-5 chose each pin at both corners and allowed 30 ps (FF) and 45 ps (SS) for the wire
from the trunk to the pin, which moved each pin one or two buffers further up. The tiles'
``xbar_`` outputs into the retiming registers then missed hold by up to 15 ps, and repair
stopped after 10,881 buffers (RSZ-0060). The flow keeps the choice of top-flow-4 (no wire
allowance, both corners), which places every pin on the same trunk net as top-flow-4 did.

Global route
------------

top-flow-4's global route had not converged after seven rounds of 30 extra iterations, in each
of which the router took the non-default rule off a few clock nets to relieve overflow. The
global router's usage in the placed picture (``2026-12-24_top_placement.rst``) put most of the
overflow at the tiles' edges and in the spine (157,670 gcell overflows: 96,000 in the tile
column, of which the horizontal ones lie where the tiles' 2,300 pins each meet the edge, and
61,000 in the spine). Routing, GDS and the top's whole sign-off run are therefore open. The
credit pool's setup miss of -106.9 ps is open as well: its returns and requests come from
ports and tiles up to 560 um from the pool in the middle of the spine, inside one cycle.
