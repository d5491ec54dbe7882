Release 2.2
===========

Release 2.2 puts ``n_scid`` into the DMRS scrambling init. Descriptor bit 59
is ``n_scid``, bits 63:60 stay reserved, every DMRS symbol's ``c_init`` gains
``n_scid`` in bit 0, and ``ID[15:8]`` reads 0x02. It is made as a
metal-only change of the routed release 2.1 top through its spare cells:
no cell is added, removed, resized or moved, and only metal and via layers
M1 to M5 and V1 to V4 change. The main line stays release 2.1, whose
routed DEFs this build repeats (top fc58d4047f50, lane 506645f150cf), and
the 2.2 sources are patches in ``eco/`` applied to a copy.

The release run of ``make signoff SIGNOFF_FLAGS=--release`` from a fresh
clone (below) signed off the lane, the 2.1 top and the 2.2 top with
SIGNOFF PASS. Unless a line names another run, the other figures come from
one build folder on this machine: the 2.1 layouts made by ``make chest-gds`` at
575cb6e's sources (commit d7635fa adds only the patches), the stage run of
``make metal`` at e160e87, and the runs named with each figure.

The patch
---------

``eco/n_scid.gates`` states the netlist change once, as points reached
from registers and as spare gates with their inputs and outputs. The stage
``flow/11_metal.tcl`` read it on a copy of ``build/chest/10_eco.odb``
(``11_metal.record.txt``)::

   point scid_n         u_sequencer.desc_q\[59\]$_DFFE_PP_/QN            net _002454_
   point reserved       _090695_/A                                       net _002454_
   point x2_next        u_ingest.u_gold.engine_x2\[0\]$_DFFE_PP_/D       net _062560_
   point state1_n       load_slew1230/Y                                  net net1214
   point id_term        _089706_/A1                                      net _039578_
   point id_read        _089706_/A2                                      net net5628
   point rdata9_in      _089294_/B2                                      net _039674_
   point rdata9_data_n  _089293_/A                                       net _039673_
   tie   reserved       _090695_/A      to spare_5_5_high (spare_5_5_tiehi)
   tie   id_term        _089706_/A1     to spare_6_5_low (spare_6_5_tielo)

.. list-table:: Spares taken
   :header-rows: 1

   * - spare
     - master
     - tile
     - role
     - unit
     - inputs, output
   * - ``spare_5_5_inv1``
     - INVx2_ASAP7_75t_R
     - 5_5
     - ``x2_old_n``, old next state of ``engine_x2[0]`` inverted
     - ``u_ingest.u_gold``
     - A ``_062560_``, Y ``eco_x2_old_n``
   * - ``spare_5_5_oai1``
     - OAI22x1_ASAP7_75t_R
     - 5_5
     - ``x2_load``, old next state or ``engine_state[1] & n_scid``
     - ``u_ingest.u_gold``
     - A1 ``net1214``, A2 ``_002454_``, B1 ``eco_x2_old_n``, B2 tie-low, Y ``eco_x2_load``
   * - ``spare_6_5_nand0``
     - NAND2x1_ASAP7_75t_R
     - 6_5
     - ``id_select_n``, the ID read term
     - ``u_csr``
     - A ``_039578_``, B ``net5628``, Y ``eco_id_select_n``
   * - ``spare_6_5_nand1``
     - NAND2x1_ASAP7_75t_R
     - 6_5
     - ``rdata9_next``, read-data bit 9 with the ID term
     - ``u_csr``
     - A ``_039673_``, B ``eco_id_select_n``, Y ``eco_rdata9_next``

Each spare and each tie net lost dont_touch for its edit and got it back;
the stage fails if a used spare ends without it. The router left no
violation, the antenna check found none, and every one of the 631,630
instances kept its master, place, orientation and status.

Where the change lies
---------------------

The plan put the pilot generator by the west edge and sized the new net at
200 to 340 um across the DMRS columns, through the 13.44 um strip between
the stacked SRAMs, with spare buffers for its slew and a trial of that
crossing first. The routed 2.1 top places ``u_ingest.u_gold`` at x 154 to
177 um and y 154 to 180 um (10th to 90th percentile of its 192 cells in
``9_final.def``), beside the sequencer and ``desc_q[59]`` at (176.1, 182.5)
um. Only ``u_ingest.u_noise`` lies by the west edge. The net of
``~desc_q[59]`` is 19.2 um after the change, crosses no column and needs
no buffer, so the crossing trial had nothing to route and was not run
(design review DR34). M6 stays as made because the changed nets got
routing guides on M2 to M5 alone, and none of them has a wire or via on M6
or above before or after.

A first stage run also gave the detailed router M2 to M5 as its layers. It
then routed again every net with wire above M5 (7,700 nets, 190,507
violations after the first pass) and was stopped. The stage now gives the
detailed router the flow's M2 to M7 and leaves the layer choice to the
guides.

Nets and spares
---------------

``make metal-compare`` compares the routed DEF with the start, net by net
(``11_metal.compare.txt``)::

   components 631630 and 631630, 0 differ
   nets changed 15
   net                               pins         length um  layers before -> after
   _002454_                        3    3     1.93    19.22  M1 M2 M3 -> M1 M2 M3 M4 M5
   _039578_                        5    5     5.93    13.51  M1 M2 M3 M4 -> M1 M2 M3 M4 M5
   _039673_                        2    3     9.16     9.52  M1 M2 M3 -> M1 M2 M3 M4
   _039674_                        2    1     0.11     0.00  M1 M2 -> -
   _062560_                        2    2     0.61     7.96  M1 M2 M3 -> M1 M2 M3 M4
   eco_id_select_n                 0    2     0.00     0.92  - -> M1 M2
   eco_rdata9_next                 0    2     0.00     2.41  - -> M1 M2 M3
   eco_x2_load                     0    2     0.00    10.31  - -> M1 M2 M3 M4
   eco_x2_old_n                    0    2     0.00     1.03  - -> M1 M2 M3
   net1214                        26   27    29.96    35.28  M1 M2 M3 M4 -> M1 M2 M3 M4 M5
   net5628                         2    3     0.16     7.96  M1 M2 -> M1 M2 M3
   spare_5_5_high                 13   14     2.92    22.46  M1 M2 M3 -> M1 M2 M3 M4 M5
   spare_5_5_low                  25   21     7.76     6.52  M1 M2 M3 -> M1 M2 M3
   spare_6_5_high                 13    9     3.71     2.12  M1 M2 M3 -> M1 M2 M3
   spare_6_5_low                  25   26     6.37    13.27  M1 M2 M3 -> M1 M2 M3 M4 M5
   spares left per tile, of the used tiles
     5_5: aoi 2 buf 3 dff 2 inv 2 nand 2 nor 2 oai 1 tiehi 1 tielo 1 xnor 1 xor 1
     6_5: aoi 2 buf 3 dff 2 inv 3 nor 2 oai 2 tiehi 1 tielo 1 xnor 1 xor 1
   spares used 4, left 1176

The 15 nets are exactly those that gain or lose a pin in the patch: four
new nets, the seven nets of its points (``scid_n`` and ``reserved`` share
one) and the four tie nets of the two groups. That count is the bound on
``nets_rerouted`` in ``signoff/chest_metal.toml``. ``_039674_`` keeps only
its driver, the inverter that fed read-data bit 9 before.

``chest_2.2_change.png`` draws the region (x 160 to 206 um, y 162 to 186
um) with the changed nets by layer (M2 blue, M3 green, M4 orange, M5
violet) and the used spares in red.

Timing
------

Worst slack at each endpoint whose input cone the patch changes, on the
start's and then the change's extraction in the flow's timer::

   endpoint u_csr.csr_rdata\[8\]$_DFFE_PP_/D             setup SS    208.2 to    208.4 ps, hold FF     39.1 to     39.1 ps
   endpoint u_csr.csr_rdata\[9\]$_DFFE_PP_/D             setup SS    156.7 to    137.4 ps, hold FF     45.1 to     45.1 ps
   endpoint u_ingest.u_gold.engine_x2\[0\]$_DFFE_PP_/D   setup SS    198.9 to    146.3 ps, hold FF     71.3 to     24.8 ps
   endpoint u_sequencer.reserved_ok_q$_DFFE_PP_/D        setup SS    400.0 to    399.9 ps, hold FF     42.5 to     50.0 ps

The path from ``desc_q[59]`` through the OAI22 into ``engine_x2[0]`` is
timed as a normal one-cycle path. Its hold slack falls to 24.8 ps because
the path is short, and no repair was needed. ``11_metal.paths.rpt`` holds
each new gate's paths with slew and load at SS and FF.

Masks to make again
-------------------

``make metal-masks`` compares the merged GDS of 2.1 and 2.2 layer by layer
(``masks.txt``). Both top cells place the same 631,630 cells the same way,
and the layers that differ are::

   19/0    M1 drawing                 311341     311343            32     0.0127
   20/0    M2 drawing                 400223     400232            82     0.3693
   21/0    V1 drawing                3810306    3810308            32     0.0104
   25/0    V2 drawing                 473985     474000           117     0.0379
   30/0    M3 drawing                 304826     304842            61     1.1942
   35/0    V3 drawing                 204328     204343            31     0.0134
   40/0    M4 drawing                 151212     151225            18     0.6504
   45/0    V4 drawing                 134285     134295            10     0.0058
   50/0    M5 drawing                  48703      48708             5     0.7647
   55/0    V5 drawing                  39269      39269             0     0.0000
   masks to make again: 19/0 M1 drawing 20/0 M2 drawing 21/0 V1 drawing 25/0 V2 drawing 30/0 M3 drawing 35/0 V3 drawing 40/0 M4 drawing 45/0 V4 drawing 50/0 M5 drawing

The columns are polygons before, after, in the XOR and the XOR's area in
um2. V5 to V9 and M6 to M9 are unchanged. M1 changes where the router
reached the spares' and the moved pins' M1 shapes.

Function and equivalence
------------------------

``make eco-bench`` ran the twelve runs of the patched design file on the
patched RTL: all pass, 1,484 beats of ``n_scid = 1`` slots compared.
``make eco-bench-faults`` saw the patched bench fail on the 2.1 RTL and on
``eco/faults/scid_ignored.patch``, which accepts bit 59 but leaves bit 0 of
``c_init`` at 0::

   release_2.1 small: caught: BENCH FAIL no progress for 60000 cycles: ... the oldest, slot 23 (n_scid 1), has 0 of 54 DMRS elements and 0 of 42 beats taken
   scid_ignored small: caught: BENCH FAIL slot 23 (n_scid 1) beat 0 of 42 (symbol 0, RB 120, allocated port 0): expected last 0 data 0c11dd1c..., seen last 0 data f19efe67...
   release_2.1 overlap: caught: BENCH FAIL slot 3 (n_scid 1) beat 0 of 336 (symbol 0, RB 150, allocated port 0): expected ... d6b2d876..., seen ... fdedf9e0...
   scid_ignored overlap: caught: BENCH FAIL slot 3 (n_scid 1) beat 0 of 336 (symbol 0, RB 150, allocated port 0): expected ... d6b2d876..., seen ... fdedf9e0...

``make metal-equiv`` proved the routed 2.2 netlist equal to the patched
RTL (exit 0, 38 s). The same check of the routed 2.2 netlist against the
2.1 RTL failed, as it must (``NOT-EQUIVALENT``, exit 1, 349 s, suspect
``remap6471`` on ``net298`` of the CSR's read data).

Sign-off
--------

``signoff/chest_metal.toml`` includes the top's locked limits and the bump
file unchanged, names the patched copy as its design and the patched RTL's
synthesis with the 2.1 settings (``make eco-synth``) as ``files.synth``,
and keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` and the layers M6 to M9 with V5 to V9 frozen against
``build/chest/10_eco.def``. Its goals are 0 cells added, removed, resized
and moved, at most 15 nets routed again and the top's block power of at
most 60 mW.

The runs on the development build, in order:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - ``--record --only bench,size,placement,routing,exceptions,constrained,slack,power``
     - 97b6f7f (recorded there)
     - 8 passed. ``power_mw`` was recorded as 44.855 mW, without the
       lanes, because the lane had no passing run in
       ``build/signoff/chest_lane`` yet (the trap of 2.1's first release
       run).
   * - first whole run
     - 97b6f7f
     - SIGNOFF FAIL on ``levels`` alone, 30 passed: the lane had no run of
       its own in this build folder. ``make signoff-chest_lane`` then gave
       SIGNOFF PASS chest_lane, 27 passed.
   * - second whole run
     - 3ff0e11
     - SIGNOFF FAIL on ``record`` alone, 30 passed (``power_mw: 53.299,
       recorded as 44.855``). Frozen passed 15 of 15 items, with
       ``cells_added``, ``cells_removed``, ``cells_resized`` and
       ``cells_moved`` 0 and ``nets_rerouted`` 15; setup +8.8 ps and hold
       +3.2 ps, IR drop 1.30%, block power 53.299 mW.
   * - ``--record --only power``, with the lane's run in place
     - b822db9 (recorded there)
     - ``power_mw`` 53.2991, the 2.1 top's figure.
   * - third whole run
     - b822db9
     - killed by the kernel for memory at 497 s, while the release run's
       power simulations ran beside it; every check that it had reached
       had passed, frozen included. Not counted.

The release run
~~~~~~~~~~~~~~~

A fresh clone of 3ff0e11 with an empty build folder ran ``make -j3 signoff
SIGNOFF_FLAGS=--release THREADS=4``. While its 2.1 top was being signed
off, the second whole run above showed the recorded block power to be
wrong, so the clone was fast-forwarded to b822db9 before its
``signoff-chest_metal`` step. That commit changes only
``signoff/chest_metal.toml`` (the block power goal) and ``runs/signoff.csv``
(the power record), neither of which any build step reads. The run built
both levels and the change from their sources: its routed DEFs equal the
development build's, top fc58d4047f50, lane 506645f150cf and 2.2 top
30642893766b (first 12 digits of SHA-256). Sign-off gave (excerpt of the
2.2 top in ``chest-2.2-signoff.txt``)::

   SIGNOFF PASS chest_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS chest: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS chest_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults
   PASS  frozen       15 of 15 items passed, 434 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

The 2.2 top's frozen figures were 0 cells added, removed, resized and
moved and 15 nets routed again, with setup +8.8 ps, hold +3.2 ps, IR drop
1.30% and block power 53.299 mW. Every project step of that
run passed but the standard-cell bar on the 2.1 top (``check-power``) and
on the 2.2 top (``metal-check-power`` inside ``metal-checks``), both at
31.80 mW against 29.2: ``make signoff: failed: check-power metal-checks``.
Its ``metal-checks`` lines equal the development build's below, and
``metal-equiv`` proved the 2.2 netlist equal to the patched RTL (exit 0).
The whole ``make signoff`` took 9,415 s.

Project checks
--------------

``make metal-checks`` ran every project check on the 2.2 top with the 2.1
lane, on the patched RTL, bench and cases. All passed but the
specification's standard-cell bar, which 2.1 misses by the same figure and
which the pending list holds::

   pass  spare groups 11_metal: 1180 spare cells, 4 used by the change, 59 of 72 tiles have rows over 25% ..., 0 faults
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
   make metal-checks: failed: metal-check-power

The scan flush ran through every chain of the 2.2 netlist against the 2.1
chain report. The floorplan check exempts the four used spares from the
tie rule and fails a spare of the list that is missing, of another master
or still tied; on a copy of the 2.2 DEF with one unused spare's input
moved off its tie net it failed (``spare_5_5_nor0 has B on eco_x2_old_n,
not on a tie cell of its group``), and without the list the 2.2 DEF fails
on the four used spares. The power report by unit books the used spares
to their units::

   workload used     spare_5_5_inv1           INVx2_ASAP7_75t_R      x2_old_n       ingest            0.0001    0.0013
   workload used     spare_5_5_oai1           OAI22x1_ASAP7_75t_R    x2_load        ingest            0.0001    0.0029
   workload used     spare_6_5_nand0          NAND2x1_ASAP7_75t_R    id_select_n    csr               0.0001    0.0001
   workload used     spare_6_5_nand1          NAND2x1_ASAP7_75t_R    rdata9_next    csr               0.0001    0.0001
   workload spares   top             1176    118     0.0001      0.0134   0.0000    0.0135

(total power in uW). Full-load standard-cell power is 31.7986 mW, as in
2.1 to the figure shown.

Hand-off
--------

``make metal-handoff`` wrote 33 files and MANIFEST to
``build/handoff-2.2``: the 2.2 top's GDS, netlists, abstract, Liberty at
SS, TT and FF, parasitics and constraints read back equal, the 2.1 lane's
views, the power reports of the 2.2 top, ``masks.txt`` and
``spares_used.txt``. In ``chest.spares.csv`` the four used spares carry
their role and unit and no tie cell, for example::

   spare_5_5_oai1,OAI22x1_ASAP7_75t_R,170.856,169.290,MX,5_5,-,x2_load,u_ingest.u_gold
   spare_6_5_nand0,NAND2x1_ASAP7_75t_R,198.072,173.340,R0,6_5,-,id_select_n,u_csr

``make handoff-read RELEASE=2.2`` read the 2.2 top's abstract and SS view
without a warning and found the figures of 2.1: outline 367.2 x 185.76 um,
449 signal and two supply pins, 902 timing arcs, the latest ``clk`` output
``slot_ready`` at 592.78 ps and the worst input hold requirement 258.83 ps
at ``slot_desc[7]``.

Not run or open
---------------

* The crossing trial, since the net crosses no SRAM column (above).
* The standard-cell power target of the specification (29.2 mW) stays
  open, as in 2.1.
* No spare flop was used, so the scan chains and the chain report are
  2.1's.
* On the 2.1 RTL, the ``small`` fault run fails through the bench's
  no-progress watchdog, and the bench never reads ``SLOT_ERROR.DESC``
  after a legal descriptor.
