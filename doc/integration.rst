Integration notes
=================

Hodonin-CHEST is delivered as one hard macro, ``chest``, for each 100 MHz
carrier. The SoC places four of them. This document lists what the SoC must
provide and what it receives. Port behaviour is in the interface
specification.

Views
-----

``make handoff`` builds the views of the main line's release, 3.0, into
``build/handoff-3.0/`` from each level's last stage (``FINAL_STAGE``, by
default the routed ECO round ``10_eco``) and lists every file with its
SHA-256 checksum in ``MANIFEST``. Release 3.0 runs ``clk`` at 1.6 GHz and
keeps the ports, pins, pin order, outline, clock entry, supplies, bumps and
scan interface of release 2.1, so it drops into a 2.1 or 2.2 floorplan
while its netlist fits the 2.1 outline (specification, Floorplan). The
top's files are the views of the macro. The lane's files are needed
wherever the top's netlist is read, because it instantiates ``chest_lane``
three times. Liberty and SDC are in ps and fF, SPEF in ns and pF.

An earlier release's views come from its own commit. ``make
release-build-2.2`` and ``make release-build-2.1`` check out the release's
commit under ``build/release-N/tree``, run its own ``make signoff`` there
and hold the routed DEFs to the checksums of its record. ``make handoff``
in that tree then gives release 2.1's views, and ``make metal-handoff``
there release 2.2's, which is the 2.1 top changed in its metal layers with
its own mask list (releases document). Releases 2.0, 1.1 and 1.0 are
rebuilt in the same way.

Software tells the function apart by ``ID[15:8]``. Release 3.0 reads 0x02,
as 2.2 does, because its function is the same, and both take ``n_scid`` in
descriptor bit 59. Releases 1.1 to 2.1 read 0x01 and release 1.0 reads
0x00. They drop a descriptor with that bit set and set ``SLOT_ERROR.DESC``,
so the scheduler must not send ``n_SCID = 1`` to them. The speed grade is
not visible in a register.

.. list-table:: Views of the top, ``build/handoff-3.0/chest/``
   :header-rows: 1

   * - file
     - corner
     - content and what it rests on
   * - ``chest.gds``
     - none
     - layout with the lanes and the ASAP7 cells merged. The 20 SRAM cells
       are empty, because the kit ships only their abstracts.
   * - ``chest.lef``
     - none
     - abstract of 367.2 x 185.76 um with 449 signal pins on M4 and M5,
       obstructions over the whole outline on every layer up to M9, and
       ``VDD`` and ``VSS`` on their straps, 50 each on M9 and 25 each on M8.
       The abstract writer gives the supply pins their M9 shapes only, so
       the M8 straps are added from the routed database, and the file is
       checked to hold every strap of both layers.
   * - ``chest_SS.lib``, ``chest_TT.lib``, ``chest_FF.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - timing models, one corner a session, on extracted parasitics, from
       the mission-mode constraints without the driving cell
       (``constraints/chest.views.sdc``). The SRAMs inside are timed by the
       kit's typical-only view with twice the derate at every corner, so
       every arc that passes an SRAM is an estimate.
   * - ``chest.v``
     - none
     - netlist of the last stage without taps and fill, as sign-off reads
       it, with the lanes and SRAMs as cells
   * - ``chest.pv.v``
     - none
     - the same netlist with taps, fill and the supply connections, for
       physical verification
   * - ``chest_rc_model0.spef``
     - all
     - parasitics from the kit's extraction rules. The rules hold a single
       RC model, so this one file serves SS, TT and FF, as in sign-off.
   * - ``chest.func.sdc``, ``chest.shift.sdc``
     - all
     - constraints of each mode with every value resolved (see below)
   * - ``chest.spares.csv``
     - none
     - every spare cell of the top, from the final database (see Spare
       cells)

.. list-table:: Views of the lane, ``build/handoff-3.0/chest_lane/``
   :header-rows: 1

   * - file
     - corner
     - content and what it rests on
   * - ``chest_lane.gds``
     - none
     - layout with the ASAP7 cells merged
   * - ``chest_lane.lef``
     - none
     - abstract of 40.446 x 28.08 um with 235 signal pins on M4, and
       ``VDD`` and ``VSS`` on five M6 straps each, which the abstract writer
       gives in full
   * - ``chest_lane_SS.lib``, ``chest_lane_TT.lib``, ``chest_lane_FF.lib``
     - SS, TT, FF
     - timing models written as the top's, from
       ``constraints/chest_lane.views.sdc``. The lane holds no SRAM.
   * - ``chest_lane.v``, ``chest_lane.pv.v``
     - none
     - netlists without and with taps, fill and supplies
   * - ``chest_lane_rc_model0.spef``
     - all
     - parasitics, as for the top
   * - ``chest_lane.func.sdc``, ``chest_lane.shift.sdc``
     - all
     - constraints of each mode with every value resolved
   * - ``chest_lane.spares.csv``
     - none
     - every spare cell of the lane, in the lane's coordinates

.. list-table:: Power, ``build/handoff-3.0/power/``
   :header-rows: 1

   * - file
     - corner
     - content and what it rests on
   * - ``workload``, ``partial`` and ``idle``, each as ``.txt``, ``.rpt``
       and ``.saif``
     - TT
     - power of both levels' routed netlists with extracted parasitics and
       the activity of the testbench run's window (SAIF, scope
       ``chest_tb/dut``), from ``make check-power``. The ``Macro`` group is
       the SRAMs' power from their typical view, an estimate, and the other
       groups are the standard cells. The activity was simulated at a
       626 ps cycle (see Power), so these reports read 625/626 of the power
       at 1.6 GHz.

The SDC files are the project's constraints (``constraints/``) read in one
session on the routed database, with the clock tree built and SS, TT and FF
loaded, and written back with every value resolved. Each port delay counts
from the clock pin of one register (``-reference_pin``), the register
nearest the mean clock arrival at all three corners. The head of each file
names that register for each clock, with its distance from each corner's
mean, which is 0.3 ps or less. Sign-off picks the register afresh at each
corner, so its budgets and these agree to within that distance. The files
state their units and source nothing. A second session reads each file back
and fails unless the arrival or required time at every port and corner, and
the worst setup and hold slack, equal those of the project's constraints.
The reference pins lie inside the block, so the files time it from its
netlist and SPEF. At the SoC's level the Liberty views stand for it.

The Liberty views leave out the constraints' exceptions that end at
registers or ports, so ``rst_n`` and ``reg_rst_n`` appear as data inputs of
both clocks. The SoC bounds them as the block's constraints do, by
``set_max_delay -ignore_clock_latency`` without a hold check: one
625.0 ps cycle from ``rst_n`` to ``dmrs_ready``, ``slot_ready`` and
``est_valid``, and one 10 ns cycle from ``reg_rst_n`` to ``csr_ack``. The
crossings between ``clk`` and ``reg_clk`` inside the block are bounded by
one 625.0 ps cycle in the same way. The arcs
count from the macro's clock pins and include the block's clock tree, which
the views also give as ``min_clock_tree_path`` and ``max_clock_tree_path``.
With ideal clocks a timer takes that tree off the arcs, as if the registers
inside were clocked at the pin, so the macro's true timing shows with
propagated clocks. The area in the views is that of the cells inside, SRAMs
and lanes included (41,800.9 um2 for the release 2.1 top, against an
outline of 68,211 um2), so the abstract's outline is the one to place by.

``make handoff-read`` reads the top's abstract and SS view into a fresh
session under a wrapper generated from the abstract's pins, checks that both
files name the same pins, and times the wrapper with the clocks of
``chest.func.sdc`` and no delay outside. On the release 2.1 layout (the
release run of 2.1, release record) both files were read without a warning,
with 449 signal pins and two supply pins, 902 timing arcs and 443 ports
timed against one clock. The resets' arcs name both clocks and stay
untimed there. With propagated clocks the latest output of ``clk`` was
``slot_ready`` at 592.8 ps, and the latest of ``reg_clk`` was ``csr_ack`` at
401.8 ps. With no delay outside, hold at the inputs misses by up to
258.8 ps (``slot_desc[7]``), which the port budgets cover, because they
count from the mean clock arrival inside the block (305.0 ps after the pin
at SS in release 2.1).

The top of release 3.0 holds 13,661.7 um2 of cells in its 68,211 um2 die,
the lane 833.1 um2 in 1,184.2 um2 (sign-off, release record of 3.0).

Clocks and resets
-----------------

``clk`` runs at 625.0 ps (1.6 GHz) and ``reg_clk`` at 10 ns, asynchronous to
each other, and scan shift runs at 5 ns on both. ``clk`` enters at the
centre of the north edge and ``reg_clk`` beside the ``csr_`` pins. The
insertion delay from ``clk`` to every register and macro clock pin is at
most 380 ps at SS (240 ps to the lanes' clock pins, 120 ps inside a lane,
at most two gate levels), as in release 2.1, so that the front end's and
the equalizer's trees can be balanced against it. Both resets are
asynchronous to assert and are released inside the block, ``rst_n`` through
a synchronizer for the block and one beside each of the west, north and
east pin edges for its ready or valid output. ``scan_mode`` must be 0 in
mission mode.

The figures below are at SS, from ``make check-insertion`` and sign-off's
clock check. The 3.0 figures come from the release run at 1d37670 and the
project's checks on the same layouts (``runs/repairs-3.0.rst``). The 2.1
figures come from the release run of 2.1 (release
record), whose skew is sign-off's ``clock_skew_ns``. Its mean arrival is
that of ``make mean-arrival``: the mean clock arrival over the top's
registers, as the mission-mode SDC counts it for the port budgets, one
corner a session, on the routed database of a build whose routed DEFs equal
the release run's (305.0 ps and 113.2 ps at SS, 226.1 and 83.6 ps at
TT, 182.9 and 66.9 ps at FF). The port-register figure of 2.1 is that of
its routed top timed at 625.0 ps (``runs/endpoints-3.0.rst``), set by the
synchronizer that the per-edge ones replace. The figures of earlier
releases are in their records.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
     - limit
   * - latest arrival at any flop or macro clock pin, flat
     - 353.8 ps
     - 378.4 ps
     - 380 ps
   * - latest arrival at a lane's ``clk`` pin
     - 225.0 ps
     - 236.4 ps
     - 240 ps
   * - latest arrival inside a lane, from its pin
     - 101.8 ps
     - 102.8 ps
     - 120 ps
   * - mean arrival inside the block, ``clk`` and ``reg_clk``
     - 305.0 ps and 113.2 ps
     - 327.8 ps and 112.2 ps (sign-off, SS)
     - \-
   * - skew at the registers of ``clk``
     - 65.3 ps
     - 72.5 ps
     - \-
   * - port register farthest from the mean (``port_skew_ns``)
     - 30.4 ps
     - 27.0 ps (SS), 22.5 ps (TT), 21.1 ps (FF)
     - 31.25 ps at SS, TT and FF

The SRAM clock pins arrive ahead of the flops that drive them, by design
(specification, clock tree), so their arrivals lie below the flops'.

Port budgets
------------

The block leaves the budgets below to the SoC, counted from the mean clock
arrival at the block's port registers. They are release 2.1's scaled to the
625.0 ps period (305, 270 and 340 ps at 677.9 ps), so the neighbours keep
their share of the cycle. Every input drives one flop and every output comes
from one (ready and valid outputs through one AND gate with the reset of
their pin edge). ``est_ready`` also drives, through one gate, the load
enable of the output flops. Every register on a
``dmrs_``, ``slot_``, ``est_`` or clk-domain ``scan_`` port path must lie
within 31.25 ps of the mean arrival at SS, TT and FF, which ``make
port-clocks`` reports on the final top.

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
     - edge
   * - ``dmrs_``
     - 281 ps
     - west
   * - ``slot_``
     - 249 ps
     - north
   * - ``est_``
     - 313 ps
     - east
   * - ``csr_``
     - 5 ns
     - north
   * - ``scan_``
     - none in mission mode
     - south

Latency
-------

Release 3.0 changes no latency at the ports: every handshake, the reset
behaviour and the register port's timing in cycles are those of release 2.2
(interface specification). Inside the block the solve takes 41 cycles from a
system's noise read request to its projection, where 2.2 took 45, and the
evaluation's result count is ready two cycles after the slot's fit starts,
where it took one, and the ingest pulses ``ingest_done`` 51 cycles after the
slot's last accepted DMRS element, one cycle later than 2.2 (measured on
every slot of every bench run). None is visible at the ports. The full slot's figure
at three lanes must stay at most 29,700 cycles, below the block's budget of
32,450 cycles (20.3 us at 1.6 GHz, inside the equalizer's 22 us), so that
the power window holds the whole slot (specification, Size and lane count).
Release 2.1 measured 29,353 cycles.

Release 3.0 measures 29,350 cycles.

Power
-----

``VDD`` and ``VSS`` are reached on the M9 straps. The grid expects the
SoC's flip-chip bumps on a 50 um pitch for each rail over the block, with
16 um pads, the first VDD bump at (12.5, 12.5) um from the die's south-west
corner and each VSS bump 25 um east of a VDD bump. The M9 straps are placed
for that map, three of each rail under every pad. A different bump map needs
``bump_pitch`` and ``bump_first`` changed in the top's layout settings and
the sign-off's supply sources written again by ``scripts/bump_sources.py``.
The static drop inside the block is at most 2.0% of the supply at the top
level and 1.0% inside a lane, which leaves the rest of the SoC's budget to
the package and the SoC grid. Sign-off measured 1.25% (VDD) and 1.30% (VSS)
at the release 2.1 top, with the bumps above as its sources, and 0.24% in a
lane, on the full-load workload (53.3 mW at TT). The 2.1 top's drop is
highest beside the buffers of the SRAM clock gates (release record). The
SRAMs' share rests on the kit's views, which charge a full access for every
clock edge. Each SRAM is clocked only in its read and write cycles, so the
figure is an estimate, as is its saving.

Release 3.0's power limits keep the energy a cycle of release 2.2, so they
scale with the clock: block power at most 65 mW at full load at TT
(sign-off's ``power_mw``), and standard-cell power at most 31.7 mW. Release
2.1's 31.80 mW of standard cells is 21.56 pJ a cycle, which gives 34.49 mW at
1.6 GHz, so the standard-cell target stays open unless the 3.0 work recovers
it, and 3.0 may exceed 2.1's energy a cycle only by the measured power of
what it adds, reported by unit. The power runs simulate ``clk`` at the
design's period, which the simulator's 1 ps resolution makes a 626 ps cycle,
and the power check scales their power to 625.0 ps at the same energy a
cycle (project checks, Power).

Release 3.0 draws 55.81 mW at full load (sign-off ``power_mw``, SRAMs
estimated), 35.62 mW of it in standard cells (project power check, against
the specification's 31.7 mW, open), with quarter load at 19.7% and idle at
6.4% of full load; the static drop is 1.43% (VDD) and 1.29% (VSS) at the top
and 0.27% in a lane.

Spare cells
-----------

From release 2.1 both levels hold groups of spare cells for a later
metal-only change. A group is named after its tile,
``spare_<column>_<row>_<role>``, with columns counted from the west and rows
from the south edge of the core. It holds two scan flops, inverters,
buffers, NAND2, NOR2, AOI22, OAI22, XOR2 and XNOR2 gates, and a tie-low and
a tie-high cell that hold every spare input of the group. The top's core is
cut into 12 x 6 tiles, and every tile whose rows cover at least a quarter of
it holds a group. Each lane holds two groups, one in each half, so every
lane instance carries its own. The hand-off lists every spare in
``chest.spares.csv`` and ``chest_lane.spares.csv`` with its master, the
lower-left corner of its cell in um, its orientation, its tile and the tie
cells on its inputs. The lane's list is in the lane's coordinates and holds
for each of its three instances.

A change takes a spare gate in three steps. The gate and its group's tie
nets lose dont_touch first, because the database refuses to connect a pin
of a dont_touch cell or net, and get it back after the edit. The gate's
inputs are then taken off the tie cell and wired to their new signals,
and its open output is routed to its loads. Spare flops carry no dont_touch
and are already on the scan chains, at each chain's tail after its last
working flop, with D tied low, SE on ``scan_en`` and the clock of a gated
leaf beside the group. A change that takes one wires
its D input and its output's new loads, and needs no change to the chains.
Every spare is fixed in place.

In release 3.0 every spare is unused. The hand-off of a metal-only change
gives ``chest.spares.csv`` two more columns, the role and the unit that a
used spare now serves, and a used spare's tie column reads ``-``, as
release 2.2's did for the four spare gates that it took from the 2.1 top
(releases document).

Limits of the memories' views
-----------------------------

The kit's SRAMs (``fakeram_256x128``, ``fakeram_256x64``,
``fakeram7_128x64``) come with one typical Liberty view, an abstract LEF and
no layout or power model. Every figure that rests on them is an estimate:

* timing through an SRAM at SS and FF, taken from the typical view with
  twice the derate (10%), including the top's Liberty arcs that pass one;
* their power, which the views charge as a full access for every clock
  edge, and the drop that it causes;
* DRC and LVS of the top, which read each SRAM as an empty cell with its
  pins, so nothing inside the macros is checked.

Test
----

The block has 16 scan chains, ``scan_in[15:0]`` to ``scan_out[15:0]``.
Chain 15 holds the ``reg_clk`` registers and the others the ``clk``
registers, so no chain crosses clocks. The ASAP7 scan flops have an inverting
output, so a chain with an odd number of flops returns the complement of its
input. Each lane contributes two chains, which the top joins into its own,
and the spare flops end the chains. The layout flow's chain report
(``5_scan_stitch.scan_chains.txt``) gives each chain's length, and a test
program must take the lengths of its release. In release 2.1, and 2.2,
which uses no spare flop, each lane chain holds 407 or 406 flops, chains 0
and 7 hold 1,447 and chains 1 to 6 and 8 to 14 hold 1,448 (lane chains and
118 spare flops counted in), and chain 15 holds 354. Release 3.0 changes the
flops of the solve, the dispatch and the output, so its lengths come from
its own chain report. Shift runs at 200 MHz on both clocks with ``scan_en``
and ``scan_mode`` at 1.

Release 3.0's clk chains hold 1,447 to 1,449 flops (118 spare flops
counted in), the reg_clk chain 354, and each lane's two chains 406 and 407.
