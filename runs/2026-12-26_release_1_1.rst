Candidate for release 1.1: make signoff of commit 3633483 from an empty build folder
===================================================================================

Commit ``3633483`` is the candidate for release 1.1. This record follows one ``make signoff`` of
it from a fresh clone with an empty ``build/``, on this machine at the Makefile's 8 threads, from
13:45:28 UTC on 2026-12-26, and the runs made on its databases. It changes the flow, not the
RTL, at the three points that the hot-spot probes read off release 1.0
(``2026-12-26_hot_spots.rst``):

- the tile's clock cells (692 tree buffers, 65 clock gates, 487 dummy loads in release 1.0) stand
  on the centres of the M5 strap pairs (``flow/common/clock_snap.tcl``, after the tree and before
  the timing repair that follows it);
- the top's second set of M7 pairs goes on over the spine's west half, at 67.2 and 76.8 um
  (``flow/llr_top/pdn.tcl``);
- register clock pins more than 45 um from their net's driver get a BUFx4 of their own after the
  tree, before clock matching (``flow/llr_top/clock_reach.tcl``).

The tile
--------

The tile went from synthesis to its views in 38 minutes (13:45 to 14:23). The clock snap moved
1,244 clock cells by 1.32 um on average. On sign-off's parasitics of the routed tile its ECO stage
read setup +6.7 ps and hold +4.8 ps against the flow's SDC and made no change. Its whole sign-off
run, beside the top's flow, gave **SIGNOFF PASS**, 27 checks (``lock`` included):

.. list-table:: llr_tile, candidate run against release 1.0, sign-off (``--record``)
   :header-rows: 1

   * - figure
     - candidate (3633483)
     - release 1.0 (f261fac)
   * - setup, SS / TT / FF (func)
     - +6.4 / +42.4 / +64.2 ps
     - +7.3 / +44.7 / +68.9 ps
   * - hold, SS / TT / FF (func)
     - +26.2 / +16.0 / +6.3 ps
     - +25.3 / +15.0 / +3.6 ps
   * - drop at the virus run's power, VDD / VSS
     - **0.327% / 0.355%**
     - 0.436% / 0.482%
   * - clock-tree cells among the 50 worst terminals, VDD / VSS
     - 4 / 4
     - 20 / 15
   * - power under the virus (TT)
     - 25.34 mW (clock 9.55)
     - 25.24 mW (clock 9.52)
   * - clock-pin slew at TT, core clock arrival at SS
     - 25.4 ps, 238.1 ps
     - 27.3 ps, 234.0 ps
   * - placed cells, cell area, utilization
     - 27,352, 4,368.5 um2, 63.47%
     - 27,193, 4,353.6 um2, 63.26%
   * - port skew, mutants, coverage
     - 11.3 ps; 28 of 30 and 18 of 20; 100% and 99.3%
     - 11.5 ps; 28 of 30 and 18 of 20; 100% and 99.3%

The tile's worst terminals are now the east-edge input buffers at y = 64 um (VDD) and the egress
stage registers at (48.9, 97.7) um (VSS), between two M5 pairs, with no clock cell among the
first eight; the largest excess of a 10 um square's worst over its mean fell from 0.327% to 0.187%
(VDD) and from 0.314% to 0.203% (VSS). ``signoff run --release`` of the tile on these databases,
from the clone (where ``lock`` applies), 14:47 to 15:13 on 4 cores beside the top's flow: **SIGNOFF
PASS**, 28 checks, ``lock`` and ``record`` included.

The top
-------

The top's flow started at 14:23 on the candidate tile's views. Its clock reach step put 4 BUFx4
on 5 register clock pins (two of them tile 7's ring reset pipe), clock matching 51 buffers, and
the repair after the tree 15,693 hold buffers. The top's part of the run had not ended when
this section was last written.
