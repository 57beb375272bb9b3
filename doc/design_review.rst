Design review
=============

The plan was reviewed before design work by readers who had no part in it and were given only
the requirements and the plan. Each finding came with a concrete failing case, was checked
against the plan, and the plan was fixed where it held. Rows 1 to 11 are the findings of that
review. Rows 12 to 16 are the cases of a second review of the plan, which worked the link
protocol through lost and corrupted messages. Later changes to the architecture are reviewed in
the same way and add rows here.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The throughput goal equals the line rate. Measured from simulation time at 1 ps
       resolution, from a rounded period, or over a window that includes the pipeline fill, a
       port that loses no cycle reports 543.3 to 544.0 and fails the 544 bound.
     - high
     - ``port_gbps`` is 512 bits times 1.0625 GHz times the words committed at the crossbar
       pins, over the core cycles counted from the port's first output word. The period in the
       limits is 0.941176 ns.
     - ``+test=workload``, and the check in ``+test=gaps`` that one idle cycle lowers the figure
   * - 2
     - A single credit-return lane for the whole block carries one return a cycle. Eight ports
       commit two flits a cycle between them, so once the first credits are spent each port
       falls to 272 Gb/s.
     - high
     - ``cb_`` has one lane for each port, and the pool takes up to eight returns a cycle.
     - ``+test=workload``, run long enough to cycle each credit several times, and
       ``+test=credits``
   * - 3
     - The acknowledgment path was counted as four cycles by a count under which the egress bus
       would take one. Counted as the egress bus is, the path with its reserve stages is seven
       cycles, over the bound of six.
     - medium
     - Latency is counted as for the egress bus. The acknowledgment is loaded at edge 4 and
       sampled at edge 5, with one register in reserve.
     - the six-edge assertion on each flit in all bench runs, the two-cycle egress assertion in
       the same count, and the Murphi model ``pipeline``
   * - 4
     - A stage gated by its own valid holds ``xbar_valid`` and ``xbar_commit`` at 1 after the
       last word, so the crossbar sees the committed word again in each idle cycle. A gated
       flip-flop with a synchronous reset and a gate shut during reset leaves reset holding its
       old value.
     - high
     - Only data bits are gated. Valid, first, last, commit and drop load in each cycle, and a
       gated flip-flop has no reset unless its gate enable includes the reset.
     - ``+test=gaps``, gate simulations from random start states, and the four-state reset
       simulation
   * - 5
     - The VC tag reaches the crossbar with word 0, before the CRC verdict. A flipped tag bit
       sends words to a VC without credit, or to a VC beyond ``VC_COUNT``, and indexes the
       per-VC counters out of range.
     - medium
     - A tag of ``VC_COUNT`` or more is forced to VC 0 and the flit dropped. ``xbar_vc`` is
       the header's VC on every word of a flit, the flit is provisional until ``xbar_drop``
       or ``xbar_commit`` on its last word, and *Interface* states how the central buffer
       treats a dropped flit's words. CRC drops are counted per port.
     - ``+test=header`` and ``+test=virus``, which corrupt header bits
   * - 6
     - A tile's core reset alone, while the ring runs, leaves a ring access to a core register
       waiting for an acknowledge that the reset holds off. The single outstanding access stalls
       the ring, and the stale access completes after the reset.
     - high
     - The ring node receives the core reset through a synchronizer into ``ring_clk``, answers
       core-register accesses at once with status 1 while it is asserted, and starts no
       transfer. The minimum reset length covers that synchronizer.
     - ``+test=reset_core``, ``+test=reset_min`` and ``+test=ring``
   * - 7
     - A lost replay request or a corrupted replayed flit leaves the receiver in replay wait
       with all later flits discarded and the acknowledgment stuck.
     - high
     - A replay timer re-raises the request in replay wait (made independent of received flits
       by row 12). The message model's reverse path can lose messages.
     - the Murphi model ``link`` and ``+test=replay_loss``
   * - 8
     - On the 50 um checkerboard the nearest bumps of one rail are 70.7 um apart, and a tile
       about 50 um wide can have one VDD bump over it. Scaled to the tile's estimated power
       under the virus, the drop at a single-bump position is about 4 to 5%, over a 2.0% tile
       share.
     - high
     - The top owns an M8 and M9 mesh over the whole die, the tile's grid ends in M6 power pins,
       and the share starts at 1.5% for each level (1.25% at the virus run's power), to be moved
       after the first measured pass. The sweep covers the eight tile positions and offsets in
       steps of at most 5 um. The bump array stays as required, and the grid is designed to meet
       it. Measured so far: M8 and M9 straps widened to 2 and 3 um bring the worst offset from
       8.93% to 4.95% (3.69% at the top's measured power) and the real positions to 2.04% at
       most; where one bump column of a rail lands on the 77 um die, M9 alone costs about 4%,
       so this finding stays open until the bump plan or the die width changes.
     - the first full pass's drop at both levels and the worst-offset sweep, with hot-spot maps
       (``make drop-sweep``; the top routing record)
   * - 9
     - The west third of the tile was to hold the input register, the whole CRC fold with its
       term registers, and egress stage 2, about 73% density before taps, clock tree and repair.
     - medium
     - The ingress and the fold take the west 40% of the width, and egress stage 2 moves to the
       middle.
     - the placed density and congestion maps of both levels in runs/ (tile placement, top
       placement records)
   * - 10
     - Each top port needs a buffer and the retiming stage holds about 4,200 flip-flops, so the
       top places about 25,000 instances, not 16,000. A spine sized from 16,000 cells is too
       narrow.
     - medium
     - The spine and the west channel are sized from about 25,000 placed instances. The planned
       logic size stays 16,000 cells until trial synthesis, and runs/ records both counts.
     - the top's synthesis and placement counts and its placed maps in runs/ (top placement
       record)
   * - 11
     - The cell setting in the limits is twice each level's estimate, and the size check allows
       one and a half times the setting, so it alone would pass a tile of 63,000 synthesized
       cells.
     - low
     - Not adopted. The counts are estimates until trial synthesis, and synthesis settings alone
       move them by half, so a tighter ceiling would fail on settings rather than design. Area
       is bounded instead by the die-area goal that joins the limits at RTL freeze.
     - the first synthesis count in runs/, and the area goal from RTL freeze on
   * - 12
     - The replay request is repeated only when another flit arrives after the timer expires.
       A partner with nothing more to send, whose request was lost, sends no further flit,
       and the port hangs.
     - high
     - The timer's expiry itself raises the request again and restarts the timer, with no
       received flit needed.
     - ``+test=replay_loss`` with an idle sender, and the Murphi model ``link``
   * - 13
     - Only the partner's acknowledgment reaches the local transmit block. Its replay requests
       and credits are lost, so the local sender never replays and runs out of credit.
     - high
     - The partner's acknowledgment, replay request and credit fields of each flit with a good
       CRC, data or control, accepted or dropped, are passed on the ``tx_peer_`` ports.
     - the bench's check of the partner's fields on each good flit, ``+test=replay_loss``,
       ``+test=credits`` and the Murphi model ``link``
   * - 14
     - Credits return only on data flits, and a data flit needs a credit. Two ports that have
       spent their credits wait on each other for ever.
     - high
     - Control flits carry the acknowledgment, replay request and credits with no sequence
       number and no credit, and are dropped to the crossbar. Credits travel as cumulative
       totals per VC modulo 256, so a lost or repeated flit neither loses nor doubles a credit.
     - ``+test=credits``, ``+test=header`` (control flits) and the Murphi model ``link``
   * - 15
     - A good flit with a VC tag the port does not support is dropped without being accepted.
       The partner replays it, it is dropped again, and the port replays for ever.
     - high
     - A good expected flit with a tag of ``VC_COUNT`` or more is accepted and acknowledged, then
       dropped and counted as a port error. A flit on a VC where the partner holds no credit is
       treated the same way.
     - ``+test=header`` and ``+test=credits``
   * - 16
     - The stream has no flit-start marker. A reset that ends in the middle of a flit leaves the
       word position misaligned, and each later flit fails its CRC.
     - high
     - ``fec_side[0]`` marks word 0. After a reset the tile discards words until it sees the
       mark, and it realigns whenever the mark appears inside an open flit.
     - ``+test=framing``, ``+test=reset_core`` and the Murphi model ``pipeline`` (early start
       word)
   * - 17
     - Found by the link model. A replay request for ``E`` still waits in the transmit block when
       flit ``E`` is accepted. The next reverse flit carries both the acknowledgment of ``E`` and
       the request, so the sender frees ``E`` and is then asked to resend it.
     - medium
     - The transmit block acts on a request only if its sequence number lies between the flit
       after the last acknowledgment and the next flit not yet sent (*Interface*, "Partner's
       fields").
     - the Murphi model ``link``, and the bench partner's transmit model in ``+test=replay_loss``
   * - 18
     - Found by the link model. A VC's last credits are exported and the one reverse flit that
       carries the new total is lost. The sender holds no credit and the receiver has nothing more
       to export, so the VC stops.
     - high
     - The transmit block sends every VC's credit total again in turn, changed or not.
     - the Murphi model ``link`` and ``+test=credits``
   * - 19
     - Found by the link model. Two flits vanish at the end of a burst across a reset, so the
       receiver stays in normal state with no timer running and the sender waits for ever.
     - medium
     - The transmitter keeps an acknowledgment timer and replays from its oldest unacknowledged
       flit. The start bit comes from the FEC block's own alignment, so outside a reset a whole
       flit cannot vanish.
     - the Murphi model ``link`` and ``+test=replay_loss``
   * - 20
     - Found in the top's first placements. Spine logic that global placement spreads into the
       west channel or the gaps between tiles reaches the spine only through a gap, since nothing
       horizontal above M6 carries signals over a tile. The credit pool's return path crossed a
       tile that way at -106.6 ps.
     - medium
     - The gaps are blocked through global placement and the spine is sized for 30% growth of
       its cells, which left 267 stray cells in the west channel, down from 1,190. The credit
       pool still crowded the spine's middle and spilled its logic into the west channel beside
       tiles 3 and 4 (row 23); with the spine sized for three times its cells none is left.
     - top-place-3 in the top placement record, top-flow-7 and top-flow-9 in the top routing
       record
   * - 21
     - Found in the top's first clock tree. The stock tree builder clocked the top's flip-flops
       along the 1.1 mm spine 500 ps apart and clocked the tiles' pins with them, so their
       registers came a tile's insertion delay late. About 10,000 hold misses followed, and their
       buffers filled the west channel until detailed placement failed.
     - high
     - Each clock has a balanced trunk up the spine to a tap beside each tile, and each tile's
       clock pin is moved up the trunk by the tile's insertion delay at both corners.
     - the top clock tree record and the top's sign-off run
   * - 22
     - Found in the top's global route. The tiles' east and west pins take every M6 slot between
       the tiles' own M6 strap pairs, 5.12 um apart, while the top's M6 pairs beside the tiles
       came every 4.32 um, so about one M6 pin in seven faced a top strap on its own track. The
       top's M5 straps also crossed the channels between tiles, where the tiles' M5 pins meet.
     - high
     - The tile pitch is a multiple of the strap pitch and of the 0.192 um track grid (138.24 um,
       channels of 2.70 um), the top's M6 pairs beside the tiles continue the tiles' pairs, and
       the channels hold no rows and none of the top's core straps.
     - the top routing record, and the top's routing and DRC in its sign-off run
   * - 23
     - Found in the top's global route. The credit pool serves all eight ports, so its logic
       packs into the middle of the spine, and in an 8.6 um spine its nets ran up to 250 um along
       it and across tiles 3 and 4: 168,000 gcell overflows, 123,000 of them on M3, after
       placement. The ``cb_`` pins beside each tile also put up to 560 um of wire on the pool's
       returns (-106.9 ps after the tree in top-flow-4).
     - high
     - The ``cb_`` pins sit together in the middle of the east edge, each return is decoded to
       its VC before the pool's input register, repayments are counted by a balanced tree, and
       the spine is sized for 4.2 times its cells (26.2 um), since about 880 of the pool's nets
       cross its middle: the global route of top-flow-13 has no overflow. The pool's function
       is unchanged.
     - top-flow-7 to top-flow-13 in the top routing record, the bench, and the top's sign-off
       run
   * - 24
     - Found in the top's detailed route. The tile's abstract, written by OpenROAD with every
       used layer blocked over the whole tile, also covers the tile's pins. The top's global
       router finds no capacity in the gcell of any tile pin, so each of the 18,650 connections
       to a tile counts as overflow and the route never converges (17,329 overflows after 96
       minutes in top-flow-9); its guides then cross the tiles, and 65% of the detailed router's
       violations after its second pass lay inside tiles, with another 16% at their edges.
     - high
     - ``flow/llr_tile/abstract.py`` rewrites the abstract: the interior stays blocked on M1 to
       M6, and a band of 1.0 um along each edge (the pins lie 0.25 um deep, the cells start
       1.08 um in) holds the tile's real shapes, each net's shapes joining its pin. The top's
       global route then ended in under 5 minutes with overflow only around the credit pool.
     - top-flow-10 and top-flow-11 in the top detailed-route record, and the top's routing, DRC
       and LVS in its sign-off run
   * - 25
     - Found in the review of the outline change after the first full pass. Widening the die to
       anywhere from 100 to 110 um was to be chosen by the drop model, but for every offset
       that leaves one bump column over the tile the same pads land at any width in that range,
       so 110 um costs 31% more area for nothing over the tiles.
     - high
     - The die is exactly two periods of the bump array wide (100.008 um on the site grid),
       which lands the same pad area of each rail at every offset. Where an offset still missed
       its margin, vertical M7 pairs over the tile column come next, not more width.
     - the drop sweep over x and y offsets on the widened die, tiles 0 and 7 included, in the
       closure record
   * - 26
     - Found in the same review. ``egr_in_valid`` into tile 3 already missed setup by 0.77 ps
       with the 26.24 um spine, and a wider spine adds wire and a buffer to that crossing.
       Paying for it from the tile's budget means a tighter tile input delay, a tile closed
       again and signed off again.
     - high
     - The width is split to cost the least port timing: the west channel takes its limit
       first (8.64 um) and the spine the rest (37.10 um). The tile's budgets are those measured
       at that split with 10 ps for routing, and the tile is closed and signed off at them; the
       path from ``egr_in_valid`` to the egress stage 1 clock-gate enables is the tightest.
     - ``scripts/port_budgets.tcl`` on the placed top, the tile's sign-off run at the new
       budgets, and flat timing on the widened die
   * - 27
     - Found in the same review. The locked 1.25% per level was read as the share at the
       sustained workload's power. The tile's virus power is 1.38 times its workload power,
       so two levels at their limits would reach about 4.1% at 1.2 times the virus.
     - medium
     - Not held as stated: both limits name the power-virus run as the power workload, so
       sign-off measures the drop at the virus run's own power, where 1.25% is 1.5% at 1.2
       times the virus. The limits' comments and the documents say so.
     - the sign-off power figure (the virus run) beside the toggle-rate table's virus and
       workload figures
   * - 28
     - Found in the same review. The drop model loaded the top's own cells at their power on
       the narrow die, but about 8,800 nets across the wider channels gain 16 to 26 um of wire
       each, 4.8 to 7.9 mW at TT, 14 to 23% over that figure.
     - low
     - The model takes the top's virus power measured on the widened die; the sweep takes it as
       a required figure and names its source.
     - the drop sweep's record on the widened die
   * - 29
     - Found in flat timing of top-flow-16. A tile's timing view holds one table for each
       clock-to-output arc, the longest path, while hold at the top is timed on the shortest
       (22 ps apart at SS on the retiming registers); the view's setup and hold constraints leave
       the tile's derates out and are timed at an ideal input edge (``egr_in_valid``'s setup
       22 ps better than flat timing).
     - high
     - The top's SDCs derate the tiles' early data arcs by 0.84, held against the tile's own
       shortest and longest paths by ``scripts/tile_early_derate.py``; the views carry the
       difference that the tile's derates make to each input's constraints, timed at a 20 ps
       edge.
     - flat against hierarchical timing in ``scripts/flat_timing.py`` and the top-flow-17 record
   * - 30
     - Found in the same comparison. Flat timing took the port budgets' reference among all
       registers, the tiles' among them, 29 to 37 ps earlier than sign-off's.
     - medium
     - Flat timing takes the reference among the top's own registers, as sign-off does.
     - the port references printed by ``scripts/flat_timing.py``
   * - 31
     - Found in top-flow-16's sign-off run. Matching the clock's leaf branches delayed a
       register whose fanout was already the top's longest path (-111 ps), and the tile clock
       taps, aimed no later than the registers beside each tile, left the tiles early at SS,
       where ``egr_in_valid`` missed setup by up to 37 ps.
     - high
     - Matching moves only the registers on port paths. Each tile aims 6.5% of the top
       registers' mean latency after that mean: the port budgets were measured with ideal
       clocks, and a port path into a tile crosses the trunk's derates.
     - the top-flow-17 record and its sign-off run
   * - 32
     - Found in top-flow-17's sign-off run after its second ECO. ``egr_in_valid``'s setup window
       at SS and hold window at FF could not both be met at the top (-12.5 and -8.4 ps): the
       tile met its budget by 2.8 ps behind a ``BUFx2`` driving nine clock-gate enables, so its
       view asked for 128 ps of setup, and the top's port paths cross the trunk's derates
       without reconvergence credit.
     - high
     - The tile's budget for that pin is its crossing on the routed top, [-40, 600] ps; a scripted
       ECO on the routed tile meets it without moving a port net (setup constraint at SS 128.0
       to 58.8 ps, hold constraint at FF 71.6 to 54.6 ps), and the top's ECO runs again on the
       new views.
     - the tile's sign-off run at the new budget, the top's sign-off run and flat timing, in the
       ``egr_in_valid`` window record
   * - 33
     - Found in the same run. Pins of the pool fed by a tile's tied VC bit read edges up to
       1.89 ns, and four ``ring_clk`` pins 99 ps at TT against 60 ps.
     - medium
     - The tied nets get repeaters every 100 um (timing sees no edge on a tied net, so repair
       leaves the wire); clock pins that the tree hung at the far end of a leaf get a local
       clock buffer in the ECO.
     - sign-off's electrical and clocks checks on the top after the ECO
   * - 34
     - Found in release 1.0's sign-off run. The ECO's local clock buffers start at 65 ps of edge
       at the slowest corner, and a ring-clock leaf that also drove tile 7's ring reset pipe
       70 um away read 59.943 ps at TT against 60 ps: a rebuilt top could cross the limit.
     - medium
     - Register clock pins more than 45 um from their net's driver get a buffer of their own
       right after the tree, before clock matching (``flow/llr_top/clock_reach.tcl``); the ECO's
       buffers stay as a second net.
     - sign-off's clocks check on the top of release 1.1 (release run of ``6cdd9b5``): clock-pin
       slew at most 43.5 ps at TT against 60 ps
   * - 35
     - Found on release 1.0's drop maps. Between the tile's M5 pairs, 5.4 um apart, the clock
       tree's cells, which switch twice a cycle, held 20 of the 50 worst VDD terminals (0.436%
       against 0.367% at the 99.9th percentile); at the top the credit pool lay in a 9.6 um gap
       between M7 pairs (its worst terminal 0.575% VSS against 0.460% at the 99.9th percentile
       of the top's own cells).
     - low
     - The tile's clock cells stand on the M5 pairs' centres (``flow/common/clock_snap.tcl``), and
       the top's second set of M7 pairs goes on over the spine's west half; both within the
       1.25% share before and after.
     - the hot-spot probes record, and the drop maps before and after in release 1.1's run record:
       tile 0.327% VDD and 0.355% VSS (0.436% and 0.482% before), the top's own cells 0.486% and
       0.463% (0.55% and 0.58% before)
