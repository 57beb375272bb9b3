Bench, mutants and coverage
===========================

The first mutant run of the tile caught 25 of 30 mutants over all modules, one short of the
bar. The bench was then given a model of the port's own transmit block (one reverse flit every
four cycles with the latest acknowledgment, any waiting replay request and one VC's credit
total in turn, with losses), the transmit-side rules of *Interface*, "Partner's fields", and
tests aimed at each survivor and at each finding of the link model (stale replay requests, a
lost credit total, flits lost at the end of a burst, two corrupted flits recovered only by the
replay timer, the timer expiring in the cycle of acceptance).

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - tile mutants, all modules
     - 25 of 30
     - 28 of 30
   * - tile mutants, control
     - 17 of 20
     - 18 of 20
   * - top mutants, all modules
     - 25 of 30
     - 29 of 30
   * - top mutants, control
     - 14 of 20
     - 15 of 20
   * - tile coverage, lines and branches
     - passed
     - 100% and 99.3%
   * - top coverage, lines and branches
     - not run
     - 100% and 98.9%
   * - bench, twelve runs together
     - 18.3 s
     - 26.2 s (top), 22.5 s (tile), on a loaded machine

Survivors that remain, and why no test at the ports reaches them:

- ``llr_sync`` reset value of the core-reset synchronizer into ``ring_clk`` (tile): the ring
  controller leaves reset four ring cycles after the nodes, so no request reaches a node while
  that synchronizer differs.
- ``out_node`` of a refused access in ``llr_ring_node`` (tile): the ring controller answers the
  management ring from its own copy of the request, which the bench checks on every response.
- The core-reset term of ``decision_drop`` in ``llr_seq_check`` (tile): the output follows its
  reset within a cycle, far inside the 85-cycle minimum reset.
- The reset of one tile's ring node (top): its work ends inside the minimum reset, and the next
  tile, which is in reset, drops what it sends.
- ``tx_peer_*`` loaded while ``tx_peer_valid`` is 0 (``llr_export``, tile and top): the
  interface leaves these values free between pulses, so they are a don't-care.
- A repeated register strobe inside one access (``llr_ring_node``, top): the interface does not
  say in which cycle of an access a register is sampled.
- A core-reset synchronizer bit stuck in one tile's ring node (top): an access would have to land
  in the last ring cycle of a core reset. No test was written for it.

Two branches stay uncovered, an inner request that returns unanswered (``llr_ring_ctrl``) and a
tile node refusing as busy (``llr_ring_node``). Neither can be reached from the top, because the
controller keeps one access on the inner ring and units 0 to 8 always answer. No exclusion is
listed.
