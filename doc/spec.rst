Hodonin-CHEST specification
===========================

Hodonin-CHEST estimates the uplink channel of one 100 MHz, 30 kHz carrier
(273 RBs, four receive antennas, two DMRS ports) for high-mobility PUSCH.
For every antenna-port pair of every allocated RB it fits a four-term basis
expansion in time to the DMRS estimates, with the basis chosen per port by a
Doppler class, and emits the channel at all 14 symbols of the slot. The block
is a hard macro on ASAP7 with a 1.6 GHz main clock (625.0 ps) at SS, 0.63 V,
100 C. This is release 3.0, which keeps the function of release 2.2 and
moves it to the faster clock with the outline, pins and interfaces of
release 2.1. Releases 1.0 to 2.2 ran at 1.475 GHz (677.9 ps), and each is
described in the releases document.

This document is the plan of record. It fixes the arithmetic bit for bit, the
slot schedule, the memories, the internal unit boundaries, the floorplan and
the clocking. The ports, the stream formats, the register map and the
behaviour at resets and collisions are in the interface specification. The
Python reference model implements the arithmetic of this document, and the
testbench compares the RTL with it bit for bit.

Names and sizes
---------------

.. list-table::
   :header-rows: 1

   * - item
     - name or value
   * - top level and module
     - ``chest``
   * - fit lane partition
     - ``chest_lane``, hardened once and placed ``LANES`` times
   * - clocks
     - ``clk`` (625.0 ps), ``reg_clk`` (10 ns, asynchronous)
   * - resets
     - ``rst_n`` (``clk`` domain), ``reg_rst_n`` (``reg_clk`` domain), both active low
   * - modes
     - ``func`` and ``shift``
   * - sizing parameter
     - ``LANES`` in ``chest``, 3 to 8
   * - release
     - 3.0, the function of 2.2 (framing check and ``n_scid``) at 1.6 GHz.
       ``ID[15:8]`` gives the function, 0x02, as in 2.2.
   * - supplies
     - ``VDD``, ``VSS``

Number formats and rounding
---------------------------

A value written Qm.n is two's complement with m integer bits including the
sign and n fraction bits. Every complex value is a pair of 16-bit words with
the real part (I) in the upper half.

Rounding is to nearest with ties away from zero. For an integer ``v`` and a
shift ``s`` of at least 1, ``rnd(v, s) = (v + 2^(s-1) - [v < 0]) >>> s``,
where ``>>>`` is the arithmetic shift and ``[v < 0]`` is 1 for a negative
``v``. ``sat16(v)`` clamps to -32768..32767, ``sat8(v)`` to -128..127 and
``usat16(v)`` to 0..65535. Every narrowing in this document saturates.

Pilot sequence
--------------

The DMRS pilot of symbol position ``l`` in slot ``n_slot`` is the Gold
sequence ``c(n) = x1(n + 1600) xor x2(n + 1600)`` with

* ``x1(n + 31) = x1(n + 3) xor x1(n)``, ``x1(0) = 1``, ``x1(1..30) = 0``
* ``x2(n + 31) = x2(n + 3) xor x2(n + 2) xor x2(n + 1) xor x2(n)``, with
  ``x2(0..30)`` the bits of ``c_init``, least significant first
* ``c_init = (2^17 (14 n_slot + l + 1)(2 n_id + 1) + 2 n_id + n_scid) mod 2^31``
  (TS 38.211, section 6.4.1.1.1.1)

``n_scid`` is descriptor bit 59. Releases before 2.2 reserve that bit and take
``n_scid = 0``. Only the low 14 bits of the product matter, because of the
factor 2^17 and the modulus. ``2 n_id + n_scid`` stays below 2^17, so
``n_scid`` is bit 0 of ``c_init`` and changes no other bit, and a slot with
``n_scid = 0`` gives exactly the estimates of release 2.1.

The resource element ``e`` (0 to 5) of carrier RB ``r`` uses
``m = 6r + e`` and the sign pair ``s_re = 1 - 2 c(2m)``,
``s_im = 1 - 2 c(2m + 1)``. The sequence counts from RB 0 of the carrier, so
an allocation that starts at RB ``r0`` first advances the generators by
``1600 + 12 r0`` bits. The RTL advances them 32 bits a cycle during the jump
and two bits for each resource element.

Ingest arithmetic
-----------------

For each resource element and antenna ``a`` the received sample ``y`` is
derotated without scaling or narrowing (18 bits, since -32768 on both
components gives 65536)::

   z_re = s_re y_re + s_im y_im
   z_im = s_re y_im - s_im y_re

The six elements of an RB form three pairs, ``n = 0, 1, 2``, of elements
``2n`` and ``2n + 1``. The frequency OCC is despread per pair (19 bits)::

   g0(n) = z(2n) + z(2n + 1)        port 0, cover [+1, +1]
   g1(n) = z(2n) - z(2n + 1)        port 1, cover [+1, -1]

The RB estimate of port ``p`` and antenna ``a`` at DMRS symbol ``j`` is, for
each component, with ``S = gp(0) + gp(1) + gp(2)`` (20 bits)::

   H = sat16(rnd(S * 3862, 15))

The constant 3862 is 1/(6 sqrt 2) in Q0.15, so ``H`` is the channel in Q1.15
for a pilot of unit power.

The noise contribution of RB ``r``, port ``p`` and symbol ``j`` sums the
absolute differences of adjacent pairs over both components and all four
antennas, 16 terms of up to 20 bits::

   c = sum over a, n = 0..1 of |gp(n+1)_re - gp(n)_re| + |gp(n+1)_im - gp(n)_im|
   cj = usat16((c + 8) >> 4)

The noise estimate of the slot is ``N(r, p) = usat16(N + cj)``, accumulated
over the DMRS symbols in order, starting from 0 (each partial sum is
saturated). It is computed for both ports whether or not they are allocated.

Doppler classifier
------------------

The classifier uses the RB estimates rounded to Q1.7, ``u = sat8(rnd(H, 8))``
per component. For each port, over all allocated RBs, all antennas and every
pair of adjacent DMRS symbols ``j - 1`` and ``j``, it accumulates::

   C += u_re(j-1) u_re(j) + u_im(j-1) u_im(j)           (signed, 32 bits)
   E += u_re(j-1)^2 + u_im(j-1)^2 + u_re(j)^2 + u_im(j)^2  (unsigned, 32 bits)

Neither sum can overflow. The class is the number of thresholds ``T_i``
(``i = 0..6``, unsigned, Q1.15 of the correlation coefficient) for which
``C * 2^16 < T_i * E``, so it counts the thresholds above the measured
coefficient ``2C / E``. Class 0 is the slowest channel and class 7 the
fastest. The comparison takes no divider. A port that the slot does not
allocate, and every port of a slot with one DMRS symbol, has no
measurement. An allocated port with ``E = 0`` is a measurement of class 0. The thresholds are the working copies, latched when the slot's
first DMRS element is accepted.

Class registers
---------------

Each port has three class registers: the holding class ``Hc``, the next class
``Nc`` and the bound class ``Bc``. All reset to 0 with ``rst_n``.

* At the end of a slot's ingest, every port with a measurement writes its
  class into ``Hc``. A port without one keeps ``Hc``.
* At the start of the slot's fit phase, in one cycle, ``Bc`` takes
  ``Nc`` (or the override class of ``CLASS_CTRL`` when that port's override
  is enabled), and ``Nc`` takes ``Hc``. Both ports update at every fit start,
  whether the slot allocates them or not.
* ``Bc`` and the other bound settings stay fixed until the slot's last
  evaluation operation has issued.

The fit phase of a slot starts only after its own ingest has ended, so slot
``n`` always uses the class that slot ``n - 1`` measured (or the last class
measured before it).

Basis table
-----------

The basis table holds ``b[c][l][k]``, Q1.15, for class ``c`` (0 to 7), symbol
``l`` (0 to 13) and term ``k`` (0 to 3), at entry ``14c + l`` with term ``k``
in bits ``16k + 15 : 16k``. Entries 112 to 127 exist and are never read by
the datapath. The table is loaded through the register port.

Solve
-----

The solve forms, for each allocated RB and port, the projection ``P`` from
the DMRS estimates to the basis coefficients. With ``d`` DMRS symbols at
positions ``l0..l(d-1)`` the solve fits ``K = d`` coefficients (``d`` is at
most 4). ``c`` is the port's bound class.

Gram matrix, once per slot and port, for ``k, m < K``::

   G[k][m] = sat16(rnd(sum over j < d of b[c][lj][k] b[c][lj][m], 18))    Q3.12
   R[k][j] = rnd(b[c][lj][k], 3)   for k < K, j < d, else 0              Q3.12

Noise loading per RB and port, with ``S`` the noise scale and ``F`` the noise
floor (a floor of 0 is taken as 1)::

   lambda = min(32767, max(F, (N(r, p) * S + 2^15) >> 16))

The system is the 4 x 8 matrix ``M = [A | R]`` of 16-bit words with
``A[k][k] = sat16(G[k][k] + lambda)`` and ``A[k][m] = G[k][m]`` for
``k, m < K``. For ``k >= K`` the row and column of ``A`` are zero except
``A[k][k] = 4096`` (1.0), and the row of ``R`` is zero.

Gauss-Jordan elimination then runs four pivot stages, ``k = 0..3``:

1. ``p = max(M[k][k], 1)``. ``e`` is the position of the leading one of ``p``
   (0 to 14), ``q = p << (14 - e)`` and ``i = (q >> 7) & 127``.
2. ``T = RECIP[i]`` with ``RECIP[i] = floor(2^29 / (2^14 + 128 i + 64) + 1/2)``,
   a 128-entry table of values from 16416 to 32640. The
   table is accurate to about 1/256. The error of a noiseless fit also
   depends on the basis and the DMRS positions, and grows where the basis
   extrapolates beyond them.
3. The pivot row is scaled: ``rn[j] = sat16(rnd(M[k][j] * T, 3 + e))`` for
   ``j != k``. Then ``M[k][j] = rn[j]`` and ``M[k][k] = 4096``.
4. Every other row ``i`` is reduced with ``f = M[i][k]`` (its value before this
   stage): ``M[i][j] = sat16(M[i][j] - rnd(f * rn[j], 12))`` for ``j != k``,
   and ``M[i][k] = 0``.

The projection is ``P[k][j] = M[k][4 + j]`` (Q3.12) after the fourth stage.
Its rows ``k >= K`` are zero.

Fit lanes
---------

A lane operation multiplies a real row of four 16-bit values by a complex
vector of four values and adds the products (34 bits for each component).
A fit operation (tag 0) rounds with ``sat16(rnd(sum, 15))``, an evaluation
operation (tag 1) with ``sat16(rnd(sum, 12))``.

* Fit: the row is ``P[k][0..3]`` and the vector is ``H`` of the pair's
  antenna at the DMRS symbols ``j = 0..3``, with the entries ``j >= d`` set to
  zero. The result is the coefficient ``x[k]`` (Q3.12). Every pair takes four
  fit operations, so the coefficients ``k >= K`` are exactly zero.
* Evaluation: the row is ``b[c][l][0..3]`` and the vector is ``x[0..3]``. The
  result is the estimate at symbol ``l`` (Q1.15).

An operation's row is held in three registers on its way to the multipliers:
the dispatch's bus register of its issue slot, the dispatch's operand
register of the lane (``lane_op_row``) and the lane's operand row register.
Each of them loads only when the row of an operation differs from the one it
holds. The dispatch keeps with each of its copies the one-hot tag of the row
register that the copy was taken from (one of the four projection or basis
rows). A write to that row register clears the tag, and a copy loads when an
operation selects another row register or its tag is clear. When both ports
are allocated with the same bound class, the two basis rows of a symbol are
the same table word, so every operation of the symbol selects the row of
port 0. The lane compares its operand row register with its input register
and loads it only when they differ. A flag that the lane's reset clears
forces the first load, so the register also loads when it starts unknown.
The lane's input register still takes the row with every operation, because
a compare behind the ``op_row`` port does not fit the 400 ps input budget of
the lane ports. The operand tag loads in both halves of an operation with the
same value, so that it shares the gate of the operand vector. None of this
delays an operation or changes a result.

Slot schedule
-------------

A slot passes through three phases.

* Ingest: the descriptor is accepted, the DMRS stream is taken at one element
  a cycle, the DMRS buffer and the noise store are written, and the
  classifier ends with its result.
* Fit: once the slot's ingest has ended and the previous slot's last
  evaluation operation has issued, the slot binds its classes and settings.
  The solve computes the Gram matrices and then one system every 16 cycles
  (546 for a full slot, in RB order and then port order). Each projection
  goes to the lanes with the DMRS vectors of its four antennas. The four
  coefficient words are written to the coefficient store. The DMRS buffer is
  free once the last DMRS word has been read, and the next slot may start its
  ingest then.
* Evaluation: once every coefficient word is stored, the dispatch issues one
  operation per pair and symbol in output order, ``LANES/2`` operations a
  cycle on average. Every symbol starts in a new issue cycle. The output
  packs four results into a beat.

A full slot (273 RBs, two ports, four DMRS symbols) takes about
``8,736 + 61,152/LANES`` cycles from its last DMRS element to its last
estimate beat when the output is never stalled. The block's budget is
32,450 cycles, 20.3 us at 1.6 GHz, inside the equalizer's 22 us. The workload
run prints the slowest slot's figure as ``FIGURE slot_cycles N``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - count
     - word
     - bank and address
   * - DMRS buffer
     - ``fakeram_256x128``
     - 9
     - ``H`` of four antennas for one RB, port and DMRS symbol
     - ``w = (2r + p) * 4 + j``, bank ``w mod 9``, address ``w div 9``
   * - coefficient store
     - ``fakeram_256x128``
     - 9
     - ``x[0..3]`` of one antenna-port pair, ``x[k]`` in bits ``32k + 31 : 32k``
     - ``q = (2r + p) * 4 + a``, bank ``q mod 9``, address ``q div 9``
   * - noise store
     - ``fakeram_256x64``
     - 1
     - ``N`` of RBs ``2m`` and ``2m + 1``, both ports, field ``2 (r mod 2) + p``
     - address ``m = r div 2``
   * - basis table
     - ``fakeram7_128x64``
     - 1
     - ``b[c][l][0..3]``
     - entry ``14c + l``

``r`` is the carrier RB index, ``p`` the port, ``j`` the DMRS symbol index and
``a`` the antenna. A DMRS word holds antenna ``a`` in bits ``32a + 31 : 32a``.
Every macro is single-port. The mappings put the four words of one system,
consecutive ingest writes, the classifier's read of the previous symbol and
every evaluation issue group on different banks. A wrapper registers the
enable, write enable, address and write data of its macro, and registers the
read data in the cycle that it arrives. A read presented at a wrapper's inputs
in cycle ``t`` gives its data at the wrapper's output in cycle ``t + 3``.
The wrappers clear the chip enable of an idle bank.

The kit's SRAM views charge a full access for every clock edge, whatever the
chip enable, so each macro is clocked by a gate of its own that opens only in
the cycles of its reads and writes. The gate takes the root clock ``clk``,
beside the unit gate of its bank group, and its enable is the wrapper's
request flop, the one that drives the chip enable. The macro then sees
exactly the edges at which its chip enable is set, while the wrapper's flops
stay behind the unit gate. Each gate is named after the unit gate of its
group, so that the gate check places it in that unit.

.. list-table::
   :header-rows: 1

   * - store
     - gate instance
   * - DMRS buffer
     - ``g_dmrs_bank[b].u_gate_dmrs_bank``
   * - noise store
     - ``u_gate_noise_store``
   * - basis table
     - ``u_gate_basis_table``
   * - coefficient store
     - ``u_dispatch.u_coef_bank[b].u_gate_dispatch_bank``

The request flop holds its value while the unit gate is closed, and the
macro would then repeat its access on every edge. A request must therefore
never be set at an edge at which the bank group's unit gate is closed. The
unit gates stay open for four cycles after their phase ends, and an
assertion in the top checks the rule for the DMRS, noise and basis banks in
every simulation. The coefficient banks' last reads come with the last
evaluation operation, while the dispatch's gate stays open until the last
beat leaves the output. The
gate's enable has no reset term, because the macro holds no state that a
reset clears, and the unit gates are open during a reset, so every request
flop is cleared within it. In ``shift``, ``scan_en`` opens these gates as it
opens every other.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``chest``
     - top: reset synchronizers, unit clock gates, memories, lanes, output ports
   * - ``chest_ingest``
     - port stage, Gold generator, derotation, despreading, RB averaging, noise, DMRS buffer and noise store writes, framing check
   * - ``chest_gold``
     - the pilot generator with its jump
   * - ``chest_classifier``
     - lag correlation and class decision
   * - ``chest_sequencer``
     - descriptor check, slot contexts, class registers, binding of settings
   * - ``chest_csr``
     - ``ID`` and the registers on ``reg_clk``, request and acknowledge crossing, resend after reset
   * - ``chest_csr_target``
     - the ``clk`` side of the crossing: working copies, basis access, slot status, ``SLOT_ERROR``
   * - ``chest_solve``
     - Gram matrices, noise loading, four pivot stages (``chest_solve_stage``, ``chest_recip``)
   * - ``chest_dispatch``
     - fit and evaluation issue, DMRS transpose, coefficient store, broadcast to lanes
   * - ``chest_lane``
     - four 16x16 multipliers, one operation per two cycles
   * - ``chest_output``
     - beat packing and the estimate FIFO
   * - ``chest_sram_*``
     - macro wrappers
   * - ``chest_clock_gate``
     - ICG wrapper, test enable on ``scan_en``
   * - ``chest_sync``, ``chest_reset_sync``
     - two-flop synchronizers

The output packs four results into a beat and keeps complete beats in a
FIFO of 16 entries, or 24 at seven and eight lanes. Behind the FIFO stand
the output register, which drives ``est_valid``, ``est_data`` and
``est_last``, and a skid register. The FIFO pops on registered state only,
into the output register while that register is empty or being accepted and
into the skid register while it is held. The dispatch holds a credit for
each FIFO entry and one for the output register (17, or 25 at seven and
eight lanes), and a beat's credit returns only when the beat's acceptance at
the port has been registered, about 20 cycles after its operation issued.
The evaluation needs ``LANES / 8`` beats a cycle, so 17 credits carry three
to six lanes and seven or eight lanes need the deeper FIFO. A beat in the skid register has left its FIFO entry, so the FIFO
cannot overflow.

``est_ready`` cannot take a register, because it decides in its own cycle
whether the beat on the port is replaced. It reaches only the load enable of
``est_data`` and ``est_last`` and the flops ``est_valid``, ``skid_valid``,
``beat_absent``, ``skid_copy`` and ``ready_q``. The load enable is one gate
from ``est_ready`` and two flops at the east pins, ``est_valid`` and
``beat_absent``. ``beat_absent`` is set a cycle ahead to the inverse of the
next beat's valid (the skid's flag or a pop), since the kit's flops have an
inverted output only. ``skid_copy`` duplicates ``skid_valid`` for the FIFO's
pop, away from the skid flag's multiplexer fanout, and the FIFO's count of
complete beats takes a precomputed +1 or -1. An assertion checks in every
simulation that ``beat_absent`` equals the inverse of the skid flag or a pop.

Internal interfaces
-------------------

All signals below are in the ``clk`` domain. A pulse is high for one cycle.

Slot parameters (``slot_params``) are the decoded descriptor fields:
``rb_start[8:0]``, ``rb_count[8:0]``, ``port_mask[1:0]``, ``dmrs_count[2:0]``
(1 to 4), ``dmrs_pos[15:0]`` (four 4-bit positions, ``l_j`` in bits
``4j + 3 : 4j``), ``n_slot[4:0]``, ``n_id[15:0]`` and ``n_scid``. The
ingest passes ``n_slot``, ``n_id`` and ``n_scid`` on to the pilot
generator.

Sequencer to ingest: ``ingest_start`` (pulse), the slot parameters, held
until ``ingest_done``, and the working thresholds ``thresh[111:0]`` (``T_i``
in bits ``16i + 15 : 16i``), which the ingest latches at the first DMRS
element. Ingest to sequencer: ``ingest_done`` (pulse, 51 cycles after the
slot's last accepted element in release 3.0, one more than 2.2, after the last
DMRS buffer and noise store write), ``class_valid[1:0]`` and
``class_value[5:0]`` (port ``p`` in bits ``3p + 2 : 3p``), valid with
``ingest_done``. Ingest drives the DMRS ``ready`` towards the top.

Ingest to CSR target: ``last_error`` (pulse, an accepted element had a
misplaced ``dmrs_last``). Sequencer to CSR target: ``desc_error`` (pulse, a
descriptor was dropped).

Sequencer to back end (solve and dispatch): ``fit_start`` (pulse), the slot
parameters, ``bound_class[5:0]``, ``noise_scale[15:0]`` and
``noise_floor[14:0]``, held until ``issue_done``. Back end to sequencer:
``dmrs_released`` (pulse, the last DMRS buffer read has been presented),
``issue_done`` (pulse, the last evaluation operation has issued) and
``slot_done`` (pulse, from the output, the last estimate beat accepted).

Solve to dispatch: ``proj_valid`` (pulse, at most one every 16 cycles, no
backpressure), ``proj_rb[8:0]``, ``proj_port`` and ``proj_matrix[255:0]``
with ``P[k][j]`` in bits ``16(4k + j) + 15 : 16(4k + j)``. The dispatch must
take every projection. The solve pulses ``gram_done`` after its last basis
read of the slot, and the basis table then belongs to the dispatch.

Each pivot stage handles one column of ``M`` a cycle with four multipliers,
one for the pivot row and three for the other rows, and takes the next
pivot's column first. Each product is registered in three parts, over 5, 5
and 6 bits of the multiplier (the upper part signed), and the parts are
summed with the rounding term in the stage's next pipeline step, which
already held that sum. A stage has no output register. The saturation of
its results is done in the cycle in which the next stage loads them, and
after the fourth stage in the load of the projection register. The
reciprocal registers the pivot's magnitude and leading-one position, and
normalizes and reads the table in the following cycle. A stage adds 7
cycles, and the solve takes 41 cycles from a system's noise read request to
its projection (45 up to release 2.2, with 8 cycles a stage). An assertion
holds the latency to at most 60 cycles and the projections at least 16
cycles apart in every simulation.

The fit and evaluation issue each find the bank and address of a word index
``q`` below 4,096 (``q mod 9`` as a one-hot bank and ``q div 9``) in a
four-cycle divider. It splits ``q`` into two 6-bit digits, ``q = 64h + l``,
divides each digit by 9 on its own and sums the remainders. Since
``64 = 7 x 9 + 1``, ``q div 9 = 7h + h div 9 + l div 9 + w`` and
``q mod 9 = (h mod 9 + l mod 9) - 9w``, where ``w`` is 1 when the two
remainders add up to 9 or more. The fit's coefficient write address is
registered as the base address and the bank's wrap bit, and their sum is
formed on the way to the wrapper's address flops. The evaluation's count of
a slot's results (``total_results``, 14 times the operations of one symbol)
is formed in two halves over the two cycles after ``fit_start``, where one
cycle sufficed up to release 2.2, and is read only at ``eval_start``. None
of these changes a latency at the ports.

Memory read and write ports are per bank: ``en``, ``we``, ``addr`` and
``wdata`` in, ``rdata`` out three cycles after ``en``. A wrapper also takes
``macro_clk`` from its macro's gate and gives ``request``, its request flop,
as that gate's enable. Where two units share a
store (the ingest and the dispatch on the DMRS buffer, the solve, the
dispatch and the register crossing on the basis table), the top ORs their
requests, because the schedule never lets them meet. An assertion in the
top checks that.

The lane ports are ``clk``, ``rst_n``, ``op_valid``, ``op_row[63:0]``,
``op_vec[127:0]``, ``op_tag``, ``res_valid``, ``res_data[31:0]``,
``res_tag``, ``scan_en``, ``scan_in[1:0]`` and ``scan_out[1:0]``. Every port
is registered inside the lane. A result leaves ``LANE_LATENCY`` (8) cycles
after its operation enters, and a lane takes an operation at most every second
cycle. ``op_vec`` holds four complex values, entry ``m`` in bits
``32m + 31 : 32m``, and ``op_row`` four 16-bit values.

Framing check
-------------

The ingest's port stage registers every accepted element, with
``dmrs_last`` in ``port_last`` and its own end-of-symbol flag
``port_symbol_end`` (from the descriptor's element count), all behind the
``accept`` enable. ``port_valid`` is high in the cycle after each
acceptance.

The ingest registers ``port_valid & (port_last ^ port_symbol_end)``, one XOR
of two port-stage flops, once in ``last_error`` and sends it to the CSR
target. It is high for one cycle for each misplaced element, so elements
misplaced back to back keep it high for as many cycles. The CSR target
keeps it in the sticky flop ``last_flag`` beside the ``DESC`` flag and
returns it as bit 1 of ``SLOT_ERROR``. A pulse sets the flop and a write of
0x11 with data bit 1 clears it, and the pulse wins when both come in one
cycle. ``rst_n`` resets both flops.

``last_error`` loads in every cycle, and ``last_flag`` is a single flop,
below the eight-flop groups that get a leaf gate. Both sit on ungated leaves
of their unit clocks (the ingest unit clock and ``clk``). ``port_last``
joins the other port-stage flops behind their ``accept`` leaf gate. The
ingest unit clock runs during reset and for four cycles after the ingest
goes idle, which is long after the last pulse, so ``last_error`` always
returns to 0 before the clock stops.

The compare reads two flops of the port stage and the pulse has a whole
cycle to reach the CSR target, both inside the ``clk`` domain.
``dmrs_last`` loads one port-stage flop, as each bit of ``dmrs_data`` does,
under the DMRS input budget. The check came in release 1.1 as a functional
ECO on the routed 1.0 top (releases document).

Scrambling identity
-------------------

A scheduler that pairs two users on one RB set gives one of them
``n_SCID = 1``, and that user's pilots then differ from those that a block
with ``n_SCID = 0`` regenerates. The block takes ``n_scid`` from descriptor
bit 59 and uses it in bit 0 of every DMRS symbol's ``c_init`` (see Pilot
sequence). Bits 63:60 stay reserved.

The sequencer's reserved check reads ``desc_q[63:60]``, and the sequencer
passes ``desc_q[59]`` out as ``ingest_n_scid`` beside ``ingest_n_id``.
``chest`` wires it to the ingest, which passes it to ``chest_gold`` as
``n_scid``. In its load state the pilot generator loads
``engine_x2 <= {product, n_id, n_scid}``. The ``ID`` value of ``chest_csr``
is ``{16'h4348, 8'h02, 8'(LANES)}``.

The descriptor register ``desc_q`` loads in every cycle in which
``slot_ready`` is high, not only when a descriptor is accepted. It still
holds ``n_scid`` and ``n_id`` wherever the pilot generator reads them,
because ``slot_ready`` stays low from the cycle after a descriptor is
accepted until its slot's fit starts, and the fit starts after the pilot
generator's last load for that slot. ``rst_n`` returns the generator to
idle. Overlapped slots with different ``n_scid`` therefore each use their
own.

The path from ``desc_q[59]`` to ``engine_x2[0]`` lies in the ``clk``
domain, and its source is held for the whole ingest. It is timed as a
normal one-cycle path with no exception. Release 2.2 made this change as a
metal-only ECO on the routed 2.1 top. From release 3.0 it stands in the
sources (releases document).

Clocks, resets and scan
-----------------------

``clk`` runs at 625.0 ps in ``func`` and 5 ns in ``shift``. ``reg_clk`` runs
at 10 ns in ``func`` and 5 ns in ``shift``, asynchronous to ``clk``. Setup
uncertainty is 20 ps and hold uncertainty 8 ps, with 5% derates early and
late. Setup and hold are timed at SS and FF, and TT is the power corner.

The front end and the equalizer move to the 1.6 GHz clock with the block and
keep their share of the cycle, so the port budgets of the ``clk``
interfaces scale with the period: DMRS 281 ps, estimates 313 ps and
descriptor 249 ps, where 677.9 ps gave 305, 340 and 270 ps. The register
port keeps 5 ns. The bounds from ``rst_n`` to the ready and valid outputs
and between ``clk`` and ``reg_clk`` are one 625.0 ps cycle. The budgets
count from the mean clock arrival at the block's registers, so every
register on a ``dmrs_``, ``slot_`` or ``est_`` port path must lie within
31.25 ps (5% of the period) of that mean at SS, TT and FF. The neighbours'
trees stay as they are, so the insertion limits stay at 380 ps to every flop
and macro clock pin, 240 ps to the lanes' clock pins and 120 ps inside a
lane, with at most two gate levels. The power limits keep the energy a
cycle of release 2.2: block power at most 65 mW (60 mW x 1.6 / 1.475) and
standard-cell power at most 31.7 mW (29.2 mW x 1.6 / 1.475), both at full
load at TT.

Each reset is asserted asynchronously and released through two-flop
synchronizers in its own domain (``chest_reset_sync``). ``scan_mode``
bypasses the synchronizers. Every other flop has a synchronous reset or
none. ``reg_rst_n`` has one synchronizer, which resets the ``reg_clk``
registers and gates ``csr_ack``. ``rst_n`` has four. ``u_reset_sync``
resets every ``clk`` register, and each pin edge has a synchronizer of its
own, placed beside its pins, for the gate on its ready or valid output:
``u_west_reset_sync`` for ``dmrs_ready``, ``u_north_reset_sync`` for
``slot_ready`` and ``u_east_reset_sync`` for ``est_valid``. Each of these
outputs is the AND of its flop with its edge's synchronized reset, so it
drops in the cycle that ``rst_n`` asserts. One synchronizer for all three
edges left too little of the 625.0 ps cycle after its clock arrival and
output (design review DR38). The edge synchronizers may release a cycle
apart from ``u_reset_sync``, which is harmless because no port flop rises
before the settings are resent after the reset. All four are listed as
reset crossings in the sign-off configuration, and none takes its clock
early. The synchronized reset is ORed into every clock gate's enable.

The path from ``reg_rst_n`` to ``slot_ready`` keeps exactly four ``clk``
registers: the two flops that synchronize the ``reg_clk`` side's reset
state, ``settings_valid`` and the ``slot_ready`` flop. ``slot_ready`` is
therefore low by the fourth ``clk`` edge after ``reg_rst_n`` asserts, and a
further register on that path would miss the interface's bound.

Full scan uses 16 chains at the top. The ``reg_clk`` flops form a chain of
their own, and each lane carries two chains that the top joins into its own.
Scan flops are ASAP7 SDFH cells, which have QN only, so the chains invert.
Synchronizer flops are not scanned. The scan ports stand in the RTL with the
outputs tied low, and the layout flow inserts the chains.

The longest chain sets the tester's shift time, so the 15 ``clk`` chains, each
lane chain counted with its own length (in release 2.1, 406 and 407 flops with
the lane's spare flops), must stay within 5% of their mean length. The flow
cuts the chains by location and moves a lane chain that would carry a chain
past its share to the start of the next one, which keeps them within one flop
of each other. After the clock tree is built, and again on global routes, the
members of each chain are ordered by falling clock arrival at FF in 5 ps
steps, and by location within a step. A shift path then ends at a flop clocked
at most 5 ps after its own, which its clock-to-output (about 35 ps at FF)
covers against the SI hold time, the 8 ps uncertainty and the derates, so the
chains need almost no hold buffers. A lane chain keeps its place.

Clock gating has at most two levels on any path. A unit gate near the root
stops each unit, each SRAM bank group and each lane while it is idle, and
synthesis infers leaf gates on register groups of at least eight flops.
From release 2.0 synthesis weighs power by the ports of each level over the
workload's power window, so it chooses the leaf gates by activity and may
put a register group of more than eight flops behind one gate with a tree
of its own (about 500 leaf gates at the top, where release 1.1 had 2,415). The
gate of each SRAM stands on the root clock beside its group's unit gate, at
the same depth, and passes only the edges of that SRAM's accesses.
Clock buffers and gates are LVT.

Size and lane count
-------------------

The cells were counted at the first synthesis and again at the first
placement, both at six lanes, without taps or fill. The top's own logic came
out far above the first estimate, mostly in the solve (its 16 pivot
multipliers), the dispatch and the ingest, while a lane came out smaller.

.. list-table::
   :header-rows: 1

   * - unit
     - first estimate
     - first synthesis
   * - solve, with its reciprocal tables
     - 17,000
     - 24,661
   * - dispatch, with the coefficient bank interface
     - 4,500
     - 12,779
   * - ingest and pilot generator
     - 7,000
     - 13,232
   * - Doppler classifier
     - 3,500
     - 3,771
   * - SRAM wrappers
     - 5,000
     - 8,745
   * - output
     - 5,000
     - 4,112
   * - CSR block and crossing
     - 2,500
     - 1,957
   * - sequencer
     - 1,000
     - 314
   * - top glue (clock gates, reset synchronizers, store selection)
     -
     - 2,013
   * - top, own logic
     - 45,500
     - 72,329
   * - one lane
     - 7,000
     - 4,656

Placement raised the top's own logic to 74,526 cells and a lane to 4,907.
The placed count of both levels is therefore about 74,500 + 4,900 x LANES,
which comes nearest 85,000 at ``LANES = 3`` (about 89,200). No unit was
reduced to reach a count. At three lanes a full slot takes about
``8,736 + 61,152/3 = 29,120`` cycles after its last DMRS element (18.2 us
at 1.6 GHz), inside the 32,450 cycles of the budget, and the workload run
measured 29,353 in release 2.1.

The testbench's power window (verification document, Power windows) is
``6,552 + 29,120 + 600 = 36,272`` cycles at three lanes from the slot's
first DMRS element, and a full slot's 6,552 elements take the first 6,552
of them. The window therefore holds the slot's last beat only while the
slot figure stays at most 29,720 cycles, and the figure is held to 29,700.
Every unit may take more cycles only where this and the throughput figures
hold.

Release 3.0's workload run measures 29,350 cycles (sign-off's bench, release
record of 3.0).

Floorplan
---------

The outline is 2:1 at 62% starting utilization, taken as the standard cells
of both levels (scan flops counted) plus the 20 SRAMs (26,344 um2) over the
top's core. At three lanes that gives a core of 362.88 x 181.44 um inside a
2.16 um margin (die 367.20 x 185.76 um), and the floorplan check measured
62.2% in release 2.1. The core height and the lane rows step in eight rows,
so that every SRAM stands flush with the north or south core edge on the M4
track grid.

Release 3.0 keeps this outline. The floorplan check allows 62% +- 1.5%, and
its upper edge of 63.5% leaves about 850 um2 of synthesized cell area for
the additions of both levels, the lane's counted three times, so added area
is budgeted by unit from the area table of the endpoint record
(``runs/endpoints-3.0.rst``). The first 3.0 layout, before any RTL change,
measured 62.5%. A netlist beyond the window would need the outline derived
again at 62% and 2:1, and 3.0 would then no longer drop into a 2.1
floorplan.

The release 3.0 netlist starts at 62.7% (floorplan check, release record of
3.0), inside the window, so 3.0 keeps the 2.1 outline.

Data flows west to east. From the west edge the regions are the ingest with
the DMRS pins, the five DMRS buffer columns with the noise store, the solve,
sequencer and CSR block under the north pins with the basis table beside
them, the three lanes in one column, the five coefficient columns and the
output at the east pins. SRAM columns pair back to back, pins facing a
15 um channel that holds their interface flops, and the lanes face a 20 um
channel to the coefficient banks. Where the strip between two stacked SRAMs
is narrower than 14 um it is a placement blockage, and the rows that cross
it get taps of their own in the channels.

Each lane is 39.37 x 27.00 um at about 70% (77% after routing), with its
pins on the east edge on M4 and M5, signals up to M5 and supply pins on M6.
The top reaches the lanes' supply from M7 and keeps its own M5 and M6 straps
off them.

Clock tree
----------

``clk`` enters at the centre of the north edge. The tree uses LVT buffers
and gates with a double-width, double-spacing rule on its trunk. The flow
bounds skew at 40 ps at the top and 20 ps in a lane.

No register takes its clock early. Before the per-edge synchronizers, the
flops of the single reset synchronizer took theirs one tree level early, for
the ready and valid outputs' budget. That made the synchronizer a port
register about 31 ps before the mean arrival, which alone set the
port-register figure (30.4 ps of 31.25 on the routed 2.1 top timed at 625.0
ps, and 35.2 ps on the first 3.0 layout). The per-edge synchronizers beside
the pins replace it on the port paths. The tree stage's estimates put the port
registers of the first 3.0 layout 15 to 65 ps after the mean, where the routed
stage put them 20 ps before to 5 ps after, so the port registers are judged on
the routed layout (``make port-clocks``) and by sign-off's clocks check, and
are not moved on the tree stage's estimate (``runs/endpoints-3.0.rst``).
Before its repair, the routed ECO pulls in each port register that lies
more than 26.25 ps (the bound less 5 ps) after the mean, and each lane
whose clock pin lies more than 235 ps from the port, by giving the cell
that clocks it its SLVT cell (a buffer at least BUFx6f). The scan ports count here, since the func
constraints budget them against ``clk``.

The SRAMs need 50 ps of setup and of hold at every corner (their single
typical view), so each SRAM clock pin is scheduled ahead of the flops that
drive its inputs. With ``L`` the advance of the SRAM clock over a driving
flop's clock at FF, the hold slack at an SRAM input is about
``0.95 (L + t_cq + t_d) - 50 - 8 - 0.05 t_u``, where ``t_cq`` is the flop's
clock-to-output (35 to 38 ps for SDFH at FF), ``t_d`` the wire and any
gate to the pin, and ``t_u`` the two clock paths after their common point.
For a target of 10 ps of hold slack, ``L`` is about 30 to 45 ps at FF, which
is 50 to 70 ps at SS. Setup into the SRAM at SS then keeps
``625.0 - 50 - 20 - L_SS - 1.05 (t_cq + t_d)``, which the flow holds to at
least 100 ps (below). Paths out of the SRAM gain ``L``, and their hold keeps
``0.9 x 218 ps - L`` of the SRAM's clock-to-output less the flop's hold
and uncertainty, over 100 ps.

From release 2.0 each SRAM clock pin is driven by the SRAM's own clock
gate, which stands at the depth of its bank group's unit gate, and the gate
takes the place of the buffer that release 1.x gave each SRAM clock pin.
Synthesis gives each SRAM gate the smallest ICG, which took about 98 ps
with 153 ps of slew into the SRAM's 25 fF clock pin, so from release 2.1
the tree stage sizes every SRAM gate to ICGx4 before it is scheduled.
The gate's clock pin comes off the root before the tree is built. The flow
then times the block with that pin on the root net, takes the flop with the
worst hold path into the SRAM, and moves the gate's clock pin down that
flop's clock path, over the root tree's buffers only, to the deepest net
that still leaves 10 ps of hold slack at FF, checking that setup into the
SRAM keeps at least 100 ps at SS. The flow writes the chosen tap, slacks and
advance of every SRAM with the clock tree stage.

Hold is repaired in three places, each only at the ends under its margin.
The tree stage mends misses beyond 10 ps, because its estimates place clock
arrivals a few ps from where routing puts them (4 ps standard deviation at
FF). The global-route stage and the routed ECO mend every end under 3 ps,
in both modes. From release 2.1 the routed, final and ECO stages time on
the extraction that sign-off runs (OpenROAD's extractor with the kit's cut
resistances). The timer then reads hold within 0.5 ps of sign-off between
registers, within 1 ps at the SRAM inputs and within 2.6 ps at ends that
start at a port, which the 3 ps margin covers. The tree and route stages
may use the kit's HB delay cells for hold, which every other step keeps
out. The ECO uses buffers only, since a delay cell that its repair put on a
shared path cost setup. A lane keeps 10 ps at every stage, since its
hold reads a few ps worse in flat timing than alone. The routed tree
of release 1.0 gives, at SS, 290 to 345 ps to the top's flops, 208 to 283 ps
to the SRAM clock pins, 196 to 211 ps to the lanes' clock pins and up to
104 ps inside a lane, against 380, 240 and 120 ps.

Power grid
----------

M1 and M2 follow the rows. M5 and M6 straps cover the core and the SRAMs,
whose supply pins are M4 stripes, and stay off the lanes. M7 straps
(0.544 um, a pair every 10.8 um) join the lanes' M6 pins. M8 straps (1.6 um,
a pair every 7.2 um) run east to west, and M9 straps (1.6 um) run north to
south.

The SoC feeds each rail through bump pads 16 um wide on a 50 um grid, the
first VDD bump 12.5 um from the die's south-west corner and the VSS bumps
half a pitch east of the VDD bumps. The M9 straps follow that grid: seven
pairs to a bump pitch (7.143 um), with each VDD strap pair centred so that a
VDD strap lies on every VDD bump column and VSS half a pair to the west,
which puts a VSS strap on every VSS bump column. Each pad then covers three
straps of its rail. The sign-off takes the points where these straps cross
a bump row as the supply's sources, 88 for VDD and 84 for VSS, and
``scripts/bump_sources.py`` writes them from the routed top. A grid whose M9
straps stood 21.6 um apart, out of step with the bumps, reached only 24 and
20 points and dropped 4.45% of the supply, against the limit of 2.0%.

Spare cells
-----------

From release 2.1 both levels carry spare cells, so that a later logic
change can be made in the metal layers alone. Spares stand in groups of 20
cells of a fixed mix. The mix covers a change of a few flops and a few
dozen gates, such as the framing check of release 1.1 (three flops, a
compare and read-multiplexer cones).

.. list-table::
   :header-rows: 1

   * - role
     - cell
     - in a group
   * - ``dff0``, ``dff1``
     - SDFHx1 (the scan flop that the design mostly uses, RVT)
     - 2
   * - ``inv0`` to ``inv2``
     - INVx2, RVT
     - 3
   * - ``buf0`` to ``buf2``
     - BUFx2, RVT
     - 3
   * - ``nand0``, ``nand1``
     - NAND2x1, RVT
     - 2
   * - ``nor0``, ``nor1``
     - NOR2x1, RVT
     - 2
   * - ``aoi0``, ``aoi1``
     - AOI22x1, RVT
     - 2
   * - ``oai0``, ``oai1``
     - OAI22x1, RVT
     - 2
   * - ``xor0``, ``xnor0``
     - XOR2x1 and XNOR2x1, RVT
     - 2
   * - ``tielo``, ``tiehi``
     - TIELOx1 and TIEHIx1, RVT
     - 2

Each cell is named ``spare_<column>_<row>_<role>`` after its tile. The core
of the top is cut into 12 x 6 tiles of about 30 x 30 um and a lane's core
into two halves, north and south. Every tile whose standard-cell rows,
less the placement blockages, cover at least a quarter of it holds one
group. The channels beside the SRAM columns are 15 um wide and fall across
tile edges, so both tiles beside such a channel cover 0.28 to 0.38 of their
area with rows and hold a group. The top then has 59 groups (1,180 cells,
about 1.5% of its cells) where an estimate from the row area alone gave
about 36, and each lane has two.

The groups are created after global placement, at the centre of their
tile's free row area, each cell on the free sites nearest that centre.
They are fixed there. Every spare cell but the flops is dont_touch, and
so are the two tie nets. The flops stay free of dont_touch, because the
clock tree builder must connect their clock pins. The flow's clean-up steps,
which remove buffers, inverters and ties without loads after scan
stitching and when the chains are ordered, skip dont_touch cells and
``spare_`` names.

Every spare input is held by its group's tie cells, NAND and AOI inputs
high and all others low, and no input goes straight to a rail. Outputs
are left open. A spare flop takes its D input low, its scan enable from
``scan_en`` and its clock from the gated leaf of ``clk`` whose flops lie
nearest the group (at most two gate levels, never the root). The spare
flops end the chains: each ``clk`` chain takes the spares of its own
columns after its last working element, north first, and the chain
ordering keeps them there. A flop taken by a later change is therefore
already scanned and the chains need no change. Sign-off's equivalence
check compares the layout in mission mode, and it leaves a spare flop's
next state undecided when the spare's output feeds a working flop's scan
input, so no spare output reaches anything but another spare or a scan
output. The spare flops lengthen the ``clk`` chains by about 8 flops at the
top and each lane chain by two.

The spares draw leakage, and the flops draw clock power while their leaf
is open and in shift. The power report by unit gives them a line of their
own. The floorplan check counts each group's cells by type on the placed
and on the final database, and the hand-off lists every spare cell with
its master, location, tile and tie cell.

In release 3.0 every spare is unused. Release 2.2 used four spare gates of
the 2.1 top (releases document).

Metal-only changes
------------------

A logic change after release can be made in the metal and via layers alone,
through the spare cells, so that a wafer started with the base layers takes
it from new masks of the changed layers. The change is written as a
gate-level patch, and the stage ``flow/11_metal.tcl`` (``make metal`` with
``METAL_PATCH`` naming the patch) applies it to a copy of the final top
database under ``build/metal/``. The main line names no patch, and the
stage stops until one is named. Release 2.2 was made so on the routed 2.1
top, and its patch, its patched sources and its sign-off configuration
stay at its commit (releases document).

* Each point of the patch is found by walking from a register's pin, found
  by its RTL name, through the cells that drive or load each net. Every
  step checks the master of the cell that it reaches, so a netlist other
  than the one the patch was written for stops the stage.
* Each new gate takes the nearest unused spare of its function. A spare is
  unused while every input is on its group's tie nets and its output is
  open.
* Spares and tie nets are dont_touch, and the database refuses to connect
  a pin of either. Each loses the flag for its edit and gets it back, and
  the stage stops if a used spare is left without it.
* The nets that gained or lost a pin lose their wires, and only they are
  routed again, while every other net keeps its wires. Their routing
  guides lie on M2 to M5, so the wires and vias above stay as made. The
  detailed router keeps the flow's layers (M2 to M7), because with a lower
  top layer it routes again every net that has a wire above it (about
  7,700 at the 2.1 top).
* No cell, filler or tap is added, removed, resized or moved, and the stage
  stops if one is. It writes the used spares with their roles and units
  (``11_metal.spares_used.txt``) and times the changed paths on new
  parasitics.

The project's checks take the used spares from that list: the floorplan
check exempts them from the tie rule, the hand-off lists each with its role,
and the power report by unit books each to the unit that it serves.
``make metal-compare`` lists the changed nets, their lengths and layers and
the used spares against the start, and fails if a cell differs or a changed
net has a wire or via on M6 to M9. ``make metal-equiv`` proves the changed
top equal to the patched RTL, which the patches of ``eco/`` give on a copy
of the sources. A change signs off with a configuration of its own that
includes the locked limits, synthesizes the patched RTL independently for
equivalence, and freezes the base layers, ports, pins, outline, clock tree
and the layers above the change in a ``[frozen]`` table, as release 2.2's
did.

RTL freeze
----------

The RTL was frozen for release 1.0 as of commit ``46ea0a6``. Every later
change needs a reason from a report, a review or a failing test, and its
commit message names it, as the output skid register of ``cc496fa`` names
the path from ``est_ready`` in the routed top's timing report. Release 3.0
changes the RTL for the 1.6 GHz clock, each change with its reason from the
table of endpoints that fail at 625.0 ps on the routed 2.1 layouts
(``runs/endpoints-3.0.rst``) or from a design review row:

* ``a079a7a``, the dispatch's dividers, coefficient address and result
  count;
* ``1f2a78d``, the output's load enable and the per-edge reset
  synchronizers (design review DR38);
* ``fd35967``, the solve's products, stage registers and reciprocal;
* ``a873826``, the ingest's sums, noise estimate, read data register,
  pilot flops and classifier products;
* ``2b6871c``, the ingest's port registers loading on ready, from
  sign-off's slack on a 3.0 top.

The lane takes no RTL change, because synthesized at 625.0 ps it meets
timing. The RTL of release 3.0 was frozen at commit ``2b6871c``, declared
in the release record before the first whole sign-off run of the 3.0
layouts.
