Repeatability of the layout and of sign-off
===========================================

Sign-off's drop and power figures had moved by up to 10% between earlier
runs (workload power 77.6 mW, then 86.1 mW on the layout of 10fbae6). The
flow at commit 2a4ea6e, whose layout scripts equal those of the release run
on d37ba0e, was built twice more from empty build folders at four threads,
and the results were compared with the release run's build.

Layout
------

Every stage's DEF, the routed netlists, the parasitics and the lane's views
came out byte for byte the same in all three builds (first twelve digits of
each SHA-256)::

   chest/1_floorplan.def    a238b018e7e8  a238b018e7e8  a238b018e7e8
   chest/6_place.def        978f376c9581  978f376c9581  978f376c9581
   chest/7_cts.def          18c6b5217bab  18c6b5217bab  18c6b5217bab
   chest/8_route.def        bafaffd1db1f  bafaffd1db1f  bafaffd1db1f
   chest/10_eco.def         3c71c14b8e78  3c71c14b8e78  3c71c14b8e78
   chest/10_eco.spef        55965084cc8f  55965084cc8f  55965084cc8f
   chest/10_eco.v           3b92824c687b  3b92824c687b  3b92824c687b
   chest_lane/10_eco.def    84934c3e9e2a  84934c3e9e2a  84934c3e9e2a
   chest_lane/chest_lane_SS.lib  0b530901614c  0b530901614c  0b530901614c
   chest_lane/chest_lane.lef     e0b75b90f858  e0b75b90f858  e0b75b90f858

The stages between (2_pdn to 5_scan_stitch, 9_final) matched too. Only the
GDS files differed, because the merge wrote the time of writing into each
library and structure header. The merge now writes no timestamps, and the
two fresh builds then gave the same top GDS (4a8c70d727d2) and lane GDS
(0b60d9b1b54a).

Sign-off
--------

The power and drop checks were run on one fresh build
(``signoff run signoff/chest.toml --only power,ir``) and compared with the
release run, on byte-identical DEF, netlist, parasitics and bench. Every
component of the power matched to the last digit (internal 44.149 mW,
switching 6.955 mW, leakage 2.707 mW, clock 6.709 mW) except the macros'.

.. list-table::
   :header-rows: 1

   * - figure
     - release run (``make signoff``)
     - power and drop checks alone
   * - macro power
     - 70.92 mW
     - 62.43 mW
   * - workload power
     - 86.30 mW
     - 77.81 mW
   * - static drop, VDD
     - 1.0917%
     - 1.062%
   * - static drop, VSS
     - 1.0079%
     - 0.997%

Sign-off's notes give the cause. In the release run, where the lane's own
run lay beside the top's, "each chest_lane counts with the 2.828 mW of its
own run". The run alone had no lane run and counted the lane only by its
Liberty, which carries no power. Three lanes at 2.828 mW make the 8.49 mW
difference, and the drop follows the extra current. The earlier 77.6 mW
came from a run in which the lane had no run of its own yet, which fits the
same cause; that run was not repeated.

So the flow repeats, and sign-off repeats on the same inputs. Its power and
drop include the lanes only when the lane's run is present, which
``make signoff`` ensures by running the lane first. The top's figures from a
run without it are low by the lanes' power and are not reported. The move of
the VSS drop from 1.60% to 1.01% between the layouts of 10fbae6 and d37ba0e
came from two different layouts and was not rerun.
