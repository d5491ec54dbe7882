Runs
====

Every figure is at SS (0.63 V, 100 C) with 5% derates and the clock
uncertainty in, unless it says FF. Hold is the worst of SS and FF. Cells are
standard cells without taps and fill. A dash is a figure that the stage does
not have.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router DRC
     - cells
   * - first placement, six lanes
     - eba5007
     - ``chest_lane``
     - placement
     - +36.1
     - 0
     - \-
     - \-
     - \-
     - 4,907
   * - first placement, six lanes
     - eba5007
     - ``chest``
     - placement
     - -11.9
     - -30.3
     - \-
     - \-
     - \-
     - 74,526
   * - first route, three lanes
     - 3c1f7a6
     - ``chest_lane``
     - routed and extracted
     - +12.3
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 5,335
   * - first route, three lanes
     - 3c1f7a6
     - ``chest``
     - placement
     - -24.9
     - -410
     - \-
     - \-
     - \-
     - 71,853
   * - first route, three lanes
     - 3c1f7a6
     - ``chest``
     - routed and extracted
     - +1.7
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 86,319
   * - routed ECO
     - d8f03ed
     - ``chest``
     - ECO on the routed database
     - +3.6
     - 0
     - +9.4 (FF)
     - 0
     - 0
     - 87,753
   * - taps in the SRAM channels, sign-off
     - ede5731
     - ``chest``
     - ECO on the routed database
     - +2.6 (sign-off +7.9)
     - 0
     - +9.3 (sign-off +8.7)
     - 0
     - 0
     - 87,701
   * - supply straps on the bump grid, scan-enable repair, sign-off pass
     - 10fbae6
     - ``chest``
     - ECO on the routed database
     - +1.3 (sign-off +7.1)
     - 0
     - +9.2 (sign-off +8.5)
     - 4 tracks
     - 0
     - 87,781
   * - output skid register, release run of ``make signoff``
     - d37ba0e
     - ``chest``
     - ECO on the routed database
     - +4.3 (sign-off +9.9)
     - 0
     - +8.8 (sign-off +8.4)
     - 1 track
     - 0
     - 88,129
   * - release 1.0, ``make signoff`` from a fresh clone
     - 05b3bda
     - ``chest_lane``
     - ECO on the routed database
     - sign-off +18.4
     - 0
     - sign-off +8.9
     - 4 tracks on the first pass
     - 0
     - 5,322
   * - release 1.0, ``make signoff`` from a fresh clone
     - 05b3bda
     - ``chest``
     - ECO on the routed database
     - +1.3 (sign-off +9.9)
     - 0
     - +2.1 (sign-off +0.3)
     - 1 track (15,206 on the first pass)
     - 0
     - 75,609

   * - release 1.1 ECO, development build
     - 37c417a
     - ``chest``
     - functional ECO on the routed 1.0 top
     - +1.3 (sign-off +9.9)
     - 0
     - +3.1 (sign-off +0.8)
     - \-
     - 0
     - 75,755

   * - release 1.1, first release run, failed at the ECO's sign-off (``--release --record`` refused)
     - 869c4be
     - ``chest``
     - functional ECO on the routed 1.0 top
     - +1.3
     - 0
     - +3.1
     - \-
     - 0
     - 75,755
   * - release 1.1, ECO figures recorded by a run of their own (SIGNOFF PASS)
     - f47495b
     - ``chest``
     - functional ECO on the routed 1.0 top
     - sign-off +9.9
     - 0
     - sign-off +0.8
     - \-
     - 0
     - 75,755
   * - release 1.1, ``make signoff`` from a fresh clone
     - c2757d1
     - ``chest``
     - functional ECO on the routed 1.0 top
     - sign-off +9.9
     - 0
     - +3.1 (sign-off +0.8)
     - \-
     - 0
     - 75,755
   * - release 1.1 rebuilt by ``make release-build-1.1``
     - c2757d1
     - both
     - GDS and sign-off of the lane, the 1.0 top and the 1.1 top
     - sign-off +9.9
     - 0
     - +3.1 (sign-off +0.8)
     - \-
     - 0
     - 75,755
   * - release 2.0 RTL, SRAM gates hung on the root tree
     - 6ed3058
     - ``chest``
     - routed ECO
     - -6.7
     - -6.7
     - +2.1
     - \-
     - 0
     - \-
   * - release 2.0, SRAM buffers off the trunk, early reset synchronizer
     - a8e42ff
     - ``chest``
     - routed ECO
     - 0.0
     - 0
     - +2.1
     - \-
     - 0
     - \-
   * - release 2.0, synthesis by activity (weight 1), sign-off
     - 60149e4
     - ``chest``
     - GDS and sign-off
     - sign-off -40.2
     - \-
     - sign-off -0.6
     - \-
     - 0
     - 78,437
   * - release 2.0, ``make signoff`` of the main line
     - ccf15f3
     - ``chest``
     - GDS and sign-off
     - sign-off +13.1
     - 0
     - sign-off -4.6 (SRAM inputs at FF)
     - \-
     - 0
     - 76,876
   * - release 2.0, synthesis by activity (weight 1), untimed lane box at the top's synthesis
     - 60149e4 (build of its own)
     - ``chest``
     - routed ECO
     - 0.0
     - 0
     - +2.2
     - \-
     - 0
     - \-
   * - release 2.0, synthesis by activity at high effort
     - 8d5ac50 (build of its own)
     - ``chest``
     - routed ECO
     - -5.4 (flat -11.5)
     - -18.0
     - +1.1 flat
     - \-
     - 0
     - \-
   * - release 2.0, SRAM gate at its pin, SRAM hold uncertainty, ECO hold margin 3 ps
     - 5e95148
     - ``chest``
     - routed ECO, sign-off slack and electrical
     - sign-off +16.1
     - 0
     - sign-off -0.48 (3 scan-chain ends at FF)
     - \-
     - 0
     - \-
   * - release 2.0, shift paths held to 8 ps in the routed ECO, ``make signoff --record``
     - 609dd81
     - ``chest``
     - sign-off
     - sign-off +16.1 (flat 0)
     - 0
     - sign-off +4.3 (flat +7.1)
     - \-
     - 0
     - 79,014 placed
   * - release 2.0, leaf gates held at ICGx1 (scratch)
     - 609dd81
     - ``chest``
     - clock tree
     - -75.1
     - \-
     - not read
     - \-
     - \-
     - \-
   * - release 2.0, no BUFx12f below the root (scratch)
     - 609dd81
     - ``chest``
     - clock tree
     - -68.3
     - \-
     - not read
     - \-
     - \-
     - \-
   * - release 2.0, synthesis by activity at weight 3, port words without gates (scratch)
     - 609dd81
     - ``chest``
     - routed, stopped in the ECO
     - -50.4
     - \-
     - -3.8
     - \-
     - \-
     - \-
   * - release 2.0, release run of ``make signoff --release`` from a fresh clone
     - 6e9f341
     - both
     - sign-off
     - sign-off +16.1 (top), +24.2 (lane)
     - 0
     - sign-off +4.3 (top), +6.7 (lane)
     - \-
     - 0
     - 79,014 placed, lane 5,378
   * - release 2.1, spares, routed stages on sign-off's extraction, 8 ps at the SRAM pins gone
     - 2ba5bff
     - both
     - routed ECO
     - +8.7 (top)
     - \-
     - +3.1 (top); 3,574 hold buffers
     - \-
     - 0
     - \-
   * - release 2.1, and SRAM gates at ICGx4, delay cells in every hold repair
     - fdf29c8
     - ``chest``
     - routed ECO
     - -60.2
     - \-
     - +3.1; 888 hold buffers
     - \-
     - 0
     - \-
   * - release 2.1, and buffers alone in the ECO
     - af0c306
     - both
     - sign-off, stopped in DRC
     - sign-off +7.8 (top)
     - \-
     - sign-off +3.0 (top); 889 hold buffers; sign-off equiv failed on spare flops
     - \-
     - 0
     - \-
   * - release 2.1, and spare flops at the chains' tails
     - 67273f6
     - ``chest``
     - routed ECO
     - -3.4
     - \-
     - +2.9; 930 hold buffers
     - \-
     - 0
     - \-
   * - release 2.1, and the ECO's setup repair to 10 ps in three rounds
     - 9b0291a
     - both
     - sign-off (recorded checks)
     - sign-off +8.8 (top), +20.5 (lane)
     - 0
     - sign-off +3.2 (top), +7.0 (lane); 932 hold buffers
     - \-
     - 0
     - \-
   * - release 2.1, release run of ``make signoff --release`` from a fresh clone
     - a263b81
     - both
     - sign-off
     - sign-off +8.8 (top), +20.5 (lane)
     - 0
     - sign-off +3.2 (top), +7.0 (lane); top SIGNOFF FAIL on ``record`` (block power recorded without the lanes), lane SIGNOFF PASS
     - \-
     - 0
     - 77,666 placed, lane 5,236
   * - release 2.1, second release run of ``make signoff --release`` from a fresh clone, after the top's block power was recorded again
     - 22ca47e
     - both
     - sign-off
     - sign-off +8.8 (top), +20.5 (lane)
     - 0
     - sign-off +3.2 (top), +7.0 (lane); SIGNOFF PASS at both levels; every project check but the standard-cell bar (31.80 mW) passed
     - \-
     - 0
     - 77,666 placed, lane 5,236
   * - rebuild of the 2.1 layouts on a new machine from an empty build folder (``make chest-final``, then ``make chest-gds``), with ``make mean-arrival``: clk 305.0 ps, reg_clk 113.2 ps at SS; routed DEFs fc58d4047f50 and 506645f150cf, equal to the release run's; the first make laid out a top synthesized with the lane as a black box, which the second redid
     - 575cb6e
     - both
     - routed ECO
     - lane sign-off +20.5; the top was signed off only as the trial below
     - 0
     - lane sign-off +7.0; lane SIGNOFF PASS (27 passed, lock included)
     - \-
     - 0
     - 77,666 placed, lane 5,236
   * - one ``make chest-gds`` on a fresh clone after the top's synthesis was made to wait for the lane's view
     - 57fe5b7
     - both
     - routed ECO, GDS
     - \-
     - \-
     - \-
     - \-
     - \-
     - routed DEFs fc58d4047f50 and 506645f150cf, equal to the release run's, with one synthesis of the top, in 563 s
   * - metal-only trial on the 2.1 top, first whole sign-off run, before its figures were recorded
     - 575cb6e
     - ``chest``
     - sign-off
     - sign-off +8.8
     - 0
     - sign-off +3.2; SIGNOFF FAIL on ``record`` alone (no row of ``chest_trial`` in ``signoff.csv``), 30 passed
     - \-
     - 0
     - 77,666 placed
   * - metal-only trial on the 2.1 top, whole sign-off run (``signoff run signoff/chest_trial.toml``) after its figures were recorded, on a rebuild whose routed DEFs equal the release run's
     - 8ad678e
     - ``chest``
     - sign-off
     - sign-off +8.8
     - 0
     - sign-off +3.2; SIGNOFF PASS (31 passed), frozen 0 cells changed, 7 nets routed again
     - \-
     - 0
     - 77,666 placed
   * - rebuild of the 2.1 layouts on a new machine (``make chest-gds``), the start of release 2.2; routed DEFs fc58d4047f50 and 506645f150cf, equal to the release run's
     - d7635fa
     - ``chest``
     - routed ECO
     - \-
     - \-
     - \-
     - \-
     - 0
     - 77,666 placed
   * - release 2.2 stage, first run, with the detailed router held to M2 to M5: it routed again every net with wire above M5 (7,700) and was stopped
     - e160e87 with that setting
     - ``chest``
     - detailed routing, stopped
     - \-
     - \-
     - \-
     - \-
     - 190,507 after the first pass
     - 77,666 placed
   * - release 2.2 stage (``make metal``): 4 spares, 15 nets routed again on M1 to M5, ``make metal-compare`` PASS
     - e160e87
     - ``chest``
     - metal-only change
     - changed paths +137.4 and more
     - 0
     - changed paths +24.8 at FF
     - \-
     - 0
     - 77,666 placed, none changed
   * - release 2.2, figures recorded (``--record --only bench,size,placement,routing,exceptions,constrained,slack,power``), without the lane's run in ``build/signoff/chest_lane``
     - 97b6f7f
     - ``chest``
     - sign-off, partial
     - sign-off +8.8
     - 0
     - sign-off +3.2; 8 passed; block power recorded as 44.855 mW, without the lanes
     - \-
     - 0
     - 77,666 placed
   * - release 2.2, first whole sign-off run (``signoff run signoff/chest_metal.toml``)
     - 97b6f7f
     - ``chest``
     - sign-off
     - sign-off +8.8
     - 0
     - sign-off +3.2; SIGNOFF FAIL on ``levels`` alone (the lane had no passing run of its own in this build folder yet), 30 passed
     - \-
     - 0
     - 77,666 placed
   * - release 2.2, second whole sign-off run, after the lane's run (SIGNOFF PASS chest_lane, 27 passed)
     - 3ff0e11
     - ``chest``
     - sign-off
     - sign-off +8.8
     - 0
     - sign-off +3.2; SIGNOFF FAIL on ``record`` alone (block power 53.299 against the recorded 44.855 mW), 30 passed; frozen 0 cells changed, 15 nets routed again, IR 1.30%
     - \-
     - 0
     - 77,666 placed
   * - release 2.2, third whole sign-off run on the development build, killed by the kernel for memory while the release run's power simulations ran beside it (not counted)
     - b822db9
     - ``chest``
     - sign-off, killed at 497 s
     - \-
     - \-
     - every check reached had passed, frozen included
     - \-
     - 0
     - 77,666 placed
   * - release 2.2, release run of ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 3ff0e11, moved to b822db9 (record and goal only) before its ``chest_metal`` step; routed DEFs fc58d4047f50, 506645f150cf and 30642893766b, equal to the development build's
     - b822db9
     - ``chest``
     - sign-off
     - sign-off +8.8
     - 0
     - sign-off +3.2; SIGNOFF PASS chest_lane (26), chest (29) and chest_metal (30 passed), frozen 0 cells changed, 15 nets routed again; failed steps check-power and metal-checks (the standard-cell bar alone)
     - \-
     - 0
     - 77,666 placed
   * - release 3.0, routed 2.1 top timed at 625.0 ps with sign-off's extraction (endpoint table)
     - be25bb5
     - ``chest``
     - sign-off timing
     - -44.1
     - -13,860
     - +3.2
     - \-
     - \-
     - 77,666
   * - release 3.0, first layout: the 2.2 RTL synthesized at 625.0 ps
     - 43fc26b
     - ``chest``
     - routed ECO
     - -3.7
     - -11
     - +2.7
     - \-
     - \-
     - \-
   * - release 3.0, all RTL changes, port registers on ready, setup repair to the ends within reach
     - b72dc89
     - ``chest_lane``
     - sign-off
     - sign-off +21.8
     - 0
     - sign-off +3.7; gatesim fails from random starts (pending)
     - \-
     - 0
     - 5,500
   * - release 3.0, same build
     - b72dc89
     - ``chest``
     - sign-off
     - sign-off +10.9 (placed -8.4)
     - 0
     - sign-off +3.0; gatesim and levels fail (pending)
     - \-
     - 0
     - 76,518

   * - release 3.0, release run of ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 5b29fbf; routed DEFs e023f5672985 and 8f3514531430, equal to the development build's
     - 5b29fbf
     - ``chest``
     - sign-off
     - sign-off +10.9
     - 0
     - sign-off +3.0; SIGNOFF FAIL chest_lane (25 passed) and chest (27 passed) on gatesim (and levels at the top); failed steps also check-power (standard-cell bar)
     - \-
     - 0
     - 76,518
   * - release 3.0, routed 2.1 lane timed at 625.0 ps with sign-off's extraction (endpoint table)
     - be25bb5
     - ``chest_lane``
     - sign-off timing
     - -32.4
     - -1,555
     - +7.0
     - \-
     - \-
     - \-
   * - release 3.0, second layout: dispatch, output, per-edge synchronizers, solve
     - fd35967
     - ``chest``
     - routed ECO
     - -32.2 (placed -77.8)
     - -8,384
     - +3.1
     - \-
     - \-
     - \-
   * - release 3.0, third layout: port gate and bypass multiplexer beside each pin
     - fa63a77
     - ``chest``
     - routed ECO
     - +0.7 (placed -46.2); sign-off -0.7 at dmrs_valid to a clock gate enable
     - 0
     - +3.1
     - \-
     - \-
     - \-
   * - release 3.0, synthesis margin trial (late derate 1.10, port budgets on a virtual clock, synthesis only; not kept)
     - fa63a77 and an uncommitted patch
     - ``chest``
     - routed ECO
     - -49.2 (placed -92.4)
     - -37,546
     - +3.1
     - \-
     - \-
     - \-
   * - release 3.0, fourth layout: the ingest
     - a873826
     - ``chest``
     - routed ECO
     - -60.6 (placed -76.3); ECO repair stopped at a -63.9 ps clock gate enable
     - -5,962
     - +2.7
     - \-
     - \-
     - \-
   * - release 2.2 rebuilt from 38a5e48 by ``make release-build-2.2`` (runs/release-2.2-rebuild.rst): DEFs and failed steps as recorded
     - 38a5e48
     - both
     - sign-off
     - sign-off +8.8
     - 0
     - sign-off +3.2; SIGNOFF PASS chest_lane (26), chest (29), chest_metal (30); 8,862 s
     - \-
     - 0
     - 77,666
   * - release 3.0 repairs, first layout: staging clear, assertions and the lane's ECO margin (runs/repairs-3.0.rst)
     - 28e58d3
     - ``chest_lane``
     - sign-off
     - sign-off +21.7
     - 0
     - sign-off +9.3 (layout gate +10.31); SIGNOFF FAIL only on the pending row of the gate-level item, which passed
     - \-
     - 0
     - 5,509
   * - release 3.0 repairs, first layout
     - 28e58d3
     - ``chest``
     - sign-off
     - sign-off +7.9 (placed -42.7)
     - 0
     - sign-off +3.1; SIGNOFF FAIL on port_skew (34.7 ps) and record; insertion to the lane pins 240.3 ps
     - \-
     - 0
     - 75,829
   * - release 3.0 repairs, second layout: routed ECO pulls lane gates and port registers in (a8f2839)
     - a8f2839
     - ``chest``
     - sign-off
     - sign-off +9.6
     - 0
     - sign-off +3.1; SIGNOFF PASS chest_lane (26) and chest (29) with ``--record``
     - \-
     - 0
     - 75,828
   * - release 3.0 repairs, trial: lane's ECO at 11 ps and the top laid out against it, in a scratch clone (d92bcf2, not taken, 9fb6263)
     - d92bcf2
     - ``chest_lane``
     - sign-off
     - sign-off +19.7
     - 0
     - sign-off +10.6 in both modes; SIGNOFF PASS
     - \-
     - 0
     - 5,521
   * - release 3.0 repairs, trial (same)
     - d92bcf2
     - ``chest``
     - sign-off
     - sign-off +14.5
     - 0
     - sign-off +2.2; SIGNOFF PASS; 1,509 hold buffers against 1,500, so not taken
     - \-
     - 0
     - 76,548
   * - release 3.0 repairs, release run of ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 1d37670; routed DEFs 80a42323b490 and dd69632abf58, equal to the development build's
     - 1d37670
     - both
     - sign-off
     - sign-off +9.6 (lane +21.7)
     - 0
     - sign-off +3.1 (lane +9.3); SIGNOFF PASS chest_lane (26) and chest (29); failed steps check-power (standard-cell bar); 4,489 s
     - \-
     - 0
     - 75,828

Records
-------

* ``first-placement.rst``: cell counts at the first synthesis and placement,
  the choice of three lanes.
* ``lane-signoff.rst``: the lane from placement to a passing sign-off.
* ``top-route.rst``: the top from floorplan to the routed ECO.
* ``top-signoff.rst``: the first whole sign-off run of the top.
* ``top-signoff-pass.rst``: the supply grid on the bump grid, the scan-enable
  repair, the top's passing sign-off, the output skid register and the
  release run of ``make signoff``.
* ``repeatability.rst``: three builds of one commit compared stage by
  stage, and sign-off's power and drop on identical inputs.
* ``hold-buffers.rst``: the causes of the top's hold buffers and the runs
  that removed them.
* ``release-1.0.rst``: the release run of ``make signoff`` and
  ``make handoff`` at 05b3bda, every target's figure, and what was not
  checked. Power reports: ``power-reports.txt``.
* ``release-1.1.rst``: the release run of ``make signoff`` and both
  hand-offs at c2757d1, what the release bars found, and the table before
  and after against release 1.0. Power reports: ``power-reports-1.1.txt``.
* ``eco-1.1.rst``: the release 1.1 ECO, its changed registers, the bounds
  that it derives from the patch, the layers it changed, the three attempts
  at its timing and its hold before and after.
* ``release-1.1-rebuild.rst``: release 1.1 rebuilt from its commit, with its
  routed DEFs against the recorded checksums.
* ``power-analysis-1.1.rst``: release 1.1's workload power by unit, clock
  subtree, SRAM and register group, and the ranking of the levers.
* ``power-2.0-attempts.rst``: the release 2.0 implementation runs, the
  SRAM gates' clock tree, and the attempts at the standard-cell target.
* ``power-analysis-2.0.rst``: the same report on the 2.0 layouts, which
  places the power recovered by unit, clock subtree, SRAM and register
  group.
* ``release-2.0.rst``: the release run of ``make signoff`` and ``make
  handoff`` at 6e9f341, and the table before and after against release 1.1.
* ``release-2.2.rst``: the release 2.2 change on the routed 2.1 top, the
  spares it took, its nets, timing and masks, the patched bench and its
  faults, equivalence, sign-off and the project's checks on the 2.2 top,
  and the hand-off. Picture of the change: ``chest_2.2_change.png``;
  sign-off excerpt: ``chest-2.2-signoff.txt``.
* ``release-2.1.rst``: the release run at 22ca47e and the first one at
  a263b81, whose top failed the record item alone, the synthesis checksums
  and proofs, the spare cells, power with the spares' lines, the hand-off,
  and the table before and after against release 2.0. Sign-off excerpt:
  ``chest-2.1-signoff.txt``. Power reports: ``power-reports-2.1.txt``.
* ``release-2.0-rebuild.rst``: release 2.0 rebuilt from its commit, with its
  routed DEFs and failed steps against the record.
* ``hold-2.1.rst``: 2.0's hold buffers by class, the extraction behind the
  8 ps at the SRAM pins, and the 2.1 changes with their counts.
* ``spare-trial-2.1.rst``: the metal-only trial on the 2.1 top and its
  sign-off with the base layers frozen, in parts and as a whole run
  (excerpt ``chest-trial-2.1-signoff.txt``).
* ``repairs-3.0.rst``: the five repairs of release 3.0, the two layouts and
  the routed ECO's pull on the lane gates and port registers, the release
  run at 1d37670, and the trial of the lane's ECO at 11 ps that was not
  taken (excerpt ``chest-3.0-repairs-signoff.txt``).

Pictures: ``chest_layout.png`` (top after the ECO, supply grid hidden),
``chest_floorplan.png`` (top placed), ``chest_lane_layout.png`` (lane
routed). Sign-off excerpts: ``chest_lane-signoff.txt``,
``chest-signoff.txt``, ``chest_eco-signoff.txt``, ``chest-2.0-signoff.txt``.
Release 1.1 top: ``chest_eco_layout.png``. Release 2.0 top, routed ECO of
the release run (identical to 609dd81's): ``chest_2.0_layout.png``.
Release 2.1 top, routed ECO: ``chest_2.1_layout.png``, and its floorplan
with every spare cell marked, ``chest_2.1_spares.png`` (the lane's,
``chest_lane_2.1_spares.png``). Release 3.0 top, routed ECO of the release
run: ``chest_3.0_layout.png``.
