Release 2.0
===========

Release 2.0 is commit 6e9f341. It keeps the function of release 1.1 and
recovers power on a new implementation of every layer: a clock gate for
each SRAM, opened only in that macro's read and write cycles; basis-row
copies that load when the row changes; and a clock tree built again for
the new gates (power analysis: ``power-analysis-1.1.rst`` before,
``power-analysis-2.0.rst`` after; runs: ``power-2.0-attempts.rst``).

A fresh clone of 6e9f341, with an empty build folder and an empty home,
ran ``make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4`` in
117 minutes 31 seconds. It built both levels from their sources to GDS and signed
off the lane and the top with the release bars, which also compare each
level's figures with ``signoff.csv``. The figures there were recorded by
``make -j3 signoff THREADS=4 SIGNOFF_FLAGS=--record`` at 609dd81 on the
development build; 6e9f341 changed only the pending list and that record.
The clone's routed DEFs are byte for byte the development build's:
``10_eco.def`` of the top 400059f60e27 and of the lane 89dcbd84c31b (first
12 digits of SHA-256).

Sign-off and the project's checks in that run (excerpts in
``chest-2.0-signoff.txt``)::

   SIGNOFF PASS chest_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS chest: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   CHECK insertion_flat 354.4 380 PASS
   CHECK insertion_lane_pins 232.8 240 PASS
   CHECK insertion_in_lane 103.9 120 PASS
   CHECK flat_setup_wns 0.0 0 PASS
   CHECK flat_hold_worst 7.1 0 PASS
   CHECK slvt_share 15.3 28 PASS
   CHECK gated_flop_share 98.1 85 PASS
   CHECK scan_chains_chest_lane 2 2 PASS
   CHECK scan_balance_chest_lane 0.1 5.0 PASS
   CHECK scan_chains_chest 16 16 PASS
   CHECK scan_balance_chest 0.1 5.0 PASS
   CHECK xprop_controls 0 0 PASS
   CHECK gates_open_when_idle 0 0 PASS
   CHECK sram_clock_without_access 0 0 PASS
   CHECK sram_access_without_clock 0 0 PASS
   CHECK clock_gate_levels 2 2 PASS
   CHECK power_full_cells_mw 32.65 29.2 FAIL
   CHECK power_idle_ratio 0.058 0.15 PASS
   CHECK power_partial_ratio 0.191 0.4 PASS
   equiv: chest_lane exit 0
   equiv: chest exit 0
   CHECK framing_mutants 13 13 PASS
   make signoff: failed: check-power

The floorplan check passed at both levels. Sign-off's lock item was not
applicable in the clone, whose folder has no locked copies beside it, so
nothing was compared there. ``signoff run --only lock`` on the development
checkout at 6e9f341 passed at both levels (3 of 3 items each), as it did in
the whole run at 609dd81. Every other figure that the release bars compare
matched ``signoff.csv`` (``record``: 17 of 17 items for the lane, 18 of 18
for the top).

The one failing step is the project's power check, on its standard-cell
bar of 29.2 mW: 32.65 mW at full load. That target is open in
``tb/pending`` after the attempts of ``power-2.0-attempts.rst``; the
release goes on from this routed database, as the specification of
release 2.0 allows for a target that three attempts have missed. Sign-off's
verdicts do not read the project's checks, so both levels are signed off.

Hand-off
--------

In the same clone, ``make handoff`` built the 29 files of release 2.0 and
their checksums in ``build/handoff-2.0/``: each level's views from its
routed ECO database and the power check's reports and SAIF files. Its
``MANIFEST`` equals that of ``make handoff`` on the development build file
for file. ``make handoff-read`` read the top's LEF and SS Liberty without a
warning: 449 signal and two supply pins, 902 timing arcs, 443 ports timed
against one clock, an outline of 367.2 x 185.76 um and a library cell area
of 41,921.0 um2 (1.1: 41,697.2). The power reports are excerpted in
``power-reports-2.0.txt``; the clone's power check wrote summaries equal to
the development build's, on which ``power-analysis-2.0.rst`` was made.

Before and after
----------------

Release 1.1's figures are those of its release run (``release-1.1.rst``)
and of ``power-analysis-1.1.rst``; 2.0's are those of the runs above and of
``power-analysis-2.0.rst``, all at the same workload window of 36,272
cycles. Power is at TT; the SRAM figures rest on the kit's typical views
and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - block power at full load, power check (workload window)
     - 84.22 mW
     - 39.76 mW
   * - block power, sign-off ``power_mw`` (whole workload run; goal 60 mW)
     - 86.18 mW
     - 53.67 mW
   * - standard-cell power: full, quarter, idle
     - 32.51, 5.90, 1.447 mW
     - 32.65, 6.22, 1.900 mW
   * - idle and quarter load against full load
     - 0.045, 0.182
     - 0.058, 0.191
   * - standard cells by group at full load: sequential, combinational, clock
     - 11.44, 10.12, 10.94 mW
     - 11.42, 10.22, 11.00 mW
   * - SRAM power at full load (macro group), of it internal
     - 51.71, 49.05 mW
     - 7.12, 4.47 mW
   * - SRAM clock edges (toggles of the 20 clock pins) in the window
     - 895,750
     - 80,758, two for each of 40,388 accesses
   * - SRAM clocked cycles without an access
     - 87.6% to 99.6% of each macro's clocked cycles
     - none
   * - top cells placed (sign-off placement)
     - 75,755
     - 79,014
   * - lane cells placed (sign-off placement)
     - 5,322
     - 5,378
   * - registers (sign-off): top, lane
     - 19,529 (equivalence record of the 1.1 ECO), 808
     - 19,527, 809
   * - clock gates: leaf gates over both levels, gate levels on a clock path
     - 2,703, not counted
     - 2,720, 2 (``make check-gate-levels``)
   * - clock buffers over both levels
     - 982
     - 1,017
   * - hold buffers in the top (instances named ``hold*``)
     - 900
     - 4,136
   * - clock insertion: flat, lane pins, in a lane
     - 345.5, 211.9, 103.7 ps
     - 354.4, 232.8, 103.9 ps
   * - setup slack at SS (sign-off): top, lane
     - +9.9, +18.4 ps
     - +16.1, +24.2 ps
   * - hold slack at FF (sign-off): top, lane; flat across both levels
     - +0.8, +8.9 ps; +3.1 ps
     - +4.3, +6.7 ps; +7.1 ps
   * - static IR drop: top VDD and VSS, lane
     - 1.128%, 1.274%; 0.23%
     - 1.012%, 0.860%; 0.281%
   * - SLVT share of cells, gated flop share
     - 19.3%, 98.1%
     - 15.3%, 98.1%
   * - scan chains: top, lane
     - 16 chains of 1,437 to 1,439 flops (0.1%); 2
     - 16 chains of 1,439 to 1,440 flops (0.1%); 2 of 404 to 405 flops (0.1%)
   * - mutants: top all and control; lane; framing
     - 27 of 30, 18 of 20; 30 of 30, 20 of 20; 13 of 13
     - 28 of 30, 18 of 20; 30 of 30, 20 of 20; 13 of 13
   * - coverage of the top, lines and branches
     - 99.8%, 99.4%
     - 99.85%, 99.36%
   * - slot time
     - 29,353 cycles
     - 29,353 cycles

By unit, in mW at full load (``power-analysis-2.0.rst`` gives every line)::

   unit          part     cells 1.1  cells 2.0    mW 1.1    mW 2.0    change
   dmrs_banks    logic         4635       5735   16.6720    2.0898  -14.5822
   coef_banks    logic         4156       5540   30.8412    5.5896  -25.2516
   basis_table   logic          381        470    3.3511    0.1561   -3.1950
   noise_store   logic          323        432    1.8404    0.3117   -1.5287
   root_clk      clock           57         89    0.6286    1.0961   +0.4675
   dispatch      clock         1111       1157    4.7320    4.5367   -0.1953
   dmrs_banks    clock          405        372    0.7618    0.5972   -0.1646
   solve         logic        24746      24522    1.7089    1.6231   -0.0858
   lane0..2      logic        15588      15777    9.6102    9.7435   +0.1333
   lane0..2      clock          381        360    2.1124    2.0846   -0.0278
   ingest        logic        14565      14958    2.2709    2.2292   -0.0417
   other lines                                                       +0.0167

The SRAM groups' macros account for the whole saving. The standard cells
rose by 0.14 mW at full load and by 0.45 mW in the idle window: the 20 SRAM
gates and the buffers in front of them stand on the root tree and toggle on
every cycle (0.43 mW). The hold buffers grew from 900 to 4,136 after the
flow took 16 ps of hold uncertainty at the SRAM clock pins, where sign-off
had read hold into the SRAM inputs 4.6 ps short with 8 ps. At full load
the 4,136 hold buffers take 0.079 mW (``workload.instances`` of the power
analysis), so they are no lever on the standard-cell target.

Not run or not checked
----------------------

* The standard-cell target (29.2 mW) is missed: 32.65 mW, open in
  ``tb/pending``.
* Every SRAM figure rests on the kit's single typical view and abstract:
  the SRAM power and its saving, timing through the SRAMs, and the DRC and
  LVS of the top, which read them as empty cells, are estimates.
* The gate levels of release 1.1 were not counted, and its lane register
  count (808) is that of the 1.1 lane RTL, one flop fewer than 2.0's
  ``operand_row_known_q``; it was not read from a 1.1 netlist.
* The hold buffers of 2.0 were counted by name in the routed top, and which
  of them serve the SRAM inputs was not counted.
* The items that release 1.1 listed as not run or not checked stand as
  they were: no bench run abandons a clearing write of ``SLOT_ERROR`` with
  ``reg_rst_n``, the reading of ``-reference_pin`` output delays by an
  SoC's timer was not checked, and no GDS was read back by another tool.
