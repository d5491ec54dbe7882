Metal-only trial on the 2.1 top
===============================

Before release 2.1 was declared, one scratch change was made on a copy of
the routed 2.1 top with its spare cells, by wires and vias only, to show
that a spare's pins can be reached under the grid and that the base layers
stay as they are. It is a record, not a release, and its files stay in
``build/trial/``. ``make spare-trial THREADS=4`` made it from
``build/chest/10_eco.odb`` of commit 9b0291a (the release 2.1 layout) with
``flow/spare_trial.tcl``, and ``signoff/chest_trial.toml`` judged it.

The change
----------

The script picks, by query, the nearest signal net to a group's spare
buffer that has one driver, at most two loads, no clock, scan, gate, macro,
port or spare pin, at least 150 ps of setup and 20 ps of hold at SS and FF,
and lies within 12 um of the buffer. It took net ``_038955_`` (driver
``_088572_/Y``, load ``_089606_/B1``) beside group ``spare_6_5``, and then:

* ``spare_6_5_buf0``, ``spare_6_5_inv0`` and ``spare_6_5_inv1`` lost
  dont_touch and their inputs left the tie net, and the net now runs from
  its driver through the buffer and the two inverters to its old load;
* ``spare_6_5_dff0`` moved from leaf ``_023241_`` to the nearest other
  gated leaf of ``clk``, ``_023243_``.

No cell was added, moved, resized or removed, fill stayed, and no antenna
diode was added. The touched nets lost their wires and were routed again
incrementally on M2 to M7. The router left no violation and found no
antenna violation, and the script's compare of every cell's master,
location, orientation and status found all 631,630 instances unchanged.

Timing of the changed paths in the flow's timer, on the start's and then
the trial's extraction (``spare_trial.trial.txt``)::

   before, on the start's parasitics
     _088572_/Y                                   max SS   9774.1 ps
     _088572_/Y                                   min FF     53.1 ps
     shift to spare_6_5_dff0/SI                   min FF     18.6 ps
     shift from spare_6_5_dff0                    min FF     32.4 ps
   after, on the trial's parasitics
     _088572_/Y                                   max SS   9723.6 ps
     _088572_/Y                                   min FF     74.4 ps
     shift to spare_6_5_dff0/SI                   min FF     14.8 ps
     shift from spare_6_5_dff0                    min FF     32.8 ps

The net chosen is a ``reg_clk`` path, which is why its setup slack is near
10 ns.

Sign-off
--------

``signoff run signoff/chest_trial.toml --only
routing,drc,lvs,equiv,frozen,timing,placement,goals`` kept ``base_layers``,
``ports``, ``pins``, ``pin_order`` and ``outline`` against
``build/chest/10_eco.def`` and bounded the frozen figures::

   PASS  equiv        6 of 6 items passed, 273 s
   PASS  frozen       5 of 5 items passed, 479 s
   PASS  placement    4 of 4 items passed, 587 s
   PASS  lvs          7 of 7 items passed, 772 s
   PASS  parasitics   3 of 3 items passed, 1181 s
   PASS  electrical   13 of 13 items passed, 1181 s
   PASS  slack        39 of 39 items passed, 1190 s
   PASS  corners      11 of 11 items passed, 1191 s
   PASS  drc          3 of 3 items passed, 1823 s
   PASS  routing      6 of 6 items passed, 1825 s
   PASS  exceptions   3 of 3 items passed, 2320 s
   PASS  clocks       16 of 16 items passed, 2321 s
   PASS  constrained  19 of 19 items passed, 2321 s
   PASS  sdc          21 of 21 items passed, 2322 s
   ERROR goals        6 of 7 items passed, 0 s
           error bench_slot_cycles: this run measured no figure bench_slot_cycles

The frozen figures were ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 7, within
their bounds (0, 0, 0, 0 and 7). Worst hold at FF was 3.2 ps in both modes
and worst setup at SS 8.8 ps, as on the 2.1 top itself. The one goal that
failed is the slot-time goal of the locked limits, which the bench measures
and this run left out. A second run with the bench gave every goal::

   signoff run signoff/chest_trial.toml --only bench,placement,frozen,goals
   PASS  bench        16 of 16 items passed, 131 s
   PASS  placement    4 of 4 items passed, 148 s
   PASS  frozen       5 of 5 items passed, 347 s
   PASS  goals        7 of 7 items passed, 0 s

These two runs judged the trial in parts (SIGNOFF FAIL and SIGNOFF
PARTIAL).

Whole run
---------

The trial was made again on a new machine, from a build at 575cb6e whose
routed DEFs equal the release run's (``10_eco.def`` of the top fc58d4047f50,
of the lane 506645f150cf). ``make spare-trial THREADS=4`` chose the same net,
spares and leaves and gave the same timing lines as above, with no router or
antenna violation and all 631,630 instances unchanged.

A whole run, ``signoff run signoff/chest_trial.toml --out
build/signoff/chest_trial`` with the lane's passing run in
``build/signoff/chest_lane``, passed every item but ``record``, for which
``runs/signoff.csv`` had no row of this configuration (30 passed). Its
figures were recorded by ``signoff run signoff/chest_trial.toml --record
--only bench,size,placement,routing,exceptions,constrained,slack,power``
into a folder of its own, as the top's are, and committed at 8ad678e: they
are the top's but for 20 um more wire (774,422 against 774,402 um). A second
whole run then gave (excerpt in ``chest-trial-2.1-signoff.txt``)::

   PASS  frozen       5 of 5 items passed, 374 s
   PASS  slack        39 of 39 items passed, 508 s
   PASS  lvs          7 of 7 items passed, 601 s
   PASS  power        4 of 4 items passed, 1212 s
   PASS  gatesim      24 of 24 items passed, 1477 s
   PASS  ir           2 of 2 items passed, 1618 s
   PASS  drc          3 of 3 items passed, 1688 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chest_trial: 31 passed; not applicable: antenna, rebuilt, faults

The frozen figures were as before (0 cells added, removed, resized or moved,
7 nets routed again), with no change in the base layers, ports, pins, their
order or the outline. Hold was 3.2 ps at FF and 9.2 ps at SS in both modes,
and setup 8.8 ps at SS, as on the 2.1 top; block power 53.299 mW. The four
survivors of sign-off's draw were the four that the verification notes
list at the top (test enable, ``fit_tail``, ``state_q``, ``pair_span``).

Not run on the trial: the project's own checks (floorplan counts, insertion,
scan flush, power by unit and the rest). It is a record of a metal-only
change, signed off by sign-off as a whole run, and not a release.
