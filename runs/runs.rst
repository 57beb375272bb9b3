Runs
====

Each row is one run of the flow that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 28 ps of setup uncertainty, with scan flip-flops and clock
gates in, and ideal clocks before the clock tree. Overflow is the global router's estimate at
placement. Area is the synthesized cell area. The record of each run is in the file named in
the last column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - vc-sweep
     - tile
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 19,431 to 26,599
     - 2,928 to 3,764
     - ``2026-12-24_vc_count.rst``
   * - tile-place-1
     - tile
     - detailed placement
     - +9.3
     - 0
     - not timed
     - 0
     - not run
     - 23,066
     - 3,353
     - ``2026-12-24_tile_placement.rst``
   * - tile-cts-1
     - tile
     - clock tree (stopped)
     - -31.7
     - --
     - 3,946 endpoints
     - --
     - not run
     - 23,066
     - 3,353
     - ``2026-12-24_tile_placement.rst``
   * - tile-place-2
     - tile
     - detailed placement
     - +98.2
     - 0
     - not timed
     - 0
     - not run
     - 21,355
     - 3,155
     - ``2026-12-24_tile_placement.rst``
   * - tile-place-3
     - tile
     - detailed placement
     - +88.1
     - 0
     - not timed
     - 0
     - not run
     - 21,352
     - 3,162
     - ``2026-12-24_tile_placement.rst``
   * - tile-cts-2
     - tile
     - clock tree (stopped)
     - --
     - --
     - 4,084 endpoints
     - --
     - not run
     - 21,352
     - 3,162
     - ``2026-12-24_tile_first_pass.rst``
   * - tile-close-1
     - tile
     - GDS, sign-off
     - +31.3
     - 0
     - +4.2
     - 0
     - 0
     - 21,352
     - 3,162
     - ``2026-12-24_tile_first_pass.rst``
   * - tile-close-2
     - tile
     - GDS, sign-off
     - +42.6
     - 0
     - +9.3
     - 0
     - 0
     - 21,352
     - 3,162
     - ``2026-12-24_tile_first_pass.rst``
   * - top-place-1
     - top
     - timing repair after placement
     - -429.2
     - -9,946
     - not timed
     - not read
     - not run
     - 15,689 own
     - 67,023 placed, tiles included
     - ``2026-12-24_top_placement.rst``
   * - top-place-2
     - top
     - detailed placement
     - -42.9 (functional), -310 (scan hops)
     - -271 (functional)
     - +12.5 (FF)
     - not read
     - not run
     - 15,805 own
     - not read
     - ``2026-12-24_top_placement.rst``
   * - tile-clean-1
     - tile
     - GDS and whole sign-off, SIGNOFF PASS (``make tile`` in an empty folder)
     - +19.5
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 21,352
     - 4,343 (placed and routed)
     - ``2026-12-24_tile_first_pass.rst``
   * - top-flow-1
     - top
     - clock tree (stopped, DPL-0036)
     - -106.6 (placed)
     - -808 (placed)
     - 10,101 endpoints
     - not read
     - not run
     - 15,805 own
     - not read
     - ``2026-12-24_top_placement.rst``, ``2026-12-24_top_clock_tree.rst``
   * - top-place-3
     - top
     - detailed placement
     - -52.3
     - -340
     - not read
     - see the picture
     - not run
     - 15,805 own
     - 63,662 (die, tiles included)
     - ``2026-12-24_top_placement.rst``
   * - top-flow-4
     - top
     - global route (not converged)
     - -106.9 (after the tree)
     - -2,420
     - repaired (5,087 buffers)
     - not converged
     - not run
     - 15,805 own
     - 64,085 (die, tiles included)
     - ``2026-12-24_top_clock_tree.rst``
   * - top-flow-5
     - top
     - clock tree (stopped, RSZ-0060)
     - --
     - --
     - 10,881 buffers, -15.0
     - --
     - not run
     - 15,805 own
     - --
     - ``2026-12-24_top_clock_tree.rst``
   * - tile-clean-2
     - tile
     - GDS and whole sign-off, SIGNOFF PASS (``make tile`` in an empty folder on this machine)
     - +19.5
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 21,352
     - 4,343 (placed and routed)
     - ``2026-12-24_top_route.rst``
   * - top-flow-6
     - top
     - detailed placement (stopped in the stage metrics)
     - -48.9
     - --
     - --
     - not read
     - not run
     - 15,805 own
     - --
     - ``2026-12-24_top_route.rst``
   * - top-flow-7
     - top
     - global route (not converged, stopped)
     - -11.9 (placed); -35.4 (after the tree)
     - -12 (placed)
     - repaired (5,255 buffers)
     - 167,978
     - not run
     - 15,805 own
     - --
     - ``2026-12-24_top_route.rst``
   * - top-flow-8
     - top
     - global route (stopped)
     - met (placed); -2.6 (after the tree)
     - 0 (placed)
     - repaired (2,801 buffers)
     - 75,745
     - not run
     - 16,571 own
     - --
     - ``2026-12-24_top_route.rst``
   * - top-flow-9
     - top
     - detailed route (84,422 violations after its first pass, 18,984 after four optimization passes; stopped)
     - met (placed); -0.4 (after the tree)
     - 0 (placed)
     - repaired (3,487 buffers)
     - 13,635
     - not run
     - 16,571 own
     - --
     - ``2026-12-24_top_route.rst``
   * - top-flow-10
     - top
     - global route; detailed route stopped after its first pass
     - -1.3 (after the tree)
     - --
     - repaired
     - 10,689 (global route)
     - 43,427 after the first pass
     - 16,571 own
     - --
     - ``2026-12-24_top_route.rst``
   * - top-flow-11
     - top
     - detailed route, stopped after 12 passes
     - -5.1 (after the tree)
     - -8.8 (after the tree)
     - repaired (4,823 buffers)
     - 1,185 (global route)
     - 29
     - 16,571 own
     - --
     - ``2026-12-24_top_route.rst``
   * - top-flow-12
     - top
     - global route
     - -2.7 (after the tree)
     - -5.0 (after the tree)
     - repaired (3,289 buffers)
     - 2,385 (global route)
     - not run
     - 16,571 own
     - --
     - ``2026-12-24_top_route.rst``
   * - top-flow-13
     - top
     - GDS; whole sign-off run (slack, electrical, routing, DRC fail)
     - -0.77 (sign-off, SS)
     - -0.77 (sign-off)
     - -6.2 (sign-off, FF)
     - 0 (global route)
     - 8 (router, false); 2 (sign-off deck)
     - 16,571 own
     - --
     - ``2026-12-24_top_route.rst``
   * - top-flow-14
     - top
     - global route
     - -9.1 (after the tree)
     - -21.2 (after the tree)
     - repaired (6,534 buffers)
     - 9,902 (global route)
     - not run
     - 16,571 own
     - --
     - ``2026-12-24_top_route.rst``
   * - tile-clean-2, new budgets
     - tile
     - whole sign-off run at the budgets from the 100 um die (same GDS), SIGNOFF PASS
     - +2.8 (sign-off, SS)
     - 0
     - +9.3 (sign-off, FF)
     - --
     - 0
     - 21,352
     - 4,343 (placed and routed)
     - ``2026-12-25_closure.rst``
   * - top-flow-15
     - top
     - global route (100 um die, first-pass abstract)
     - -33.2 (after the tree)
     - -224.3 (after the tree)
     - repaired (3,178 buffers)
     - 0 (global route)
     - not run
     - 16,571 own
     - --
     - ``2026-12-25_closure.rst``
   * - top-flow-16
     - top
     - global route (100 um die, M7 pairs, new abstract and views, matched clock branches and tile clock drivers)
     - -36.1 (after the tree)
     - -245.5 (after the tree)
     - repaired (7,358 buffers)
     - 0 (global route)
     - --
     - 16,571 own
     - --
     - ``2026-12-25_closure.rst``
   * - top-flow-17
     - top
     - routed, timing ECO on sign-off's parasitics (tile views with derates, port-register clock matching, tile clocks 6.5% after the mean)
     - -26.1 (sign-off, SS)
     - -185.8 (sign-off, SS)
     - -16.95 (sign-off, FF; 18,388 hold buffers after the tree)
     - 0 (global route)
     - 0 router markers, no DRC marker
     - 16,571 own
     - 6,137.7 (top's placed cells)
     - ``2026-12-25_top_flow_17.rst``
   * - top-flow-17, second ECO
     - top
     - routed, second timing ECO (delay cells barred, tied tile outputs buffered)
     - -12.5 (sign-off, SS)
     - -27.4 (sign-off, SS)
     - -8.4 (sign-off, FF)
     - 0 (global route)
     - 0 router markers, no DRC marker
     - 16,571 own
     - --
     - ``2026-12-25_top_flow_17.rst``
   * - tile-clean-2, ECO
     - tile
     - routed, timing ECO on sign-off's parasitics (``egr_in_valid`` at [-40, 600] ps), whole sign-off run, SIGNOFF PASS
     - +3.8 (sign-off, SS)
     - 0
     - +6.9 (sign-off, FF)
     - --
     - 0 router markers, no DRC marker
     - 21,352
     - 4,343 (placed and routed)
     - ``2026-12-25_egr_in_valid_window.rst``
   * - top-flow-17, third ECO
     - top
     - routed, timing ECO in two rounds on the ECO tile's views (tied-net repeaters, far clock pins), whole sign-off run, SIGNOFF PASS
     - +7.8 (sign-off, SS)
     - 0
     - +2.1 (sign-off, FF)
     - 0 (global route)
     - 0 router markers, no DRC marker
     - 16,571 own
     - 6,127.5 (top's placed cells)
     - ``2026-12-25_egr_in_valid_window.rst``
   * - clean-1 (``3529929``)
     - tile
     - ``make signoff`` from an empty ``build/``: stopped in the tile's ECO stage (DRT-1231 on a pin no change touched)
     - +6.0 (ECO's reading, sign-off parasitics, SS)
     - --
     - +9.4 (ECO's reading, FF)
     - --
     - stopped
     - 21,352
     - --
     - ``2026-12-26_clean_rebuild.rst``
   * - clean-2 (``54aa9e6``)
     - tile
     - ``make signoff`` from an empty ``build/``: routed, ECO with no change, whole sign-off run, SIGNOFF PASS
     - +2.9 (sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - --
     - 0 router markers, no DRC marker
     - 21,352
     - 4,362.4 (placed and routed)
     - ``2026-12-26_clean_rebuild.rst``
   * - clean-2 (``54aa9e6``)
     - top
     - same run: routed, two ECO rounds, whole sign-off run, SIGNOFF PASS; own checks: ``tile_early_derate`` failed (0.857 against 0.8562)
     - +6.6 (sign-off, SS)
     - 0
     - +2.3 (sign-off, FF)
     - --
     - 0 router markers, no DRC marker
     - 16,571 own
     - 6,280.8 (top's placed cells)
     - ``2026-12-26_clean_rebuild.rst``
   * - tile-m5-centred
     - tile
     - ``make tile`` with the M5 straps centred (offset 1.66 um), 4 threads; eleven sign-off checks, all pass
     - +7.3 (sign-off, SS)
     - 0
     - +3.6 (sign-off, FF)
     - --
     - 0 router markers, no DRC marker
     - 21,352
     - 4,353.6 (placed and routed)
     - ``2026-12-26_clean_rebuild.rst``
   * - release (``f261fac``, release 1.0)
     - tile
     - ``make signoff`` from an empty ``build/``, M5 straps centred: routed, ECO with no change, whole sign-off run, SIGNOFF PASS; ``signoff run --release`` PASS
     - +7.3 (sign-off, SS)
     - 0
     - +3.6 (sign-off, FF)
     - --
     - 0 router markers, no DRC marker
     - 21,352
     - 4,353.6 (placed and routed)
     - ``2026-12-26_release.rst``
   * - release (``f261fac``, release 1.0)
     - top
     - same run: routed, two ECO rounds, whole sign-off run, SIGNOFF PASS; own checks all pass (scan shift, reset, early derate, flat timing, Vt share, utilization, drop sweep, toggle rates); ``signoff run --release`` PASS (third run)
     - +5.5 (sign-off, SS)
     - 0
     - +1.9 (sign-off, FF)
     - --
     - 0 router markers, no DRC marker
     - 16,571 own
     - 6,069.9 (top's placed cells)
     - ``2026-12-26_release.rst``
   * - hot-spot probes
     - both
     - release 1.0's routed databases, cells moved or grid rebuilt without routing, sign-off's drop scripts at the same power: tile clock cells on the M5 pairs, top M7 pairs over the spine
     - --
     - --
     - --
     - --
     - not routed
     - --
     - --
     - ``2026-12-26_hot_spots.rst``
   * - candidate 1.1 (``3633483``)
     - tile
     - ``make signoff`` from an empty ``build/``, clock cells on the M5 pairs: routed, ECO with no change, whole sign-off run, SIGNOFF PASS, drop 0.327% / 0.355%; ``signoff run --release`` PASS
     - +6.4 (sign-off, SS)
     - 0
     - +6.3 (sign-off, FF)
     - --
     - 0 router markers, no DRC marker
     - 21,352
     - 4,368.5 (placed and routed)
     - ``2026-12-26_release_1_1.rst``
   * - candidate 1.1 (``3633483``)
     - top
     - same run: M7 pairs over the spine, far clock pins buffered; routed, two ECO rounds, whole sign-off run, SIGNOFF PASS (clock-pin slew 43.5 ps); own checks: ``flat_timing`` failed (hold -0.32 ps at FF), the rest pass
     - +8.9 (sign-off, SS)
     - 0
     - +0.2 (sign-off, FF)
     - --
     - 0 router markers, no DRC marker
     - 16,571 own
     - 5,879.4 (top's placed cells)
     - ``2026-12-26_release_1_1.rst``
   * - eco-hold-4 trial
     - top
     - the candidate's second ECO round again at a hold margin of 4 ps on a copy of its database, routed; sign-off parasitics and slack, flat timing pass
     - +9.1 (sign-off, SS)
     - 0
     - +2.3 (sign-off, FF; flat +1.8)
     - --
     - not checked
     - 16,571 own
     - --
     - ``2026-12-26_release_1_1.rst``
   * - candidate 1.1 (``9b8bf54``)
     - tile
     - ``make signoff`` from an empty ``build/``, the same tile as ``3633483`` log for log: whole sign-off run, SIGNOFF PASS; ``signoff run --release`` PASS
     - +6.4 (sign-off, SS)
     - 0
     - +6.3 (sign-off, FF)
     - --
     - 0 router markers, no DRC marker
     - 21,352
     - 4,368.5 (placed and routed)
     - ``2026-12-26_signoff_9b8bf54.rst``
   * - candidate 1.1 (``9b8bf54``)
     - top
     - same run, second ECO round at 4 ps of hold margin: whole sign-off run SIGNOFF FAIL on ``routing`` alone (its detailed-route check killed for memory beside a second run); ``signoff run --release`` of the top on its databases alone afterwards: SIGNOFF PASS (30 checks); own checks all pass (flat hold +1.79 ps)
     - +9.1 (sign-off, SS)
     - 0
     - +2.3 (sign-off, FF; flat +1.8)
     - --
     - 0 router markers, no DRC marker (``--release``)
     - 16,571 own
     - 5,880.1 (top's placed cells)
     - ``2026-12-26_signoff_9b8bf54.rst``
   * - release 1.1 (``6cdd9b5``)
     - tile
     - ``make signoff`` from an empty ``build/``, the same databases as ``9b8bf54``: whole sign-off run, SIGNOFF PASS (27 checks); ``signoff run --release`` PASS (28 checks)
     - +6.4 (sign-off, SS)
     - 0
     - +6.3 (sign-off, FF)
     - --
     - 0 router markers, no DRC marker
     - 21,352
     - 4,368.5 (placed and routed)
     - ``2026-12-27_release_1_1.rst``
   * - release 1.1 (``6cdd9b5``)
     - top
     - same run: whole sign-off run, SIGNOFF PASS (29 checks, nothing pending); ``signoff run --release`` of the top PASS (30 checks); own checks all pass
     - +9.1 (sign-off, SS)
     - 0
     - +2.3 (sign-off, FF; flat +1.8)
     - --
     - 0 router markers, no DRC marker
     - 16,571 own
     - 5,880.1 (top's placed cells)
     - ``2026-12-27_release_1_1.rst``
   * - layout of ``d0b2e84`` (tile)
     - tile
     - ``make tile`` from an empty ``build/`` on ``2aefb9f`` (release 1.1's tile flow): whole sign-off run SIGNOFF PASS (27 checks); ``signoff run --release`` PASS (28 checks); figures as release 1.1's
     - +6.4 (sign-off, SS)
     - 0
     - +6.3 (sign-off, FF)
     - --
     - 0 router markers, no DRC marker
     - 21,352
     - 4,368.5 (placed and routed)
     - ``2026-12-28_scan_en_and_handoff_sdc.rst``
   * - layout of ``d0b2e84`` (top)
     - top
     - same build, the top's flow with scan_en timed (input delay, 4 ns from the pin): whole sign-off run SIGNOFF PASS (29 checks, nothing pending); own checks pass (scan_en settles in 1.88 ns); ``--release`` not run
     - +2.6 (sign-off, SS)
     - 0
     - +2.4 (sign-off, FF; flat +1.8)
     - --
     - 0 router markers, no DRC marker
     - 16,571 own
     - 5,817.1 (top's placed cells)
     - ``2026-12-28_scan_en_and_handoff_sdc.rst``
