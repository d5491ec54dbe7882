Verification
============

The top-level testbench ``chest_tb`` (``tb/chest_tb.sv``) drives ``chest``
at its ports only and compares every estimate beat with the reference model
bit for bit. Stimulus and expected beats come from the generated cases in
``tests/cases``, whose format is described beside them. The bench is written
from the interface specification and the specification, not from the RTL.

Each run is selected by ``+test=NAME``. ``+case=NAME`` replaces the run's
default case and ``+seed=N`` seeds the random stalls. ``+period_ns`` sets the
``clk`` period and ``reg_clk`` runs at 10 ns. The bench's own default is
677.9 ps, the period of releases 1.0 to 2.2, and every run of sign-off and
of the project's checks gives the design's period, 625.0 ps. The
simulator's 1 ps resolution rounds the 312.5 ps half period up, so
``clk`` runs a 626 ps cycle. The project's checks therefore pass 0.626 ns,
so that the bench's own times agree with its clock edges.

A run ends with ``BENCH PASS`` only when every check passed and every
expected beat arrived; the first failed check prints ``BENCH FAIL`` with the
time, the slot, the beat and the expected and seen values, and stops the
run. ``+keep_going`` prints every failure and carries on, for diagnosis
only.

Checks in every run
-------------------

These checks run at the ports throughout, whatever the run.

.. list-table::
   :header-rows: 1

   * - port
     - check
   * - estimate
     - every accepted beat equals the case's beat, ``est_last`` included; a
       beat with no slot expecting it fails; ``est_valid`` stays high and
       ``est_data`` and ``est_last`` stay unchanged until the beat is accepted;
       no unknown bit in a valid beat
   * - DMRS and descriptor
     - no DMRS element is taken before its slot's descriptor (an element taken
       in the same cycle as the descriptor counts as early)
   * - register port
     - ``csr_ack`` rises only on a request, stays high while ``csr_req`` is
       high and is low by the second ``reg_clk`` edge after ``csr_req`` falls;
       ``csr_rdata`` is 0 except while ``csr_ack`` acknowledges a read; every
       access is acknowledged within 200 ``reg_clk`` cycles
   * - resets
     - ``dmrs_ready``, ``slot_ready`` and ``est_valid`` are low 1 ps after
       ``rst_n`` falls and at every ``clk`` edge while it is low; ``csr_ack``
       likewise for ``reg_rst_n``; ``slot_ready`` is low by the fourth ``clk``
       edge after ``reg_rst_n`` asserts and while it stays low, because the
       settings are not valid
   * - watchdog
     - a run fails after 60,000 ``clk`` cycles without a transfer while a slot
       is pending, and after a limit scaled to the case's size

Before the first slot every run applies the power-up reset, reads ``ID``
(0x4348_02LL, with ``LANES`` from 3 to 8 in the low byte), writes
``setup.hex`` and checks that ``ERROR`` is 0 and ``SLOT_STATUS`` reads 4. The
bench also checks each case against the descriptor fields: the element and
beat counts, and the ``last`` markers.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it does and checks
     - design review
   * - ``workload``
     - ``workload``
     - Full slots in on-air order: each slot's descriptor and DMRS elements
       follow the previous slot's last beat, at one element per cycle, with
       ``est_ready`` always high. Prints ``FIGURE slot_cycles``, the slowest
       slot's cycles from its last accepted DMRS element to its last accepted
       beat, and fails over 32,450. A full slot's 6,552 elements must be taken
       in 6,552 consecutive cycles, because the pilot generator has every
       next symbol ready before the current one ends.
     - R4
   * - ``partial``
     - ``partial``
     - 68-RB slots on port 0 in on-air order, for the partial-load activity.
     -
   * - ``idle``
     - ``workload``
     - Set-up only, then one window with no slot: ``est_valid`` and
       ``dmrs_ready`` stay low and ``slot_ready`` is high. Every register and
       every word of the basis table is then read back, first at the working
       ``clk`` period and again with ``clk`` at 25 ns. With ``clk`` slower
       than ``reg_clk`` a crossing acknowledge that ran ahead of its read data
       would return a stale word, which the synchronizers hide at the working
       periods.
     -
   * - ``overlap``
     - ``overlap``
     - Slots back to back whenever the case allows: the next descriptor and its
       elements are offered as soon as the block takes them. At least one slot
       must start its ingest before the previous slot's last beat.
     - R1, R4, R14
   * - ``small``
     - ``small``
     - 16 and 67 RBs, one RB at either end of the carrier, one to four DMRS
       symbols with no noise, a port unallocated and then allocated again, and
       one illegal descriptor for each rule of the descriptor table. After each
       illegal descriptor ``SLOT_ERROR.DESC`` must be set, kept by a write of 0
       and cleared by a write of 1, and the next legal slot must be exact.
     - R2, R13, R17
   * - ``stalls``
     - ``overlap``; ``workload`` with seed 2
     - As ``overlap``, with ``est_ready`` random, low for up to 3,000 cycles and
       high for up to 600, gaps in ``dmrs_valid`` of up to 1,500 cycles, short
       random gaps in ``slot_valid``, and random data on the idle inputs. No beat may be lost,
       repeated or changed while it waits.
     - R3
   * - ``settings``
     - ``settings``
     - The case's register writes between slots. In the ingest, fit and
       evaluation of each slot the bench reads ``BASIS`` (0 expected),
       ``SLOT_STATUS`` (phase bits checked where the phase is certain), every
       other register and every setting, and writes every setting with its
       current value. After a slot in which a ``BASIS`` access certainly fell,
       ``ERROR.BASIS_BUSY`` must be set, kept by a write of 0 and cleared by a
       write of 1. One slot runs with two thresholds just above its measured
       coefficients (see below), and the next slot's beats show the classes.
     - R9
   * - ``traffic``
     - ``workload``
     - As ``settings`` on full slots, which are long enough for ``BASIS`` writes
       of inverted data to entries of every class. The entries must read back
       unchanged after the slot, and the next slot's beats show that the table
       was not touched.
     - R9
   * - ``reset_clk``
     - ``partial``
     - ``rst_n`` held while ``reg_clk`` runs: a ``BASIS`` read and write, a
       setting write and read and each ``clk`` register read take at most two
       cycles more than an ``ID`` read, return 0 and set ``ERROR.CLK_RESET``; the
       setting written so reads its new value once the reset ends. Then
       ``rst_n`` alone in the ingest (with a read in flight, which must still
       be acknowledged), in the fit and in the evaluation at eight consecutive
       cycles. After each reset the first slot is offered from the first
       ``clk`` cycle and checked again from its first beat, and the register
       port is used from the first ``reg_clk`` cycle (classes and
       ``SLOT_ERROR`` read 0). The rest of the case follows.
     - R10, R11, R12, R15
   * - ``reset_reg``
     - ``partial``
     - ``reg_rst_n`` alone in the evaluation with a setting write in flight
       (the access is abandoned) and in the fit. The slot in flight finishes
       bit for bit; the registers read their reset values and ``ID`` is read in
       the first ``reg_clk`` cycle after the reset. The settings are then
       written again and the next slot is checked.
     - R12, R15
   * - ``reset_both``
     - ``small``
     - Resets at their minimum length (``rst_n`` 8 ``reg_clk`` cycles,
       ``reg_rst_n`` 4, which cover the 32 ``clk`` cycles), alone and together,
       asserted in each ``reg_clk`` cycle of a register transfer (a setting
       write, a ``SLOT_STATUS`` read or a ``BASIS`` read) at a varying phase to
       ``clk``. An access cut by ``rst_n`` alone must still be acknowledged with
       its data or 0. After each reset the port is used in the first cycle, the
       settings must become valid again, registers hit by ``reg_rst_n`` read
       their reset values, and a table entry reads back unchanged. The whole
       case then runs and is checked.
     - R12, R16

Sign-off runs the bench twelve times, the most that it allows, each within
its 40 s budget:

* ``+test=workload``, ``+test=partial``, ``+test=idle``, ``+test=overlap``,
  ``+test=small``
* ``+test=stalls +seed=1``, ``+test=stalls +seed=2 +case=workload``
* ``+test=settings``, ``+test=traffic``
* ``+test=reset_clk,reset_reg``, ``+test=reset_both``, ``+test=framing``

``+test=`` may name several tests separated by commas. They run one after
another, each from its own power-up reset with its own case and its own
watchdog limit, so each makes the checks of a run of its own. This lets
``reset_clk`` and ``reset_reg`` share a run. At release 1.1 the twelve runs
took about 5 s of wall-clock time together.

The bench is locked, together with its gate check, its SRAM model and its
cases. Beyond the
data ports it fixes a few counts that the design must keep:

* ``slot_ready`` low by the fourth ``clk`` edge after ``reg_rst_n`` asserts,
  which the four registers of that path use up (specification, Clocks,
  resets and scan);
* every unit gate closed within 16 cycles of its unit's last work (see
  Clock gates while idle);
* ``SLOT_ERROR.DESC`` set within 32 cycles of a dropped descriptor's
  acceptance;
* ``SLOT_STATUS`` phase bits read only more than 100 cycles from a phase
  change;
* the power window (see Power windows), the slot budget of 32,450 cycles and
  the no-progress watchdog.

Misplaced markers
-----------------

The block reports a misplaced ``dmrs_last`` in ``SLOT_ERROR.LAST``, which
release 1.1 added. The bench checks it in every run and in a run of its
own:

* At the end of every test, once its last slot has left, ``SLOT_ERROR.LAST``
  must read 0, because every marker in the cases is in place. A set bit
  fails the run with ``SLOT_ERROR.LAST set at the end of test NAME``. In the
  ``stalls`` runs the idle inputs carry random markers, which must not set it.
* ``+test=framing`` drives misplaced markers. ``+case=`` does not change its
  cases.

The framing run
~~~~~~~~~~~~~~~

The ingest counts each symbol's elements from the descriptor, so a misplaced
marker changes no estimate. ``framing`` drives the elements of the ``small``
case, and then slot 0 of ``workload``, with some markers moved, and checks
every beat against the case's estimates. The bench keeps its own copy of
``LAST``: an accepted element whose marker was moved sets it, and ``rst_n``
or a write of 1 to bit 1 clears it. After each slot ``SLOT_ERROR`` must read
exactly that copy in bit 1 and 0 in ``DESC``. A set ``LAST`` must then be kept
by a write of 0 and cleared by a write of 1, so the bit reads 0 after a
correct slot only if it was cleared. After each illegal descriptor ``DESC``
is checked as in ``small`` and ``SLOT_ERROR`` must then read 0.

.. list-table::
   :header-rows: 1

   * - slot
     - marker
     - also
   * - ``small`` 0: 16 RBs, 4 symbols
     - early in symbol 0, missing at the end of symbol 1
     - The stream stops right after the element without its marker. ``LAST``
       must read 1 in the gap, be cleared by a write in the gap and still read
       0 200 cycles later, which a pulse not qualified by the element's
       acceptance would set again. The bit is set again in symbol 1, and
       ``rst_n`` alone is asserted in symbol 2. The first access after the
       reset reads 0, and once the settings are valid ``LAST`` reads 0 with
       ``ERROR`` at 0.
   * - ``small`` 0 again
     - doubled in symbol 1, missing on the slot's last element
     - offered from the first ``clk`` cycle after ``rst_n``
   * - ``small`` 1: 67 RBs, 3 symbols
     - late (symbol 0's marker on the first element of symbol 1)
     - Random ``dmrs_valid`` gaps, with random data and markers on the idle
       inputs. ``reg_rst_n`` alone in the evaluation while ``LAST`` is set:
       the first access after the reset reads 0x2 and the settings read their
       reset values.
   * - ``small`` 4: 1 RB, 2 symbols, then illegal 5 and 6
     - on every element
     - ``SLOT_ERROR`` reads 3 with both bits set, and a write of 1 to either
       bit leaves the other set.
   * - ``small`` 7: 1 RB, 1 symbol
     - missing on element 6, its last
     -
   * - ``small`` 10 and 16: 4 RBs, 1 and 3 symbols
     - in place
     - ``LAST`` must read 0
   * - ``small`` 13: 4 RBs, 2 symbols
     - doubled in symbol 0
     -
   * - ``small`` 19: 4 RBs, 4 symbols
     - moved on single elements
     - the clear in the cycle of a new error, below
   * - ``small`` 21: 6 RBs, 3 symbols
     - on every element
     -
   * - ``small`` 22: 2 RBs, 3 symbols
     - early in the last symbol
     -
   * - ``workload`` 0: 273 RBs, 4 symbols
     - doubled in symbol 0, late from symbol 1, missing on the last element
     - after a power-up reset with the ``workload`` case, with random
       ``dmrs_valid`` gaps

The interface specification gives a new error precedence over a clear in
the same cycle. The bench finds that cycle from the ports. For slot 19,
``clk`` runs at 1 ns, exactly ten cycles to a ``reg_clk`` cycle, so every
access meets ``clk`` at the same phase and executes the same number of
``clk`` cycles after its ``csr_req`` rises. The stream is held, and each
attempt lets one element with a moved marker through, accepted a chosen
number of cycles (the offset) after ``csr_req`` rises. A read of
``SLOT_ERROR`` shows the error while the marker's pulse comes before the
read's own cycle. Reads at offsets from 2 upwards find the first offset at
which the error no longer shows, where the pulse falls in the access's cycle.
Clears are then placed one offset before it, at it and one after, and must
leave ``LAST`` at 0, 1 and 1. The first shows that the window was hit, since
a clear one cycle after the error removes it, and the second is the case
itself. The run fails if no read shows the error or every read does. The
method takes a write and a read of ``SLOT_ERROR`` to pass the crossing
alike. On the release 1.1 RTL reads show an error accepted up to 31 cycles
after the request, and the clears at 31, 32 and 33 cycles leave 0, 1 and
1.

The framing run was seen to fail on the release 1.0 RTL and on hand mutants
of its logic, each applied to a copy of the release 1.1 RTL:

.. list-table::
   :header-rows: 1

   * - design
     - first failure in ``framing``
   * - release 1.0 RTL
     - ``ID`` reads 0x4348_0003. With ``+keep_going`` every check of ``LAST``
       fails (29 failures, ``LAST`` never sets), and the removed ingest
       assertion fires on the moved markers.
   * - clear removed
     - ``LAST`` still set after the clear in the gap
   * - clear wins over a new error
     - the clear at the window's cycle leaves ``LAST`` at 0
   * - pulse not qualified by the accepted element
     - ``LAST`` still set after the clear in the gap
   * - pulse on the wrong polarity
     - ``LAST`` set in the first access after ``rst_n``. The end-of-test
       check fails ``small`` and ``workload`` too.
   * - ``LAST`` also reset by ``reg_rst_n``
     - the first access after ``reg_rst_n`` reads 0
   * - ``LAST`` not reset by ``rst_n``
     - the first access after ``rst_n`` reads 0x2
   * - clear taken from data bit 0
     - ``LAST`` still set after the clear in the gap
   * - ``ID`` release byte 0x00
     - ``ID`` reads 0x4348_0003

Sign-off's mutant draw over the release 1.1 RTL gave 27 of 30 and 18 of 20
in control, the same survivors as release 1.0, and none of its mutants fell in
the new logic, since the draw follows each expression's own text. The
thirteen mutants of ``checks/framing_mutants.tsv`` therefore cover the new
logic as a check of the project (``make framing-mutants``). Each is one change of a kind
that sign-off draws (an operator or signal inverted or stuck, a constant
bit inverted, a reset lost) in a copy of the RTL, and each must
fail one of the twelve runs; the unchanged copy must pass all of them. All
thirteen are caught: the compare's valid, inputs and polarity, the port
stage's marker, the reset values of the pulse and of ``LAST``, the set, the
clear's data bit, address and data qualifier, ``LAST`` in the read data and
the release byte of ``ID``. The check was seen to fail on an equivalent
change (``last_flag | 1'b0`` in the read data), which no run can catch.

The gate check of release 1.0 follows the bench's slots by their numbers.
With several tests in one run each test numbers its slots from 0 again, so
the release 1.1 gate check restarts its count when the bench's slot count
falls; without it the check took the ingest as idle through the second test
of ``+test=reset_clk,reset_reg`` and through ``framing``.

Not covered by a run: a clearing write of ``SLOT_ERROR`` that ``reg_rst_n``
abandons (design review R26), whose outcome the interface leaves open, and
the marker on every element of the 273 RB slot, which ``framing`` applies to
slots of 1, 4 and 6 RBs only.

Scrambling identity
-------------------

Descriptor bit 59 is ``n_scid`` and enters bit 0 of every DMRS symbol's
``c_init``, bits 63:60 stay reserved and ``ID[15:8]`` reads 0x02. The bench
took these checks with release 2.2 and keeps them:

* ``ID`` must read 0x4348_02LL. ``+release=RR`` sets the expected
  ``ID[15:8]`` instead, so that the bench runs on to its first functional
  difference on an older design.
* The check of each case at load time takes bits 63:60 as the reserved
  field, so a slot with bit 59 set may carry elements and beats.
* The bench reads the cases beside its own file.
* ``overlap`` also fails unless some slot starts its ingest during the
  evaluation of a slot with the other ``n_scid``.
* A failure names the slot with its ``n_scid``, and the no-progress failure
  names the oldest waiting slot with its elements and beats taken. The end
  of a run prints how many beats of ``n_scid = 1`` slots it compared.

The bench has twelve runs, the most that sign-off allows, so the
``n_scid`` slots are appended to the cases ``small`` and ``overlap``, and
slot 18 of ``small`` sets bit 60 (0x102000EE14BC080A), where the 2.1 case
set bit 59. Every legal slot's beats are checked bit for bit against the
model, and after every illegal descriptor ``SLOT_ERROR.DESC`` is checked as
in ``small``.

.. list-table::
   :header-rows: 1

   * - case and slot
     - descriptor
     - outcome
   * - ``small`` 18
     - bit 60 alone
     - dropped
   * - ``small`` 23
     - ``n_scid`` 1, port 1 only, 3 RBs, DMRS at 0, 6 and 13, ``n_slot`` 19
     - estimates
   * - ``small`` 24, 26
     - bit 61 alone; bit 62 alone
     - dropped
   * - ``small`` 25
     - ``n_scid`` 1, both ports, RBs 268 to 272, DMRS at 0 and 13,
       ``n_slot`` 0
     - estimates
   * - ``small`` 27
     - ``n_scid`` 1, both ports, 2 RBs, one DMRS symbol at 13, ``n_slot`` 7,
       ``n_id`` 0xFFFF
     - estimates
   * - ``small`` 28, 29, 31, 32
     - ``n_scid`` 1 with bit 60, 61, 62 or 63
     - dropped
   * - ``small`` 30
     - slot 25's descriptor with ``n_scid`` 0
     - estimates
   * - ``overlap`` 3
     - ``n_scid`` 1, both ports, 12 RBs, DMRS at 0, 4, 9 and 13, back to back
       after slot 2 (``n_scid`` 0)
     - estimates
   * - ``overlap`` 4
     - slot 3's descriptor with ``n_scid`` 0, back to back
     - estimates
   * - ``overlap`` 5
     - ``n_scid`` 1, port 0 only, 12 RBs, DMRS at 0 and 13, ``n_slot`` 19,
       back to back
     - estimates

``make bench-faults`` runs the bench against each deliberate fault of the
RTL in ``tests/faults/``, applied to a copy of ``rtl/``, at the design's
``clk`` period, and each run must fail first at the slot that shows the
fault. The one fault, ``scid_ignored.patch``, accepts bit 59 but leaves bit
0 of ``c_init`` at 0, and ``small`` and ``overlap`` must each fail at a wrong
beat of an ``n_scid = 1`` slot. At commit ``f52840e`` they failed at
slot 23 of ``small`` and slot 3 of ``overlap``. ``make ci`` and ``make
signoff`` run it.

The bench never reads ``SLOT_ERROR.DESC`` after a legal descriptor, so a
design that drops an ``n_scid = 1`` slot shows as a stalled run, through the
60,000-cycle no-progress watchdog, and not as a ``DESC`` error. The 2.1 RTL
failed ``small`` that way. No full slot of 273 RBs has ``n_scid = 1``.

Power windows
-------------

The ``workload``, ``partial`` and ``idle`` runs print ``FIGURE power_from_ns``
and ``FIGURE power_to_ns``. Every window has the same length,
``6552 + 8736 + 61152 / LANES + 600`` ``clk`` cycles (36,272 at three
lanes), which holds one full slot from its first DMRS element to its last
beat while the slot figure stays at most 29,720 cycles (specification, Size
and lane count). In ``workload`` and ``partial`` the window starts at the
first accepted element of the second slot, and the next slot waits for the
window to end. In ``idle`` it starts 200 cycles after set-up.

The bench counts the ``idle`` window in clock edges and the other two in
time at its ``+period_ns``. At 625.0 ps the clock runs 626 ps cycles, and
windows counted in time at 625.0 ps would hold different numbers of cycles,
so the project's power runs give the bench 0.626 ns, and the power check
compares the windows in simulated cycles (project checks, Power).

Clock gates while idle
----------------------

The power targets rest on the unit clock gates, which stop each unit, SRAM
bank group and lane while it is idle. A gate that stays open changes nothing
at the ports, and the sign-off's bench may not reach inside the design, so
the gates are checked by a bench file of their own, ``tb/chest_gate_check.sv``.
``make check-gates`` binds it into ``chest_tb`` and runs every sign-off
plusarg on the RTL (see Project checks). It places a probe in every clock
gate wrapper, the seven unit gates and one for each lane, which sees each
rising edge of the gated clock. A run fails when no gate is watched or a
gate belongs to no unit of the table below.

The bench knows from its ports when each unit can have work. Half a cycle
after each ``clk`` edge, once the bench has taken the edge's transfers, a
unit is busy as the table gives, and every unit is busy while ``rst_n`` is
asserted, because the synchronized reset is ORed into every gate's enable.
A gated clock edge more than 16 cycles after its unit was last busy fails
the run with ``$error`` and a line that names the gate::

   BENCH FAIL clock gate u_gate_basis open while its unit is idle: a clock edge 17 cycles after the basis table last had work

.. list-table::
   :header-rows: 1

   * - gates
     - unit
     - busy while a slot is
   * - ``u_gate_ingest``
     - ingest
     - accepted and has not yet presented an estimate beat
   * - ``u_gate_dmrs``, ``u_gate_noise``
     - DMRS buffer, noise store
     - accepted and has not yet presented an estimate beat
   * - ``u_gate_solve``
     - solve
     - past its last DMRS element and has not yet presented an estimate beat
   * - ``u_gate_dispatch``, ``u_gate_output``, ``g_lane[i].u_gate_lane``
     - dispatch, output, lanes
     - past its last DMRS element and short of its last accepted beat
   * - ``u_gate_basis``
     - basis table
     - as for the dispatch; the table is also busy while a ``BASIS`` access
       is requested or acknowledged

The table follows the slot schedule of the specification. A slot's fit
starts only after its ingest has ended, which is after its last DMRS
element, and its evaluation only once every coefficient word is stored, so
a presented beat shows that the slot's ingest and fit are over. The DMRS
buffer and the noise store are written in the ingest and read in the fit,
and the solve works in the fit. The dispatch, the lanes and the output work
from the fit to the slot's last beat, and the basis table is read by the
solve, the dispatch and the register crossing. A descriptor dropped as
illegal starts no work, and a slot cut by ``rst_n`` has none left once the
reset ends. The bounds err towards busy: the ingest gate, for one, may stay
open until the first beat, long after the ingest has ended.

The specification gives no time for a gate to close after its unit's last
work. The bench allows 16 cycles, which covers a memory wrapper's
three-cycle read with room to spare. The longest seen on the RTL is 6
cycles, after a slot's last beat.

Every run prints, for each unit, the cycles through which its gates were
checked closed, and in the ``idle`` run every unit must have been checked
through the whole power window. The netlists flatten the wrappers, so the
check runs on the RTL only.

SRAM clocks
-----------

From release 2.0 each SRAM macro has a clock gate of its own, which opens
only in the cycles in which the macro is read or written. A macro is
accessed on a rising edge of its ``clk`` at which its ``ce_in`` is 1. An
open gate and a closed one give the same data at the ports, so
``tb/chest_sram_clock_check.sv`` watches the macros from inside, with a
probe bound into each of the three SRAM model modules. ``make
check-sram-clocks`` binds it into ``chest_tb`` and runs every sign-off
plusarg on the RTL (see Project checks). Two rules hold for every macro:

* Every rising edge of the macro's ``clk`` finds ``ce_in`` at 1. An edge
  with ``ce_in`` at 0 or unknown fails the run.
* At every ``clk`` edge at which ``ce_in`` is 1, the macro's clock rises as
  well. A chip enable that stays high on a stopped clock is either an access
  that never happens or an enable that the wrapper did not clear.

The first failure of each rule prints a line that names the macro::

   BENCH FAIL SRAM macro u_basis.u_macro clocked without an access: ce_in 0 at a clk edge 1358 edges after rst_n rose

The rules apply from two ``clk`` edges into the power-up reset, and edges
are excused while ``rst_n`` is low and on the first three ``clk`` edges
after it rises. The synchronized reset is ORed into every clock gate
enable and releases on the second edge, and an SRAM gate's enable comes
from a register, which holds it for one edge more. A design whose SRAM
gates leave the reset out passes as well. Excused edges are counted apart
from the others. ``scan_en`` stays low in every run, so shift is not
covered.

Every run prints, for each macro, its clock edges, accesses and writes, and
the check fails unless all 20 macros report. The release 1.1 RTL fails
every run, because each macro takes every edge of its bank group's unit
gate. With ``+keep_going`` its ``workload`` run counts 2,007 accesses on
46,808 edges for a DMRS bank, 10,935 on 88,103 for a coefficient bank and
436 on 88,663 for the basis table. A copy of that RTL in which each wrapper
gates its macro's clock by its registered enable passes all twelve runs.

Targeted cases
--------------

The ``small`` case holds one illegal descriptor for each rule of the
descriptor table, each otherwise legal, and a legal slot follows every one or
two of them.

.. list-table::
   :header-rows: 1

   * - rule broken
     - descriptor
   * - allocation past the carrier
     - ``rb_start`` 250 and ``rb_count`` 30; 272 and 2
   * - first RB past the carrier
     - ``rb_start`` 300
   * - no RB
     - ``rb_count`` 0
   * - no port
     - ``port_mask`` 0
   * - position above 13
     - 14 as the only position; 14 as the second of two; 15 as the fourth of four
   * - positions not ascending
     - 8 then 3; 2, 7, 7
   * - slot number
     - ``n_slot`` 20
   * - reserved bits
     - bits 60 (slot 18), 61, 62 and 63 each alone; each of them beside
       ``n_scid`` = 1 (see Scrambling identity)

The ``settings`` case has a slot of two RBs and two DMRS symbols before which
``THRESH0`` to ``THRESH2`` are written 0xFFFF, ``THRESH5`` and ``THRESH6`` 0,
and ``THRESH3`` and ``THRESH4`` the smallest values that still count for port
0 and for port 1. For these ``T E`` exceeds ``C 2^16`` by less than 2^16, so
the class depends on the low half of the product. The next slot binds the two
classes, and its beats differ by a whole class if the last unit of the
comparison is lost. The generator computes ``C`` and ``E`` from the slot's own
elements and fails if such a threshold does not exist.

Directed runs
-------------

The directed bench ``chest_directed_tb`` (``tb/chest_directed_tb.sv``) holds
two runs beside the locked bench, selected by ``+test=NAME``. It instantiates
``chest`` with its own ``LANES`` parameter, which the simulator's top-level
parameter override sets, and checks ``ID`` against it. Neither run compares
estimate data. Both count each slot's beats, check that ``est_last`` is high
on the last beat and on no other, that no DMRS element is taken before its
descriptor, that no valid beat has an unknown bit and that the register port
keeps its handshake. A run ends with ``DIRECTED PASS`` and the figures it
judged, or with ``DIRECTED FAIL`` and the reason and a non-zero exit status,
which its watchdog (50,000 ``clk`` cycles for ``staging_reset``, 400,000 for
``rate``) also gives. ``make check-directed`` runs ``staging_reset`` at three
lanes and ``rate`` at three to eight lanes, and fails unless every run passes.

``staging_reset`` waits for ``SLOT_STATUS`` to read 4 after the power-up
reset and writes 0xDEADBEEF to ``BASIS`` address 0x100A. It then holds
``reg_rst_n`` alone for its minimum length (40 ns, the four ``reg_clk``
cycles), checks that ``slot_ready`` is low by the fourth ``clk`` edge, waits
for ``slot_ready`` to rise again and writes 0x01020304 to 0x100B. Because the
reset clears the staging register, 0x100A must read 0x00000000 and 0x100B
0x01020304, and ``ERROR`` must read 0.

``rate`` holds ``est_ready`` high, loads the 14 basis rows of class 0 and
overrides both ports to class 0. It sends a slot of 100 RBs from RB 10 on
both ports with DMRS symbols 2 and 11 (1,200 elements, 2,800 beats), waits
for its last beat, and then sends two full slots (273 RBs, both ports, DMRS
symbols 2, 5, 8 and 11) back to back, offering every element as soon as the
block takes it. ``SLOT_ERROR`` and ``ERROR`` must read 0 at the end. With
``E = 61,152 / LANES`` rounded to a cycle, the run judges three figures.

.. list-table::
   :header-rows: 1

   * - figure
     - expected cycles
     - tolerance
   * - first to last beat of the 100-RB slot
     - ``14 ceil(1,600 / LANES)``
     - 36
   * - last DMRS element to last beat, first full slot
     - ``8,736 + E``
     - 580
   * - last DMRS element to last beat, second full slot
     - ``2E + 2,184``
     - 580

The first figure counts 800 operations a symbol at ``LANES`` operations every
two cycles. Its tolerance allows one issue pair for the short last group of
each of the 14 symbols and 8 cycles for the packing of the first and last
beats. The slot tolerance is the 580 cycles by which the three-lane figure
that the specification holds (29,700) exceeds its formula. That excess is
fixed latency, so the same number of cycles applies at every lane count.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - beat span
     - first full slot
     - second full slot
   * - 3
     - 7,472 (7,476)
     - 29,350 (29,120)
     - 43,099 (42,952)
   * - 4
     - 5,598 (5,600)
     - 24,251 (24,024)
     - 32,901 (32,760)
   * - 5
     - 4,478 (4,480)
     - 21,198 (20,966)
     - 26,795 (26,644)
   * - 6
     - 3,736 (3,738)
     - 19,153 (18,928)
     - 22,705 (22,568)
   * - 7
     - 3,205 (3,206)
     - 17,696 (17,472)
     - 19,791 (19,656)
   * - 8
     - 2,799 (2,800)
     - 16,603 (16,380)
     - 17,605 (17,472)

The table gives the cycles that ``make check-directed`` measured on the RTL of
cde615a, with the expected figure in parentheses.

Decisions and limits
--------------------

Where the specification leaves room, the bench takes these readings.

* ``csr_ack`` may stay high for two ``reg_clk`` edges after ``csr_req`` falls,
  because the request is registered at the input and the acknowledge comes
  from a flop.
* A ``BASIS`` access is taken to fall within a slot when its request rises after
  the descriptor is accepted and its acknowledge is sampled at least one
  ``clk`` cycle before the slot's last beat. Reads near either end must return
  0 or the table's value.
* ``SLOT_STATUS`` phase bits are checked only more than 100 cycles away from a
  phase change.
* ``reg_rst_n`` is not asserted in the ingest, because a slot binds its noise
  settings at its fit start and would then take the resent reset values.

The bench does not check internal events, apart from the clock gates and
the SRAM clocks, which ``make check-gates`` and ``make check-sram-clocks``
check outside the sign-off. The solve latency (R7), bank conflicts (R2) and
the FIFO level (R3) are checked by assertions in the RTL, which run in every
bench run.

Mutants that no test reaches
----------------------------

The sign-off draws 30 mutants over all modules and 20 more in control logic
at each level. On commit ``20573bd``, ``signoff run signoff/chest.toml
--only lock,design,bench,coverage,mutants`` catches 27 of 30 and 18 of 20
at the top (one more proved equivalent), and the same run of
``signoff/chest_lane.toml`` catches 30 of 30 and 20 of 20 in the lane (three
and four more proved equivalent). The five survivors below are all at the
top. Each changes no value at the ports for inputs that the interface
specification allows, for the reason given. The first two hold a clock gate
open, which the gate check finds in every run (``make check-gates``, see
Clock gates while idle). The sign-off's count leaves them as survivors,
because its bench may not reach inside the design.

.. list-table::
   :header-rows: 1

   * - place
     - change
     - reason
   * - ``rtl/chest.sv``, basis table clock gate
     - ``fit_busy | output_busy`` stuck at 1 in the enable
     - The gate stays open. The table wrapper holds its enable low while idle,
       so the extra edges change only power. Applied to the RTL, it fails the
       gate check on ``u_gate_basis`` 17 cycles after the power-up reset.
   * - ``rtl/chest_clock_gate.sv``, test enable
     - ``SE`` inverted, so high in ``func``
     - The gate (the ingest unit's in the draw) stays open, which changes only
       power. Applied to the RTL, it fails the gate check on
       ``u_gate_ingest`` 17 cycles after the power-up reset.
   * - ``rtl/chest_sequencer.sv``, ``fit_tail``
     - bit 0 of the decrement stuck at 0
     - The tail counts 7, 6, 4, 2 instead of 7 to 1, so the fit gates close
       three cycles sooner. They stay open for eight cycles after
       ``dmrs_released``, and the last DMRS read needs three. The solve is
       idle by then, because its last projection precedes the last read. The
       gate check looks for gates open while idle, and a gate that closes
       sooner passes it.
   * - ``rtl/chest_solve.sv``, ``state_q``
     - ``phase_q == 4'd0`` inverted in the return to ``IDLE``
     - The solve returns to ``IDLE`` one cycle after its last system issue
       instead of at the end of that system's 16 cycles. No other logic reads
       the state in that time, and the next ``fit_start`` comes only after the
       slot's last evaluation operation, thousands of cycles later. The
       solve's clock gate is driven by the sequencer, not by this state.
   * - ``rtl/chest_ingest_noise.sv``, ``pair_span``
     - ``element != 3'd1`` becomes ``element != 3'd0``
     - The first pair of each RB then also forms a difference, but the second
       pair of the RB starts its port's sum afresh, so the extra term never
       reaches the noise estimate.

On the release 2.0 RTL (commit ``6e9f341``, release run of ``make
signoff``), sign-off's draw caught 28 of 30 and 18 of 20 in control at the
top, and 30 of 30 and 20 of 20 in the lane. The four survivors at the top
are rows of the table above: the test enable inverted (drawn on the
ingest unit's gate), ``fit_tail``, ``state_q`` and ``pair_span``. The
basis table gate's enable mutant was not among them.

Sign-off's draw on the release 3.0 RTL caught 28 of 30 mutants at the top
(19 of 20 in control) and 30 of 30 in the lane. Three survive: bit 0 of
``fit_tail``'s decrement stuck at 0 in the sequencer, the test enable at
pin SE of ``u_gate_ingest`` inverted, which the project's gate check
watches, and ``phase_q == 4'd0`` inverted in the solve's state. No better
test was written for them in 3.0.

Assertions from a random start
------------------------------

The sign-off simulations start every register at random or at all ones. A
clock gate whose latch starts open then gives its branch a rising edge at
time 0, before any reset has acted, and an assertion evaluated there would
judge a random state. Every assertion in the RTL is therefore skipped at
time 0, and concurrent ones also while their domain's reset is asserted.
The bench asserts both resets a quarter of a ``clk`` period after time 0,
ahead of the first edge. The top's assertions on shared stores and SRAM
requests and the output's skid assertion are held off only until the reset
has acted, and an unknown operand after it fails them.
