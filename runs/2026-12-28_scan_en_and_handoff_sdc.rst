scan_en bounded in the top's flow, its settling measured, and resolved hand-off SDCs
======================================================================================

Two constraints were weaker than the documents claimed.

* scan_en. The top's flow SDC set a false path from scan_en, saying that sign-off's shift mode
  timed it. It does not: both levels' shift SDCs hold scan_en at 1 and their functional SDCs at
  0 by case analysis, and neither gives it an input delay, so no sign-off mode times a path
  from it. The tile's flow bounded it (input delay 375 ps against ``core_clk``, minimum 0,
  maximum delay 4 ns from the pin), but nothing measured it on either level's final layout.
* The hand-off SDCs were the repository's mode SDCs, copied unchanged. Each sources the
  sign-off installation's SDC helper and sets every port delay with ``at_mean_arrival``, which
  picks one of the block's own register clock pins as ``-reference_pin`` at run time: outside
  the build machine the file stops at its ``source`` line, and with the helper it runs only in
  OpenSTA on the block's own database.

Changes
-------

* ``flow/llr_top/flow.sdc``: scan_en takes the tile's treatment in place of the false path, an
  input delay of 375 ps (maximum) and 0 (minimum) against ``core_clk`` at the mean register
  arrival, and ``set_max_delay 4000 -from [get_ports scan_en]``. The flow now sizes scan_en's
  tree for that bound, to the top's own SE pins and, through the tiles' timing views, to
  theirs, and repairs its hold.
* ``scripts/scan_enable_settle.py`` (with ``scan_enable_settle.tcl``), run by ``make
  own-checks`` at both levels: in OpenSTA, on each level's final netlist with sign-off's SS
  parasitics (the top read flat, every tile copy with its own netlist and parasitics), scan_en
  driven by the SDCs' BUFx4 with their late derate of 1.05, the latest rise or fall arrival at
  the SE pin of every scan flip-flop (``SDF*``) and clock gate (``ICG*``). It fails over the
  bound (3,625 ps: the flows' 4 ns less their 375 ps input delay), on a pin without arrival,
  on a driver of scan_en's tree without parasitics (the tree walked back from every SE pin to
  the port), and on any missing input, failed session or unread line.
* ``make handoff``: each port-timing session (one level, mode and corner, under the
  repository's SDC) also writes the constraints as it holds them (``write_sdc``) with the
  clock arrival at each reference register. ``scripts/handoff.py sdc`` writes from them the
  hand-off SDC of that mode and corner, with the register's late clock arrival added to each
  ``-max`` input delay and taken from each ``-max`` output delay, and its early arrival likewise
  for ``-min``, so that every delay counts from the clock's edge at its port; the header names
  the register and its arrivals. Plain OpenSTA (``sta``) then reads the hand-off's netlist,
  SPEF and that SDC alone, with the kit's Liberty and for the top the tile's hand-off Liberty
  (``flow/llr_top/handoff_sdc_check.tcl``), and ``scripts/handoff.py compare`` fails unless
  every port's setup and hold slack is within 0.05 ps of the session's under the repository's
  SDC. The unchanged copies of the repository's SDCs are no longer in the hand-off.
* The port slack tables list a clock's own port as ``clock``: OpenSTA's slack property on it
  follows the clock network, not a port budget, and read 5,789.57 ps on the tile's database and
  -5,284.57 ps on its netlist (``core_clk``, shift mode, SS), whichever SDC was read.

Checks seen to fail on bad input
--------------------------------

On the tile of this run (commit ``d0b2e84``'s tile, final netlist, sign-off's SS SPEF):

* ``scan_enable_settle.py --level llr_tile`` on the real SPEF: pass, 5,330 SE pins (5,265
  flip-flops, 65 clock gates), latest 1,050.2 ps, scan_en's tree 146 drivers, all annotated.
* The same on a copy of that SPEF with every resistance and capacitance times 10: FAIL, latest
  6,235.3 ps, 3,045 SE pins after the bound.
* The same on a copy without scan_en's port net: FAIL, "1 drivers of scan_en's tree are
  unannotated, first scan_en". (A first version of the walk skipped the port's own net and
  passed this input; the port is now a driver of the tree like any other.)
* ``handoff.py compare`` for the tile's ``func`` and ``shift`` SDCs at SS: 2,452 ports, slacks
  within 0.01 ps. With one ``-max`` input delay of the resolved ``func`` SDC raised by 5 ps
  (``egr_in_data[0]``): FAIL, "egr_in_data[0] setup: 156.46 against 151.46 ps". A first version
  of ``handoff.py sdc`` added the arrival to output delays as well; the compare failed on every
  output (``egr_out_data[0]`` setup 307.00 against -211.01 ps), since an output's external
  capture follows the reference register's clock and its delay must give up that arrival.

The run
-------

One run of the Makefile's stages from a fresh clone with an empty ``build/``, on this machine at
8 threads on 2026-12-28, the clone moved forward between stages as the commits landed (the
flows' files did not change after ``d0b2e84``):

.. list-table::
   :header-rows: 1

   * - stage
     - commit
     - time (UTC)
     - result
   * - ``make tile``
     - ``2aefb9f`` (release 1.1's tile flow)
     - 00:26 to 01:11
     - final database, views and LEF
   * - ``make signoff-tile`` (``--record``), beside the top's flow
     - ``d0b2e84``
     - 01:11 to 01:27
     - **SIGNOFF PASS**, 27 checks
   * - tile ``signoff run --release``, 4 threads, beside the top's flow
     - ``d0b2e84``
     - 01:28 to 01:57
     - **SIGNOFF PASS**, 28 checks, ``lock`` and ``record`` included
   * - ``make top-flow`` (both ECO rounds)
     - ``d0b2e84``
     - 01:11 to 04:02
     - final database and GDS
   * - ``make signoff-top`` (``--record``), beside ``make scan-shift reset-sim`` (04:02 to 04:23)
     - ``789eb16``
     - 04:02 to 05:17
     - **SIGNOFF PASS**, 29 checks; scan shift and reset pass
   * - ``make own-checks drop-sweep toggle-rates``, ``make handoff`` beside
     - ``776821c``
     - 05:17 to 06:03
     - every own check passes; ``make handoff`` (05:30 to 05:57) exit 0

The tile's figures equal release 1.1's to the last digit in ``report.json`` (setup +6.364 ps at
SS, hold +6.267 ps at FF, 25.344 mW, drop 0.355% VSS, 27,352 placed cells), and its routed
picture and sign-off drop map, drawn from this run's GDS and drop files, are byte for byte
release 1.1's.

The top's flow took 2 h 51 min. Its clock tree stage inserted 14,120 hold buffers; before the
first ECO round sign-off's parasitics read setup +0.8 ps and hold -29.0 ps, and the round added
942 hold buffers; before the second, setup -5.2 ps and hold +0.3 ps, and the round added 19. The
final netlist holds 15,081 hold buffers (15,841 in release 1.1) and scan_en's tree 1,346 drivers.

.. list-table:: llr_top, sign-off (``--record``), this layout against release 1.1
   :header-rows: 1

   * - figure
     - ``d0b2e84``
     - release 1.1 (``6cdd9b5``)
   * - setup, SS / TT / FF (func)
     - +2.6 / +159.1 / +221.9 ps
     - +9.1 / +159.0 / +220.3 ps
   * - hold, SS / TT / FF (func)
     - +20.9 / +11.3 / +2.4 ps
     - +18.3 / +10.9 / +2.3 ps
   * - port skew; clock-pin slew (TT)
     - 36.2 ps; 47.9 ps
     - 31.5 ps; 43.5 ps
   * - drop at the tiles' pins, VDD / VSS; the top's own cells
     - 0.879% / 0.756%; 0.486% / 0.441%
     - 0.878% / 0.756%; 0.486% / 0.463%
   * - power under the virus; the top's own cells
     - 248.12 mW; 45.37 mW
     - 248.74 mW; 45.99 mW
   * - mean clock arrival at the registers, core_clk / ring_clk, SS / TT / FF
     - 625 / 544, 488 / 426, 408 / 359 ps
     - 626 / 545, 489 / 428, 410 / 361 ps
   * - placed cells; utilization
     - 52,403; 58.8%
     - 53,108
   * - DRC, LVS, routing
     - clean
     - clean

The worst own cells for drop are clock leaf buffers of the core clock's trunk in the credit
pool's stretch of the spine, as in release 1.1: ``clkbuf_leaf_4_clock_trunk_core_clk_net_29_regs``
at (96.6, 557.3) um on VDD, ``clkbuf_leaf_3_clock_trunk_core_clk_net_19_regs`` at (66.5, 551.6) um
on VSS (``scripts/ir_maps.py``; map ``runs/images/llr_top_ir_signoff_d0b2e84.png``). The setup
margin fell from +9.1 to +2.6 ps and port skew rose from 31.5 to 36.2 ps; neither was read to its
cause.

scan_en on the final layouts
----------------------------

``scripts/scan_enable_settle.py`` on this run's databases (SS, sign-off's parasitics):

.. list-table::
   :header-rows: 1

   * - part
     - SE pins (flip-flops, clock gates)
     - earliest to latest arrival
   * - tile, alone, from its own pin
     - 5,265, 65
     - 195.2 to 1,050.2 ps
   * - the top's own cells, from the block's pin
     - 5,242, 72
     - 177.3 to 1,436.8 ps
   * - tile 0 in the top, from the block's pin
     - 5,265, 65
     - 1,013.8 to 1,880.0 ps
   * - tile 3 in the top (the nearest)
     - 5,265, 65
     - 487.2 to 1,336.4 ps
   * - block, 47,954 pins
     -
     - latest 1,880.0 ps (tile 0's ``ingress.word_register.slice[2].stored[3]``), bound 3,625 ps

The first reading of the top stopped on "24 tile copies": the top's own reset pipelines keep
their hierarchy (``gen_tile[i].u_core_reset_pipe``) and were counted as tiles; a tile copy is now
the ``gen_tile[i].u_tile`` instance (``ca75428``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift``
     - pass, tile and top, 8 chains each (top chains 6,560 to 6,569 core flip-flops, chain 7
       1,412 ring flip-flops)
   * - ``make reset-sim``
     - pass, 1,001 core and 236 ring cycles
   * - ``tile_early_derate.py``
     - pass: 0.84 against 0.95 x 0.9021 = 0.8570 (``egr_out_data[111]``, slow)
   * - ``flat_timing.py``
     - pass: setup +2.65 ps at SS (``u_credit_pool.return_hit[11]``, flat and hierarchical
       equal), hold +1.81 ps at FF flat on ``egr_in_data[225]`` into tile 4's egress stage 1,
       +2.44 ps hierarchical; hierarchical at most 1.15 ps better than flat on any listed
       endpoint; largest flat minus hierarchical 5.86 ps (setup at FF, inside tile 0)
   * - ``vt_share.py``
     - pass: 0% SLVT; LVT 25.1% of the tile's 27,352 cells, 14.8% of the top's 52,403
   * - ``utilization.py``
     - tile 53.70% placed, 63.47% final; top 9.27% and 12.23% (core less the tiles)
   * - ``scan_enable_settle.py``
     - pass at both levels (above)
   * - ``make drop-sweep``
     - pass: 2.022% VDD and 1.733% VSS at the worst offset, margins 0.978% and 1.267% against
       the model's 0.196% disagreement with OpenROAD; 1.204% and 1.003% at the eight real
       positions; the top's own cells at 45.37 mW (maps ``llr_tile_drop_worst_offset_d0b2e84.png``
       and ``llr_tile_drop_positions_d0b2e84.png``)
   * - ``make toggle-rates``
     - tile 0.3686 (virus) and 0.2267 (workload) toggles a net a cycle, 25.34 and 18.39 mW;
       the top's own cells 0.5373 and 0.3374, 45.51 and 29.66 mW (TT, sign-off's TT SPEF);
       block under the workload 176.8 mW (release 1.1: 0.541 and 0.340, 46.14 and 30.05 mW)

Hand-off
--------

``make handoff`` on these databases, from ``776821c``: 130 files, 649.6 MB, exit 0. Each
level's ``sdc/`` holds one file for each mode and corner. For all twelve, plain OpenSTA read the
hand-off's netlist, SPEF and the resolved SDC alone and every port's setup and hold slack came
within 0.01 ps of the port-timing session's under the repository's SDC (2,452 tile ports and
18,647 top ports each). At SS the top's ``core_clk`` delays moved by the arrival at
``u_credit_pool.gen_vc[1].room[5]``: 666.8 ps late, 583.9 ps early, against a mean of 625.4 ps
over the top's registers. The Liberty sessions report 533 unannotated drivers for the tile (as in
release 1.1) and 484 for the top (493 in release 1.1); the top's were not listed this time. The
hand-off's copies of the documents are those of ``776821c``: the new scan and SDC text, release
1.1's power, drop and clock-arrival figures. Its ``reports/`` also carries every committed drop
picture of ``runs/images``, the drop sweep's two under their unsuffixed names written over by
this run's.


