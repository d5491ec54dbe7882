Hodonin-CHEST interface specification
=====================================

This document gives what is seen at the ports and registers of ``chest``,
fully enough to verify the block from it. The arithmetic that links the
DMRS stream to the estimates is in the specification.

It describes release 3.0, which behaves at its ports and registers exactly
as release 2.2 does, with ``clk`` at 625.0 ps and the port budgets scaled
to it. No latency seen at the ports changed. The releases document gives
what earlier releases do differently: release 1.0 does not check
``dmrs_last``, and releases before 2.2 reserve descriptor bit 59 and read
an older function in ``ID[15:8]``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - main clock, 625.0 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - reset of the ``clk`` domain, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - north
     - register clock, 10 ns
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - reset of the ``reg_clk`` domain, active low
   * - ``dmrs_valid``
     - in
     - 1
     - ``clk``
     - west
     - DMRS element valid
   * - ``dmrs_ready``
     - out
     - 1
     - ``clk``
     - west
     - DMRS element accepted when both are high
   * - ``dmrs_data``
     - in
     - 128
     - ``clk``
     - west
     - antenna ``a`` in bits ``32a + 31 : 32a``, I in the upper half, Q1.15
   * - ``dmrs_last``
     - in
     - 1
     - ``clk``
     - west
     - last element of a DMRS symbol
   * - ``slot_valid``
     - in
     - 1
     - ``clk``
     - north
     - descriptor valid
   * - ``slot_ready``
     - out
     - 1
     - ``clk``
     - north
     - descriptor accepted when both are high
   * - ``slot_desc``
     - in
     - 64
     - ``clk``
     - north
     - slot descriptor
   * - ``est_valid``
     - out
     - 1
     - ``clk``
     - east
     - estimate beat valid
   * - ``est_ready``
     - in
     - 1
     - ``clk``
     - east
     - beat accepted when both are high
   * - ``est_data``
     - out
     - 128
     - ``clk``
     - east
     - antenna ``a`` in bits ``32a + 31 : 32a``, I in the upper half, Q1.15
   * - ``est_last``
     - out
     - 1
     - ``clk``
     - east
     - last beat of a slot
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - north
     - register request
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - register acknowledge
   * - ``csr_write``
     - in
     - 1
     - ``reg_clk``
     - north
     - 1 for a write
   * - ``csr_addr``
     - in
     - 16
     - ``reg_clk``
     - north
     - register address (one address per 32-bit register)
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - north
     - write data
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - read data, valid while ``csr_ack`` is high after a read, else 0
       (during ``reg_rst_n``, from its first ``reg_clk`` edge)
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     - both
     - south
     - 1 in ``shift``, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - chain inputs; chain 15 is the ``reg_clk`` chain
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - chain outputs

Every input goes straight to a flop, and every output comes from a flop (a
ready or valid output through an AND with the synchronized reset of its
pin edge). The one exception is ``est_ready``, which reaches the load
enable of ``est_data`` and ``est_last`` through one gate, and the next
states of ``est_valid`` and the output's skid flags (specification,
Units). The SDC drives every input from
``BUFx2_ASAP7_75t_R`` and loads every output with 4 fF.

Port timing
-----------

A budget is the delay outside the block on both directions of an interface,
counted from the mean clock arrival at the registers. The minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output budget
   * - ``dmrs_``
     - ``clk``
     - 281 ps
   * - ``slot_``
     - ``clk``
     - 249 ps
   * - ``est_``
     - ``clk``
     - 313 ps
   * - ``csr_``
     - ``reg_clk``
     - 5 ns

Slot descriptor
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - legal values
   * - 8:0
     - ``rb_start``, first allocated RB of the carrier
     - 0 to 272
   * - 17:9
     - ``rb_count``, allocated RBs, contiguous
     - 1 to 273 - ``rb_start``
   * - 19:18
     - ``port_mask``, bit ``p`` for port ``p``
     - 1 to 3
   * - 21:20
     - ``dmrs_count`` minus 1
     - 0 to 3
   * - 25:22, 29:26, 33:30, 37:34
     - ``l0`` to ``l3``, DMRS symbol positions
     - 0 to 13, strictly ascending over the first ``dmrs_count``
   * - 42:38
     - ``n_slot``
     - 0 to 19
   * - 58:43
     - ``n_id``, scrambling identity
     - any
   * - 59
     - ``n_scid``
     - any
   * - 63:60
     - reserved
     - 0

Positions beyond ``dmrs_count`` are ignored. A descriptor with an illegal
field, nonzero reserved bits included, is accepted and dropped: it starts no slot, takes no DMRS element and
sets ``SLOT_ERROR.DESC``.

``n_id`` and ``n_scid`` set the scrambling init of the pilots of every DMRS
symbol of the slot (specification, Pilot sequence).

DMRS stream
-----------

A slot's elements arrive in symbol order ``j = 0..dmrs_count - 1``, each
symbol in ascending RB order over the allocation, and six elements per RB in
ascending subcarrier order of the CDM group. ``dmrs_last`` is high on the
last element of each symbol, and on no other. A symbol therefore holds
``6 rb_count`` elements, and a slot ``6 rb_count dmrs_count``. Both ports'
pilots share the elements through the frequency OCC.

A marker on an element that is not its symbol's last, or a symbol's last
element without one, is a protocol error. The slot is still ingested,
fitted and evaluated by the descriptor's counts, so its estimates do not
change, and the error sets ``SLOT_ERROR.LAST``. Only accepted elements are
checked. Elements outside a
slot are not accepted and are not checked, and a dropped descriptor takes no
element.

``dmrs_ready`` is high only while a slot is in ingest and the pilot
generator is ready, so elements that arrive before their descriptor wait.
A slot's first element also waits while the settings are not valid, because
it latches the thresholds.

Estimate stream
---------------

A slot gives ``14 x ports x rb_count`` beats, where ``ports`` is the number
of allocated ports. The order is symbol ``l = 0..13``, then RB in ascending
order, then allocated port in ascending order. Each beat holds the estimate
of the four antennas of one RB, port and symbol. ``est_last`` marks the last
beat of the slot. ``est_valid`` may be high whatever ``est_ready`` does, and
a beat stays unchanged until it is accepted.

Slot order and overlap
----------------------

``slot_ready`` is high while the block can start a new slot's ingest: no
slot is in ingest, the DMRS buffer is free, the datapath settings are valid
and no reset is in progress. A second slot's ingest can overlap the first
slot's evaluation. Slots leave in the order they arrived. A slot that
arrives while the previous one is still evaluating takes about
``2E + 2184`` cycles after its last DMRS element, where
``E = 61152 / LANES``.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester
raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable,
and holds them until ``csr_ack`` rises. The block raises ``csr_ack`` when the
access is done, with the read data on ``csr_rdata``. The requester then drops
``csr_req``, and the block drops ``csr_ack`` at the second ``reg_clk`` edge
after that, because ``csr_req`` is registered at the port. A new request may
start once ``csr_ack`` is low.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4348_02LL
     - [31:16] 0x4348, [15:8] the function, 0x02, [7:0] ``LANES``
   * - 0x0001
     - ``ERROR``
     - W1C
     - 0
     - [0] ``BASIS_BUSY``: a basis access during a slot; [1] ``CLK_RESET``: an
       access that needs the ``clk`` domain while ``rst_n`` was asserted
   * - 0x0010
     - ``SLOT_STATUS``
     - RO, ``clk``
     - 0
     - [0] a slot is between its descriptor's acceptance and its fit start,
       [1] a slot is in fit or evaluation, [2] the
       datapath settings are valid
   * - 0x0011
     - ``SLOT_ERROR``
     - W1C, ``clk``
     - 0
     - [0] ``DESC``: an illegal descriptor was dropped; [1] ``LAST``: an
       accepted DMRS element had a misplaced ``dmrs_last``
   * - 0x0020
     - ``NOISE_SCALE``
     - RW, setting
     - 0x0100
     - [15:0] ``S``
   * - 0x0021
     - ``NOISE_FLOOR``
     - RW, setting
     - 0x0010
     - [14:0] ``F``
   * - 0x0022
     - ``CLASS_CTRL``
     - RW, setting
     - 0
     - [2:0] port 0 override class, [3] port 0 override enable, [6:4] port 1
       override class, [7] port 1 override enable
   * - 0x0030 to 0x0036
     - ``THRESH0`` to ``THRESH6``
     - RW, setting
     - 32440, 31785, 30802, 29491, 26214, 21299, 13107
     - [15:0] ``T_i``
   * - 0x0040
     - ``CLASS``
     - RO, ``clk``
     - 0
     - [2:0] port 0 next class, [6:4] port 1 next class, [10:8] port 0
       holding class, [14:12] port 1 holding class
   * - 0x1000 to 0x10FF
     - ``BASIS``
     - RW, ``clk``
     - not reset
     - entry ``e = (addr - 0x1000) >> 1``; an even address is bits [31:0] and
       an odd one bits [63:32]

Unused bits read 0 and ignore writes. Any other address reads 0, ignores
writes and is acknowledged normally.

The bits of ``ERROR`` and ``SLOT_ERROR`` are sticky. Each is set by its
event and cleared by a write with 1 in its position, and an event in the
same cycle as that write leaves the bit set. ``SLOT_ERROR`` is in the
``clk`` domain, so ``rst_n`` clears both of its bits and ``reg_rst_n`` alone
leaves them as they were. A clearing write that ``reg_rst_n`` abandons may
still clear them, if the ``clk`` side executed it before the reset, as an
abandoned basis write may already have written.

Registers marked ``setting`` live in the ``reg_clk`` domain, and each has a
working copy in the ``clk`` domain. A write updates the register and then
the copy through the crossing, and is acknowledged once the copy is written.
The datapath reads only the copies. Registers marked ``clk`` live in the
``clk`` domain and every access to them passes the crossing.

A write to an even ``BASIS`` address stores the value in a staging register,
which ``reg_rst_n`` clears.
A write to an odd address writes the entry ``{wdata, staging}`` into the
table. A read returns the addressed half of the entry.

A ``BASIS`` access while a slot is in progress (from the descriptor's
acceptance until its last estimate beat is accepted) completes without
touching the table or the staging register, reads 0 and sets
``ERROR.BASIS_BUSY``. An access to a ``clk`` register or a
setting while the ``clk`` domain is in reset completes without waiting, reads
0 and sets ``ERROR.CLK_RESET``. A setting written so still takes its new value
in the ``reg_clk`` domain, and the copy follows at the resend. A ``BASIS``
write made so changes neither the table nor the staging register. An access
in flight when ``rst_n`` asserts, or started within two ``reg_clk`` cycles of
either edge of ``rst_n``, completes either normally or in this way, and a
``BASIS`` write so caught may or may not reach the table.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` alone
     - The slot in flight is aborted and no estimate of it follows; the
       descriptor in ingest is dropped; the class registers return to 0; the
       working copies return to their reset values; ``SLOT_ERROR`` clears.
       ``dmrs_ready``, ``slot_ready`` and ``est_valid`` drop in the cycle that
       ``rst_n`` falls. The registers of the ``reg_clk`` domain and the basis
       table keep their contents.
   * - ``reg_rst_n`` alone
     - The ``reg_clk`` registers return to their reset values and an access
       in flight is abandoned (``csr_ack`` drops with the reset and stays low).
       A slot in flight finishes with the settings that it bound. A slot whose
       fit has not started waits for the resend and binds the settings as
       resent. A basis write
       abandoned so may or may not reach the table.
   * - after either reset
     - Once both domains are out of reset, the ``reg_clk`` side sends every
       setting to its working copy again. From the reset's assertion until that
       resend ends, the settings are not valid and no slot starts (``slot_ready``
       is low), so no slot binds a stale setting. After ``reg_rst_n`` asserts,
       ``slot_ready`` falls within four ``clk`` cycles (the synchronizer and two
       registers).

The ``rst_n`` state reaches the ``reg_clk`` domain through a two-flop
synchronizer on both edges, and the crossing's return data has no reset, so
the register logic never sees a change that is unrelated to ``reg_clk``.

Each reset must stay asserted for at least:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 32 ``clk`` cycles and 8 ``reg_clk`` cycles
   * - ``reg_rst_n``
     - 32 ``clk`` cycles and 4 ``reg_clk`` cycles

These cover the synchronizers on both sides, the abort of an access in flight
and the return of the crossing to idle. Both resets may be asserted together
or in any overlap.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``BASIS`` access during a slot
     - completes without touching the table or the staging register, reads 0,
       sets ``ERROR.BASIS_BUSY``
   * - setting written during a slot
     - the copy changes at once; the slot keeps what it bound (thresholds at its
       first DMRS element, classes and noise settings at its fit start)
   * - ``CLASS_CTRL`` written during a slot
     - takes effect at the next fit start
   * - descriptor while a slot is in ingest or the DMRS buffer is busy
     - waits (``slot_ready`` low)
   * - DMRS elements before their descriptor
     - wait (``dmrs_ready`` low)
   * - two slots overlapped
     - the second slot's ingest overlaps the first slot's evaluation; its fit
       waits until the first slot's last evaluation operation has issued;
       output order is slot order
   * - two overlapped slots with different ``n_scid``
     - each slot's pilots use its own descriptor's ``n_scid`` and ``n_id``
   * - ``est_ready`` low
     - the evaluation stops issuing so that the estimate FIFO (16 beats, 24
       at seven and eight lanes) never overflows;
       no beat is lost or repeated
   * - W1C and a new error in the same cycle
     - the new error stays set
