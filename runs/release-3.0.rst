Release 3.0
===========

Release 3.0 is the 2.2 function closed at 1.6 GHz (625.0 ps at SS), laid
out again from synthesis in the 2.1 outline, pin sides and order, grid,
SRAM and lane arrangement, scan architecture and spare groups.

RTL freeze
----------

The RTL of 3.0 is frozen at commit 2b6871c (the last change to ``rtl/``),
before the first whole sign-off run of the 3.0 layouts. The changes after
the endpoint table (``runs/endpoints-3.0.rst``), each with the table line
it answers, are in commits a079a7a (dispatch), 1f2a78d (output and per-edge
reset synchronizers), fd35967 (solve), a873826 (ingest) and 2b6871c (the
ingest's port registers, from sign-off's slack on a 3.0 top).

The development build
---------------------

Both levels were built from synthesis at 2b6871c's sources and flow of
b72dc89 (the setup-repair hook), in the development build: routed DEFs of
the top e023f5672985 and of the lane 8f3514531430 (first 12 digits of
SHA-256). Sign-off ran whole on each with ``--record`` (runs/signoff.csv at
b2e2202); the project's checks ran on the same databases.

Layouts before it, each one a whole flow from synthesis on the top (flow
timer, SS, routed stages on sign-off's extraction):

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - placed
     - routed setup, hold
   * - first 3.0 layout
     - the 2.2 RTL at 625.0 ps
     - -50.5 ps
     - -3.7 ps, +2.7 ps
   * - second
     - dispatch, output, per-edge synchronizers, solve (a079a7a to fd35967)
     - -77.8 ps
     - -32.2 ps
   * - third
     - each port's gate and bypass multiplexer placed beside its pin (fa63a77)
     - -46.2 ps
     - +0.7 ps (sign-off -0.7 ps at ``dmrs_valid`` to a clock gate enable)
   * - synthesis margin trial
     - a late derate of 1.10 and the port budgets on a virtual clock in
       synthesis only (not kept)
     - -92.4 ps
     - -49.2 ps, TNS -37.5 ns
   * - fourth
     - the ingest (a873826)
     - -76.3 ps
     - -60.6 ps; the routed ECO's repair stopped at a -63.9 ps clock gate
       enable from ``dmrs_valid`` and mended nothing else
   * - fifth, this build
     - the ingest's port registers load on ready (2b6871c) and setup repair
       goes on to the ends within reach (b72dc89)
     - -8.4 ps
     - +10.9 ps, +3.1 ps

The plan's rule of placed timing within 31 ps of the period before routing
holds for the fifth layout alone (-8.4 ps, TNS -8.4 ps). The trial with a
synthesis margin grew the top's cells by 2% and placed and routed worse, so
synthesis keeps the constraints as sign-off reads them.

Worst setup endpoints at SS
---------------------------

Sign-off's extraction, the project's SDC, the worst path to each endpoint
(``make endpoint-table-chest`` style, ``scripts/endpoint_table.py``):
columns are slack, unit of the endpoint, cells on the data path and the
wires' share of its delay.

.. code-block:: text

   2.1 and 2.2 at 677.9 ps           2.1 at 625.0 ps (before)          3.0 at 625.0 ps (after)
    +8.8 u_solve.pivot[1]   21 0.01  -44.1 u_solve.pivot[1]   21 0.01  +10.9 u_ingest.u_classifier 12 0.00
   +10.3 u_ingest.u_noise   15 0.00  -42.6 u_ingest.u_noise   15 0.00  +14.3 u_solve.pivot[0]      16 0.01
   +10.3 u_ingest           23 0.01  -42.6 u_ingest           23 0.01  +14.6 u_ingest.u_classifier 15 0.00
   +10.3 u_ingest.u_noise   20 0.00  -42.5 u_ingest.u_noise   20 0.00  +15.8 u_solve.pivot[0]      17 0.01
   +10.6 u_ingest           23 0.02  -42.4 u_ingest           23 0.02  +16.3 u_solve.pivot[0]      17 0.01
   +10.7 u_ingest.u_noise   16 0.00  -42.2 u_ingest.u_noise   16 0.00  +16.3 u_ingest.u_classifier 13 0.00
   +10.9 u_ingest           24 0.01  -42.0 u_ingest           24 0.01  +16.5 u_ingest.u_noise      13 0.01
   +11.1 u_ingest.u_classif 16 0.02  -41.8 u_ingest.u_classif 16 0.02  +16.6 u_ingest.u_classifier 15 0.01
   +11.4 u_ingest           23 0.02  -41.5 u_ingest           23 0.02  +16.9 u_ingest.u_classifier 16 0.01
   +11.5 u_ingest.u_noise   16 0.01  -41.4 u_ingest.u_noise   16 0.01  +17.0 u_ingest             14 0.00

By unit, worst slack at 625.0 ps before and after: solve pivots -44.1 to
+14.3 ps, noise -42.6 to +16.5, ingest -42.6 to +17.0, classifier -41.8 to
+10.9, front product -39.4 to +19.2, dispatch -26.4 to above +40 (no end
under 40 ps), output -5.6 to +34.5. The 3.0 top has no endpoint below
+10.9 ps; 469 lie under +40 ps. In the lane the worst is +21.8 ps (2.1 at
625.0 ps: -32.4 ps).

The two comparison columns of 2.1 differ by the period alone: the same
layout, 52.9 ps apart on every path.

Against 2.1 and 2.2
-------------------

2.1 and 2.2 figures are from their records (2.2 is the 2.1 top with a
metal-only change); 3.0 figures from the development build above.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (677.9 ps)
     - 2.2 (677.9 ps)
     - 3.0 (625.0 ps)
   * - setup at SS, top and lane (sign-off)
     - +8.8 and +20.5 ps
     - +8.8 ps, 2.1's lane
     - +10.9 and +21.8 ps (TT +101.7, FF +137.5 at the top)
   * - hold at FF, top and lane (sign-off)
     - +3.2 and +7.0 ps
     - +3.2 ps
     - +3.0 and +3.7 ps (SS +14.4 at the top)
   * - flat timing across both levels, setup and hold
     - clipped at 0.0, +3.2 ps
     - as 2.1
     - +10.9 and +3.1 ps
   * - insertion, flat, lane pins, in a lane
     - 353.8, 225.0, 101.8 ps
     - as 2.1
     - 359.4, 230.2, 102.8 ps
   * - skew at the top's registers (sign-off ``clock_skew_ns``)
     - 65.3 ps
     - as 2.1
     - 50.5 ps
   * - port registers from the mean (sign-off ``port_skew_ns``)
     - 30.4 ps at SS (read at 625.0 ps, runs/endpoints-3.0.rst)
     - as 2.1
     - 29.6 ps at SS, 24.8 TT, 22.9 FF (bound 31.25)
   * - cells and flops of the top, routed (``make check-cells``)
     - 77,666 cells
     - 77,666 cells
     - 76,518 cells, 19,655 flops; lane 5,500 cells, 813 flops
   * - synthesized area and flops by unit (``make chest-units``)
     - solve 3,573.2 um2 / 4,460, ingest 2,473.0 / 3,176, dispatch
       1,807.3 / 3,545, output 987.7 / 2,357, SRAM wrappers 1,797.2 /
       5,083, total 11,111.1 / 19,522
     - as 2.1
     - solve 3,652.9 / 4,464, ingest 2,476.3 / 3,191, dispatch 1,809.6 /
       3,530, output 990.7 / 2,359, SRAM wrappers 1,798.0 / 5,083, total
       11,203.9 / 19,530
   * - registers added by unit (synthesis)
     - \-
     - \-
     - solve +4, ingest +15, dispatch -15, output +2, per-edge reset
       synchronizers +6 (of them 2 in the top module's count), +8 in all
   * - die, utilization at the floorplan
     - 68,211 um2, 62.2% (design review DR40)
     - as 2.1
     - 68,211 um2 (outline, pins and pin order of 2.1), 62.7%
   * - SLVT share, gated flops
     - 14.6%, 98.1%
     - 14.6%, 98.1%
     - 18.5%, 98.1%
   * - hold buffers at the top
     - 932
     - as 2.1
     - 1,354 (373 at scan inputs, 971 at data inputs, 10 other)
   * - block power at full load (sign-off ``power_mw``)
     - 53.30 mW, 36.13 pJ a cycle
     - 53.30 mW
     - 56.11 mW, 35.07 pJ a cycle
   * - standard cells at full load (``make check-power``)
     - 31.80 mW, 21.56 pJ a cycle
     - 31.80 mW
     - 36.06 mW, 22.54 pJ a cycle (limit 31.7 mW)
   * - quarter load and idle against full load
     - 19.0% and 5.8%
     - 19.0% and 5.8%
     - 19.3% and 6.2%
   * - IR drop, top VDD and VSS, lane
     - 1.25%, 1.30%, 0.24%
     - 1.30% (VSS)
     - 0.99%, 0.81%, 0.27%
   * - slot figure (bench run ``workload``)
     - 29,353 cycles
     - 29,353 cycles
     - 29,350 cycles (limit 29,700; sign-off goal 32,450)

The power runs simulate a 626 ps cycle (the simulator's 1 ps resolution
rounds the 312.5 ps half period up), and every window spans 36,272 of those
cycles; the power is scaled to 625.0 ps at the same energy a cycle. ``make
check-power-windows-fault`` lengthened the idle window by one simulated
cycle on a copy and the judgement failed ("the windows differ in cycles:
36272 to 36273").

Standard-cell energy a cycle by unit
------------------------------------

``make power-units RUN=workload`` on 3.0 and on the 2.2 top of the 2.2
release build, standard cells only (sequential, combinational and clock),
power times the simulated cycle (678 and 626 ps):

.. code-block:: text

   unit               2.2 pJ     3.0 pJ    change
   dispatch            6.227      6.631    +0.404
   lanes (three)       7.846      8.103    +0.258
   output              1.517      1.682    +0.165
   clock root          0.699      0.836    +0.137
   solve               1.622      1.687    +0.065
   DMRS wrappers       0.634      0.581    -0.053
   coefficient banks   0.492      0.516    +0.023
   classifier          0.165      0.142    -0.023
   reset gating        0.022      0.030    +0.008
   ingest              1.844      1.837    -0.006
   others              0.487      0.492    +0.005
   total              21.556     22.539    +0.983

3.0 takes 0.98 pJ a cycle more than 2.1. The units whose registers grew
account for 0.24 pJ (output +0.165, solve +0.065, reset gating +0.008); the
rest comes from sizing and Vt at the faster clock in units whose registers
did not grow (the dispatch +0.40, the lanes +0.26, the clock root +0.14).
The specification's condition that 3.0 exceed 2.1 only by what it adds is
therefore not met, and the standard-cell target stays open in the pending
list (36.06 mW against 31.7).

Function and checks
-------------------

The bench at the 626 ps cycle: every run passes on the RTL (sign-off bench,
16 of 16 at both levels; the project's gate check, SRAM clock check and
four-state run, 12 runs each). Sign-off's gate-level runs fail at both
levels from the random and all-ones starts, each at the second clk edge
before the bench's first reset, and pass from the first seed (pending list,
``gatesim``). Equivalence: each level's routed netlist proved equal to its
RTL (``make equiv-lane equiv-top``, exit 0) and sign-off's equiv item
passes. Mutants (sign-off): top 28 of 30 and 19 of 20 in control, lane 30
of 30 and 20 of 20; the survivors are ``fit_tail``'s bit 0 stuck at 0 in the
sequencer, an inverted test enable at pin SE of the ingest's clock gate
(``u_gate_ingest``, which the project's gate check watches) and an inverted ``phase_q == 0`` in
the solve's state, for which no better test was written in this release.
Framing mutants 13 of 13; ``make bench-faults`` catches its fault in
``small`` and ``overlap``. Coverage: top 99.85% of lines and 99.37% of
branches, lane 100%.

The release run
---------------

A fresh clone of 5b29fbf with an empty build folder ran ``make -j3 signoff
SIGNOFF_FLAGS=--release THREADS=4`` in 3,596 s, then ``make handoff`` and
``make handoff-read``. It built both levels from their sources to GDS, and
its routed DEFs equal the development build's byte for byte (top
e023f5672985, lane 8f3514531430). 5b29fbf differs from the development
build's sources only in records, the pending list and the framing mutant
list. Excerpt in ``chest-3.0-signoff.txt``:

.. code-block:: text

   SIGNOFF FAIL chest_lane (not signed off): 25 passed; failed: gatesim
   SIGNOFF FAIL chest (not signed off): 27 passed; failed: gatesim, levels
   make signoff: failed: signoff-chest_lane signoff-chest check-power

Sign-off's ``levels`` item fails because it reads the lane's verdict, which
the gate-level item fails. Every other group of sign-off passes at both
levels with the release bars: slack in both modes at SS, TT and FF, clocks
(port registers within 29.6 ps of the mean), sdc, exceptions, crossings,
electrical, placement, grid, routing, DRC, LVS, IR, power, goals, record,
bench, coverage, mutants, equivalence and structure. The project's checks
in that run: floorplan, insertion, flat timing, cells, scan flush, four
states, unit clock gates, SRAM clocks, gate levels, both equivalence proofs
(exit 0), 13 of 13 framing mutants and both bench faults pass; the power
check fails on the standard-cell bar alone (36.06 mW against 31.7; quarter
load 19.3% and idle 6.2% pass, every window 36,272 cycles of 626 ps).

Release 3.0 is therefore not signed off. Its one failure that the design can
still answer is the standard-cell power; the gate-level item rests on the
locked bench (design review DR41) and stays in the pending list with its
reason.

Hand-off
--------

``make handoff`` in the release clone wrote 31 files and ``MANIFEST`` into
``build/handoff-3.0/``: both levels' GDS, abstract, Liberty at SS, TT and FF,
netlists, SPEF, both modes' SDC at 625.0 ps and spare lists (1,180 cells at
the top, 40 in the lane), and the three power reports with their activity.
``make handoff-read`` read the top's abstract and SS Liberty alone with no
warning.

Not run or not checked
----------------------

- No layout was tried to close the standard-cell power; the 2.0 attempts
  (``power-2.0-attempts.rst``) were not repeated.
- No better test was written for the three surviving top mutants.
- No directed test was added for the 2.2 gaps: no run reads
  ``SLOT_ERROR.DESC`` after a legal descriptor, and no ``n_scid = 1`` slot
  spans all 273 RBs.
- The tree stage does not move port registers to the mean: the routed
  layout, not the tree stage's estimate, is judged (``endpoints-3.0.rst``).
- Every SRAM figure rests on the kit's single typical view and abstract.
