VC count from trial synthesis
=============================

The tile was synthesized with ``VC_COUNT`` at 4, 5, 6, 8 and 12 (ORFS synthesis at the WC
corner, LVT and RVT, before scan). The count moves the per-VC credit counters and the
committed and dropped statistics, about 500 cells a VC.

.. list-table::
   :header-rows: 1

   * - ``VC_COUNT``
     - cells
     - area (um2)
   * - 4
     - 19,431
     - 2,928
   * - 5
     - 20,260
     - 3,027
   * - 6
     - 21,265
     - 3,139
   * - 8
     - 23,066
     - 3,353
   * - 12
     - 26,599
     - 3,764

Six comes nearest the planned 21,000 cells a tile and lies within the accepted 4 to 16, so
``VC_COUNT`` is 6. The bench passed at 6 before the change was committed. The tile's local
reset register, added afterwards, brought the count at 6 to 21,355.
