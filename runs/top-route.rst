Top level to the routed ECO
===========================

The top was taken from synthesis to a routed database at three lanes (commits
3c1f7a6 and d8f03ed). The first attempts stopped on six faults, each fixed in
the flow before the next run.

.. list-table::
   :header-rows: 1

   * - seen
     - cause
     - fix
   * - 42 M5 and 5 M6 core straps ran across the three lanes
     - the core grid was built over the lanes' outlines
     - blockages over each lane and its halo while the grid is built; M7
       reaches the lanes' M6 pins through 105 V6 vias
   * - only scalar ports were placed
     - a pattern match skipped bus bits
     - all 451 pins placed on their edges
   * - 5,083 SRAM pins without an access point (DRT-0073)
     - SRAMs off the M4 track grid
     - core margin 2.16 um, core height and lane rows in steps of 8 rows
   * - one leaf 380 ps late and hold repair running away
     - a 25 fF SRAM clock pin hung on a register leaf net
     - each SRAM gets a buffer of its own, fed like its nearest interface
       flop's leaf
   * - -338 ps of hold at every input port
     - input delays read before the tree stayed beside those read after it
     - port delays cleared before the SDC is read again
   * - placement stopped on taps under blocked SRAM strips
     - the new core height made the strips narrower than 14 um
     - taps under hard blockages removed

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - router DRC
   * - placement
     - -24.9
     - -410
     - \-
     - \-
   * - clock tree (placement estimates)
     - -70.8
     - -14,879
     - +17.1 / +10.0
     - \-
   * - routed
     - +6.5
     - 0
     - +27.9 / +8.1
     - 0
   * - final, extracted
     - +1.7
     - 0
     - +27.9 / +8.1
     - 0
   * - ECO on the routed database
     - +3.6
     - 0
     - +27.9 / +9.4
     - 0

Global routing closed with no overflow after four extra rounds (13,965
overflowed tracks on the first pass, the tightest cell at 117%). The ECO
repaired setup with the hold margin at zero and rerouted 236 nets; a first
try with the flow's hold margin padded hold again with 4,466 buffers and
ended at -15 ps, so that margin was dropped in the ECO.

Clock insertion at SS, routed and extracted: top flops 286 to 326 ps, SRAM
clock pins 303 to 328 ps, lane clock pins 185 to 198 ps, inside a lane up to
104 ps, against 380, 240 and 120 ps.

What stays open: the worst paths (solve multipliers, the ingest noise and
classifier, and ``est_ready`` into the output's count, which passes seven
gates before its flop) leave only a few picoseconds; about 13,900 hold
buffers sit on SRAM write-data and address pins, because the SRAM views ask
50 ps of hold and the delay cells are barred; the top then holds 87,753 cells
after routing; the scan chains differ in length by up to 28% of the mean.
