Hold at the SRAM inputs
=======================

Release 2.0's routed top carries 4,136 hold buffers against 900 in release
1.1. The flow gave every SRAM clock pin 16 ps of hold uncertainty, the SDC's
8 ps and 8 ps more, because sign-off had read hold into the SRAM inputs up to
4.6 ps worse than the flow. This record counts 2.0's buffers by class, finds
the cause of that difference, and gives the flow changes of release 2.1 and
their result on the 2.1 top.

Hold buffers by endpoint
------------------------

``checks/hold_buffers.py`` traces each ``hold*`` buffer forward through
buffers and inverters to the pins that it reaches and counts it once, under
the first class that it reaches in the order of the table. It reads the
routed netlist of either level. Six buffers reach two classes: four reach an
SRAM input and a clock gate enable (counted as SRAM), two reach a scan input
and a data input (counted as scan). No 1.1 netlist was at hand, so 1.1 has no
column.

.. list-table::
   :header-rows: 1

   * - endpoint
     - 2.0 final stage
     - 2.0 routed ECO
     - added by the ECO
   * - SRAM input (``addr_in``, ``wd_in``, ``we_in``, ``ce_in``)
     - 1,986
     - 2,687
     - 701
   * - scan input (SI, lane ``scan_in``)
     - 231
     - 532
     - 301
   * - flop data input (D, lane data pins)
     - 870
     - 915
     - 45
   * - output port
     - 0
     - 0
     - 0
   * - other (gate inputs)
     - 2
     - 2
     - 0
   * - total
     - 3,089
     - 4,136
     - 1,047

The lane's routed netlist holds 348 (14 scan, 334 data), none of them from
its ECO.

One SRAM input path at FF
-------------------------

Sign-off read the least SRAM input hold at FF into
``u_dispatch.u_coef_bank[2].u_sram.u_macro/addr_in[4]``, 10.41 ps with the
SDC's 8 ps. The flow's table gave it 8.3 ps with 16 ps, that is 16.32 ps
with the SDC's 8 ps. Both sessions below take the SDC's 8 ps only.

The flow's way is a session of the place-and-route tool with SS and FF
views, ``10_eco.odb``, the mission-mode SDC and the flow's ``10_eco.spef``.
Sign-off's way is a session of OpenROAD's timer, which sign-off uses, with
the FF views only, sign-off's ``final.odb``, the mission-mode SDC and
sign-off's ``FF.spef``. It gave the same slacks as sign-off's report
(10.4122 ps here, 4.2905 ps worst). These sessions were scratch scripts, not
committed.

.. list-table::
   :header-rows: 1

   * - term (ps)
     - flow
     - sign-off
     - difference
   * - launch clock at ``address_q[4]/CLK``
     - 172.53
     - 172.13
     - -0.40
   * - clock to QN (load 2.69 and 2.38 fF)
     - 42.20
     - 41.01
     - -1.18
   * - inverter ``_078620_`` (load 5.31 and 5.23 fF)
     - 20.18
     - 19.49
     - -0.69
   * - data arrival at ``addr_in[4]`` (slew 24.0 and 23.5)
     - 235.87
     - 233.60
     - -2.27
   * - wire ``clkbuf_sram_48620_net`` to the SRAM's gate (18.8 and 20.3 fF)
     - 18.15
     - 20.44
     - +2.29
   * - arrival at the gate's CLK
     - 94.91
     - 97.63
     - +2.72
   * - ICGx1 CLK to GCLK (25.3 fF, slew 142 and 144)
     - 69.90
     - 70.81
     - +0.91
   * - arrival at the SRAM's ``clk`` (slew 106.8 and 107.8)
     - 167.21
     - 170.88
     - +3.67
   * - uncertainty
     - 8.00
     - 8.00
     -
   * - pessimism removal at ``clkbuf_leaf_0_clk/Y``
     - -5.65
     - -5.69
     - -0.04
   * - SRAM hold (typical view, one value)
     - 50.00
     - 50.00
     -
   * - slack
     - 16.32
     - 10.41
     - -5.91

Both read the same SDC, so the derates are the same: 0.95 early and 1.05
late on cells and nets, 0.90 and 1.10 on the SRAM cells. The common point of
the two clock paths is the same, and so are the SRAM's hold value and the
slew at its pin within 1 ps. The difference lies in the parasitics. The
flow's SPEF puts more capacitance on the short data nets, which delays the
data, and less on the long branch to the SRAM's clock gate, which brings the
capture clock early. Timed by the place-and-route tool on sign-off's SPEF,
the same path reads 11.34 ps. The remaining 0.93 ps is the two timers'
delay of the ICGx1 that drives the SRAM clock pin (69.95 against 70.81 ps
on one SPEF).

Variants
--------

Each line is a session on the 2.0 routed top, mission mode, FF, with the
SDC's 8 ps. The difference is taken endpoint by endpoint against sign-off's
``timing/func/FF/sta.tsv``, over the ends that both list under 40 ps. The
first eight sessions ran in the place-and-route tool.

.. list-table::
   :header-rows: 1

   * - parasitics and corners
     - SRAM worst
     - scan worst
     - D worst
     - SRAM ends, flow over sign-off (mean, max)
   * - SS and FF, ``10_eco.spef`` by ``read_spef`` (the flow)
     - 15.89
     - 7.22
     - 8.25
     - +2.40, +8.97
   * - SS and FF, ``10_eco.spef`` by ``read_spef -corner`` for each
     - 15.89
     - 7.22
     - 8.25
     - +2.40, +8.97
   * - FF only, ``10_eco.spef``
     - 15.89
     - 7.22
     - 7.81
     - +2.40, +8.97
   * - SS and FF, ``extract_parasitics -for_timing``
     - 15.89
     - 7.22
     - 8.25
     - +2.40, +8.97
   * - the same with sign-off's cut resistances set first
     - 15.89
     - 7.22
     - 8.25
     - +2.40, +8.97
   * - the same with ``-lef_res``
     - 16.00
     - 6.15
     - 7.50
     - +2.53, +9.07
   * - the tool's older extraction versions (three alike)
     - 14.71
     - 6.41
     - 7.53
     - +1.92, +8.48
   * - SS and FF, sign-off's ``FF.spef`` (either reading)
     - 11.34
     - 4.35
     - 7.00
     - +0.41, +0.96
   * - OpenROAD's extractor without cut resistances, read by the tool
     - 8.94
     - 6.35
     - 8.48
     - -1.78, +1.23
   * - sign-off
     - 10.41
     - 4.29
     - 5.37
     -

Reading the SPEF once or once for each corner gives the same slack at every
end, and so does ``extract_parasitics -for_timing`` against ``write_spef``
and ``read_spef``: the tool applies one set of parasitics to both corners
either way (at SS too, within 0.001 ps over 6,268 ends). The cut resistances
set on the database do not reach the tool's extraction, whose SPEF stayed
byte for byte the same. OpenROAD's extractor, given the cut resistances as
sign-off gives them, writes a SPEF equal to sign-off's past its header.

Shift mode gives the same hold figures at FF as mission mode in both timers
(sign-off's worst SRAM and scan ends are 10.41 and 4.29 ps in both).

The tool's own extraction against sign-off's, by net, as the median ratio of
total capacitance (flow over sign-off) and of resistance:

.. list-table::
   :header-rows: 1

   * - sign-off capacitance
     - data nets
     - clock nets
     - resistance
   * - about 0.1 fF
     - 1.25
     - 1.27
     - 0.98
   * - about 1 fF
     - 1.12
     - 1.13
     - 0.98
   * - about 4 fF
     - 1.08
     - 1.05
     - 0.99
   * - about 16 fF
     - 1.03
     - 1.00
     - 0.99

With sign-off's SPEF, what still differs between the two timers depends on
where the path starts:

.. list-table::
   :header-rows: 1

   * - ends
     - count
     - flow over sign-off, max
   * - SRAM inputs, from registers
     - 2,482
     - +0.96
   * - scan inputs, from registers
     - 17,591
     - +0.19
   * - data inputs, from registers
     - 3,984
     - +0.45
   * - data and scan inputs, from ports
     - 263
     - +2.61

On the flow's own SPEF the same rows read +8.97, +5.45, +5.61 and +11.22.
The port paths differ because their delays count from the mean clock
arrival, which each timer computes when the SDC is read. Read again after
the SPEF, they differ by at most 1.5 ps.

Cause
-----

The flow times its final and ECO stages on the place-and-route tool's own
extraction, and sign-off on OpenROAD's extractor with a via resistance for
each cut layer (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 and V9
6.3 ohms). The tool's extraction leaves out the cut resistances and reads
short nets 10 to 25% heavier than OpenROAD's, long clock nets a few percent
lighter. On a hold path into an SRAM the short data nets dominate the data
side and the long branch to the SRAM's gate dominates the capture side, so
the flow read those ends up to 9 ps better than sign-off, 2.4 ps on average.
The reading of the SPEF by corner, named in sign-off's notes for the stock
flow, makes no difference in this tool.

Fix
---

The routed, final and ECO stages time on a SPEF that OpenROAD's extractor
writes from the stage's DEF with the kit's cut resistances, the same
extraction that sign-off runs (``read_signoff_parasitics`` in
``flow/common.tcl``). The ECO repairs on the final stage's SPEF. The extra
8 ps at the SRAM clock pins goes, and the ECO's shift margin falls from 8 to
3 ps. The ECO keeps 3 ps for the ends that start at ports (2.6 ps measured),
which also covers the 1 ps of the SRAM gates' delay.

Runs on the 2.0 database, timed afterwards in an OpenROAD session as
sign-off times (FF, or SS where named):

.. list-table::
   :header-rows: 1

   * - run
     - ECO buffers
     - top's buffers
     - flow's hold
     - sign-off way, func FF
     - shift FF
     - func SS
   * - 2.0 as built
     - 1,047
     - 4,136
     - 7.22
     - 4.29
     - 4.29
     - 21.24
   * - ECO on 2.0's final stage, new parasitics, 2.0 settings
     - 1,236
     - 4,325
     - 7.23
     - 7.31
     - not run
     - not run
   * - ECO on 2.0's final stage, new parasitics, new settings
     - 128
     - 3,217
     - 3.06
     - 2.42
     - 4.01
     - 10.38
   * - tree to ECO from 2.0's placement, new parasitics, new settings
     - 185
     - 1,903
     - 3.11
     - 2.98
     - 4.37
     - 16.36

The second and third runs keep 2.0's tree and routed stages, which were
repaired with 16 ps at the SRAM pins. The last run repeats the tree, routed,
final and ECO stages from 2.0's placed database at four threads. Its router
left no violation, and setup at SS reads 13.93 ps the sign-off way (2.0's
sign-off 16.09 ps) and 14.23 ps in the flow. Its buffers by endpoint:

.. list-table::
   :header-rows: 1

   * - endpoint
     - 2.0
     - new flow from 2.0's placement
   * - SRAM input
     - 2,687
     - 692
   * - scan input
     - 532
     - 317
   * - flop data input
     - 915
     - 894
   * - other
     - 2
     - 0
   * - total
     - 4,136
     - 1,903

The tree stage inserted 1,097 (2.0: 1,674), the routed stage 629 (1,422) and
the ECO 185 (1,047). The data-input buffers hardly change, so the target of
1,500 is not met by this change alone.

Release 2.1
-----------

Three changes took the top from 4,136 hold buffers to 932. Each was
judged on a full layout of the 2.1 top with its spare cells.

* The routed, final and ECO stages time on the stage's DEF extracted as
  sign-off extracts it (``read_signoff_parasitics`` in ``flow/common.tcl``),
  the 8 ps at the SRAM clock pins goes, and the ECO's shift margin falls
  from 8 to 3 ps. On the 2.1 top this alone left 3,574 buffers, 2,297 of
  them at SRAM inputs: the tree stage's schedule could not clock 9 of the 20
  SRAMs early enough at the highest tap that it may take (leads of 0.5 to
  7 ps at FF, hold down to -16.9 ps).
* The path reports showed why. Synthesis gives each SRAM clock gate an
  ICGx1, which took 98 ps with 153 ps of slew into the SRAM's 25 fF clock
  pin (``u_dispatch.u_coef_bank[8]``: SRAM clock at 189.5 ps, its driving
  flop's at 167.7 ps). The tree stage now sizes every SRAM gate to ICGx4
  before it schedules them. Every SRAM then keeps 10 ps or more at FF at
  its first tap (leads of 27 to 70 ps), and setup into the SRAMs keeps at
  least 194.8 ps at SS against the 100 ps floor.
* Hold repair at the tree and route stages may take the kit's HB delay
  cells, which every other step keeps out. On the 2.0 top's tree stage,
  repaired to 3 ps in both modes, they took 1,222 cells where buffers alone
  took 1,994. The routed ECO uses buffers only: with the delay cells, its
  hold repair had resized the buffer on ``est_ready``'s shared fanout to an
  HB1xp67 (181 ps of slew), which took setup from +8.9 to -60.2 ps.

.. list-table::
   :header-rows: 1

   * - layout of the 2.1 top
     - SRAM input
     - scan input
     - flop data input
     - other
     - total
     - setup, hold (flow, ps)
   * - 2.0 settings but the extraction and margins
     - 2,297
     - 310
     - 966
     - 1
     - 3,574
     - +8.7, +3.1
   * - and SRAM gates at ICGx4, delay cells in every repair
     - 0
     - 233
     - 655
     - 0
     - 888
     - -60.2, +3.1
   * - and buffers alone in the ECO
     - 0
     - 233
     - 656
     - 0
     - 889
     - +4.6, +3.1
   * - and the spare flops at the chains' tails
     - 0
     - 425
     - 498
     - 7
     - 930
     - -3.4, +2.9
   * - and the ECO's setup repair to 10 ps in three rounds (2.1)
     - 0
     - 427
     - 498
     - 7
     - 932
     - +5.8, +3.2

The spare flops' move to the chains' tails is described in the 2.1
release record. The tails run from the chain's last working flop to the
spares of its columns and back to the south edge, so more shift paths need
hold buffers than when the spares sat among the working flops. Of the 932,
884 are delay cells (451 HB1xp67, 258 HB2xp67, 113 HB3xp67, 62 HB4xp67)
and 48 are buffers from the ECO. The tree stage inserted 213, the routed
stage 675 and the ECO 44. The lane's routed netlist holds 170 (2.0: 348),
5 at scan inputs and 165 at data inputs.

Side by side with 2.0, by class of endpoint:

.. list-table::
   :header-rows: 1

   * - endpoint
     - 1.1
     - 2.0
     - 2.1
   * - SRAM input
     - not counted
     - 2,687
     - 0
   * - scan input
     - not counted
     - 532
     - 427
   * - flop data input
     - not counted
     - 915
     - 498
   * - other
     - not counted
     - 2
     - 7
   * - total
     - 900
     - 4,136
     - 932

The ECO's margins were compared in the same way. With the new extraction,
the timer reads ends between registers within 0.45 ps of sign-off, SRAM
inputs within 0.96 ps and ends that start at a port within 2.61 ps, so the
ECO keeps 3 ps in both modes, and the 8 ps on shift paths goes. That reason
stands beside the setting in ``flow/chest.tcl``.
