Release 1.1 ECO
===============

Release 1.1 adds the framing check (``SLOT_ERROR.LAST``) as a functional
ECO on the routed release 1.0 top, ``build/chest/10_eco.odb``, by the stage
``flow/eco.tcl``. The figures below come from the development build of
commit 37c417a (``make eco``, then ``signoff run signoff/chest_eco.toml``);
the release run in ``release-1.1.rst`` rebuilt the same database from a
fresh clone.

The patch
---------

``make eco-cones`` compared the bit-level netlists of both RTL trees
(``build/eco/cones/report.txt``)::

   registers compared: 19526 in 1.0, 19529 patched
   changed or new: 5
     cross_read_data[1] u_csr.cross_read_data[1] u_csr_target.cross_read_data[1] (changed)
     csr_rdata[8] u_csr.csr_rdata[8] (changed)
     last_error u_csr_target.last_error u_ingest.last_error (new)
     u_csr_target.last_flag (new)
     u_ingest.port_last (new)
   removed: 0
   cone cells to copy: 118
   cone leaves: 64

The cones are larger than the compare itself, because the two changed
registers take their next state from the whole read multiplexer of their
bit: ``csr_rdata[8]`` from every ``reg_clk`` register's bit 8 and
``cross_read_data[1]`` from every ``clk`` register's bit 1 and the basis
table's read data. Synthesis of the patched copy with the 1.0 settings gave
68,546 cells against 68,975 for 1.0, with different counts in most cell
types, so no cell-by-cell comparison of the two netlists could find the
change.

Bounds
------

The stage's sign-off configuration bounds the frozen figures from the patch
alone, as ``scripts/eco_cones.py`` derives them::

   bound cells_added 230 = 118 cone cells + 3 flops + 1 port buffers + 64 tap buffers + 4 x 11 hold buffers
   bound cells_removed 123 = 115 old cone cells + 4 x 2 layout buffers
   bound nets_rerouted 1173 = 529 cone pins + 5 x 3 flop pins + 2 x 109 buffer pins + 395 old cone pins + 2 x 8 layout buffer pins

The eleven ends are the three new flops' data and scan inputs and their
chain successors and the two changed data inputs. The hold allowance is the
loosest term: 21 of the 22 hold buffers went to release 1.0 ends (below).

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - sign-off
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_added``
     - 230
     - 154 (118 cone cells, 3 flops, 1 port buffer, 10 tap buffers, 22 hold buffers)
   * - ``cells_removed``
     - 123
     - 8 (gates of the two old read-data cones)
   * - ``cells_resized``
     - \-
     - 0
   * - ``nets_rerouted``
     - 1173
     - 292

Layers
------

``scripts/eco_layers.py build/chest/10_eco.def build/eco/chest/11_eco.def``::

   cells: 154 added, 8 removed, 0 moved or resized (fill left out)
   nets whose wiring changed: 292
     M1: 278 nets
     M2: 291 nets
     M3: 284 nets
     M4: 201 nets
     M5: 96 nets
     M6: 36 nets
     M7: 13 nets
   supply grid: unchanged

Every layer from the cells to M7 changed. A metal-only change was not
possible: release 1.0 has no spare cells, and the change needs three flops
and 118 gates. M8 and M9 carry only the supply grid, which is unchanged, as
are the ports, pin order, outline, placement of every 1.0 cell and the clock
tree apart from the three new sinks (sign-off ``frozen``, 6 of 6).

Timing, three attempts
----------------------

The first ECO connected each new load to the 1.0 net of its leaf. Setup
then missed by 42.2 ps at SS on ``est_valid`` and ``dmrs_ready``: the reset
synchronizer's output, which drives one gate in 1.0, gained the far loads of
``last_error``, ``last_flag`` and ``csr_rdata[8]``, and its clock-to-output
rose from 69.7 to 106.8 ps::

   317.29 ^ u_reset_sync.second_q$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)
   424.14 ^ u_reset_sync.second_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)
   644.76 v est_valid (out)
   -42.15   slack (VIOLATED)

Taking the nearest copy of the same polarity in each leaf's buffer tree made
it worse (-53.7 ps), because that output has no buffer tree in 1.0. With a
buffer beside each 1.0 driver whose new loads lie more than 15 um away (ten
such buffers), the ECO's report equalled 1.0's (+1.29 ps at SS) and
sign-off's setup slack stayed at +9.9 ps.

Hold
----

Before the ECO's hold repair, 21 ends missed the 3 ps margin, the worst the
new port path (``u_ingest.port_last/D``, -21.8 ps at FF, no input delay
outside). The repair added 22 buffers: one on that path and 21 on release
1.0 ends, 16 of them scan inputs, that 1.0's routed ECO had left between its
2 ps margin and the 3 ps taken here, among them
``u_solve.pivot[2].stage.elim_q[0][0]/SI``, 1.0's worst sign-off hold end.
No 1.0 cell moved or changed; the stage checks that before routing.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - hold buffers in the top
     - 878
     - 900
   * - sign-off setup slack (SS)
     - +9.867 ps
     - +9.867 ps
   * - sign-off hold slack (FF, both modes)
     - +0.334 ps
     - +0.818 ps
   * - flat hold across both levels
     - +2.1 ps
     - +3.1 ps
   * - skew at the port registers (sign-off)
     - \-
     - 33.3 ps
   * - router violations after the incremental route
     - 0
     - 0

Clocks and scan
---------------

From the stage's log (``build/eco/chest/11_eco.log.txt``)::

   clock u_csr_target.cross_read_data[1]$_DFFE_PP_ keeps its leaf under clockgate$_32
   clock u_csr.csr_rdata[8]$_DFFE_PP_ keeps its leaf under port:reg_clk
   clock u_ingest.last_error$_DFF_P_ on clknet_leaf_80__022044_ under u_gate_ingest.u_cell (21.3 um from its driver)
   clock u_csr_target.last_flag$_DFFE_PP_ on clknet_leaf_21_clk under port:clk (9.9 um from its driver)
   clock u_ingest.port_last$_DFFE_PP_ on clknet_leaf_0__022351_ under clockgate$_299 (34.3 um from its driver)
   scan u_ingest.last_error$_DFF_P_ after g_dmrs_bank\[8\].u_sram.write_data_q\[8\]$_DFFE_PP_ in chain 2 (7.1 um)
   scan u_csr_target.last_flag$_DFFE_PP_ after u_ingest.u_gold.jump_count\[6\]$_DFFE_PP_ in chain 5 (0.6 um)
   scan u_ingest.port_last$_DFFE_PP_ after g_dmrs_bank\[0\].u_sram.write_data_q\[127\]$_DFFE_PP_ in chain 0 (0.6 um)

``port_last`` hangs on the ``accept`` gate of ``port_symbol_end`` and the
other port-stage flops, the pulse on the ingest unit clock and the sticky
bit on ``clk``, as the patched netlist gives them (design review R19).
Chains 0 and 2 hold 1,439 flops and chain 5 holds 1,438, 0.1% over the mean
of the ``clk`` chains; the flush passed through all 16 chains.

Checks
------

``make eco-checks`` on the ECO layout with the 1.0 lanes, and the ECO's own
sign-off on the development build::

   CHECK insertion_flat 345.5 380 PASS
   CHECK insertion_lane_pins 211.9 240 PASS
   CHECK insertion_in_lane 103.7 120 PASS
   CHECK flat_setup_wns 0.0 0 PASS
   CHECK flat_hold_worst 3.1 0 PASS
   CHECK slvt_share 19.3 28 PASS
   CHECK gated_flop_share 98.1 85 PASS
   CHECK scan_chains_chest 16 16 PASS
   CHECK scan_balance_chest 0.1 5.0 PASS
   CHECK xprop_controls 0 0 PASS
   CHECK gates_open_when_idle 0 0 PASS
   CHECK power_idle_ratio 0.045 0.15 PASS
   CHECK power_partial_ratio 0.182 0.4 PASS
   CHECK eco_mutants 13 13 PASS
   equiv: chest exit 0   (Verdict: EQUIVALENT, 33 s)
   SIGNOFF FAIL chest_eco (not signed off): 29 passed; failed: levels, record

The development sign-off failed only ``levels`` and ``record``, because that
build had no sign-off run of the lane of its own and ``runs/signoff.csv``
had no row for ``chest_eco`` yet; both are what ``make signoff`` provides.
The gate check first failed on two runs (``gates_open_when_idle 2``),
because it followed the bench's slot numbers across the tests of one run;
the check's patch in ``eco/`` fixed that, as the verification document
describes.

Not run: a metal-only variant (not possible, above), and timing of the new
paths at TT outside sign-off.
