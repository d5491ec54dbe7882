Release 1.1
===========

Release 1.1 is commit c2757d1. A fresh clone of it, with an empty build
folder, ran ``make -j3 signoff SIGNOFF_FLAGS=--release THREADS=4`` in
84 minutes 19 seconds, then ``make handoff``, ``make handoff-read`` and
``make handoff HANDOFF_RELEASE=1.0``. It built both levels of release 1.0
from their sources to GDS, then the release 1.1 ECO on the routed 1.0 top,
and signed off the lane, the 1.0 top and the 1.1 top, each with the release
bars.

``make handoff`` built the 29 files of release 1.1 and their checksums in
``build/handoff-1.1/``: the top's views from the ECO database and the
lane's from release 1.0. ``make handoff-read`` read the 1.1 top's LEF and SS
Liberty without a warning: 449 signal and two supply pins, 902 timing arcs,
443 ports timed against one clock and a library cell area of 41,697.2 um2.
``make handoff HANDOFF_RELEASE=1.0`` built release 1.0's 29 files, whose
``MANIFEST`` equals that of the release 1.0 run file for file. Power
reports: ``power-reports-1.1.txt``. Sign-off excerpt of the 1.1 top:
``chest_eco-signoff.txt``.

Every project check passed on both layouts::

   SIGNOFF PASS chest_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, rebuilt, faults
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
   SIGNOFF PASS chest_eco: 31 passed; not applicable: antenna, rebuilt, faults
   CHECK insertion_flat 345.5 380 PASS
   CHECK insertion_lane_pins 211.9 240 PASS
   CHECK insertion_in_lane 103.7 120 PASS
   CHECK flat_setup_wns 0.0 0 PASS
   CHECK flat_hold_worst 3.1 0 PASS
   CHECK slvt_share 19.3 28 PASS
   CHECK gated_flop_share 98.1 85 PASS
   CHECK scan_chains_chest_lane 2 2 PASS
   CHECK scan_balance_chest_lane 0.0 5.0 PASS
   CHECK scan_chains_chest 16 16 PASS
   CHECK scan_balance_chest 0.1 5.0 PASS
   CHECK xprop_controls 0 0 PASS
   CHECK gates_open_when_idle 0 0 PASS
   CHECK power_idle_ratio 0.045 0.15 PASS
   CHECK power_partial_ratio 0.182 0.4 PASS
   equiv: chest exit 0
   CHECK eco_mutants 13 13 PASS
   make signoff: every step passed

The layouts that the clone built are byte for byte those of the
development build and of the release 1.0 run: ``10_eco.def`` of the 1.0
top 0633b71fc6f7, of the lane c087d9277cc9, and ``11_eco.def`` of the 1.1
top a4f08aba6344 (first 12 digits of SHA-256).

What the release bars found
---------------------------

A first release run on commit 869c4be asked sign-off to record the ECO's
figures in the same run (``--release --record``), and sign-off refused::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Everything else in that run passed: the lane (27 checks) and the 1.0 top
(30 checks) with the release bars, and every project check on both
layouts. The ECO's figures were then recorded by a run of their own on the
development build, whose layout is byte for byte the release's
(``SIGNOFF PASS chest_eco: 30 passed``, record not compared), and committed
as c2757d1. Beyond a plain run, the release bars compare each
configuration's figures with ``signoff.csv``: the lane and the 1.0 top
matched the rows of the release 1.0 run, and the 1.1 top matched its own.
Nothing else failed under them.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - top cells after the ECO (sign-off placement)
     - 75,609
     - 75,755 (154 added, 8 removed)
   * - hold buffers in the top
     - 878
     - 900
   * - setup slack, SS (sign-off)
     - +9.9 ps
     - +9.9 ps
   * - hold slack, FF, both modes (sign-off)
     - +0.3 ps
     - +0.8 ps
   * - flat hold across both levels
     - +2.1 ps
     - +3.1 ps
   * - clock insertion, flat, lane pins, in a lane
     - 345.0, 211.3, 103.7 ps
     - 345.5, 211.9, 103.7 ps
   * - static drop, VDD and VSS
     - 1.129%, 1.276%
     - 1.128%, 1.274%
   * - full-load power (sign-off, TT)
     - 86.23 mW
     - 86.18 mW
   * - standard-cell power: full, quarter, idle (TT)
     - 32.40, 5.89, 1.444 mW
     - 32.40, 5.89, 1.447 mW
   * - idle and quarter load against full load
     - 0.045, 0.182
     - 0.045, 0.182
   * - scan chains (clk)
     - 1,437 to 1,438 flops, 0.0%
     - 1,437 to 1,439 flops, 0.1%
   * - timed endpoints (sign-off)
     - 89,395
     - 89,407
   * - mutants: all, control, new logic
     - 27 of 30, 18 of 20, \-
     - 27 of 30, 18 of 20, 13 of 13
   * - coverage, lines and branches
     - 99.8%, 99.3%
     - 99.8%, 99.4%
   * - bench runs
     - 12
     - 12, ``framing`` in place of a run now shared by ``reset_clk`` and ``reset_reg``
   * - ``handoff-read``: timing arcs, ports timed against one clock
     - 900, 442
     - 902, 443

The full-load power differs by the ECO's cells and by the sign-off's
activity annotation of the new netlist; the macro group, the SRAMs at 1.2 mW
each (an estimate) and the lanes by their own run, is 70.9 mW in both.

Hand-off
--------

``make handoff`` built the 29 files of release 1.1 and their checksums in
``build/handoff-1.1/``: the top's views from the ECO database and the
lane's from release 1.0. ``make handoff-read`` read the 1.1 top's LEF and SS
Liberty without a warning: 449 signal and two supply pins, 902 timing arcs,
443 ports timed against one clock and a library cell area of 41,697.2 um2.
``make handoff HANDOFF_RELEASE=1.0`` built release 1.0's 29 files, whose
``MANIFEST`` equals that of the release 1.0 run file for file. Power
reports: ``power-reports-1.1.txt``. Sign-off excerpt of the 1.1 top:
``chest_eco-signoff.txt``.

Not run or not checked
----------------------

* DRC and LVS read the SRAMs as empty cells, and every SRAM figure rests on
  their single typical view, so these are estimates, as in release 1.0.
* The 1.1 top's sign-off hold slack is +0.8 ps at FF in both modes.
* Sign-off's mutant draw has no mutant in the release 1.1 logic; the 13
  project mutants of ``eco/mutants.tsv`` stand in for it
  (``CHECK eco_mutants 13 13 PASS``).
* No bench run abandons a clearing write of ``SLOT_ERROR`` with
  ``reg_rst_n`` (design review R26), and ``framing`` puts the marker on
  every element of 1, 4 and 6 RB slots only, not of the 273 RB slot.
* The reading of ``-reference_pin`` output delays by the place-and-route
  tool and by sign-off's timer (release 1.0, not run or not checked) was not
  looked at again.
* No GDS was read back by another tool, and the hand-off LEF was read only
  by ``make handoff-read``.
