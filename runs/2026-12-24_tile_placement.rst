Tile placement
==============

tile-place-1 (``VC_COUNT`` 8)
-----------------------------

The first full-size tile (23,066 cells) was placed on an outline computed from its synthesized
area at 52% (55.7 by 139.3 um), with scan flip-flops swapped in and eight chains stitched.
Utilization was 51.65% at the floorplan and 53.6% after placement, with no global-route
overflow and M6 4.8% used. The worst setup path ran from the ``core_rst_n`` port through the
reset buffer tree to about 2,000 flip-flops::

    core_rst_n -> tile_regs.port_count[18]      slack 9.3 ps (input delay 250 ps)
    seq_check.flit_vc -> credits.dropped_count  slack 110 ps
    crc remainder                               slack 350 ps

With the reset input budgeted like the other spine-facing ports (495 ps) the path missed by
222 ps. The RTL was changed to register ``core_rst_n`` at the tile's east edge, which gives
the fanout a whole cycle.

tile-cts-1
----------

A trial of the clock-tree stage on the same database stopped in hold repair::

    [INFO RSZ-0046] Found 3946 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5396 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The gated branches arrive late against the mean: egress stage 1 (576 flip-flops behind one
clock gate) by about 100 ps and the input register by about 50 ps, which leaves about 1,100
input-hold misses at the register pins. Setup was also -31.7 ps on scan-enable pins under the
flow's own 375 ps budget for ``scan_en``. The tree must be balanced across the gated branches,
or the large clock gates split, before the clock-tree stage can pass. This is open.

tile-place-2 (``VC_COUNT`` 6, local reset register)
---------------------------------------------------

21,355 cells, outline 54.2 by 135.5 um, utilization 51.59% at the floorplan and 53.66% after
placement. Setup at SS after detailed placement::

    worst slack max 98.19
    tns max 0.00
    core_clk period_min = 828.68 fmax = 1206.74

The worst path is now the ring-to-core crossing bound (``ring_node.reg_addr`` to
``ring_node.read_data``, set by ``set_max_delay`` to one ``core_clk`` period). The global
router's estimate at placement gives at most 90% of a gcell's capacity. The floorplan check
passes, with chains of 731 or 732 flip-flops on ``core_clk`` and 145 on ``ring_clk``.
Pictures: ``images/llr_tile_placed_layout.png``, ``_density.png`` and ``_congestion.png``.

tile-place-3 (clock gates in 64-bit slices)
-------------------------------------------

The wide gated registers were split so that each clock gate drives 64 flip-flops at most (a
change made for the clock tree, see tile-cts-1). 21,352 cells, outline 54.27 by 135.54 um,
51.65% at the floorplan and 53.83% after placement, worst setup slack +88.1 ps and no TNS.
The early sign-off run on the globally placed database passes lock, placement (taps), sdc,
constrained and exceptions::

    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=23660 exceptions=10 excepted_endpoints=2808
