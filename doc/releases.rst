Releases
========

Every release of Hodonin-CHEST is a commit of this repository, and its
record under ``runs/`` names the runs and commits behind its figures.
``make release-build-N`` checks a release's commit out under
``build/release-N/tree``, runs its own ``make signoff`` there and holds the
routed DEFs to the checksums of the record, and the failed steps to the
record's list. Releases 1.0 to 2.2 run ``clk`` at 1.475 GHz (677.9 ps at
SS), release 3.0 at 1.6 GHz (625.0 ps). They are given newest first.

Release 3.0
-----------

Release 3.0 is commit ``1d37670``, which ``make release-build-3.0``
rebuilds. It is the 2.2 function closed at 625.0 ps, laid out again from
synthesis in the 2.1 outline, pins, pin order, grid, SRAM and lane
arrangement, scan architecture and spare groups. Its ports and registers
behave as 2.2's, with one correction: ``reg_rst_n`` now clears the basis
staging register. Inside, the solve, ingest, dispatch and output take
pipeline cuts, each pin edge has a reset synchronizer of its own, and the
estimate FIFO takes 24 entries at seven and eight lanes (16 at the three
lanes built here). No latency at the ports changed.

A fresh clone's ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS
for ``chest_lane`` (26 passed) and ``chest`` (29 passed), with routed DEFs
80a42323b490 (top) and dd69632abf58 (lane), and every project check passed
but the standard-cell power (35.62 mW against 31.7). The figures, the
targets and what was not run are in ``runs/repairs-3.0.rst`` and the
README. The 3.0 layouts before this one, at ``5b29fbf``, failed sign-off's
gate-level item under a bench that judged an output before its first reset
(``runs/release-3.0.rst``).

These items are open at release 3.0, each in ``tb/pending``:

* The standard-cell power target (35.62 mW against 31.7), which 2.1's
  energy a cycle already misses at 1.6 GHz (design review DR36).
* The lane's hold margin as sign-off reads it, +9.27 ps at FF on the paths
  from the ``rst_n`` port against the specification's 10 ps.
* The tree stage does not move port registers to the mean; the routed ECO
  pulls in those near the bound.
* Three mutants survive sign-off's draw at the top.
* No bench run reads ``SLOT_ERROR.DESC`` after a legal descriptor, and no
  ``n_scid = 1`` slot spans all 273 RBs.
* Every SRAM figure rests on the kit's single typical view.

Release 2.2
-----------

Release 2.2 is commit ``38a5e48``, which ``make release-build-2.2``
rebuilds. It puts n_SCID into the DMRS scrambling init as a metal-only
change of the routed 2.1 top. It was signed off at commit ``b822db9``, and
the commits from there to ``38a5e48`` change only documents, run records
and the pending list. The standard-cell power target stays open
(``runs/release-2.2.rst``).

Descriptor bit 59 is ``n_scid``, bits 63:60 stay reserved, every DMRS
symbol's ``c_init`` gains ``n_scid`` in bit 0 (TS 38.211, section
6.4.1.1.1.1), and ``ID[15:8]`` reads 0x02. A slot with ``n_scid = 0`` gives
exactly 2.1's estimates. At this release the main line stayed release 2.1,
and ``make`` rebuilt it exactly. The 2.2 RTL, bench, model and cases were
patches in ``eco/``, applied to a copy. The netlist change is one gate-level
patch (``eco/n_scid.gates``), which the stage ``flow/11_metal.tcl`` applies
to a copy of the routed 2.1 top with four spare cells (an inverter and an
OAI22 for the pilot generator, two NAND2 for the ID read data) and two tie
moves. No cell was added, removed, resized or moved. 15 nets were routed
again, all on M1 to M5, so the masks to make again are M1 to M5 and V1 to
V4 (``make metal-masks``). ``runs/chest_2.2_change.png`` draws the changed
wires and the used spares.

The routed 2.2 netlist was proved equal to the patched RTL, every patched
bench run passes, and the patched bench fails on the 2.1 RTL and on an RTL
that leaves bit 0 at 0. A fresh clone's
``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS for the lane, the
2.1 top and the 2.2 top (30 passed, frozen to 2.1's base layers, clock tree
and M6 and up), and every project check on both tops passed but the
standard-cell bar, missed by 2.2 as by 2.1.

The sign-off figures below come from the release run of
``make signoff SIGNOFF_FLAGS=--release`` at ``b822db9`` (a fresh clone of
``3ff0e11`` moved to ``b822db9``, which changes only the 2.2 record and a
goal, before its 2.2 step). The changed paths' slack, the net comparison
and the mask list come from ``make metal`` at ``e160e87`` on the
development build, whose routed 2.2 DEF (30642893766b) equals the release
run's. The project checks' figures are the same in both. Every row is
closed but the standard-cell power. The targets are those of release 2.1.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.2
   * - Setup at SS, both modes
     - slack >= 0
     - +8.8 ps (sign-off), the changed endpoints 137.4 ps and more (flow
       timer)
   * - Hold at SS and FF, both modes
     - slack >= 0
     - +3.2 ps (sign-off), the new path into ``engine_x2[0]`` +24.8 ps at FF
   * - Port budgets, insertion, gate levels, SRAM clocks
     - as 2.1
     - sign-off sdc, clocks and slack pass; 353.8, 225.0 and 101.8 ps;
       2 levels; no edge without an access
   * - SLVT share, gated flops
     - <= 28%, >= 85%
     - 14.6%, 98.1%
   * - Static IR drop, outline
     - 2.0%, 2:1 at <= 68,300 um2
     - 1.30%; outline, ports, pins and pin order frozen to 2.1's
   * - Block power, idle and quarter load
     - <= 60 mW, <= 15% and <= 40%
     - 53.3 mW; 5.8% and 19.0%
   * - Standard-cell power at full load, TT
     - <= 29.2 mW
     - **31.80 mW, missed as in 2.1**, open in ``tb/pending``
   * - Slot time
     - <= 32,450 cycles
     - 29,353
   * - Metal-only change
     - no cell changed, M6 and up as made
     - 0 cells added, removed, resized or moved; 15 nets routed again; M6
       to M9 and V5 to V9 unchanged
   * - Equivalence
     - proved
     - routed 2.2 netlist equal to the patched RTL (``make metal-equiv``);
       sign-off equiv against the patched RTL's synthesis
   * - Function
     - every run bit for bit
     - 12 patched runs on the RTL (1,484 beats of ``n_scid = 1`` slots) and
       in sign-off's gate-level simulation
   * - Sign-off, 2.2 top
     - SIGNOFF PASS
     - SIGNOFF PASS with the release bars (``runs/chest-2.2-signoff.txt``)

These items were open at release 2.2:

* The standard-cell power target (``power_full_cells_mw`` in
  ``tb/pending``, 31.80 mW in 2.1, 2.0's 32.65 mW).
* Four mutants survive sign-off's draw at the top. One holds a clock gate
  open, which its bench cannot see at the ports and the project's gate
  check catches, and three change no port value (``doc/verification.rst``,
  Mutants that no test reaches).
* Sign-off's mutant draw has no mutant in the framing check, which the
  project's 13 mutants of that logic cover instead
  (``make framing-mutants``).
* Every SRAM figure rests on the kit's single typical view and abstract, so
  timing through the SRAMs, their power and the DRC and LVS of the top,
  which read them as empty cells, are estimates.
* The layout tool and sign-off's timer read an output delay on a reference
  register from opposite ends of its clock arrival, and which one an SoC's
  timer follows was not checked.
* No bench run abandons a clearing write of ``SLOT_ERROR`` with
  ``reg_rst_n`` (design review R26).
* A spare flop moved by a later change keeps its place at its chain's tail,
  so a test program must take the chain report of the change.
* The plan's trial of a net across the SRAM columns was not run, because
  the routed 2.1 top places the pilot generator beside the sequencer and the
  new net crosses no column (design review DR34).
* The patched bench's failure on the 2.1 RTL in case ``small`` comes from
  its no-progress watchdog, and no bench run reads ``SLOT_ERROR.DESC``
  after a legal descriptor.
* No ``n_scid = 1`` slot spans all 273 RBs.

Release 2.1
-----------

Release 2.1 is commit ``22ca47e``, signed off at both levels. The
standard-cell power target stays open (``runs/release-2.1.rst``).

Release 2.1 is a new physical implementation of the 2.0 RTL. The RTL, the
synthesis script and settings, the SDC and the function are release 2.0's
byte for byte. The lane's synthesized netlist equals 2.0's, and the top's,
which is synthesized against the lane's new view, was proved equal to 2.0's
and to the RTL by the equivalence checker.

It adds spare cells for a later metal-only change: 59 groups of 20 at the
top (1,180 cells, a group in every 30 x 30 um tile whose rows cover a
quarter of it) and two in each lane, fixed and dont_touch but for their scan
flops, which end the scan chains on gated leaves
(``runs/chest_2.1_spares.png``). A metal-only trial on a copy of the routed
top took a spare buffer, an inverter pair and a spare flop by wires and vias
only, and sign-off kept its base layers and passed it as a whole run
(``runs/spare-trial-2.1.rst``). That run and the mean clock arrival of 2.1,
305.0 ps at SS from ``make mean-arrival``, come from a rebuild made at
``575cb6e`` whose routed DEFs equal the release run's, with the trial's
figures recorded at ``8ad678e``.

Hold at the SRAM inputs is closed at its cause. The layout tool's
extraction leaves out the cut resistances that sign-off's includes, so the
routed stages now time on sign-off's extraction and the 8 ps of extra SRAM
hold uncertainty is gone. Each SRAM clock gate is sized from ICGx1 to ICGx4,
which clocks the SRAMs ahead of their drivers, and hold repair at the tree
and route stages may use the kit's delay cells. The top's hold buffers fell
from 4,136 to 932 (1.1: 900), none of them at an SRAM input
(``runs/hold-2.1.rst``).

A fresh clone of ``22ca47e`` ran ``make signoff SIGNOFF_FLAGS=--release``,
``make handoff`` and ``make handoff-read``. It gave SIGNOFF PASS at both
levels, and every project check passed but the standard-cell bar
(31.80 mW against 29.2, 2.0: 32.65). A first release run at ``a263b81`` had
failed the top's ``record`` item alone, on a block power recorded without
the lanes. The figure was recorded again and the second run passed. The
table gives the figures of the release run at ``22ca47e``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.1
     - run
   * - Main clock, 1.475 GHz at SS (setup)
     - slack >= 0
     - top +8.8 ps, lane +20.5 ps (sign-off, both modes, SS, TT and FF;
       2.0: +16.1, +24.2)
     - ``runs/chest-2.1-signoff.txt``
   * - Hold, 8 ps uncertainty, SS and FF
     - slack >= 0
     - top +3.2 ps, lane +7.0 ps (sign-off, both modes); flat across both
       levels +3.2 ps
     - same, ``make check-flat-timing``
   * - Register clock 100 MHz, scan shift 200 MHz
     - slack >= 0
     - met in both modes at SS, TT and FF at both levels
     - same
   * - Port budgets (DMRS 305 ps, estimates 340 ps, descriptor 270 ps,
       registers 5 ns)
     - in the SDC, met
     - sign-off sdc, clocks and slack checks pass
     - same
   * - Clock insertion delay
     - <= 380 ps
     - 353.8 ps to every flop and macro pin, flat; 225.0 ps to the lane
       pins (240); 101.8 ps inside a lane (120); spare flops 297.0 to
       345.5 ps
     - ``make check-insertion``
   * - Clock gate levels
     - at most 2 on any clock path
     - 2
     - ``make check-gate-levels``
   * - SRAM clock edges
     - only in read and write cycles
     - every bench run: no edge without an access, no access without an
       edge
     - ``make check-sram-clocks``
   * - Floorplan and die area goal
     - 2:1 at 62%, <= 68,300 um2
     - 362.88 x 181.44 um core; die 68,211 um2; ports, pin order and
       outline as 2.0
     - sign-off goals
   * - Layers
     - signals to M7, M8 and M9 for power
     - pass
     - sign-off routing
   * - SLVT share
     - <= 28% of cells
     - 14.6%
     - ``make check-cells``
   * - Flops behind clock gates
     - >= 85%
     - 98.1%; every spare flop on a gated leaf
     - ``make check-cells``, ``make check-gates``
   * - Static IR drop
     - top 2.0%, lane 1.0%
     - top 1.25% (VDD) and 1.30% (VSS); lane 0.24% (2.0: 1.01%, 0.86%,
       0.28%)
     - ``runs/chest-2.1-signoff.txt``
   * - Block power at full load (sign-off ``power_mw``)
     - <= 60 mW
     - 53.3 mW (2.0: 53.7 mW), SRAMs estimated
     - sign-off goals
   * - Standard-cell power at full load, TT
     - <= 29.2 mW
     - **31.80 mW, missed** (2.0: 32.65 mW; spares 0.03 mW); open in
       ``tb/pending``
     - ``make check-power``
   * - Power: idle and quarter load against full load
     - <= 15% and <= 40%
     - 5.8% and 19.0% (2.0: 5.8% and 19.1%)
     - ``make check-power``
   * - Slot time, full slot on air
     - <= 32,450 cycles
     - 29,353 cycles at three lanes
     - sign-off goals, bench run ``workload``
   * - Size
     - about 85,000 cells and 20 SRAMs, placed
     - 77,666 top cells, 3 x 5,236 lane, 20 SRAMs (2.0: 79,014 and
       3 x 5,378)
     - sign-off placement
   * - Hold buffers at the top
     - <= 1,500
     - 932: 0 at SRAM inputs, 427 at scan inputs, 498 at data inputs,
       7 other (2.0: 4,136)
     - ``checks/hold_buffers.py``, ``runs/hold-2.1.rst``
   * - Spare cells
     - a group in every tile of standard-cell area, two a lane
     - 59 groups of 20 at the top, 2 in each lane, counted on the placed
       and final databases
     - ``make chest-check chest_lane-check``
   * - Full scan
     - 16 chains, clk chains within 5% of their mean
     - 16 chains flushed at the top (1,447 to 1,448 flops with 118 spare
       flops, 0.0%), 2 per lane (406 and 407)
     - ``make check-scan``
   * - Output bit for bit against the model
     - all runs
     - every run passes on the RTL and in sign-off's gate-level simulation
       of both levels
     - sign-off bench and gatesim
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - top 28 of 30, 18 of 20; lane 30 of 30, 20 of 20; framing 13 of 13
     - sign-off mutants, ``make framing-mutants``
   * - Coverage
     - >= 90% lines and branches
     - top 99.85% and 99.36%, lane 100%
     - sign-off coverage
   * - Equivalence, last netlist against RTL
     - proved
     - both levels' routed netlists proved equal to the RTL; the top's
       synthesized netlist proved equal to 2.0's
     - ``make equiv-lane equiv-top``, sign-off equiv
   * - Sign-off, lane
     - SIGNOFF PASS
     - SIGNOFF PASS
     - ``runs/chest-2.1-signoff.txt``
   * - Sign-off, top
     - SIGNOFF PASS
     - SIGNOFF PASS (the first release run at ``a263b81`` failed ``record``
       alone; see the release record)
     - ``runs/chest-2.1-signoff.txt``

Release 2.0
-----------

Release 2.0 is commit ``6e9f341``, signed off at both levels. The
standard-cell power target is open (``runs/release-2.0.rst``).

It keeps the function of release 1.1 and recovers power. Each SRAM has a
clock gate of its own, opened only in that macro's read and write cycles,
and the basis-row copies load only when the row changes. Sign-off's block
power fell from 86.2 to 53.7 mW, and standard-cell power at full load is
32.65 mW against the target of 29.2 mW.

``make release-build-2.0`` rebuilds it from its commit. Both routed DEFs
equal the record's, and its ``make signoff`` fails on the power check
alone, as recorded (``runs/release-2.0-rebuild.rst``).

Release 1.1
-----------

Release 1.1 is commit ``c2757d1``, signed off (``runs/release-1.1.rst``).

It reports a misplaced ``dmrs_last`` in ``SLOT_ERROR.LAST`` and gives the
functional revision in ``ID[15:8]``. It was made as a functional ECO on the
routed release 1.0 top (``runs/eco-1.1.rst``).

``make release-build-1.1`` checks that commit out under ``build/`` and runs
its own ``make signoff`` there, which also rebuilds release 1.0
(``runs/release-1.1-rebuild.rst``). What was not run or not checked is
listed at the end of the release record.

Release 1.0
-----------

Release 1.0 is commit ``05b3bda``, the first release, signed off at both
levels (``runs/release-1.0.rst``). What was not run or not checked is
listed at the end of the release record.
