Design review
=============

The architecture was reviewed against the requirements before design work
began, by working concrete cases through it. Each row gives the failing case,
its severity, the fix that the specification carries and the test or run that
covers it. Rows R14 to R17 come from a second reading of the plan, and R18
from a path report of the routed top.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 24 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a two-deep class buffer that swaps at the next slot's first DMRS
       element, a slot that overlaps the previous slot's evaluation replaces
       the class that the previous slot still evaluates with.
     - serious
     - Three class registers per port. A slot binds its class and settings at
       fit start and keeps them until its last evaluation operation issues.
     - bench run ``overlap`` (back-to-back slots with differing classes, bit
       for bit)
   * - R2
     - At a symbol boundary the last evaluation reads of one symbol and the
       first of the next can fall on one coefficient bank (16 RBs, two ports:
       q = 126 and q = 0 both map to bank 0).
     - serious
     - Every symbol starts in a new issue cycle, and the dispatch never issues
       two reads to one bank in a cycle.
     - bench run ``small`` (16 and 67 RBs, one and two ports) and the bank
       assertion in the dispatch
   * - R3
     - The lanes cannot stall, so a two-beat skid buffer overflows when
       ``est_ready`` falls with eight or nine beats in flight.
     - serious
     - Estimate FIFO of 16 beats, and the dispatch issues only against free
       entries.
     - bench run ``stalls`` and the FIFO assertion in the output
   * - R4
     - Back-to-back slots take about ``2E + 2184`` cycles and miss the budget at
       three and four lanes.
     - serious at 3 or 4 lanes
     - Throughput is measured as on air, where each slot ends before the next
       slot's DMRS arrive. Back-to-back arrival stays legal and is checked for
       correct output.
     - bench runs ``workload`` (``FIGURE slot_cycles``) and ``overlap``
   * - R5
     - ``LANES`` set from the synthesis count misses the placed count, because
       placement adds buffers.
     - serious
     - Cells are counted at the first synthesis and at the first placement, and
       ``LANES`` is set from the placed count.
     - first placement of both levels, recorded in the run records
   * - R6
     - RVT clock buffers put the far corner of the core at about 416 ps of
       insertion and a lane's tree at 142 ps.
     - serious
     - LVT clock buffers and gates, 240 ps to the lane clock pins and 120 ps
       inside a lane.
     - insertion-delay script on every routed layout, flat across both levels
   * - R7
     - Five cycles before the first pivot and four stages of 14 cycles give a
       solve latency of 61 cycles against 60.
     - serious
     - Each pivot stage takes at most 13 cycles.
     - latency assertion in the solve, active in every bench run
   * - R8
     - Sign-off counts each lane by its outline, so the planned core reads 68%
       there.
     - clarified
     - Utilization is the design's own figure (standard cells of both levels
       plus SRAMs over the top's core), and lane outlines are sized at about
       70%.
     - floorplan check script in CI
   * - R9
     - Datapath settings copied from ``reg_clk`` to ``clk`` by an enable that no
       synchronizer qualifies can be sampled mid-change.
     - serious
     - Every setting has a working copy in the ``clk`` domain written through the
       qualified request and acknowledge crossing, and binding copies within one
       domain.
     - sign-off crossings check, bench run ``settings`` with writes in every phase
   * - R10
     - A lane whose clock gate closed as ``rst_n`` asserted keeps ``res_valid``
       through the reset and delivers a stale result after it.
     - serious
     - The synchronized reset is ORed into every clock gate enable.
     - bench run ``reset_clk`` (``rst_n`` during evaluation, first access after)
   * - R11
     - With ``rst_n`` held and ``reg_rst_n`` released, a basis access waits on a
       domain in reset and ``csr_ack`` never rises.
     - serious
     - The ``rst_n`` state is synchronized into ``reg_clk``, and such an access
       completes with zero data and ``ERROR.CLK_RESET``.
     - bench run ``reset_clk`` (accesses while ``rst_n`` is held)
   * - R12
     - A ready output with a synchronous reset is still high at the first edge
       after its reset asserts, so a transfer is accepted in reset.
     - minor
     - Ready and valid outputs are ANDed with the synchronized reset, which
       asserts at once.
     - port checks in the bench at every reset
   * - R13
     - With one DMRS symbol and no noise the Gram matrix has rank one, and a
       later pivot is a rounding residue.
     - minor
     - The solve fits ``K = d`` coefficients, and the noise loading has a
       nonzero floor (a floor of 0 is taken as 1).
     - model and bench cases with one to four DMRS symbols and zero noise
   * - R14
     - Back-to-back slots: the classifier of slot ``n + 1`` overwrites the
       holding register about 3,600 cycles before slot ``n`` finishes evaluating,
       so slot ``n + 1`` binds its own class instead of slot ``n``'s.
     - serious
     - The holding class moves to the next class at each fit start, in the cycle
       that the slot binds the old next class, and the fit starts only after its
       own ingest has ended.
     - bench run ``overlap`` with classes that differ in every slot
   * - R15
     - After a reset of one domain alone the working copies and the registers
       disagree (``rst_n`` alone returns the copies to reset values while the
       registers keep theirs; ``reg_rst_n`` alone does the opposite), and no
       later access sends the value again.
     - serious
     - After either reset the register block sends every setting again, and no
       slot starts until that resend ends.
     - bench runs ``reset_clk`` and ``reset_reg`` with non-default settings
   * - R16
     - An ``rst_n`` state flag that asserts at once changes inside the running
       ``reg_clk`` logic without relation to its clock, so the access state
       machine and ``csr_ack`` can disagree and the requester hangs.
     - serious
     - The flag passes a two-flop synchronizer on both edges, the crossing's
       return data has no reset, and the minimum ``rst_n`` length covers the
       extra cycles (8 ``reg_clk`` cycles).
     - sign-off crossings check, bench run ``reset_both`` sweeping the reset over
       a transfer
   * - R17
     - A slot that cannot measure Doppler on a port (port not allocated, or one
       DMRS symbol) still writes a class, so the next slot fits that port with
       a meaningless class.
     - serious
     - A port without a measurement keeps its holding class.
     - bench run ``small`` (a port unallocated and then allocated again, a slot
       with one DMRS symbol)
   * - R18
     - The plan has every input go straight to a flop, but ``est_ready`` must
       act on the edge that takes a beat while the estimate outputs come
       straight from flops. With the FIFO popped by ``est_ready``, the routed
       top showed it passing nine cells on the FIFO count path.
     - minor
     - A skid register behind the FIFO, which pops on registered state only,
       so ``est_ready`` reaches only the output register's load enable and
       the skid's valid flag.
     - bench runs ``stalls`` (both seeds), sign-off slack on the port

Checked and rejected during the review: the locked limit files, the port
prefixes and the switch between ``func`` and ``shift`` gave no failing case.
The SRAM read path, the port margins, the bank mappings for ingest and the
fit phase, the edge pin counts and the share of the IR-drop limit between
the levels were recomputed and hold.

Release 1.1
-----------

The framing check of release 1.1 changes the architecture, so it was
reviewed the same way, from the requirements, the specification and the
change alone, by working cases through it. Rows R19 to R22 come from a
review of the plan for the change, and R23 to R27 from the review of the
change and its RTL patch, which also ran the patched RTL under its own
testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 24 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - A new flop hung on its neighbours' leaf sits behind the port stage's
       ``accept`` gate. With one RB, one DMRS symbol and the marker missing on
       element 6, ``accept`` falls after that element, no gated edge captures
       the mismatch and ``LAST`` never sets; a pulse caught before a stall
       stays at 1 and sets ``LAST`` again after every clear; with no edges
       during reset it can read 1 after reset.
     - serious
     - Each new flop keeps the gating of the patched netlist: ``port_last``
       behind the ``accept`` gate, the pulse and the sticky bit on ungated
       leaves. The ECO stage finds the gate through the registers that share
       the flop's clock in that netlist and stops on a mismatch.
     - bench run ``framing`` (marker missing on a slot's last element, a bad
       marker before a ``dmrs_valid`` gap, a clear after the stall),
       equivalence of the ECO netlist, sign-off's gate-level runs
   * - R20
     - ``dmrs_last`` has no load in release 1.0, hence no port buffer, and
       sign-off's electrical check wants one at every switching port.
     - serious
     - The ECO buffers ``dmrs_last`` at its pin, and its sign-off
       configuration drops the allowance for an unread input.
     - sign-off electrical and structure checks on the ECO layout
   * - R21
     - The leaf that takes ``port_last`` gains a pin and is routed again, and a
       chain stitch changes its predecessor's load, while release 1.0 closed
       hold with little margin at FF. Repairing only the new paths misses
       them.
     - serious
     - Hold repair over every end in both modes on the routed database, at
       the global-route margin, then skew at the port registers checked again.
     - the ECO record's hold before and after, sign-off slack at SS and FF in
       both modes
   * - R22
     - Patching only the register table leaves the DMRS stream section, the
       run table and the configuration's reasons stale.
     - minor
     - The documents are edited in place for both releases.
     - reading the landed change
   * - R23
     - The plan says the port stage already registers ``dmrs_last``. That
       holds for the RTL only: release 1.0 reads ``port_last`` in an
       assertion alone, so synthesis removed it, and the routed 1.0 top has
       no such flop.
     - serious
     - The ECO adds ``port_last`` as a third new flop, behind the ``accept``
       gate of the other port-stage flops, with the port buffer of R20.
     - equivalence of the ECO netlist, sign-off port budgets and skew at the
       port registers
   * - R24
     - The specification put the compare between two flops near the DMRS
       pins. In the 1.0 placement ``port_symbol_end`` stands about 127 um
       from the ``port_data`` flops, beside the ingest's worst setup path.
     - minor
     - The text is corrected. The ECO places ``port_last`` by its leaf gate,
       near ``port_symbol_end``, and the new loads on 1.0 signals take
       buffered copies or a buffer of their own.
     - sign-off slack at SS on the ECO layout
   * - R25
     - The specification called ``last_error`` a one-cycle pulse. With the
       marker on every element of a 1 RB symbol it is high for five cycles in
       a row.
     - minor
     - The text says that it is high one cycle for each misplaced element;
       the CSR target takes it as a level, so the function is unchanged.
     - bench run ``framing`` (marker on every element)
   * - R26
     - The interface said that ``reg_rst_n`` alone leaves ``SLOT_ERROR`` as it
       was. A clearing write that ``reg_rst_n`` abandons after the ``clk``
       side has executed it has already cleared the bit.
     - minor
     - The interface says so, as it does for an abandoned basis write.
     - not covered by a bench run; ``framing`` asserts ``reg_rst_n`` with no
       access in flight (verification document, release 1.1)
   * - R27
     - The verification document read ``ID`` for ``LANES`` only, checked only
       ``SLOT_ERROR.DESC``, and no run drove a misplaced marker, while the
       removed assertion was release 1.0's only check of the marker.
     - minor
     - The release 1.1 bench checks the whole ``ID`` value, ``LAST`` at the
       end of every run, and adds the run ``framing``.
     - bench runs of release 1.1, the new-logic mutants

Checked and found sound in the review of the change: every marker error on
1 RB with one symbol and on 273 RBs with four, ``dmrs_valid`` gaps and
``dmrs_ready`` stalls around a symbol end, the pulse falling three cycles
after the last accepted element and about 50 cycles before the ingest's
clock stops, ``rst_n`` in mid-stream, a random start state, the read of
0x0011 while ``rst_n`` is asserted, a clear in the same cycle as a new
error, a basis write to 0x1011, back-to-back slots, a dropped descriptor,
elements offered before a descriptor, the ``ID`` value and the synthesis
clock gating of the three new flops.

Releases 2.0 to 2.2
-------------------

The plans of release 2.0 (power recovery on a new implementation of the
1.1 function), release 2.1 (spare cells and SRAM input hold) and release
2.2 (``n_scid`` by a metal-only ECO on the 2.1 top) were reviewed in the
same way, giving rows DR18 to DR22, DR23 to DR27 and DR28 to DR33. Row
DR34 comes from the routed 2.1 top, read when the 2.2 change was made on
it.

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - severity
     - fix
     - cover
   * - DR18
     - A new clock gate level does not fit the clock budgets: one LVT gate
       stage costs about 35 ps, against 1.1 margins of 34.5 ps flat, 28.1 ps
       to the lane pins and 16.3 ps in a lane.
     - serious
     - At most two gate levels on any path. Each SRAM gate stands on the root
       clock at the depth of its bank group's unit gate, and nothing is
       added inside or above a lane.
     - ``make check-gate-levels`` (2 levels at most across both levels) and
       ``make check-insertion`` on the 2.0 layouts
   * - DR19
     - The plan's main levers were already built, so a standard-cell target
       had no shown source.
     - serious
     - The 1.1 workload power was reported by unit and register group before
       any change (``runs/power-analysis-1.1.rst``), and each RTL change
       names the line that it answers.
     - the 1.1 analysis record and the same report on 2.0
   * - DR20
     - SRAM chip selects save nothing: the kit's views charge 1.345 pJ on
       every clock edge whatever the chip select.
     - minor
     - Each SRAM has a clock gate of its own, opened by its wrapper's request
       flop, and its saving is marked as an estimate.
     - ``make check-sram-clocks`` on every bench run: no macro edge without
       an access and no access without an edge
   * - DR21
     - The locked gate check places a gate by a name that holds a unit gate's
       name; a gate in the sequencer or CSR target would fail it.
     - minor
     - RTL gates stand only in the banks of units with a unit gate and are
       named after it (``u_gate_dmrs_bank``, ``u_gate_noise_store``,
       ``u_gate_basis_table``, ``u_gate_dispatch_bank``).
     - ``make check-gates``: 30 gates watched, none open while its unit is
       idle, in every bench run
   * - DR22
     - Folding the 1.1 patches into the sources drops the only mutant cover
       of the framing check.
     - minor
     - The 13 framing mutants stay a project check on the 2.0 sources.
     - ``make framing-mutants`` in ``make signoff``
   * - DR23
     - The flow's clean-up removes every buffer, inverter and tie whose output
       drives nothing, after scan stitching and in the chain ordering of the
       tree and route stages. A dont_touch spare stops the run there, and a
       spare without dont_touch disappears, while a count on the placed
       database alone still passes.
     - serious
     - The clean-up steps skip dont_touch cells and ``spare_`` names. The
       floorplan check counts each group's cells by type on the placed and on
       the final database.
     - ``make chest_lane-check chest-check`` on both databases of both
       levels, the hand-off's spare list from the final database, and the
       counts by stage in the 2.1 record
   * - DR24
     - Spare flops on ungated leaves would be new sinks of the root: about
       0.13 mW more at full load, new root branches, and insertion to the
       lane pins, which had 7.2 ps of budget left.
     - serious
     - Spare flops take the gated leaf whose flops lie nearest their group,
       never the root. The power report by unit gives the spares a line of
       their own.
     - ``spare_flops_ungated`` in ``make check-cells``, ``make
       check-insertion``, ``make check-power`` and the power report by unit
       on 2.1 against 2.0, and the metal-only trial's move of a spare flop to
       the next leaf with shift-mode hold at FF
   * - DR25
     - The top is synthesized against the lane's timing view, which changes
       with the lane's spares and tree, so its netlist need not equal 2.0's.
     - minor
     - The synthesis inputs stay byte for byte as 2.0's, and the lane's
       netlist equals 2.0's. Where the top's netlist differs, both netlists
       are proved equal to the same RTL by the equivalence checker.
     - SHA-256 of the synthesis inputs and netlists, and the two proofs, in
       the 2.1 record
   * - DR26
     - The hold-buffer target assumed that the extra 8 ps at the SRAM clock
       pins caused the whole rise from 1.1 to 2.0, but the buffers were never
       counted by class, and the ECO margins had changed too.
     - minor
     - 2.0's buffers are counted by class of endpoint first
       (``checks/hold_buffers.py``), the extraction difference behind the
       8 ps is found and removed, and the ECO margins are measured in the
       same way.
     - the counts by class of 2.0 and 2.1 side by side, and sign-off hold at
       SS and FF in both modes, in the 2.1 hold record
   * - DR27
     - A rebuild of 2.0 judged by the exit status of its own ``make signoff``
       fails by construction, since that run ends with the standard-cell bar
       failed.
     - minor
     - ``make release-build-2.0`` judges the rebuild by its routed DEF
       checksums and by its list of failed steps against the 2.0 record.
     - one rebuild of 2.0 from its commit, recorded in ``runs/``
   * - DR28
     - The 2.1 cases hold a descriptor with bit 59 alone (slot 18 of
       ``small``, "lowest reserved bit"). Release 2.2 takes it as a legal
       slot with ``n_scid = 1``, waits for elements that never come and
       keeps ``slot_ready`` low, so ``small``, ``reset_both`` and
       ``framing`` stall to the watchdog. The bench's load-time check also
       rejects a slot with lines whose bits 63:59 are not 0.
     - serious
     - The case patch moves slot 18's bit to 60 (0x102000EE14BC080A) and
       keeps its index. The bench's load-time check reads bits 63:60, and
       the reserved-bit row of the verification document changes. New
       slots are appended to ``small`` and ``overlap``, since the bench
       already has twelve runs, the most allowed.
     - the twelve bench runs on the RTL and in sign-off's gate-level
       simulation, with the ``n_scid`` slots in the cases of
       ``tests/cases``, and ``make bench-faults`` (the bench fails at an
       ``n_scid = 1`` slot on an RTL that leaves bit 0 of ``c_init`` at 0).
       The 2.2 patches and their runs stay at the 2.2 commit.
   * - DR29
     - Planned at 200 to 340 um across the DMRS columns, the new net could
       pass below M6 only through the 13.44 um strip between stacked
       SRAMs. Routed on M2 to M7 as in the 2.1 trial, the router would take
       M6, and a freeze of M6 fails.
     - serious
     - Only the nets that gain or lose a pin are routed again, with every
       other net held. Their routing guides lie on M2 to M5, and M6 and
       above stay as made. The crossing turned out not to exist (DR34).
     - ``make metal-compare`` (no changed net with a wire or via on M6 to
       M9), sign-off's frozen check with M6 to M9 and their vias kept, and
       slack of the changed endpoints at SS and FF in the 2.2 record
   * - DR30
     - The project's checks take every spare as unused: the floorplan check
       fails a spare whose inputs are off its group's ties, the hand-off
       list gives every spare a tie cell, and the power report by unit
       books a used spare to the spares.
     - minor
     - The checks take the used spares from the ECO stage's list: exempt
       from the tie rule, listed with their role, booked to the unit that
       they serve.
     - the floorplan check and hand-off list on the ECO top, with the
       floorplan check seen to fail on an unused spare whose tie was cut
   * - DR31
     - The tie nets are dont_touch as well as the spares, so cutting a
       spare's tie or tying a reserved-check or ``ID`` input to a group's
       tie fails unless the net's flag is cleared too.
     - minor
     - The ECO stage clears the flag of each spare and tie net for its edit
       and restores it, and stops if a used spare is left without it.
     - the ECO stage's log and sign-off's frozen check
   * - DR32
     - ``chest_metal`` has no row in the figure record, so its first whole
       run fails ``record``, as the trial's and 2.1's first runs did.
     - minor
     - Its figures are recorded with ``--record`` and ``--only`` before its
       first whole run.
     - the release run's ``record`` item
   * - DR33
     - The plan held ``n_scid`` stable because the descriptor register loads
       only on acceptance, but it loads whenever ``slot_ready`` is high.
     - minor (wording)
     - The reason is corrected: ``slot_ready`` is low from the cycle after
       acceptance until the slot's fit starts, after the pilot generator's
       last load for the slot, and ``rst_n`` returns the generator to idle.
     - bench run ``overlap`` (slots 3 and 4 back to back with ``n_scid`` 1
       and 0, and a slot with the other ``n_scid`` required to overlap)
   * - DR34
     - The plan put the pilot generator in the ingest by the west edge (x 2
       to 29 um) and sized the new net at 200 to 340 um across the DMRS
       columns, through the strip between the stacked SRAMs. The routed
       2.1 top places ``u_ingest.u_gold`` at x 154 to 177 um and y 154 to
       180 um (10th to 90th percentile of its 192 cells, from
       ``9_final.def``), beside the sequencer (x 150 to 170 um) and
       ``desc_q[59]`` (176.1, 182.5 um). Only ``u_ingest.u_noise`` lies by
       the west edge (x 6 to 22 um).
     - minor (the plan's length was wrong, not the design)
     - None needed. The new net is about 19 um (``~desc_q[59]`` routed
       again) and crosses no column, so the crossing trial had nothing to
       route and was not run, and no spare buffer carries slew. M6 stays as
       made because every changed net routes on M2 to M5.
     - the ECO stage's record (15 nets routed again, the longest new wire
       22 um, 0 router and antenna violations, no cell changed), ``make
       metal-compare`` (no changed net with a wire or via on M6 to M9) and
       sign-off's frozen check of M6 to M9 with their vias

Release 3.0
-----------

The plan of release 3.0 (the 2.2 function closed at 1.6 GHz, a new
implementation from the RTL up on the 2.1 floorplan) was reviewed in the
same way, with the released 2.1 design, its 2.2 patches, the locked limits
and sign-off's notes at hand, giving rows DR35 to DR40. Two findings rest on
figures of the 1.0 and 1.1 layouts, because the 2.1 records do not give
them. The fixes are given as the design now has them.

.. list-table::
   :header-rows: 1

   * - finding
     - failing case
     - severity
     - fix
     - cover
   * - DR35
     - The power check cannot measure the new design. The power, gate-check
       and SRAM-clock runs passed no period, so the bench kept its default
       of 677.9 ps and every 3.0 power figure came from 1.475 GHz activity.
       Passing 0.625 ns fails another way. The simulator's 1 ps resolution
       rounds the 312.5 ps half period, ``idle`` counts its window in edges
       while ``workload`` and ``partial`` count it in time, and at 36,272
       cycles the windows differ by 0.16% against the check's 0.1%, so all
       three figures fail.
     - serious
     - Every project simulation (power, gate check, SRAM clocks, four-state)
       runs at the design's period, which the simulator makes a 626 ps
       cycle, and gives the bench that cycle. The power check counts its
       windows in simulated cycles, requires each to be a whole number and
       all three equal, prints the simulated cycle, and scales the power to
       625.0 ps at the same energy a cycle.
     - the power check's three figures on the 3.0 layouts, with the
       simulated cycle and each window's cycles in its output; ``make
       check-power-windows-fault`` (the check fails on windows of unequal
       cycle counts)
   * - DR36
     - The standard-cell target fails by construction. 2.1's 31.80 mW is
       21.56 pJ a cycle, which is 34.49 mW at 1.6 GHz against the scaled
       target of 31.7 mW, before any register is added, and the plan had no
       power work for it.
     - serious
     - The 31.7 mW target stays open in the pending list unless it is met.
       3.0 may exceed 2.1's standard-cell energy a cycle only by the
       measured power of what it adds, by unit. The power check prints the
       energy a cycle.
     - the power check and ``make power-units`` on 3.0 against 2.1, in
       energy a cycle, in the release record (``runs/release-3.0.rst``)
   * - DR37
     - The port-register bound tightens. Sign-off holds every port register
       within 5% of the period of the mean clock arrival: 33.9 ps at
       677.9 ps, 31.25 ps at 625.0 ps. 1.1 read 33.3 ps with the same
       floorplan, pins and tree, and 2.1's spread of flop arrival grew
       without the port figure being recorded. A port register at 337 ps
       against a mean of 305 ps passes in 2.1 and fails in 3.0.
     - serious
     - The bound is a 3.0 target. The routed 2.1 top timed at 625.0 ps read
       30.4 ps, set by the reset synchronizer, whose flops took their clock
       one tree level early, and the first 3.0 top put it 35.2 ps before the
       mean at SS. The per-edge synchronizers of DR38 replace it on the port
       paths, and no flop takes its clock early. The port registers are
       judged on the routed layout, since the tree stage's estimate put them
       15 to 65 ps after the mean where routing put them 20 ps before to
       5 ps after. ``make port-clocks`` reports each against the mean.
     - sign-off's clocks item on the 3.0 top at SS, TT and FF, with
       ``port_skew_ns`` in the record; ``make port-clocks`` on the final top
       (``runs/endpoints-3.0.rst``: 30.4 ps on the routed 2.1 top, 35.2 ps
       on the first 3.0 top)
   * - DR38
     - Two east-edge paths cannot take a register. ``est_ready`` enables
       the load of about 130 output flops (``advance = est_ready |
       ~est_valid``). 1.0 routed it at +15.7 ps, and at 3.0 it loses 52.9 ps
       of period and gains 27 ps of budget, about -10 ps. The reset gate on
       ``est_valid`` must drop the port in the cycle that ``rst_n`` asserts,
       and one synchronizer flop feeds the west, north and east pins. 1.0
       read 602.6 ps required at ``est_valid``, 3.0 gives 576.7 ps, and the
       flop's clock arrival and output take 387 ps of it.
     - serious
     - The load enable of ``est_data`` and ``est_last`` is one gate from
       ``est_ready`` and two flops at the east pins, ``est_valid`` and
       ``beat_absent`` (the next beat's valid, inverted and set a cycle
       ahead). ``est_ready`` reaches only that enable and the flops
       ``est_valid``, ``skid_valid``, ``beat_absent``, ``skid_copy`` and
       ``ready_q``. Each pin edge has its own ``rst_n`` synchronizer for its
       port gate, placed beside its pins (``u_west_reset_sync`` for
       ``dmrs_ready``, ``u_north_reset_sync`` for ``slot_ready``,
       ``u_east_reset_sync`` for ``est_valid``), and ``u_reset_sync``
       serves every other register. The three are listed as reset
       crossings in the sign-off configuration.
     - sign-off's slack on the port paths at the new budgets; the reset runs
       of the locked bench (each port low in the cycle that ``rst_n``
       asserts); sign-off's crossings item
   * - DR39
     - The locked bench is not free of latency. It needs ``slot_ready`` low
       by the fourth ``clk`` edge after ``reg_rst_n`` asserts, and 2.x uses
       all four (two synchronizer flops, ``settings_valid``,
       ``slot_ready``), so one more register fails ``reset_reg``,
       ``reset_both`` and ``framing``. Its power window is fixed at 36,272
       cycles and a 2.1 full slot spans 35,905 of them, so a slot figure
       above about 29,720 cycles leaves the window before the slot's last
       beat. It also closes unit gates within 16 cycles, sets
       ``SLOT_ERROR.DESC`` within 32 cycles and reads ``SLOT_STATUS`` 100
       cycles after a phase change.
     - serious
     - The specification and the verification document list these counts.
       The path from ``reg_rst_n`` to ``slot_ready`` keeps exactly its four
       registers, and the slot figure is held to at most 29,700 cycles. No
       latency at the ports changes. Inside, the solve takes 41 cycles where
       it took 45, the ingest's ``ingest_done`` comes one cycle later (51
       cycles after the last element), and the evaluation's result count is
       ready two cycles after ``fit_start`` where it took one.
     - every locked bench run on the RTL, and in gate-level simulation from
       the first seed (DR41), with the slot figure (29,350 cycles) and the
       window in the record
   * - DR40
     - Utilization leaves little room. 2.0's synthesis, which 2.1 repeats,
       measured 62.2%, and the floorplan check's upper edge of 63.5% leaves
       about 850 um2 of synthesized cell area for both levels, lane growth
       counted three times, about 2,300 scan flops and no resizing.
     - minor
     - Added area is budgeted by unit from the endpoint table's area by
       unit. If it still overflows, the outline is derived again at 62% and
       2:1, the die-area goal is listed in the pending list, and the
       integration notes say that 3.0 is no longer a drop-in.
     - the floorplan check's utilization line on the 3.0 netlist (62.5% on
       the first 3.0 top, 62.7% on the release top, window 62% +- 1.5%),
       with the area by unit in
       ``runs/endpoints-3.0.rst``
   * - DR41
     - No output may be judged before a reset has acted. Sign-off's
       gate-level runs start from random states and from all ones, and a
       register is known one edge after power-up only if its input is a
       constant, so a bench that samples ``est_valid`` at a ``clk`` edge
       ahead of its first reset fails on any design. At the simulator's
       626 ps cycle the second edge falls at 0.939 ns.
     - serious
     - The locked bench asserts both resets a quarter of a ``clk`` period
       after time 0, ahead of the first edge. The top's store and
       SRAM-request assertions and the output's skid assertion are held off
       only until the reset has acted, and fail on an unknown operand after
       it.
     - sign-off's gate-level runs at both levels, on the synthesized and the
       final netlist, from the first seed, the random starts and all ones

Checked and found to hold in the review of the change: the arithmetic of
the period, the port budgets, the slot time and the power limits; 5% of the
period (31 ps) and the solve's 15-cycle margin; the fit paced by the solve
(16 operations a system against 24 lane slots in 16 cycles); the output
credits (17 at three to six lanes, 25 at seven and eight) against a credit
loop of about 20 cycles; the SRAM inputs' setup margin at the new
period; the estimates at 1.6 GHz of block power (about 57.8 mW) and of the
drop (about 1.41% at the top and 0.26% in a lane) against their limits; the
power ratios; the reset lengths, which the bench times
in ``reg_clk`` periods; the watchdog and the test clocks, which do not
depend on the period; and ``ID`` 0x4348_0203.
