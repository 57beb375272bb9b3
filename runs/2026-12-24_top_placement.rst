Top placement
=============

top-place-1 is the first placement of ``llr_top`` with the tile's abstract (LEF and Liberty
views written from the tile's routed database). The die is 65.8 by 1,151.6 um: a west channel of
port buffers, the column of eight tiles with tile 0 at the north, and the spine along the east
edge. Synthesis gives 15,697 cells, of which 15,689 are the top's own logic and 8 the tiles.
Design area after repair is 67,023 um2 (88% of the core, tiles included).

After timing repair the slack at SS is far from the -47 ps goal::

    resizer report_wns
    wns max -429.20
    tns max -9946.45

The worst path is a scan hop, which the flow times because its SDC leaves ``scan_en`` free::

    gen_tile[7].u_tile/scan_out[0] (llr_tile)                196.95
    wire26613/Y ... wire26601/Y (13 BUFx12_ASAP7_75t_R)     1289.19
    gen_retime[0].u_retime.u_data_register.slice[7].stored[61]/SI   -429.20 slack

The chain leaves tile 7 at the south end of the column and enters the top's own flip-flops at
the retiming register of port 0, at the north end, 1,100 um away. The top's own flip-flops must
be stitched from the south end upward, or the chain must return to the north along the spine in
short hops. An earlier placement also showed the credit pool's round-robin grant into the loan
counters missing by about 150 ps over the long spine. Both are open, and the rest of the path
list has not been read to the end.

top-place-2
-----------

The next placement kept each reset pipeline as a module of its own (flat synthesis had merged
all 27 into one register driving the whole column, -357 ps), held the credit pool's 651 state
flip-flops in the middle of the spine through global placement (its grant loop had spread over
the whole spine, -485 ps), and ran a setup repair before detailed placement. The tile's views
were written one corner a session, with the arcs of its unbuilt clock tree stripped. Results at
SS after detailed placement, with estimated parasitics and ideal clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-2
   * - worst setup, functional paths
     - -42.9 ps (14 endpoints, TNS -271 ps), at ``u_credit_pool.gen_vc[2].room[5]``
   * - worst setup with the scan hops
     - -310 ps (seven hops, -1,462 ps together)
   * - worst hold, FF
     - +12.5 ps
   * - placed instances, taps aside
     - 37,145, of which 18,645 port buffers
   * - die
     - 65.826 by 1,151.550 um: west channel 3.5 um, tile column 55.7 um, spine 6.6 um,
       channels between tiles 4.0 to 4.2 um
   * - utilization
     - spine 56.3%, west channel 38.4%, channels between tiles 17.6%

The functional paths are inside the -47 ps goal. The scan hops remain: ``flow/common``'s
stitching must start each top chain at the band nearest where it leaves tile 7. The measured top
side of each tile port suggests wider tile budgets on ``egr_in_`` (535 ps), ``egr_out_``
(430 ps) and ``tx_`` (480 ps), and 755 ps on ``pool_req_`` unless each tile's requests are
registered toward the spine. None of these was changed yet. A picture of the middle of the
column is ``images/llr_top_placed_middle.png``.

top-place-3
-----------

A first run with the new scan stitching (top-flow-1) placed at -106.6 ps after detailed
placement. Its worst path, the credit pool's return register, passed through an inverter in the
west channel::

    u_credit_pool.returned_vc[19]/QN ... _16075_/Y (INVx2, x = 1.9 um) ... repaid[3]/D   -106.64 slack

Global placement had spread 1,190 cells of spine logic into the west channel and 1,361 into the
gaps between tiles. Neither can reach the spine except along a gap, since M8 carries only power
and nothing else horizontal crosses a tile. A trial with the west channel blocked as well put the
west ports' buffers into the spine and reached -1,219 ps after repair, so it was stopped.

top-place-3 blocks only the seven gaps between tiles through global placement
(``flow/llr_top/column_blockages.tcl``) and sizes the spine for 30% growth of its cells
(``SPINE_GROWTH``), so that global placement no longer has to spill logic to meet its density:

.. list-table::
   :header-rows: 1

   * - figure
     - top-flow-1
     - top-place-3
   * - die
     - 64.530 by 1,120.770 um
     - 66.258 by 1,120.770 um
   * - spine width
     - 6.804 um
     - 8.532 um
   * - global placement utilization
     - 63%
     - 35%
   * - cells in the west channel other than port buffers
     - 1,190
     - 267
   * - worst setup after detailed placement
     - -106.6 ps
     - -52.3 ps (TNS -340 ps), at ``u_credit_pool.gen_vc[4].gen_port[1].loans[3]``

The scan hops no longer appear among the worst paths: each core chain of the top now starts
within 18 um of the south edge and its longest hop is 112 um. The placed picture of top-place-3
is ``images/llr_top_placed.png`` (north to the left; cells by kind, density of the top's own cells
in 2 um bins, and the global router's usage). The usage panel reads over 100% over the tiles:
their abstract blocks M1 to M6, and the picture's own global route is run with
``-allow_congestion`` and without the flow's layer settings, so over the tiles it shows demand
that the flow's router has to place on M7 or in the gaps. The flow's own global route of the
same placement is recorded in ``2026-12-24_top_clock_tree.rst``.
