Top sign-off
============

The first whole sign-off of the top ran on the layout of commit ede5731
(taps in the SRAM channels) after a run on the layout before it had shown
two faults. That earlier run, stopped once its results were read, failed::

   FAIL  placement    fail taps: 62.316 um (at most 30), from _075748_ at
         (280.854, 96.12) to a tap; 1381 cells are too far
   FAIL  lvs          fail wells: 32 n-wells reach no tap
   FAIL  equiv        fail macros: 6 of 3248 macro inputs differ from the
         synthesised netlist: g_lane[2].u_lane/scan_in[0], ...
   FAIL  structure    fail unread_input: dmrs_last

Removing the taps under the blocked strips between stacked SRAMs had left
the channel stretches of those rows untapped. Each untapped stretch now gets
taps of its own. The lanes' scan inputs are rewired by the chain stitching
and read only in shift mode, so they are held at 0 in the functional
comparison, as the top's scan enable is. ``dmrs_last`` is read by an
assertion only, because the ingest counts each symbol's elements from the
descriptor, and it is listed as such.

On the new layout these checks passed, among others::

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 42 pins over; worst clockgate$_580/SE 0.3236 ns
        (at most 0.32)

The 42 pins are the far leaves of the scan-enable tree. They stand in
``signoff/pending`` until the ECO stage repairs that tree.

.. list-table::
   :header-rows: 1

   * - check
     - before (layout of d8f03ed)
     - after (layout of ede5731)
   * - placement
     - 3 of 4 (1,381 cells far from a tap)
     - 4 of 4
   * - lvs
     - 6 of 7 (32 untapped n-wells)
     - 7 of 7
   * - equiv
     - 5 of 6
     - 6 of 6
   * - structure
     - 5 of 6
     - 7 of 7
   * - slack
     - 39 of 39
     - 39 of 39

The run ended::

   FAIL  ir           fail drop/VDD: 4.4526 % (at most 2), 31.2 mV at
         clkbuf_0__022515_ (233.442, 81.81)
                      fail drop/VSS: 4.3489 % (at most 2), 30.4 mV
   SIGNOFF FAIL chest (not signed off): 27 passed; failed: ir, electrical

Setup slack is +7.9 ps and hold slack +8.7 ps over both modes and all
corners, with 88,845 timed endpoints, and the workload gives 86.0 mW. The
static drop is more than twice the top's share. Only the bumps that have an
M9 strap of their rail under their 16 um pad feed the grid, and the M9
straps stand 21.6 um apart per rail, so about half of the bump columns feed
nothing. The next layout puts the M9 straps of each rail on the bump grid.
Both misses stand in ``signoff/pending`` with their figures.

The layout judged here was built with 8 threads for the top; the flow now
pins 4 threads for both levels, as CI runs it, and CI's build of the same
commit differs in detail (its chain lengths spread 17% from their mean
instead of 28%).
