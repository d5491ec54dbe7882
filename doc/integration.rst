Integration notes
=================

Hodonin-CHEST is delivered as one hard macro, ``chest``, for each 100 MHz
carrier. The SoC places four of them. This document lists what the SoC must
provide and what it receives. Port behaviour is in the interface
specification.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file (after ``make chest-final``)
     - note
   * - layout
     - ``build/chest/chest.gds``
     - the lanes and the ASAP7 cells merged; the fakeram macros are
       abstract views only, since the kit ships no layout for them
   * - abstract
     - ``build/chest/chest.lef``
     - pins on their edges, supply on M8 and M9
   * - netlist
     - ``build/chest/9_final.v``
     - with the lane instances as cells
   * - parasitics
     - ``build/chest/9_final.spef``
     - extracted with the kit's rules
   * - timing
     - ``build/chest/chest_{SS,TT,FF}.lib``
     - one corner a session, written from an SDC without a driving cell
   * - constraints
     - ``constraints/chest.func.sdc``, ``constraints/chest.shift.sdc``
     - units ps and fF

Clocks and resets
-----------------

``clk`` enters at the centre of the north edge and ``reg_clk`` beside the
``csr_`` pins. The insertion delay from ``clk`` to every register and macro
clock pin is at most 380 ps at SS, so that the front end's and the
equalizer's trees can be balanced against it. Both resets are asynchronous
to assert and are released inside the block. ``scan_mode`` must be 0 in
mission mode.

Port budgets
------------

The block leaves the budgets below to the SoC, counted from the mean clock
arrival at the block's port registers. Every input drives one flop and every
output comes from one (ready and valid outputs through one AND gate with
the reset).

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
     - edge
   * - ``dmrs_``
     - 305 ps
     - west
   * - ``slot_``
     - 270 ps
     - north
   * - ``est_``
     - 340 ps
     - east
   * - ``csr_``
     - 5 ns
     - north
   * - ``scan_``
     - none in mission mode
     - south

Power
-----

``VDD`` and ``VSS`` are reached on the M9 straps. The grid expects the
SoC's flip-chip bumps on a 50 um pitch for each rail over the block, with
16 um pads, the first VDD bump at (12.5, 12.5) um from the die's south-west
corner and each VSS bump 25 um east of a VDD bump. The M9 straps are placed
for that map, three of each rail under every pad. A different bump map needs
``bump_pitch`` and ``bump_first`` changed in the top's layout settings and
the sign-off's supply sources written again by ``scripts/bump_sources.py``.
The static drop inside the block is at most 2.0% of the supply at the top level
and 1.0% inside a lane, which leaves the rest of the SoC's budget to the
package and the SoC grid. Each SRAM is taken at 1.2 mW in that analysis, an
estimate, because the kit's memories have no power model.

Test
----

The block has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``.
Chain 15 holds the ``reg_clk`` registers and the others the ``clk``
registers, so no chain crosses clocks. The ASAP7 scan flops have an inverting
output, so a chain with an odd number of flops returns the complement of its
input. The lengths of the chains are in the layout flow's chain report.
