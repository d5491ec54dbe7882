Release 2.1
===========

Release 2.1 is a new physical implementation of the release 2.0 RTL with
spare cells at both levels and hold at the SRAM inputs closed at its cause
(``hold-2.1.rst``). It is signed off at both levels from a fresh clone of
22ca47e: the lane and the top gave SIGNOFF PASS with the release bars, and
every project check passed but the standard-cell power bar, which stays in
the pending list (``power_full_cells_mw``). A first release run, at
a263b81, had failed the top's ``record`` item alone; its cause and the
correction are below.

The release run
---------------

A fresh clone of 22ca47e with an empty build folder ran ``make -j3 signoff
SIGNOFF_FLAGS=--release THREADS=4``, then ``make handoff`` and ``make
handoff-read``. It built both levels from their sources to GDS. Its routed
DEFs equal the development build's at 9b0291a and the first release run's
at a263b81 byte for byte: ``10_eco.def`` of the top fc58d4047f50 and of the
lane 506645f150cf (first 12 digits of SHA-256). 22ca47e changes only
records, ``signoff.csv`` and the pending list against 9b0291a.

Sign-off and the project's checks in that run (excerpts in
``chest-2.1-signoff.txt``)::

   SIGNOFF PASS chest_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS chest: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed, 0 s
   CHECK insertion_flat 353.8 380 PASS
   CHECK insertion_lane_pins 225.0 240 PASS
   CHECK insertion_in_lane 101.8 120 PASS
   CHECK flat_setup_wns 0.0 0 PASS
   CHECK flat_hold_worst 3.2 0 PASS
   CHECK slvt_share 14.6 28 PASS
   CHECK gated_flop_share 98.1 85 PASS
   CHECK spare_flops_ungated 0 0 PASS
   CHECK scan_chains_chest_lane 2 2 PASS
   CHECK scan_balance_chest_lane 0.1 5.0 PASS
   CHECK scan_chains_chest 16 16 PASS
   CHECK scan_balance_chest 0.0 5.0 PASS
   CHECK xprop_controls 0 0 PASS
   CHECK gates_open_when_idle 0 0 PASS
   CHECK sram_clock_without_access 0 0 PASS
   CHECK sram_access_without_clock 0 0 PASS
   CHECK clock_gate_levels 2 2 PASS
   CHECK power_full_cells_mw 31.80 29.2 FAIL
   CHECK power_idle_ratio 0.058 0.15 PASS
   CHECK power_partial_ratio 0.190 0.4 PASS
   CHECK framing_mutants 13 13 PASS

The floorplan check passed at both levels, with every group whole on the
placed and the final database (1,180 spare cells in 59 of the top's 72
tiles, 40 in the lane's two). Sign-off's lock item was not applicable in
the clone, whose folder has no locked copies beside it; ``signoff lock`` in
the working tree passed (36 files, no pending row off the locked list).

Pictures: ``chest_2.1_layout.png`` is the routed top, and
``chest_2.1_spares.png`` and ``chest_lane_2.1_spares.png`` mark every spare
cell on the final floorplans of the top and the lane. They were drawn from
the development build's DEFs, which the release run rebuilt byte for byte.
The hold comparison of 2.0 and 2.1 (buffers by class of endpoint, one SRAM
input path in both timers term by term, and the ECO margins) is in
``hold-2.1.rst``; the counts by class are repeated in the table below.

The record item
---------------

The figures in ``signoff.csv`` had first been recorded by ``signoff run
--record --only bench,size,placement,routing,exceptions,constrained,slack,power``
on each level of the development build, each into an output folder of its
own. The top's power check counts each lane with the power of the lane's
own sign-off run, which sign-off's help says it takes from a run under
``build/signoff`` (or the macro's report) that says PASS on the same GDS
and RTL. The partial record runs left no such run there, and the top's
``power_mw`` was recorded as 44.855 mW, without the three lanes' 3 x 2.815
mW; a second partial record with the lane's power run in another folder
wrote the same figure. The release run at a263b81, with
the lane's passing run in ``build/signoff/chest_lane``, measured 53.299 mW
and failed ``record`` on that item alone (28 checks passed).

The figure was then recorded again on that release clone, whose
``build/signoff/chest_lane`` held the lane's passing run, with the same
``--only`` list into a folder of its own. Sign-off's power check said
"each chest_lane counts with the 2.815 mW of its own run" and wrote
``power_mw`` 53.2991; no other figure changed. The release run at 22ca47e
passed ``record`` with 18 of 18 items.

Power
-----

The project's power check (``make check-power``, TT, routed netlists with
extracted parasitics, the activity of each bench run's window)::

   run          from ns      to ns  cells mW  SRAM mW  of full parasitics
   workload     52693.1    77281.9    31.799    7.117    1.000 extracted
   partial      32112.5    56701.2     6.044    3.191    0.190 extracted
   idle         28393.6    52986.0     1.840    2.578    0.058 extracted
   CHECK power_full_cells_mw 31.80 29.2 FAIL
   CHECK power_idle_ratio 0.058 0.15 PASS
   CHECK power_partial_ratio 0.190 0.4 PASS

Full-load standard-cell power fell from 2.0's 32.65 mW to 31.80 mW, below
2.0's figure plus the spares' own power, which is release 2.1's own target, and still
above the specification's 29.2 mW, which stays open in the pending list.
``make power-units RUN=workload THREADS=4`` on the release run's check
folder gives the spares their own lines (all 1,300 spare cells of the top
and the three lanes, counted by name)::

   workload unit     spares        logic    1300   0.0290   0.0001   0.0000   0.0000    0.0292   0.0%
   run      table    level          cells  flops leakage mW flop int mW other mW  total mW
   workload spares   top             1180    118     0.0001      0.0134   0.0000    0.0135
   workload spares   lanes (3)        120     12     0.0000      0.0156   0.0000    0.0156

Against 2.0's report by unit (``power-analysis-2.0.rst``), the lines that
moved by more than 0.02 mW, in mW at full load::

   unit          part     cells 2.0  cells 2.1    mW 2.0    mW 2.1    change
   dispatch      logic        11872      11790    4.9935    4.7413   -0.2522
   ingest        logic        14958      14121    2.2292    2.0691   -0.1601
   dmrs_banks    clock          372        441    0.5972    0.6914   +0.0942
   lane0..2      logic        15777      15225    9.7435    9.4756   -0.2679
   dispatch      clock         1157       1181    4.5367    4.4446   -0.0921
   root_clk      clock           89         71    1.0961    1.0309   -0.0652
   coef_banks    logic         5540       4331    5.5896    5.5437   -0.0459
   solve         clock          713        650    0.8021    0.7722   -0.0299
   spares        logic            0       1300    0.0000    0.0292   +0.0292
   output        logic         4674       4702    1.2612    1.2343   -0.0269
   classifier    logic         3880       3883    0.2646    0.2436   -0.0210

The fall lies mostly in the logic of dispatch, ingest and the lanes. The
hold record counts 3,204 fewer hold buffers at the top and 178 fewer in a
lane; which unit each removed buffer sat in was not counted. The spare
flops hang on gated leaves, so their clock pins are counted in those
leaves' units; the root tree fell by 0.065 mW with 18 fewer cells, the
SRAM gates at ICGx4 included.

Synthesis
---------

The synthesis inputs are release 2.0's byte for byte: every RTL file of
both levels, ``tools/synth.tcl``, both mission-mode SDC files and
``flow/kit.mk`` (29 files; ``sha256sum`` of each, written by ``sha256sum``
on 9b0291a and on 6e9f341, are equal). The lane's netlist equals 2.0's.
The top is synthesized against the lane's new SS view, which changed with
the lane's spares and tree, so its netlist differs: 69,008 cells against
68,795, with 155 cell types in other numbers.

::

   f4d7e281cc4675fff9efd8bafece19f2fa031f5bc8b29c9f850af9c07e52ee63  constraints/chest.func.sdc
   0de6ac3292a8d010fad215da3a3b1e4e847b24f22c1015c98490847a04efcbf9  constraints/chest_lane.func.sdc
   5b3b63eeaad9c7ad7016952cb50307892143cd6a593202b56153127b376e250f  flow/kit.mk
   b6979eadd61413c2e2c11ab25383f0420e278eba4e532b7ad422d6fad679dca3  rtl/chest.sv
   6ff6e162f8f24eaffda6427e7bed6378244707d9f228b3c9004e30abc192b9ab  rtl/chest_classifier.sv
   ce245989c2bdb18b29328acbee6b735e04fa16cd9bf552423b7d9c35cde3f232  rtl/chest_clock_gate.sv
   b0931859a7ce4597c8208f867c4f67a047e787da9b6e497edf19e282bbfad569  rtl/chest_csr.sv
   149128a27d3af7941b82874f6ca2618ec055def58ef80b7f2bc3459d44bfe03a  rtl/chest_csr_target.sv
   d76709e0a5a5a7176f5375f6bb300c96322cb2a7299c21354f2d603a903ceaf6  rtl/chest_dispatch.sv
   f25ec863b8794b31f0860e83efef5067ba3ac74e1035950d1fcaf2c17416d94e  rtl/chest_dispatch_divide.sv
   197b54beb297bdd883fd3c31ac1a17533efcbfe472ef9957a6569bae92b57ef6  rtl/chest_dispatch_eval.sv
   06abb8bcc2ff9d66d70b5a1dc49dfe2b92f89b5000b5c37ca4caee6fc16186ee  rtl/chest_dispatch_fit.sv
   7b05a6113e82f77f07954cfabe7f619f38d80741944a487ab62b0903e5c2c31d  rtl/chest_gold.sv
   1da98ddca622668cdde2c096270d0c2564aca246f5bf5abde4ffbd3593940bf0  rtl/chest_ingest.sv
   0a5aba34765a59b3d864762b89f9d461d5db38b082f8fe8607d641eb969b6e37  rtl/chest_ingest_noise.sv
   52a750be78875e3bf193d4666676bf3fb89cacc03cc3c2f3192848b2260c0f95  rtl/chest_lane.sv
   43558c15ad824d3444152fb5817a458b6712731d92b1ccb6be062bd33eb386ab  rtl/chest_lane_multiplier.sv
   0eb9a90ff558253a14cd6bf9c6a3de8dc444de85d324f65bae2c66f17cd6c8ed  rtl/chest_output.sv
   ecca86757948974e01f9634728607e54d1c72e0900e36a5e2996c3b631230511  rtl/chest_recip.sv
   1e7ef70c852ecba40738e497a44e3ed5e7a9dacaf14f5fbe22d4beecd68a826c  rtl/chest_reset_sync.sv
   8a5db8141f5d8a7e5ae8d356643650e446cac7a11e2c83c8ec0fb07fb11dd786  rtl/chest_sequencer.sv
   01ef9288821bdd2e6407439e74bf1e5fdc0e77cd53d8e1c49841f907536e401c  rtl/chest_solve.sv
   54b9adc97f20d6a0bc93df170a74e7a06f29aa79559866b37fe260c04205c480  rtl/chest_solve_product.sv
   9c592a4c1c19213a3c2e37b201f850561e0e51f9e88bbb0f71994aaca9617c37  rtl/chest_solve_stage.sv
   32ffd31c9a15d1a0b569371ef50e521aa65da3cb498fab3f98ee769a130e27b5  rtl/chest_sram_128x64.sv
   9c3589f7a4bbd69a4083760d67d4c241d24e51cdb13afc6608d09dafeaa4ba7e  rtl/chest_sram_256x128.sv
   f6eff7d021639a6ceec7af502430e9c340cf60e6a70b479822aa2e0e89f996fc  rtl/chest_sram_256x64.sv
   bfa4bc0267c48bda0cadc1e56f995b7bccd80888b0fbd6f06a5393ec957a3a2c  rtl/chest_sync.sv
   de50e27553483dd545ae97f1a03fc477e9a5a87f1673a6f71b6584c48d2ed624  tools/synth.tcl
   71d39c1ea6ffee7069cdcccd565ff0cba1898ae116ea51de6a40c85e6f27ac43  chest_lane synth.v, 2.0 and 2.1
   aedf64bb2b4992e84de932f8c35f030f6dda654ebbae44239e82cf57a228e901  chest synth.v, 2.0
   fc7971ae98f54e5d0c8d826f768e3ce09e8b7f47850b86d65b63281ce845e414  chest synth.v, 2.1

The equivalence checker proved the 2.1 top netlist equal to the RTL (``make equiv-top``
with the netlist and its synthesis stages) and, with 2.0's netlist read as
the reference in place of the RTL, equal to 2.0's netlist (``EQUIVALENT
(exit 0)`` both).

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - top
     - lane
   * - groups (20 cells each)
     - 59 of 72 tiles
     - 2 of 2 halves
   * - cells by type in every group, placed and final
     - SDFH 2, INV 3, BUF 3, NAND2 2, NOR2 2, AOI22 2, OAI22 2, XOR2 1, XNOR2 1, TIELO 1, TIEHI 1
     - the same
   * - spare flops
     - 118, on 58 gated leaves
     - 4
   * - spare flops' clock arrival at SS
     - 297.0 to 345.5 ps
     - up to 101.7 ps in the lane
   * - chains
     - 1,447 to 1,448 (2.0: 1,439 to 1,440), 0.0% from the mean
     - 406 and 407 (2.0: 404 and 405)

The spare flops end the chains. With the spares among the working flops,
sign-off's equivalence check left the next state of every spare whose
output fed a working flop's scan input undecided (3 of 4 in the lane, 96
of 118 at the top, on the layout of af0c306); moved to the chains'
tails on a copy of the lane it passed 5 of 5, and the 2.1 layouts pass it
at both levels. The clean-up fixes were seen to matter on the lane: without
the skip in the stitching's clean-up, the stage stopped with ODB-0362 on
``spare_0_0_buf0``, and without dont_touch as well the buffers of every
group vanished and the group counts failed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - placed cells, top and lane (sign-off)
     - 79,014 and 5,378
     - 77,666 and 5,236
   * - spare cells, top and each lane
     - none
     - 1,180 and 40
   * - hold buffers at the top: SRAM, scan, data, other
     - 2,687, 532, 915, 2 (4,136)
     - 0, 427, 498, 7 (932)
   * - hold buffers in a lane
     - 348
     - 170
   * - setup at SS, top and lane (sign-off)
     - +16.1 and +24.2 ps
     - +8.8 and +20.5 ps
   * - hold at FF and SS, top (sign-off, both modes)
     - +4.3 ps
     - +3.2 ps at FF, +9.2 ps at SS
   * - hold, lane (sign-off)
     - +6.7 ps
     - +7.0 ps
   * - flat setup and hold across both levels
     - 0.0 and +7.1 ps
     - 0.0 and +3.2 ps
   * - insertion, flat, lane pins, in a lane
     - 354.4, 232.8, 103.9 ps
     - 353.8, 225.0, 101.8 ps
   * - spread of late arrival at the ``clk`` flops
     - 292.7 to 354.4 ps (61.8 ps)
     - 283.1 to 353.8 ps (70.7 ps)
   * - skew at the top's registers (sign-off ``clock_skew_ns``; 2.0 from
       the rebuild of ``release-2.0-rebuild.rst``, whose DEFs equal 2.0's)
     - 57.3 ps
     - 65.3 ps
   * - chains, top and lane
     - 1,439 to 1,440, 404 and 405
     - 1,447 to 1,448, 406 and 407
   * - gated share, SLVT share
     - 98.1%, 15.3%
     - 98.1%, 14.6%
   * - leakage of the top's cells and SRAMs (sign-off)
     - 2.722 mW
     - 2.716 mW
   * - block power at full load (sign-off ``power_mw``)
     - 53.67 mW
     - 53.30 mW
   * - standard-cell power at full load (power check)
     - 32.65 mW
     - 31.80 mW (spares 0.03 mW)
   * - idle and quarter load against full load
     - 5.8% and 19.1%
     - 5.8% and 19.0%
   * - IR drop, top VDD and VSS, lane
     - 1.01%, 0.86%, 0.28%
     - 1.25%, 1.30%, 0.24%

The top's drop rose because the SRAM gates at ICGx4 draw more current at
the buffers beside them (the worst points are two ``clkbuf_sram`` buffers
at 206.9 and 208.8 um); it stays under the limit of 2.0%.

Hand-off
--------

``make handoff`` in the release clone wrote 31 files and ``MANIFEST`` into
``build/handoff-2.1/``: both levels' GDS, abstract, Liberty at SS, TT and
FF, netlists, SPEF, both modes' SDC and spare lists (1,180 cells at the top,
40 in the lane), and the three power reports with their activity. Each SDC
was read back and its port delays and slacks equalled those of the
project's constraints (1,349 at the top, 707 in the lane); the top's
abstract gained its 25 M8 straps of each rail from the routed database.
SHA-256 of each file (first 12 digits), from ``MANIFEST``::

   53f1e440462b  chest/chest.func.sdc
   9d6f7492cc04  chest/chest.gds
   4a5762e9f7bd  chest/chest.lef
   47c3f90973f1  chest/chest.pv.v
   77ad2cf3edc7  chest/chest.shift.sdc
   03e388fe0311  chest/chest.spares.csv
   91a129fa4bd0  chest/chest.v
   9ef95a4e2f5e  chest/chest_FF.lib
   036da639994c  chest/chest_SS.lib
   e9bf34887462  chest/chest_TT.lib
   81006d3a1ceb  chest/chest_rc_model0.spef
   9692c7459487  chest_lane/chest_lane.func.sdc
   257da36e7ceb  chest_lane/chest_lane.gds
   37c9dc93d0d2  chest_lane/chest_lane.lef
   98443112581c  chest_lane/chest_lane.pv.v
   9789a0ad426b  chest_lane/chest_lane.shift.sdc
   181c3a7fc756  chest_lane/chest_lane.spares.csv
   e9782077fb30  chest_lane/chest_lane.v
   71e7853c9c7e  chest_lane/chest_lane_FF.lib
   d8c4a2fd335a  chest_lane/chest_lane_SS.lib
   625309e09e6c  chest_lane/chest_lane_TT.lib
   e5462d0467ea  chest_lane/chest_lane_rc_model0.spef
   10da95dbdc2c  power/idle.rpt
   7384f9ef32ae  power/idle.saif
   96c512746977  power/idle.txt
   6c2e4097e8c3  power/partial.rpt
   e41246ec572e  power/partial.saif
   a62c1f4671c3  power/partial.txt
   10f517e03f3e  power/workload.rpt
   2ba32aa1d50b  power/workload.saif
   47d43559c40b  power/workload.txt

``make handoff-read`` read the top's abstract and SS view without a
warning: outline 367.2 x 185.76 um, 449 signal pins and two supply pins,
902 timing arcs, 443 ports timed against one clock. With propagated clocks
and no delay outside, the latest ``clk`` output was ``slot_ready`` at
592.78 ps (85.12 ps of slack) and hold at the inputs missed by up to
258.83 ps (``slot_desc[7]``), which the port budgets cover (integration
notes, Views).

Not run
-------

* The metal-only trial was judged by sign-off in parts before the release.
  A whole run on it later gave SIGNOFF PASS (31 passed) on a build whose
  routed DEFs equal the release run's; the project's own checks were not
  run on it (``spare-trial-2.1.rst``).
* The mean clock arrival inside the top was not measured in the release
  run. ``make mean-arrival`` measured it later on a build of 575cb6e whose
  routed DEFs equal the release run's (fc58d4047f50 and 506645f150cf):
  ``clk`` 305.0 ps and ``reg_clk`` 113.2 ps at SS (integration notes,
  Clocks and resets; 1.0: 299.6 and 119.9 ps).
