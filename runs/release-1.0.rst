Release 1.0
===========

Release 1.0 is commit 05b3bda. A fresh clone of it, with an empty build
folder, ran ``make -j3 signoff SIGNOFF_FLAGS=--record THREADS=4`` in
53 minutes 53 seconds, then ``make handoff`` and ``make handoff-read``. Both
levels were built from their sources to GDS, ECO included, and both gave
SIGNOFF PASS. Every project check passed::

   SIGNOFF PASS chest_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CHECK insertion_flat 345.0 380 PASS
   CHECK insertion_lane_pins 211.3 240 PASS
   CHECK insertion_in_lane 103.7 120 PASS
   CHECK flat_setup_wns 0.0 0 PASS
   CHECK flat_hold_worst 2.1 0 PASS
   CHECK slvt_share 19.3 28 PASS
   CHECK gated_flop_share 98.1 85 PASS
   CHECK scan_chains_chest_lane 2 2 PASS
   CHECK scan_balance_chest_lane 0.0 5.0 PASS
   CHECK scan_chains_chest 16 16 PASS
   CHECK scan_balance_chest 0.0 5.0 PASS
   CHECK xprop_controls 0 0 PASS
   CHECK gates_open_when_idle 0 0 PASS
   CHECK power_idle_ratio 0.045 0.15 PASS
   CHECK power_partial_ratio 0.182 0.4 PASS
   equiv: chest_lane exit 0
   equiv: chest exit 0
   make signoff: every step passed

The layout that the clone built is byte for byte the one the development
build gave for the same scripts (``10_eco.def`` of the top 0633b71fc6f7,
of the lane c087d9277cc9).

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0
   * - setup, SS, ``func`` and ``shift``
     - slack >= 0
     - top +9.9 ps, lane +18.4 ps
   * - hold, SS and FF, both modes
     - slack >= 0
     - top +0.3 ps (FF), lane +8.9 ps; flat across both levels +2.1 ps
   * - port budgets
     - as the specification's
     - sign-off sdc, clocks and slack checks pass
   * - clock insertion
     - 380, 240 and 120 ps
     - 345.0, 211.3 and 103.7 ps
   * - die area goal
     - <= 68,300 um2
     - 68,211 um2 (367.20 x 185.76 um)
   * - SLVT share
     - <= 28%
     - 19.3%
   * - flops behind clock gates
     - >= 85%
     - 98.1%
   * - static drop
     - top 2.0%, lane 1.0%
     - top 1.13% (VDD), 1.28% (VSS); lane 0.23%
   * - idle and quarter load against full load
     - <= 15% and <= 40%
     - 4.5% and 18.2% (1.44, 5.89 and 32.40 mW of standard cells)
   * - full-load power (sign-off, TT)
     - \-
     - 86.2 mW, of which 71.0 mW under macros (SRAMs by their typical view, an estimate, and the lanes by their own run)
   * - slot time
     - <= 32,450 cycles
     - 29,353 cycles
   * - hold buffers at the top
     - aim <= 2,000
     - 878 (was 13,396)
   * - scan chains
     - within 5% of the mean
     - 1,437 to 1,438 flops, 0.0%
   * - coverage
     - >= 90% lines and branches
     - top 99.8% and 99.3%, lane 100%
   * - mutants
     - 85% and 70%
     - top 27 of 30 and 18 of 20, lane 30 of 30 and 20 of 20
   * - equivalence of the last netlists
     - proved
     - proved at both levels

The top's cells after the ECO are 75,609 (sign-off's placement count; the
lane 5,322 each). Sign-off excerpts are in ``chest-signoff.txt`` and
``chest_lane-signoff.txt``, its recorded figures in ``signoff.csv``, and the
power reports in ``power-reports.txt``.

Hand-off
--------

``make handoff`` built 29 files and their checksums in ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - files
     - bytes
   * - ``chest/chest.gds``, ``chest_lane/chest_lane.gds``
     - 148,532,366 and 7,263,374
   * - ``chest/chest.lef``, ``chest_lane/chest_lane.lef``
     - 77,424 and 36,729
   * - ``chest/chest_{SS,TT,FF}.lib``
     - 1,261,774, 1,278,570 and 1,262,357
   * - ``chest_lane/chest_lane_{SS,TT,FF}.lib``
     - 606,974, 595,676 and 594,094
   * - ``chest/chest.v``, ``chest/chest.pv.v``
     - 9,904,432 and 48,056,048
   * - ``chest_lane/chest_lane.v``, ``chest_lane/chest_lane.pv.v``
     - 611,506 and 1,354,017
   * - ``chest/chest_rc_model0.spef``, ``chest_lane/chest_lane_rc_model0.spef``
     - 112,455,006 and 3,876,487
   * - ``chest/chest.{func,shift}.sdc``, ``chest_lane/chest_lane.{func,shift}.sdc``
     - 1,571,955, 219,702, 111,023 and 111,015
   * - ``power/{workload,partial,idle}.{txt,rpt,saif}``
     - reports of 754 bytes, activity of 62.2, 60.7 and 53.8 MB

``make handoff-read`` read the top's LEF and SS Liberty into a fresh session
under a wrapper without a warning. It found 449 signal and two supply pins
in both files, 900 timing arcs, 442 ports timed against one clock, the two
resets timed against both and left untimed, and a library cell area of
41,684.9 um2 within the 367.2 x 185.76 um outline. With propagated clocks and
no delay outside, the latest ``clk`` output was ``scan_out[1]`` at 600.4 ps
and the latest ``reg_clk`` output ``csr_ack`` at 382.4 ps. Hold at the inputs
misses by up to 241.8 ps (``slot_desc[21]``) with no delay outside, which
the port budgets cover, because they count from the mean clock arrival
inside the block (299.6 ps at SS).

Not run or not checked
----------------------

* DRC and LVS read the SRAMs as empty cells, and every SRAM figure (timing
  through them, 1.2 mW each) rests on their single typical view, so these
  are estimates.
* The top's sign-off hold slack is +0.3 ps at FF in both modes, on the
  scan input of ``u_solve.pivot[2].stage.elim_q[0][0]`` from
  ``u_dispatch.bus_vector[126]``. The routed ECO's own
  extraction read that end above its 2 ps margin, so sign-off's extraction
  is up to 1.8 ps less kind to hold here.
* The hand-off SDC takes each port delay from one reference register, which
  lies within 0.3 ps of the mean arrival at each corner; sign-off picks its
  own at each corner. The place-and-route tool and sign-off's timer were
  seen to read a ``-reference_pin`` output delay from opposite ends of the
  register's early and late arrival (about 40 ps apart at ``est_data[0]``
  at SS). Which of the two the SoC's timer follows was not checked.
* The hand-off Liberty leaves out the constraints' exceptions, so the resets
  appear as data inputs of both clocks (integration notes, Views).
* No GDS was read back by another tool, and the hand-off LEF was read only
  by the session above.
