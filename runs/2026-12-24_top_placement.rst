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
list has not been read to the end. The placed density and congestion maps of the top are not
drawn yet.
