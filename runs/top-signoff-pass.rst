Top sign-off pass
=================

The first whole sign-off of the top (``top-signoff.rst``) left two checks
failing: static IR drop (4.45% on VDD, 4.35% on VSS, against 2.0%) and the
slew at 42 scan-enable pins (0.3236 ns against 0.32 ns). Both were mended in
the layout scripts, and the top was laid out again at four threads from the
floorplan on. The lane's layout did not change, and its sign-off was run
again on the same GDS with the same result.

IR drop
-------

The drop map of the failing run showed 11 to 31 mV everywhere, not only at
hot spots, and its M9 straps stood 21.6 um apart per rail while the bumps
stand 50 um apart. Only 24 VDD and 20 VSS crossings of a strap with a bump
pad were fed, two bump columns of each rail fed nothing, and each source
carried about 5 mA along a 1.6 um strap of 0.25 ohm/um.

Grids were compared before the next layout with OpenROAD's grid analysis on
the top after the clock tree, with sources at the strap crossings under each
pad. That comparison was an estimate, and its script was not kept, so its
figures are not given here. The layout took seven M9 strap pairs to a bump
pitch, centred on the bump columns, and M8 pairs every 7.2 um. Only the
sign-off figures below count. M8 and M9 carry no signals, so the denser
straps cost no routing.

Scan enable
-----------

Both modes hold ``scan_en`` constant by case analysis, so the timer computed
no slew on its tree and the repair passes never saw it. Placement and the
routed ECO now each run one repair with that case analysis lifted.

Result
------

The run on commit 10fbae6's layout (the last three layout-script commits
change no layout)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS chest: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run (ede5731)
     - this run (10fbae6)
   * - static drop, VDD
     - 4.45%
     - 1.16% (8.1 mV)
   * - static drop, VSS
     - 4.35%
     - 1.60% (11.2 mV)
   * - VDD and VSS sources
     - 24 and 20
     - 88 and 84
   * - scan-enable pins over 0.32 ns
     - 42
     - 0
   * - setup slack
     - +7.9 ps
     - +7.1 ps
   * - hold slack
     - +8.7 ps
     - +8.5 ps
   * - workload power
     - 86.0 mW
     - 86.1 mW
   * - top cells after the ECO
     - 87,701
     - 87,781

A run on the same layout before the pending rows for these checks were
removed read 1.15% and 1.55% and 77.6 mW of workload power, and failed only
because those rows stood over passing checks and the lane's new GDS had no
run of its own yet. The power and drop figures of sign-off differ between
the two runs, on the same layout and bench, by 10%; that spread was not
looked into.

The project's checks on this layout: insertion 327.7 ps flat (380), 212.8 ps
to the lane pins (240), 104.3 ps in a lane (120); flat timing met in both
modes at SS and FF (hold +9.2 ps); SLVT 14.2% of cells; 98.1% of flops
gated; 16 and 2 chains flushed; no control output unknown after reset; idle
4.6% and quarter load 18.2% of full-load standard-cell power (1.475, 5.87
and 32.3 mW).

Output skid register, release run
---------------------------------

The routed top's path report showed ``est_ready`` passing nine cells on the
output FIFO's count path (+17.8 ps). Commit cc496fa adds a skid register
behind the FIFO, which now pops on registered state only. On the routed top
of that change ``est_ready`` passes an OR gate and the output register's
enable and reset multiplexers (+15.7 ps in the flow's report). The bench
gives the same slot cycles, and a skid that never fills fails both stall
runs.

``make signoff`` then rebuilt the top from synthesis at commit d37ba0e and
ran every step in 44 minutes: both sign-off runs, the supply source check,
the project's checks and equivalence of both levels::

   SIGNOFF PASS chest_lane: 26 passed
   SIGNOFF PASS chest: 29 passed
   CHECK insertion_flat 343.1 380 PASS
   CHECK insertion_lane_pins 216.8 240 PASS
   CHECK insertion_in_lane 104.3 120 PASS
   CHECK flat_setup_wns 0.0 0 PASS
   CHECK flat_hold_worst 8.7 0 PASS
   CHECK slvt_share 13.0 28 PASS
   CHECK gated_flop_share 98.1 85 PASS
   CHECK scan_chains_chest_lane 2 2 PASS
   CHECK scan_chains_chest 16 16 PASS
   CHECK xprop_controls 0 0 PASS
   CHECK power_idle_ratio 0.046 0.15 PASS
   CHECK power_partial_ratio 0.182 0.4 PASS
   make signoff: every step passed

.. list-table::
   :header-rows: 1

   * - figure
     - layout of 10fbae6
     - layout of d37ba0e
   * - setup slack (sign-off)
     - +7.1 ps
     - +9.9 ps
   * - hold slack (sign-off)
     - +8.5 ps
     - +8.4 ps
   * - static drop, VDD and VSS
     - 1.16% and 1.60%
     - 1.09% and 1.01%
   * - workload power (sign-off)
     - 86.1 mW
     - 86.3 mW
   * - top cells after the ECO
     - 87,781
     - 88,129
   * - hold buffers in the top
     - 13,467
     - 13,396
   * - scan chain lengths from their mean
     - 17%
     - 20%

The VSS drop moved from 1.60% to 1.01% with little change in the layout; as
with the two runs above, the spread of sign-off's drop between layouts was
not looked into.
