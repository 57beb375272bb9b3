Interface
=========

This document gives what is seen at the ports and registers of ``llr_tile`` and ``llr_top``.
It is complete enough to write a testbench from. Constants named in capitals are those of
``rtl/llr_pkg.sv``. Every port is synchronous to ``core_clk`` unless the table says otherwise.
Every output is driven from a register. There is no backpressure anywhere.

Flit format
-----------

A flit is 256 bytes carried in four 512-bit words, word 0 first. Byte ``k`` of the flit is
word ``k / 64``, bits ``8*(k mod 64)+7`` down to ``8*(k mod 64)``. Bytes 0 to 7 (word 0, bits
63 to 0) are the header and bytes 252 to 255 (word 3, bits 511 to 480) are the trailer.

.. list-table:: Header fields (word 0)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - control
     - 1 for a control flit, 0 for a data flit
   * - 3:1
     - reserved
     - sent as 0, ignored
   * - 7:4
     - vc
     - virtual channel of a data flit; ignored in a control flit
   * - 19:8
     - seq
     - sequence number of a data flit; ignored in a control flit
   * - 31:20
     - ack
     - the sender's receiver has committed every flit up to and including this number
   * - 32
     - replay
     - the sender's receiver asks for a replay
   * - 44:33
     - replay_seq
     - the first sequence number to be replayed
   * - 45
     - credit
     - the credit field is valid
   * - 49:46
     - credit_vc
     - VC of the credit field
   * - 57:50
     - credit_total
     - credits granted so far on ``credit_vc``, modulo 256
   * - 63:58
     - reserved
     - sent as 0, ignored

The trailer holds the CRC-32 of IEEE 802.3 over bytes 0 to 251: polynomial 0x04C11DB7,
bytes taken least significant bit first, initial value 0xFFFFFFFF, result inverted, and stored
least significant byte first (byte 252 holds bits 7 to 0 of the CRC). The CRC of the ASCII
string ``123456789`` under these rules is 0xCBF43926. The receiver runs the same register
over all 256 bytes without the final inversion. A flit is good when the register then holds
the residue 0xDEBB20E3 and no word of the flit had ``fec_side[1]`` set.

A transmitter fills the ``ack``, ``replay`` and ``credit`` fields afresh on every
transmission, replays included, and recomputes the trailer. A control flit carries no
payload meaning, takes no sequence number and uses no central-buffer credit. It exists so
that acknowledgments, replay requests and credits can travel when no data flit may be sent.

Sideband
--------

.. list-table:: ``fec_side`` bits
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - start
     - this word is word 0 of a flit
   * - 1
     - uncorrectable
     - the FEC block could not correct this word
   * - 47:2
     - reserved
     - ignored by this design

Tile ports
----------

``VC_COUNT`` is a constant of the package. VC numbers on every port are 4 bits wide.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     - east
     - core clock, 1.0625 GHz
   * - ``ring_clk``
     - in
     - 1
     - east
     - register-ring clock, 250 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - east
     - core reset, active low, synchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - east
     - ring reset, active low, synchronous to ``ring_clk``
   * - ``fec_valid``
     - in
     - 1
     - west
     - a word is present
   * - ``fec_data``
     - in
     - 512
     - west
     - received word
   * - ``fec_side``
     - in
     - 48
     - west
     - sideband of the word
   * - ``xbar_valid``
     - out
     - 1
     - east
     - a word is present
   * - ``xbar_data``
     - out
     - 512
     - east
     - the word, unchanged
   * - ``xbar_vc``
     - out
     - 4
     - east
     - the header's VC, the same on every word of a flit
   * - ``xbar_first``
     - out
     - 1
     - east
     - word 0 of a flit
   * - ``xbar_last``
     - out
     - 1
     - east
     - word 3 of a flit
   * - ``xbar_commit``
     - out
     - 1
     - east
     - with ``xbar_last``: the flit is delivered
   * - ``xbar_drop``
     - out
     - 1
     - east
     - with ``xbar_last``: the flit is discarded
   * - ``egr_in_valid``
     - in
     - 1
     - east
     - egress word present
   * - ``egr_in_data``
     - in
     - 576
     - east
     - egress word from the crossbar
   * - ``egr_out_valid``
     - out
     - 1
     - west
     - ``egr_in_valid`` two cycles later
   * - ``egr_out_data``
     - out
     - 576
     - west
     - ``egr_in_data`` two cycles later
   * - ``tx_ack_valid``
     - out
     - 1
     - west
     - one cycle: ``tx_ack_seq`` has advanced
   * - ``tx_ack_seq``
     - out
     - 12
     - west
     - last sequence number accepted; 4095 after reset
   * - ``tx_replay_valid``
     - out
     - 1
     - west
     - one cycle: ask the partner to replay from ``tx_replay_seq``
   * - ``tx_replay_seq``
     - out
     - 12
     - west
     - expected sequence number
   * - ``tx_credit_valid``
     - out
     - 1
     - west
     - one cycle: ``tx_credit_count`` credits granted to the partner on ``tx_credit_vc``
   * - ``tx_credit_vc``
     - out
     - 4
     - west
     - VC of the grant
   * - ``tx_credit_count``
     - out
     - 4
     - west
     - 1 to 15 credits
   * - ``tx_peer_valid``
     - out
     - 1
     - west
     - one cycle: the partner's fields of a good flit follow
   * - ``tx_peer_ack_seq``
     - out
     - 12
     - west
     - the flit's ``ack`` field
   * - ``tx_peer_replay``
     - out
     - 1
     - west
     - the flit's ``replay`` field
   * - ``tx_peer_replay_seq``
     - out
     - 12
     - west
     - the flit's ``replay_seq`` field
   * - ``tx_peer_credit_valid``
     - out
     - 1
     - west
     - the flit's ``credit`` field
   * - ``tx_peer_credit_vc``
     - out
     - 4
     - west
     - the flit's ``credit_vc`` field
   * - ``tx_peer_credit_total``
     - out
     - 8
     - west
     - the flit's ``credit_total`` field
   * - ``pool_req_valid``
     - out
     - 1
     - east
     - one cycle: request one loaned credit on ``pool_req_vc``
   * - ``pool_req_vc``
     - out
     - 4
     - east
     - VC of the request
   * - ``pool_grant_valid``
     - in
     - 1
     - east
     - one cycle: one loaned credit on ``pool_grant_vc``
   * - ``pool_grant_vc``
     - in
     - 4
     - east
     - VC of the loan
   * - ``pool_ret_valid``
     - in
     - 1
     - east
     - one cycle: one credit of the port's own allocation is free again
   * - ``pool_ret_vc``
     - in
     - 4
     - east
     - VC of the returned credit
   * - ``ring_in_*``
     - in
     - 53
     - north
     - ring packet from the previous node, in ``ring_clk``
   * - ``ring_out_*``
     - out
     - 53
     - south
     - ring packet to the next node, in ``ring_clk``
   * - ``scan_en``
     - in
     - 1
     - east
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs

The ring packet has these fields, each a port of its own (``ring_in_valid``, ``ring_out_valid``
and so on):

.. list-table:: Ring packet
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``valid``
     - 1
     - a packet is present in this ``ring_clk`` cycle
   * - ``resp``
     - 1
     - 0 for a request, 1 for a response
   * - ``node``
     - 8
     - hop count to the addressed node (see below)
   * - ``addr``
     - 8
     - register address
   * - ``write``
     - 1
     - 1 for a write
   * - ``data``
     - 32
     - write data, or read data in a response
   * - ``status``
     - 2
     - in a response: 0 done, 1 the core side is in reset, 2 no such register, 3 busy

Top ports
---------

The top repeats every ``fec_``, ``xbar_``, ``egr_in_``, ``egr_out_`` and ``tx_`` port of the
tile for each of the eight ports as a packed array with the port index outermost, for example
``fec_data[7:0][511:0]`` and ``tx_ack_valid[7:0]``. Its other ports are listed here.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     - east
     - as for the tile
   * - ``core_rst_n``
     - in
     - 1
     - east
     - core reset, active low, asynchronous
   * - ``ring_rst_n``
     - in
     - 1
     - east
     - ring reset, active low, asynchronous
   * - ``cb_valid``
     - in
     - [7:0]
     - east
     - one cycle each: the central buffer has freed one flit of port ``p``
   * - ``cb_vc``
     - in
     - [7:0][3:0]
     - east
     - VC of that flit
   * - ``ring_in_*``
     - in
     - 53
     - north
     - the switch's management ring, in ``ring_clk``
   * - ``ring_out_*``
     - out
     - 53
     - south
     - the switch's management ring, in ``ring_clk``
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - 1, 8, 8
     - east, north, south
     - scan

Timing at the ports
-------------------

Cycles are counted from the edge at which the tile's first register samples a value (edge 0).
A value that passes N registers inside the tile is sampled downstream at edge N.

.. list-table::
   :header-rows: 1

   * - path
     - edges
   * - ``fec_`` word to the same word at ``xbar_``
     - 5 (the crossbar samples it at edge 5)
   * - last word of a flit (for a flit ended early, the start word that ends it) to
       ``tx_ack_valid`` or ``tx_replay_valid``
     - 5 (the bound is 6)
   * - last word of a good flit to ``tx_peer_valid``
     - 5
   * - ``egr_in_`` to ``egr_out_``, tile or top
     - 2
   * - ``xbar_`` of a tile to ``xbar_`` of the top
     - one more edge (the top's retiming stage)
   * - ``cb_valid`` at the top to ``pool_ret_valid`` at the tile
     - 2
   * - ``cb_valid`` at the top to ``tx_credit_valid``
     - 5 at the earliest
   * - ``pool_req_valid`` at the tile to ``pool_grant_valid`` at the tile
     - 3 at the earliest

At the top the ``fec_``, ``egr_in_``, ``egr_out_`` and ``tx_`` ports add no register, so
their counts are the tile's. The top's ``xbar_`` outputs are one edge later than the tile's.

Receive path
------------

Framing
~~~~~~~

A flit is four valid words, the first with ``fec_side[0]`` set. Cycles with ``fec_valid`` low
may fall between words of a flit; the word position advances only on valid words. After a
core reset, and after every complete flit, the tile waits for a word with ``fec_side[0]`` set.
A valid word that arrives while no flit is open and without ``fec_side[0]`` is discarded
(it does not reach ``xbar_``) and counts in ``FRAMING_ERRORS``. A word with ``fec_side[0]``
set while a flit is open ends that flit: the open flit counts in ``FRAMING_ERRORS`` and is
handled as a flit with a bad CRC, and the new word starts a new flit. The open flit's words
have already reached ``xbar_`` without a last word; the central buffer discards the words of
a flit that is followed by another first word before its last word.

Every word of an open flit reaches ``xbar_`` five edges after it was sampled, with
``xbar_first`` on word 0 and ``xbar_last`` on word 3. ``xbar_vc`` on every word of a flit is
the header's ``vc`` field, or 0 if that field is ``VC_COUNT`` or more or the flit is a control
flit. Exactly one of ``xbar_commit`` and ``xbar_drop`` is set on the last word; both are 0 on
other words, and ``xbar_first``, ``xbar_last``, ``xbar_commit`` and ``xbar_drop`` are 0 in every
cycle with ``xbar_valid`` at 0. The central buffer may store the words of a flit under ``xbar_vc`` as they
arrive, and must free them, and return no credit, when the last word carries ``xbar_drop``.

Sequence check
~~~~~~~~~~~~~~

The tile keeps an expected sequence number ``E`` (0 after reset) and a state, ``normal`` or
``replay wait``. Each completed flit is classified once, in this order:

.. list-table::
   :header-rows: 1

   * - flit
     - normal
     - replay wait
   * - bad CRC, uncorrectable word, or ended early by a new start word
     - drop; count in ``CRC_ERRORS``, except that a flit ended early counts in
       ``FRAMING_ERRORS`` alone, whatever its sideband; raise a replay request for ``E``; enter
       replay wait
     - drop; count as in normal
   * - good control flit
     - drop; count in ``CONTROL_FLITS``
     - same
   * - good data flit, ``seq`` equal to ``E``
     - accept: ``E`` advances by one and ``tx_ack_seq`` becomes ``seq``
     - accept as in normal, and return to normal
   * - good data flit, ``seq`` behind ``E`` (``E - seq`` modulo 4096 from 1 to 2048)
     - drop; count in ``DUPLICATES``
     - same
   * - good data flit, ``seq`` ahead of ``E`` (``seq - E`` modulo 4096 from 1 to 2047)
     - drop; count in ``SEQ_ERRORS``; raise a replay request for ``E``; enter replay wait
     - drop; count in ``SEQ_ERRORS``

An accepted flit is committed to ``xbar_`` unless its ``vc`` is ``VC_COUNT`` or more, or the
partner holds no credit on its VC (``held`` is 0). Such a flit is dropped and counts in
``PORT_ERRORS``, but it is still accepted: ``E`` advances and it is acknowledged, so that a
partner configured for more VCs cannot make the port replay for ever. A committed flit counts
in ``COMMITTED[vc]``. A good data flit with a valid VC that is dropped for any other reason
counts in ``DROPPED[vc]``.

Entering replay wait starts the replay timer. While the tile is in replay wait, the timer counts
core cycles, and when it reaches ``REPLAY_TIMEOUT`` the tile raises the replay request for ``E``
again and restarts the timer. A new ``REPLAY_TIMEOUT`` applies to the running timer, so a value
at or below the count already reached expires at once. This happens without any received flit, so a lost request or a
corrupted replay cannot stall the port. Each raised request pulses ``tx_replay_valid`` for one
cycle with ``tx_replay_seq`` equal to ``E`` and counts in ``REPLAY_REQUESTS``. If the timer
expires in the cycle in which the expected flit is accepted, the flit is accepted, the tile
returns to normal and no request is raised.

Partner's fields
~~~~~~~~~~~~~~~~

For every good flit, data or control, accepted or dropped, the tile pulses
``tx_peer_valid`` and presents the flit's ``ack``, ``replay``, ``replay_seq``, ``credit``,
``credit_vc`` and ``credit_total`` fields. It does not filter them.

The link is correct only if the transmit block at each end keeps these rules, which the
protocol models check and the testbench's partner keeps:

- An ``ack`` behind the last one is no change.
- A replay request is acted on only if its ``replay_seq`` lies between the flit after the last
  ``ack`` and the next flit not yet sent. A request that is still waiting to be sent when its
  flit is accepted otherwise arrives beside an ``ack`` that already covers it.
- The difference between a ``credit_total`` and the last total on that VC is taken when it is
  from 1 to 127 modulo 256, and ignored otherwise. A lost or repeated flit then neither loses
  nor doubles a credit.
- Every VC's ``credit_total`` is sent again in turn, changed or not. Otherwise the loss of the
  one flit that carried a VC's last credits stops that VC for ever.
- At most 2048 flits are unacknowledged, so that a duplicate is never taken for a flit ahead.
- When the acknowledgment has not advanced for a set time while flits are unacknowledged, the
  transmitter replays from the oldest of them. The start bit of ``fec_side`` comes from the FEC
  block's own alignment and is not disturbed by errors in the payload, so a whole flit can only
  vanish across a reset, but that case has no other recovery.

Credits
-------

For each VC the tile keeps two counters, ``held`` (credits that the partner holds) and
``pending`` (credits waiting for export). After reset ``held`` is 0 and ``pending`` is
``PRIVATE_CREDITS``. Each cycle the tile exports at most one VC: the lowest-numbered VC at or
after a round-robin pointer whose ``pending`` is not 0. It exports ``min(pending, 15)``, which
moves from ``pending`` to ``held``. After an export on VC v the pointer moves to v + 1, and
after the last VC to 0. A committed flit takes one from ``held``. ``pool_ret_valid``
and ``pool_grant_valid`` each add one to ``pending`` of their VC. All of these may meet on one
VC in one cycle, and each takes effect.

When loans are enabled (``CONTROL[0]``), the tile requests one loan on a VC whose
``held + pending`` is below ``LOAN_THRESHOLD`` and that has no request outstanding. It raises at
most one request a cycle, lowest VC first, and a VC's request stays outstanding until a grant on
that VC arrives.

Credit pool (top)
-----------------

For each VC the top keeps ``free`` (``POOL_CREDITS`` after reset), and for each port and VC a
loan count and an outstanding-request bit. In each cycle, for each VC separately, the pool
grants one credit to one requesting port, chosen round-robin from the port after the last one
granted on that VC, if ``free`` is above 0 and that port's loans on the VC are below
``LOAN_LIMIT``. The grant takes one from ``free``, adds one to the port's loans and clears its
request. A ``cb_valid`` return for port ``p`` on a VC where ``p`` holds loans repays the pool:
the loan count falls by one and ``free`` rises by one. Any other return goes to tile ``p`` as
``pool_ret_valid``. A grant sees ``free`` as it was at the start of the cycle, and a repaid
credit reaches ``free`` one cycle after the loan count falls, so credits repaid in a cycle can
be lent two cycles later. Up to eight returns and one grant may meet on a VC in one cycle, and
all take effect. A ``cb_vc`` of ``VC_COUNT`` or more is ignored.

A tile's ``pool_grant_`` port carries one VC a cycle. When one port wins grants on several VCs
in the same cycle, the grants wait and go to the port one a cycle, lowest VC first; loans and
``free`` are counted when the grant is decided. A request reaches its grant three edges after
``pool_req_valid`` at the earliest. A written ``LOAN_LIMIT`` takes effect two cycles later.

Register ring
-------------

The block is one station of the switch's management ring (``ring_in_``, ``ring_out_``). The
manager keeps one access outstanding for each block. A request's ``node[7:4]`` counts the
stations still to be passed: a station that receives a request with ``node[7:4]`` not 0
forwards it with ``node[7:4]`` one lower. With ``node[7:4]`` equal to 0 the request is this
block's, and ``node[3:0]`` selects the unit: 0 to 7 are the tiles, 8 is the top's registers
and 9 to 15 answer at once with status 2. Responses and other blocks' requests pass a
station one ``ring_clk`` cycle late and unchanged. The station sends its own response, with the
request's ``node``, ``addr`` and ``write`` and ``resp`` set, in the first cycle in which it has
nothing else to forward. A request that arrives while one is being served is answered with
status 3, or with status 2 if its unit is 9 to 15. A response with status 1, 2 or 3 carries
data 0.

Inside the block the ring runs from the ring controller through tile 0 to tile 7, then the top's
register node, and back. Its packets use the same fields, with ``node`` counting the nodes to
pass: each node decrements the ``node`` of a request that is not its own. Only one packet is on
the internal ring at a time.

A tile's ring node passes each access to the tile's core registers through a request and
acknowledge handshake into ``core_clk``. While the tile's core side is in reset, as seen through
a synchronizer into ``ring_clk``, the node answers each access at once with status 1 and starts
no transfer, and an access that was waiting is answered with status 1 as well.

Tile registers
~~~~~~~~~~~~~~

All registers are 32 bits. Counters are 32 bits, wrap, and are set to the written value by a
write. A write and a counter event on the same register in the same cycle leave the written
value: the event is not counted. An address not listed answers with status 2. Read-only
registers ignore writes and answer with status 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``TILE_ID``
     - RO
     - --
     - [7:0] ``VC_COUNT``, [15:8] version 1
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x1
     - [0] loans enabled
   * - 0x02
     - ``REPLAY_TIMEOUT``
     - RW
     - 512
     - [15:0] replay timer period, in core cycles; 0 acts as 1
   * - 0x03
     - ``LOAN_THRESHOLD``
     - RW
     - 4
     - [7:0] loan request threshold
   * - 0x04
     - ``SEQ_STATUS``
     - RO
     - --
     - [11:0] ``E``, [23:12] ``tx_ack_seq``, [24] replay wait
   * - 0x05
     - ``CRC_ERRORS``
     - counter
     - 0
     - flits with a bad CRC or an uncorrectable word
   * - 0x06
     - ``SEQ_ERRORS``
     - counter
     - 0
     - good data flits ahead of ``E``
   * - 0x07
     - ``DUPLICATES``
     - counter
     - 0
     - good data flits behind ``E``
   * - 0x08
     - ``FRAMING_ERRORS``
     - counter
     - 0
     - discarded words outside a flit, and flits ended early
   * - 0x09
     - ``PORT_ERRORS``
     - counter
     - 0
     - accepted flits dropped for their VC or for lack of credit
   * - 0x0A
     - ``REPLAY_REQUESTS``
     - counter
     - 0
     - replay requests raised, repeats included
   * - 0x0B
     - ``CONTROL_FLITS``
     - counter
     - 0
     - good control flits
   * - 0x40 + v
     - ``COMMITTED[v]``
     - counter
     - 0
     - flits committed on VC v
   * - 0x60 + v
     - ``DROPPED[v]``
     - counter
     - 0
     - good data flits on VC v dropped without a port error
   * - 0x80 + v
     - ``CREDITS[v]``
     - RO
     - --
     - [7:0] ``held``, [15:8] ``pending``

Top registers (unit 8)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``POOL_ID``
     - RO
     - --
     - [7:0] ``VC_COUNT``, [15:8] version 1, [23:16] ``POOL_CREDITS``
   * - 0x01
     - ``POOL_CONTROL``
     - RW
     - 0x10
     - [7:0] ``LOAN_LIMIT``
   * - 0x80 + v
     - ``POOL_FREE[v]``
     - RO
     - --
     - [7:0] ``free`` on VC v

Register map and collisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Ring register map* lists every register of every node with its address, fields, bit positions,
access type and reset value, read-only ones included. It is generated from the RTL, and the
testbench's ring run checks the RTL against it.

No register clears on a read, and none is write-one-to-clear. The response to a write carries the
register as read in the cycle of the write, before the write takes effect. When a ring access and
a hardware update meet on a register in the same ``core_clk`` cycle, the outcome is as follows
(*Ring register map*, "Collisions").

.. list-table::
   :header-rows: 1

   * - registers
     - access in the cycle of an update
     - outcome
   * - counters
     - write
     - the written value is kept and the event is not counted
   * - counters
     - read
     - the value before the event is returned; the event is counted
   * - ``SEQ_STATUS``, ``CREDITS[v]``, ``POOL_FREE[v]``
     - write
     - the write is ignored and the hardware's value stands
   * - ``SEQ_STATUS``, ``CREDITS[v]``, ``POOL_FREE[v]``
     - read
     - the value before the update is returned
   * - ``CONTROL``, ``REPLAY_TIMEOUT``, ``LOAN_THRESHOLD``, ``POOL_CONTROL``
     - --
     - only the ring writes them, so nothing can meet a write

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the top. Each must be held low for at
least 80 ns (85 ``core_clk`` or 20 ``ring_clk`` cycles), alone or together. The top synchronizes
each into its own clock and passes it to the tiles through a register pipeline.

Each reset pin is sampled as data in its own clock. A core reset takes effect at the 7th
``core_clk`` edge after ``core_rst_n`` falls (the 8th where the synchronizer's first stage
resolves late); until then the block runs on, with random state at power-on, and the words
sampled in those cycles enter the pipeline and are then cleared. At that edge it clears every
sequence, credit, framing, pool and counter state and every valid, first, last, commit and drop
flag, and sets the register defaults above. From then until the release has passed the
synchronizer and pipeline, no ``fec_``, ``egr_in_``, ``cb_`` or ``pool_`` transfer is taken,
``xbar_valid``, ``egr_out_valid`` and every ``tx_`` pulse are 0, and ring accesses to core
registers are answered with status 1. The ring keeps running.

A ring reset clears the ring controller and every ring node, and drops any access in progress
without a response. The core side and its traffic are not affected; an access that had reached
a core register before the reset may or may not have taken effect.

A request at ``ring_in`` from the 11th ``ring_clk`` edge after ``ring_rst_n`` rises is served;
before then packets at ``ring_in``, other stations' included, may be lost. After a core reset
an access at ``ring_in`` from the 6th ``ring_clk`` edge after ``core_rst_n`` rises is served
normally, and an earlier one may be answered with status 1.
