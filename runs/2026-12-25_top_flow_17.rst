Top-flow-17: tile views, clock matching and tile clock taps at their causes
========================================================================

Top-flow-16's sign-off run (``2026-12-25_closure.rst``) left setup at -111 ps, hold at -15.8 ps,
flat timing 22 ps worse than hierarchical timing on the tiles' outputs, and seven end-of-line
markers at the abstract's band. This record reads each of those to its cause on top-flow-16's
database and sign-off parasitics, and follows top-flow-17, built from synthesis with the fixes.
Every figure names the database and the corner it was read on.

End-of-line reach of the abstract
---------------------------------

Top-flow-16's database had been made from an abstract without the end-of-line reach: its copy of
the tile master holds ``egr_in_data[54]``'s M6 pieces clipped at the band's edge (x = 53.27 um in
the tile), while the abstract file beside it, and the one that OpenROAD reads from it, reach to
53.22 um. The seven end-of-line keep-outs of top-flow-16 were therefore routed against the old
abstract, and sign-off's macro check found the database's master and the given LEF apart (2,406
pins). The reach had never been routed; the previous pass removed it on that misreading, and it
is back in ``abstract.py``. Top-flow-17's database carries it (read at floorplan).

The pool's reset fanout
-----------------------

The -111 ps path on top-flow-16 launches at ``u_pool_reset_pipe/stage[1]``, clocked at 703 ps
behind ``clock_match_47``, and ends at a pool room register clocked at 597 ps behind
``clock_match_33``: 105 ps of skew from the matching step, against a data path of 914 ps through
four buffer levels (a ``BUFx2`` driving 16 loads took 206 ps on sign-off's parasitics). Matching
had moved every early leaf branch, whatever its registers launch. ``clock_match.tcl`` now moves
only the registers on port paths, which are what the port budgets and sign-off's port skew judge:
4,249 of the top's registers on 569 leaf branches, found as the fan-out of the data inputs and the
fan-in of the outputs (the scan enable and the asynchronous resets, whose search runs on through
every register's reset arc, are left out). A branch's other registers stay on it. The flow also
repairs with margins now (setup 20 ps, slew 20%, capacitance 10%).

Hold on the tiles' outputs: one table for two paths
---------------------------------------------------

Flat timing read top-flow-16's hold 22 ps worse than hierarchical timing on the retiming registers
fed by the tiles' outputs (SS, ``gen_retime[4]...stored[62]``: -12.65 against +9.32 ps). Timed on
the tile alone, with sign-off's parasitics at SS, the output's shortest path is 304.6 ps and its
longest 325.9 ps; the view's clock-to-output table holds 326.1 ps, the longest. The top's early
derate of 0.95 then gave 309 ps, where flat timing read 287 ps. ``write_timing_model`` writes one
table for each arc, and a Liberty ``ocv_derate`` group in the view changed nothing (OpenSTA reads
it and does not apply it; tried on this path).

The tiles' early data arcs are therefore derated in the top's SDCs by 0.857, the design's 0.95
times the least ratio of shortest to longest path over the tile's outputs at any corner (0.902,
``egr_out_data[120]`` at SS; 0.931 at TT and 0.934 at FF). ``views.tcl`` writes both paths of
every output, and ``scripts/tile_early_derate.py`` fails where the SDCs' factor is weaker than
that bound (it failed on a copy of the SDC with 0.90). With the derate, hierarchical hold on
top-flow-16 reads 5 to 8 ps worse than flat timing on those endpoints, where it read 22 ps better.

Setup into the tiles: derates and input edges
---------------------------------------------

``write_timing_model`` also leaves derates out of the tile's setup and hold constraints, and
times them at the session's input edge, an ideal one. Flat timing read ``egr_in_valid``'s setup
into tile 1 21.7 ps worse than hierarchical timing (SS, top-flow-16). ``views.tcl`` now times each
input's setup and hold slack for each data edge with and without the tile's own derates and adds
the difference to the view's constraints (``flow/common/view_derate.py``: 4,668 tables of 1,166
pins at each corner; ``egr_in_valid`` rising +11.7 ps setup and +20.4 ps hold at SS), and times
the inputs at a 20 ps edge, against the edges of 16 ps (median) and 22 ps (90th percentile) that
top-flow-16 put on the tiles' data pins at SS (133 ps at the 99th). ``egr_in_valid``'s setup
constraint at SS went from 108.6 to 128.0 ps; flat timing's path implies 130.3 ps.

Port reference of flat timing
-----------------------------

Flat timing took the port budgets' reference among all registers, the tiles' among them, since
the SDC helper leaves out a hardened block's registers only where the database knows it as a
block: the references differed by 29 to 37 ps, and ``scan_out[6]``'s output setup with them.
``flat_timing.tcl`` now filters the tiles' registers out by their place in the hierarchy (the
helper's procedure is wrapped again after each ``source``), and both runs pick the same register
(``gen_retime[3]...stored[15]`` at SS, ``gen_retime[7]...stored[3]`` at FF).

On top-flow-16's database with all three changes (``build/flat_test2``), flat and hierarchical
timing agree to 0.00 ps on the ten worst setup endpoints at SS and FF but one, ``egr_in_valid``
into tile 1 at SS (-59.15 flat, -49.16 hierarchical, -9.99 ps; the 20 ps input edge came after
this run). Hierarchical hold is 8.3 ps (SS) and 5.1 ps (FF) more pessimistic than flat.

Tile clock taps
---------------

The taps aimed each tile's registers no later than the top's registers beside it at both
corners. The fast corner decided, and on top-flow-16 at SS the tiles' registers came early enough
that ``egr_in_valid`` missed setup by 13 to 37 ps into six tiles, while the tiles' outputs had 106
to 310 ps of setup (tile 7's pool path aside). ``tile_clock_taps.tcl`` now aims each tile at the
mean of the top's registers, the reference of both levels' budgets, and keeps the tap and trims
nearest that target at both corners.

The first tree of top-flow-17 with that target (tiles at -12 to +26 ps from it) missed
``egr_in_valid`` by 41 to 56 ps at the flow's estimate, and hold repair stopped at the default
buffer share (11,144 buffers, 7,095 endpoints). The port budgets were measured with ideal clocks;
with the tree built, a port path into a tile runs from the reference register, timed late, to the
tile's registers, timed early, and the two share little of the trunk. The target is now 6.5% of
the mean latency after the mean (``CLOCK_TAP_LATE_PCT``), and hold repair may add buffers up to
half of the top's instances.

Top-flow-17 through routing
---------------------------

Built in ``build/flow_17`` from synthesis with the tile of ``build/flow`` (tile-clean-2 and the new
views), 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - floorplan and placement
     - the database's tile master carries the abstract's end-of-line reach
   * - clock tree
     - matching: 4,249 port registers on 569 leaf branches, 61 buffers in four rounds, none
       early; tile clock pins within 0.7 to 6.7 ps of their targets (``core_clk``) and -1.5 to
       +4.8 ps (``ring_clk``) at SS; setup repair ends at +2.2 ps at the flow's estimate (20 ps
       margin), hold repair puts in 18,388 buffers on 9,455 endpoints and leaves -7.6 ps within
       its 10 ps margin
   * - global route
     - no overflow; at its estimate setup -7.3 ps (``scan_out[6]``), hold -10.5 ps (a pool scan
       hop), and edges up to 1.5 ns on the pool's inputs from the tiles' tied VC bits
       (``pool_req_vc[3]`` and the like, driven inside each tile by a tie cell)
   * - detailed route
     - 8,871 violations after the first pass, none after the last: the seven end-of-line
       markers of top-flow-16 are gone with the reach
   * - names ECO
     - nothing to do (0 port nets renamed, 0 supply pins unconnected)
   * - timing ECO on sign-off's parasitics, 15 ps hold margin
     - before: setup +12.0 ps, hold -21.6 ps (``egr_in_valid`` into tile 4), 9,542 endpoints
       under the margin; 8,876 buffers, and the incremental global route ended congested
       (GRT-0116), so nothing was kept
   * - timing ECO, no hold margin
     - 849 endpoints with hold misses, 44 hold buffers (825 new cells, 1,649 nets routed
       again); hold left at -21.6 ps on ``egr_in_valid`` (TNS -108.8 ps), no setup miss

Sign-off of top-flow-17
-----------------------

The whole run (``signoff run signoff/llr_top.toml -j 12 --record``, 57 minutes, nothing else
heavy beside it) on the database after the ECO without a hold margin:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, placement, design, equiv, crossings, grid, bench, parasitics,
       corners, power, LVS, RTL, coverage, IR, gate simulation, mutants, DRC, exceptions,
       constrained, SDC, levels, goals
     - pass (24)
   * - routing
     - no router marker; failed only because its pending row held nothing (row removed)
   * - macros
     - the database's tile master and the given LEF agree; failed only because its pending
       row held nothing (row removed)
   * - slack
     - setup -26.1 ps at SS on 36 endpoints (TNS -185.8 ps), ``egr_in_data[2845]`` into tile
       4 through ``hold41941`` (``HB4xp67``, 148 ps at SS); hold -16.95 ps at FF on 8 endpoints,
       ``egr_in_valid`` into the tiles; SS hold +19.3 ps, TT hold +9.1 ps, shift setup +4.5 ns
   * - electrical
     - 16 pins over 320 ps at SS, up to 2.5 ns, the pool's inputs from the tiles' tied
       ``pool_req_vc[3]``
   * - clocks
     - port skew 33.3 ps at SS (passes); clock slew 99.1 ps at TT on 4 ``ring_clk`` pins
       (``gen_tile[0].u_ring_reset_pipe/stage[1]``), cause not read
   * - figures
     - power 248.05 mW (tiles 200.56 mW, top's own 47.49 mW, 37.74 mW on top-flow-16 before the
       hold buffers), IR 0.87%, 56,437 placed cells of the top, wire 635,146 um
   * - verdict
     - SIGNOFF FAIL, 24 checks passed

The 825 ``HB4xp67`` cells came from the ECO's hold repair, whose session loads the database
without the flow's dont-use list (the flow's own stages set it themselves); the ECO now sets it.
The tied VC bits reach the pool over up to 500 um of wire from a tie cell inside each tile; the
view has no arc for a tied output, so repair sees no edge there. The ECO now puts a ``BUFx4``
beside each tied tile output. Neither change has been run on top-flow-17 yet.

Flat against hierarchical timing, top-flow-17
---------------------------------------------

``scripts/flat_timing.py`` on the signed database and sign-off's parasitics (``build/flat_timing``):

.. list-table:: Worst endpoints (ps)
   :header-rows: 1

   * - mode, corner, check
     - flat
     - hierarchical
     - difference
   * - func SS setup, ``egr_in_data[541]`` into tile 4
     - -33.47
     - -26.11
     - -7.36 (the hold cells' slow edges at the tile's pin; the view is timed for 20 ps)
   * - func SS hold, retiming scan hops
     - +19.28
     - +19.28
     - 0.00
   * - func FF hold, ``egr_in_valid``
     - -15.56
     - -16.95
     - +1.39
   * - shift SS setup and hold
     - +4,523 and +19.28
     - the same
     - 0.00

The port references of the two runs are the same register at every corner. The largest
difference over the worst endpoints of every corner and mode is the -7.36 ps above; top-flow-16
had differed by 22 ps on hold and 37 ps on port paths.

The ECO with the delay cells barred and the tied outputs buffered was started on
``6_2_eco_names.odb`` after the sign-off run. Its first attempt was killed by the kernel's memory
limit in detailed routing (31 GB), with a CI run's two Verilator builds beside it; it was started
again alone.

Second timing ECO of top-flow-17
--------------------------------

From ``6_2_eco_names.odb`` with the ECO of commit ``b78f710`` (flow's dont-use list set, a
``BUFx4`` beside each of the 16 tied tile outputs, no hold margin): 849 endpoints with hold
misses, 853 hold buffers of the allowed cells, 869 new cells, 1,737 nets routed again; the
detailed route went from 1,443 violations after its first pass to none. Its whole sign-off run
(``--record``, alone on the machine):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, placement, design, equiv, crossings, grid, macros, bench,
       parasitics, corners, power, LVS, RTL, coverage, IR, gate simulation, routing (no marker),
       mutants, DRC, exceptions, constrained, SDC, levels, goals
     - pass (26)
   * - slack
     - setup -12.5 ps at SS on 3 endpoints (TNS -27.4 ps), ``egr_in_valid`` into tile 3; hold
       -8.4 ps at FF on 5 endpoints (TNS -24.5 ps), ``egr_in_valid`` into tiles 0, 2 and 4
   * - electrical
     - 10 pins over 320 ps at every corner, up to 1.89 ns at SS, on the pool's inputs from the
       tied VC bits: the buffers beside the tile pins took 6 pins off and left these; why the
       buffered nets still read that edge was not read
   * - clocks
     - port skew 33.2 ps at SS (passes); clock slew 99.1 ps at TT on the same 4 ``ring_clk`` pins
   * - figures
     - power 248.24 mW (top's own 47.68 mW), IR 0.87%, 56,481 placed cells of the top, wire
       635,079 um
   * - verdict
     - SIGNOFF OPEN, 26 checks passed: every miss is on the pending list

Flat timing on this database (``build/flat_timing``): setup -11.85 ps at SS against -12.55 ps
hierarchical (``egr_in_valid`` into tile 3, +0.70 ps), hold -7.56 ps at FF against -8.43 ps
(``egr_in_valid`` into tile 2, +0.87 ps); SS hold and shift agree to 0.00 ps. The largest
difference over the worst endpoints is +13.31 ps at FF setup on ``egr_in_valid``, where the view
holds one setup constraint for all of the pin's endpoints and flat timing reads each one. On
those lists hierarchical timing reads no endpoint more than 1.93 ps better than flat timing
(hold at FF on ``egr_in_valid`` into tile 5: -1.83 ps flat against +0.10 ps).

What is left is the ``egr_in_valid`` window alone: 12.5 ps short of setup at SS and 8.4 ps short
of hold at FF on the same pin, with nothing between the port and the tile but the port buffer.
