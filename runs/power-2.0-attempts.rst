Release 2.0: implementation runs and power attempts
===================================================

These runs took the 2.0 RTL (SRAM clock gates, basis-row copies that load
on a change) through the whole flow at both levels and measured the layouts
with the project's checks. Power is the power check's at TT over the
workload window, on routed and extracted databases; the SRAM share rests on
the kit's views and is an estimate. Every run used the committed scripts of
its commit, with the overrides named below, in a build folder of its own.

Clock tree for the SRAM gates
-----------------------------

The first 2.0 layout hung each SRAM's gate straight on the root tree by its
clock pin, where release 1.x had hung a buffer on the unit's subtree. The
SRAM schedule chose taps one to four nets below the root, and each tap drew
a long wire from the trunk to a gate beside its SRAM. The root buffers then
drove 7 and 13 loads where they had driven 2 and 4::

   clkbuf_0_clk/Y        BUFx12f   arr  91.4   fanout  7     (release 1.1: 33.3, fanout 2)
   clkbuf_leaf_0_clk/Y   BUFx12f   arr 167.7   fanout 13    (release 1.1: 68.9, fanout 4)

and every sink was 58 ps later on average. A buffer in front of each gate,
beside the cell that its tap net drives, keeps the long wire off the trunk,
and the taps stay off the three highest root nets. The reset synchronizer
takes its clock one level early, because it masks the ready and valid
outputs through the whole reset tree.

.. list-table::
   :header-rows: 1

   * - run
     - setup at the routed ECO stage (ps)
     - hold (ps)
     - insertion flat / lane pins / in a lane (ps)
     - full-load power, block / standard cells (mW)
   * - release 1.1 RTL resynthesized, no SRAM gates
     - -30.2
     - +2.1
     - not measured
     - not measured
   * - gates on the root by their clock pins
     - -6.7
     - +2.1
     - 425.1 / 264.9 / 103.9
     - 39.33 / 32.21
   * - gate beside its unit gate, buffer at the SRAM
     - stopped: setup into one coefficient bank 94.5 ps, under the 100 ps
       floor
     -
     -
     -
   * - buffer in front of the gate at the deepest tap's driver
     - 0.0
     - +2.2
     - 445.6 / 328.5 / 103.9
     - 39.64 / 32.52
   * - buffer beside the cell that its tap drives
     - not read
     - 
     - 392.3 / 272.3 / 103.9
     - 
   * - and no tap on the three highest root nets
     - -5.9 (reset synchronizer to ``dmrs_ready`` and ``est_valid``)
     - +2.1
     - 356.5 / 232.8 / 103.9
     - 
   * - and the reset synchronizer one level early (main line, commit a8e42ff)
     - 0.0
     - +2.1
     - 354.9 / 233.7 / 103.9
     - 39.68 / 32.56 (``make signoff`` at ccf15f3)

Standard-cell power
-------------------

Release 1.1 took 32.51 mW in its standard cells (exact figure; the release
record's 32.40 mW was a sum of three-digit groups). The target is 29.2 mW.
The SRAM gates took the block from 84.22 to 39.6 mW in the power check, but
the standard cells stayed at 32.5 mW: the clock network fell from 10.94 to
about 10.7 mW, while the new gates and their buffers on the root tree
toggle every cycle. Three attempts followed.

1. The RTL's own changes (SRAM gates and basis-row copies that load on a
   change) give 32.56 mW on the main line's layout (``make signoff`` at
   ccf15f3). The row copies load
   24,024 and 31,668 times in the window where they loaded 39,312 times,
   which the sequential group (11.44 to 11.4 mW) barely shows.
2. Synthesis weighed by the workload's activity (``SYNTH_POWER_WEIGHT``,
   dumps of the top's and the first lane's ports over the power window).
   Synthesis then puts word-wide register groups behind one gate with a
   tree of its own (500 leaf gates at the top against 2,415):

   .. list-table::
      :header-rows: 1

      * - build
        - standard cells / block (mW)
        - setup at the routed ECO stage (ps)
        - insertion flat / lane pins (ps)
      * - weight 1, top synthesized against an untimed lane box
        - 29.18 / 36.34
        - 0.0 (hold +2.2)
        - 374.3 / 231.8
      * - weight 3, same
        - 28.36 / 35.54
        - 0.0 (hold +2.1)
        - 373.8 / 241.6
      * - weight 1, top synthesized against the lane's view, as make builds
          it (sign-off run below)
        - not measured
        - -38.8
        - 379.1 / 251.1
      * - weight 1 and high synthesis effort, as make builds it
        - not measured
        - -5.4 (ports ``dmrs_valid`` and ``est_ready`` to the enables of
          word-wide gates)
        - 396.7 / 255.2

   The first build met the target with timing and insertion met, and both
   of its levels were proved equal to the RTL, but make builds the top
   against the lane's view, and those builds missed setup and the lane
   pins' insertion. The gates of whole input words (``u_ingest.port_data``,
   ``u_output.est_data``, the classifier's thresholds) stand high in their
   trees, so their enables from the ports lose the time that leaf gates of
   eight flops had. A second call of the clock gating command meant to keep
   those registers at eight flops a gate replaced the first instead (47
   gates for 371 bits), and that build was stopped.
3. Power recovery by sizing at placement (``repair_timing -recover_power
   100`` with 50 ps kept back) resized no cell at either level, so it was
   taken out again.

The main line keeps the synthesis that closed timing and insertion, and
synthesis by activity stays as an option. The standard-cell target is open
in the pending list, at 32.65 mW since ``make signoff`` at 609dd81
(``power-analysis-2.0.rst``).

The sign-off run of the activity build at weight 1 and medium effort
(commit 60149e4) gave, for the top::

   FAIL  slack        36 of 39 items passed, 495 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=50.763 period_ns=0.6779 setup_slack_ns=-0.040237 hold_slack_ns=-0.000614 ...
   SIGNOFF FAIL chest (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

and ``SIGNOFF PASS`` for the lane. Its ``power_mw`` of 50.8 mW (macros
38.3 mW over the whole workload run, against the power check's window) met
the block goal of 60 mW. The run was stopped in its power check.

Further runs on the clock tree
------------------------------

The 2.0 analysis (``power-analysis-2.0.rst``) puts 11.0 mW of the 32.65 mW
in the clock network: 4.64 mW in 300 BUFx12f buffers, and 3.15 mW in leaf
gates that the tree builder sized from ICGx1 up to ICGx3 and ICGx4. Three
runs on the top of 609dd81 tested these, each judged before routing. Power
was estimated from the top's database with the lane's TT view, wires
estimated from placement, and the SAIF of the power check's workload run
at 609dd81. The estimate was first made by a scratch timer script. That
script is now committed as ``checks/power_estimate.tcl`` (``make
power-estimate ESTIMATE_DB=...``), and it gives the same figures to the
last digit on the same databases: 8.9672, 11.1877 and 9.1389 mW. On the
main line's tree stage it gave 8.97 mW of clock power for the top, against
the power check's 8.92 mW (11.00 mW less the three lanes' 2.08 mW).

The main line's figure can be rebuilt from the repository (``make
chest-7_cts`` at 609dd81, then the power check's workload SAIF and ``make
power-estimate``). The databases of the other two runs came from scratch
edits of the tree stage's buffer and gate lists that were not committed,
so their estimates cannot be rebuilt from the repository. The script was
run again on the kept databases of those runs.

.. list-table::
   :header-rows: 1

   * - run (top, from the main line's placement)
     - tree latency at the tree stage (ps)
     - setup at SS (ps)
     - top clock power, estimate (mW)
   * - main line, tree stage
     - 211.8 to 333.0
     - -75.6 (tree stage), +12.3 (routed)
     - 8.97
   * - leaf gates held at ICGx1 (larger gates not used)
     - 264.8 to 387.9
     - -75.1 (tree stage)
     - 11.19
   * - no BUFx12f below the root
     - 237.8 to 364.8
     - -68.3 (tree stage)
     - 9.14

With its gates held at ICGx1, the tree builder put buffers behind them
(2,742 BUFx12f in the stage's DEF, against 274), and the tree grew 53 ps later and
2.2 mW dearer. Without BUFx12f it took more levels of smaller buffers,
26 ps later and 0.17 mW dearer. Neither was routed.

A fourth build weighed synthesis by activity at weight 3, as make builds
it, with the port-fed words ``u_ingest.port_data*``, ``u_output.est_data*``
and ``u_classifier.threshold*`` kept out of clock gating
(``set_clock_gating -except``, in a scratch copy of the synthesis script),
so that no gate of a whole port word stands high in its tree. Synthesis
gave the top 361 gates where the main line has 2,415. It missed setup by
48.8 ps after routing (main line +12.3 ps): ``dmrs_valid`` now drives the
select inputs of 128 multiplexers of ``u_ingest.port_data`` after its 305 ps
port budget, and those flops take their clock 53 ps before the mean
arrival::

   Startpoint: dmrs_valid (input port clocked by clk)
   Endpoint: u_ingest.port_data[80]$_DFFE_PP_
                           366.04  366.04   clock network delay (propagated)
                           305.00  671.04 v input external delay
                           312.65  990.55   clock network delay (propagated)
                                   -50.35   slack (VIOLATED)

The run was stopped at its ECO stage. The scratch estimate on its routed
top gave 5.20 mW of clock power against 8.97 mW, but the power check's SAIF
does not name the new gates' enables, so their activity was propagated,
not read, and that figure is not a measurement. Its synthesis script was a
scratch copy and its database was not kept, so the figure cannot be rebuilt
from the repository.
