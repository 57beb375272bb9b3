Integration notes
=================

Kitimat-LLR is placed eight times in the switch, each copy between the crossbar on its east side
and the transmit blocks of its eight ports on its west side. Ports, registers and the reset
contract are in *Interface*. Sizes, budgets and targets are in *Kitimat-LLR specification*.

Placement
---------

The block is a tall rectangle with its tile column along the west side and its spine along the
east edge. Tile 0 is at the north. Port ``p``'s west and east pins face tile ``p``, so each
port's transmit block and crossbar connection should sit level with that tile. The ``cb_`` pins
of all eight ports sit together in the middle of the east edge, beside the credit pool.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``fec_``, ``egr_out_``, ``tx_``
   * - east
     - ``xbar_``, ``egr_in_``, ``cb_``, ``core_clk``, ``ring_clk``, ``core_rst_n``,
       ``ring_rst_n``, ``scan_en``
   * - north
     - ``ring_in_``, ``scan_in``
   * - south
     - ``ring_out_``, ``scan_out``

The outline is 100.008 um by 1,108.62 um: a west channel of 8.64 um, the tile column 54.27 um wide
with 2.70 um between tiles, and a spine of 37.10 um. The width is two periods of the bump array,
so that every offset of the array lands the same pad area of each rail on the block (see Power).
The block routes signals on M1 to M7 and owns a power mesh on M8 and M9 over its whole area, so
no chip wiring crosses it. Each port has its own buffer at the pin, and the
budgets at the pins assume a ``BUFx4`` driver and a 5 fF load.

There is no backpressure. The crossbar must take a word from each port in each cycle, the
transmit block must take each ``tx_`` pulse, and the central buffer must free the words of a
flit that ends with ``xbar_drop``, or that a new first word cuts short, without returning a
credit. The egress bus passes the block in two cycles and the ``tx_`` outputs add no register at
the top.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - provided by the chip
   * - ``core_clk``
     - 1.0625 GHz (941.176 ps) in functional mode, 100 MHz in scan shift
   * - ``ring_clk``
     - 250 MHz, asynchronous to ``core_clk``, 100 MHz in scan shift
   * - ``core_rst_n``
     - active low, asynchronous, held low for at least 80 ns
   * - ``ring_rst_n``
     - active low, asynchronous, held low for at least 80 ns

The two resets may be asserted alone or together, in any order, and the block synchronizes
both. The mean clock arrival at the block's registers, from the clock pins, is 625 ps for
``core_clk`` and 544 ps for ``ring_clk`` at SS, 488 and 426 ps at TT, and 408 and 359 ps at FF
(sign-off of the layout of commit ``d0b2e84``, run of 2026-12-28).

A core reset is a link reset. After it the tile expects sequence number 0 and reports an
acknowledgment of 4095, so the link partner must restart its sequence as well. Words that arrive
before the reset has passed the block's synchronizer and pipeline are not taken: words are
taken from the 7th ``core_clk`` edge after ``core_rst_n`` rises, or the 8th where the
synchronizer's first stage resolves late. Both clocks must run while either reset is low. The
central buffer must be cleared by the block's core reset and return no credit on ``cb_`` for a
flit that it took before it. A ring reset alone leaves traffic running and
drops any ring access in progress without a response.

Management ring
---------------

The block is one station of the switch's management ring. A request whose ``node[7:4]`` is not
0 is forwarded with that field lowered by one. With ``node[7:4]`` at 0, ``node[3:0]`` selects
tile 0 to 7 or the pool registers (8), and units 9 to 15 answer at once with status 2.
Responses and other stations' requests pass one ``ring_clk`` cycle late and unchanged. The
station sends its own response in the first cycle in which it has nothing else to forward.

The manager keeps one access outstanding for each block. A request that arrives while one is
being served is answered with status 3, and an access to a tile whose core side is in reset
with status 1. A ring reset drops an access without a response, so the manager needs a time-out
on each access. The bench counts each access's latency, from the cycle in which the request
enters ``ring_in`` to the one in which its response leaves ``ring_out``, and prints it at the end
of every run. In its twelve RTL runs (``+test=`` workload to framing, seed 1, ``core_clk`` at
1.0625 GHz and ``ring_clk`` at 250 MHz; 2026-12-27, the commit that added the count), every
access to units 0 to 8 answered with status 0 or 2 took 18 ``ring_clk`` cycles (72 ns), one
answered with status 1 took 12 to 18, and units 9 to 15 and a busy answer (status 3) took one
cycle. A response also waits one cycle for each packet that the station forwards ahead of it: an
access met by 30 passing packets took 33 cycles. The bench's clocks keep a fixed ratio of 4.25,
so the two synchronizers of the handshake were seen at four phases only; at other phases the
count may differ by a cycle (not simulated), and the gate-level latency was not counted. Every register, with its address,
fields, access, reset value and the rule when an access and a counter update meet, is in *Ring
register map*.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - use
   * - ``scan_en``
     - east
     - 1 in shift, which also holds all clock gates open
   * - ``scan_in[7:0]``
     - north
     - chain inputs
   * - ``scan_out[7:0]``
     - south
     - chain outputs

The block is full scan with eight chains. Chains 0 to 6 hold ``core_clk`` flip-flops and chain 7
``ring_clk`` flip-flops. Each chain runs from the north edge through tile 0 to tile 7 and the top's
flip-flops to the south edge. The kit's scan flip-flop has only an inverted output, so a chain's
polarity follows from its stitched netlist. Each ``core_clk`` chain holds 731 or 732
flip-flops in each tile and 712 or 713 of the top's own, about 6,565 in all, which takes 66 us to
shift at 100 MHz. Chain 7 holds 145 ``ring_clk`` flip-flops in each tile and 252 of the top's,
1,412 in all. The order is tile 0 to tile 7, then the top's own flip-flops. Shift runs with
``scan_en`` at 1 on both clocks at 100 MHz; capture uses the functional clocks.

``scan_en`` changes only between the last shift edge and the first capture edge, and back
between the last capture edge and the first shift edge, and every SE pin of the block's scan
flip-flops and clock gates must have settled in between. No sign-off mode times it, since each
holds it constant. Both levels' flows bound it instead: an input delay of 375 ps against
``core_clk`` and 4 ns from the pin, through the tiles' views at the top. On the final layouts
(the layout of commit ``d0b2e84``, run of 2026-12-28; slow corner, sign-off's parasitics,
``scripts/scan_enable_settle.py``) a change at the east-edge pin reaches the last of the block's
47,954 SE pins after 1.88 ns (the top read flat, tiles included: tile 0's, the farthest), the
top's own 5,314 after at most 1.44 ns, and inside a tile the last of its 5,330 at most 1.05 ns
after its own ``scan_en`` pin. With the kit's SE setup at SS (at most 122 ps for the scan
flip-flops and 155 ps for the clock gates) and no credit for the clock's insertion delay, the
block's settling time is 2.1 ns: the tester must hold ``scan_en`` at its new value at the pin
at least 2.1 ns before the next capture or shift edge at the clock pins. The check fails a
layout whose latest arrival exceeds the flows' bound of 3.625 ns (4 ns less the 375 ps input
delay).

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/`` from the final databases and their
sign-off runs, and refuses any input that changed after the sign-off run that judged it. Every
file is listed with its size and checksum in ``MANIFEST.txt``.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - note
   * - GDS
     - top with the tiles merged, tile
     - layout for chip assembly
   * - LEF
     - top, tile
     - the top's abstract blocks every layer that it uses over the whole die; the tile's blocks
       M1 to M6 inside and shows its real shapes, patches included, in a 1.0 um band along each
       edge (``flow/llr_tile/abstract.py``)
   * - Liberty
     - top, tile
     - one file for each corner (SS, TT, FF), each written in a session of its own from an SDC
       without a driving cell, with ``max_transition`` (320 ps) on every input and
       ``max_capacitance`` on every output from the cell that drives it; the tile's views are
       written for a 25 ps clock edge, which the top's tile clock drivers give. A view holds one
       table for each clock-to-output arc, from the block's longest path; the tile's shortest
       paths are 0.897 to 0.966 of it, so hold against a tile's outputs takes an early data
       derate on the instance (the top's SDCs set 0.84). The tile's views used by the top's
       flow carry the tile's own derates on their setup and hold constraints, timed for a
       20 ps data edge; the Liberty files of ``make handoff`` are written by
       ``write_timing_model`` alone and carry neither
   * - netlists
     - top, tile
     - Verilog, with scan stitched
   * - SPEF
     - top, tile
     - one for each corner; the kit has one RC corner, so the three are the same
   * - SDC
     - top, tile
     - one file for each mode (``func``, ``shift``) and corner (SS, TT, FF), written by ``make
       handoff`` from the constraints as its port-timing session holds them on the final layout
       with sign-off's parasitics (``write_sdc``, then ``scripts/handoff.py sdc``); each reads in
       any SDC timer without the repository or the sign-off installation. Port delays count from
       the clock's edge at the block's clock port (below). ``make handoff`` reads each file in
       plain OpenSTA with the hand-off's netlist and SPEF alone and fails unless every port's
       setup and hold slack is within 0.05 ps of its slack under the repository's SDC
   * - reports
     - top, tile
     - setup and hold at every corner and mode, port slack, flat timing, static drop and the
       drop maps
   * - register map
     - top
     - *Ring register map*, generated from the RTL

The port budgets (*Specification*, "Port budgets at the top", and the tile's table beside it)
count from the mean clock arrival at the block's registers: the repository's SDCs take as
reference the register whose clock arrival lies nearest that mean at every corner
(``at_mean_arrival`` of the sign-off installation, which runs only in OpenSTA on the block's own
database). In the hand-off SDCs that register's late clock arrival is added to each ``-max``
input delay and taken from each ``-max`` output delay, and its early arrival likewise for
``-min``, so each delay there counts from the ideal clock edge at the port. The header of each
file names the register and gives its late and early arrival and the mean over all registers
at that corner. In the port slack tables (``reports/ports``) a clock's own port reads
``clock``.

Power
-----

The package provides a VDD and VSS bump array at 50 um pitch in x and y over the whole block,
the two rails alternating as a checkerboard, with each bump landing on the block's M9 straps
under a 20 um square. The block's M8 and M9 mesh spreads the current to the tiles. The drop is
checked at the worst offset of the array against a tile, found in steps of at most 5 um over
one period, so the array may sit at any offset to the block as long as its pitch and
checkerboard are kept. At 1.2 times the power-virus load a tile cell drops at most 2.02% on VDD
and 1.73% on VSS at the worst offset, and 1.20% and 1.00% at the array position of the sign-off
run, against 3% (the layout of commit ``d0b2e84``, run of 2026-12-28, whose top's own cells draw
45.37 mW under the virus with their hold buffers). The tile's own drop (0.33% VDD, 0.35% VSS at
the virus run's power) is spread over the core: its clock cells stand on the centres of the M5
strap pairs, which cleared release 1.0's hot spot at the egress stages' clock gates, and its M5
straps are centred on the core, which cleared the earlier one along its east edge (run records
of both releases).

.. list-table:: Power at TT
   :header-rows: 1

   * - run
     - each tile
     - top's own cells
     - block
   * - power virus (``+test=virus``)
     - 25.34 mW
     - 45.37 mW
     - 248.12 mW
   * - sustained workload (``+test=workload``)
     - 18.39 mW
     - 29.66 mW
     - 176.8 mW (eight tiles and the top's own cells)

The virus figures are sign-off's on the layout of commit ``d0b2e84`` (run of 2026-12-28). The
workload figures come from ``make toggle-rates`` in the same run, each level's own cells with
their clock trees at TT with sign-off's TT parasitics (its virus figures: 25.34 mW and 45.51 mW):
toggles a net a cycle, counted over every net of the routed netlist that the bench traced, reset
included, are 0.369 (virus) and 0.227 (workload) in the tile and 0.537 and 0.337 in the top's
own logic.

Not checked
-----------

Glitch power has not been measured, and the ring's access latency only in RTL simulation
(*Management ring*). Both levels give SIGNOFF PASS on the layout of commit ``d0b2e84``, built
stage by stage from a clean checkout, with nothing on the pending list, and every own check of
that run passes, flat timing across both levels and scan_en's settling included (run record of
2026-12-28); the top's ``signoff run --release`` was not run on it. The top's margins are small:
setup +2.6 ps at SS, hold +2.4 ps at FF in sign-off and +1.81 ps in flat timing. The top's worst
own cells for drop are clock leaf buffers in the credit pool's stretch of the spine (0.486% VDD,
0.441% VSS at the virus run's power, against 1.25%).
The Liberty sessions of ``make handoff`` report unannotated drivers
against sign-off's SPEF: 533 for the tile and 484 for the top on the layout of commit
``d0b2e84`` (533 and 493 on release 1.1's databases, 533 and 482 on release 1.0's); the top's
were not listed on the new layout, whose netlist still holds the 8 unloaded ring-clock buffers
named below. The tile's, read at TT on release 1.0's databases, are the clock tree's dummy loads (``clkload*``, 487, whose outputs drive
no net) and 46 ``fec_side`` input bits that the tile does not read (sideband bits with no load),
and no driven net is among them. The top's, listed at TT, are 474 (release 1.0) or 485
(release 1.1) dummy loads of its clock tree and 8 ring-clock tree buffers (``clkbuf_1_0__f_clock_trunk_ring_clk_net_*``)
whose output nets have no load; those 8 buffers switch with the ring clock and drive nothing.
They are the branch that the clock tree built for each tile's ``ring_clk`` pin: the step that
then gives each tile's clock pin a driver of its own on the trunk (``tile_clock_taps.tcl``)
disconnects the pin from that branch and leaves the branch in place, a BUFx24
(``clkbuf_0_clock_trunk_ring_clk_net_*``) driving only the unloaded one, 16 BUFx24 in all (read
on release 1.0's final database and on the second candidate's for release 1.1, whose database
release 1.1's run rebuilt byte for byte). The fix, removing that branch in
``tile_clock_taps.tcl``, has not been made.
