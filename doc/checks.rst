Project checks
==============

The sign-off command judges each level of Hodonin-CHEST on its own: the top
is timed against the lane's Liberty views, and its power is that of the
workload run alone. The targets that need both levels at once, or several
runs side by side, are measured by the project's own checks in ``checks/``.
Each is a make target, prints one line per figure::

    CHECK name value limit PASS|FAIL

and exits non-zero when a figure misses its limit or an input is missing.
A check that cannot build its inputs prints ``none`` as its value and fails.

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - limit
     - measured on
   * - ``check-insertion``
     - ``insertion_flat``: latest clock arrival at any flop, SRAM or lane
       flop clock pin, counted from the ``clk`` pin, at SS
     - 380 ps
     - both levels' databases
   * - ``check-insertion``
     - ``insertion_lane_pins``: latest arrival at a lane's ``clk`` pin
     - 240 ps
     - the top's database
   * - ``check-insertion``
     - ``insertion_in_lane``: latest arrival inside a lane, from its ``clk``
       pin
     - 120 ps
     - the lane's database
   * - ``check-flat-timing``
     - ``flat_setup_worst`` and ``flat_hold_worst``: worst setup and hold slack
       of the flat design over ``func`` and ``shift`` at SS and FF, signed
       (a margin is printed, not clipped at 0)
     - 0 ps
     - both netlists and SPEF files
   * - ``check-cells``
     - ``slvt_share``: SLVT cells among the standard cells of both levels,
       each lane counted once per instance, taps, fill and decap excluded
     - at most 28%
     - both netlists
   * - ``check-cells``
     - ``gated_flop_share``: flops whose clock pin traces back through
       buffers and inverters to a clock gate output
     - at least 85%
     - both netlists
   * - ``check-power``
     - ``power_full_cells_mw``: standard-cell power at TT of the full-load
       window, scaled to the ``clk`` period; ``power_idle_ratio`` and
       ``power_partial_ratio``: that of the idle and partial-load windows
       over full load
     - 31.7 mW, 0.15 and 0.40
     - both netlists, SPEF files and the activity of three runs
   * - ``check-scan``
     - ``scan_chains_chest_lane`` and ``scan_chains_chest``: chains that
       flush a pattern without error
     - every chain (2 and 16)
     - each level's netlist
   * - ``check-scan``
     - ``scan_balance_chest_lane`` and ``scan_balance_chest``: how far the
       longest chain of a clock lies above the mean of that clock's chains,
       in percent, from the flow's chain report
     - 5%
     - each level's chain report
   * - ``check-xprop``
     - ``xprop_controls``: samples at which ``dmrs_ready``, ``slot_ready``,
       ``est_valid``, ``est_last`` or ``csr_ack`` is unknown after both
       resets
     - 0
     - the RTL
   * - ``check-gates``
     - ``gates_open_when_idle``: bench runs in which a unit clock gate gives
       a clock edge while its unit is idle
     - 0
     - the RTL, every sign-off run of the testbench
   * - ``check-sram-clocks``
     - ``sram_clock_without_access``: bench runs in which an SRAM macro
       takes a clock edge while its ``ce_in`` is not 1
     - 0
     - the RTL, every sign-off run of the testbench
   * - ``check-sram-clocks``
     - ``sram_access_without_clock``: bench runs in which an SRAM macro's
       ``ce_in`` is 1 at a ``clk`` edge that its clock does not take
     - 0
     - the RTL, every sign-off run of the testbench
   * - ``check-gate-levels``
     - ``clock_gate_levels``: most clock gates on a path from a clock port
       to a flop, latch or SRAM clock pin, lane flops included
     - 2
     - both netlists
   * - ``framing-mutants``
     - ``framing_mutants``: mutants of the framing check in
       ``checks/framing_mutants.tsv`` that some bench run catches
     - every one (13)
     - the RTL and testbench

Inputs
------

The checks read the layout databases ``build/LEVEL/STAGE.odb`` and never
start a layout stage themselves. The stage is the flow's last,
``FINAL_STAGE`` (``9_final``, or ``10_eco`` after an ECO round), unless make
is given another:

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``CHECK_STAGE``
     - ``FINAL_STAGE``
     - stage of both levels
   * - ``CHECK_LANE_STAGE``, ``CHECK_TOP_STAGE``
     - ``CHECK_STAGE``
     - stage of one level, while the levels are at different stages
   * - ``CHECK_PARASITICS``
     - 1
     - 0 runs flat timing and power without SPEF, for a trial before
       routing; both checks then fail whatever their figures
   * - ``CHECK_RTL``, ``CHECK_TB``, ``CHECK_DESIGN``, ``CHECK_GATE_CHECK``
     - the sources
     - RTL, testbench, design file and gate check of the simulations
   * - ``CHECK_SRAM_CLOCK_CHECK``
     - ``tb/chest_sram_clock_check.sv``
     - SRAM clock check bound into the bench
   * - ``CHECK_TOP_NETLIST``, ``CHECK_LANE_NETLIST``
     - ``build/checks/LEVEL/final.v``
     - netlists of the gate level count, which can name those of another
       build

For each level, the place-and-route tool writes the netlist
(``build/checks/LEVEL/final.v``) from the database and, when the database is
routed, extracts its parasitics with the kit's RC rules into
``final.spef``. ASAP7 has one RC set, so one SPEF serves every corner. The
scan chains are those of the flow's chain report,
``build/LEVEL/5_scan_stitch.scan_chains.txt``.

Every simulation of the checks (power, gate check, SRAM clocks and the
four-state reset run) runs ``clk`` at the design's period, from the design
file, as sign-off's bench does. The simulator's 1 ps resolution rounds the
312.5 ps half period of 625.0 ps up to 313 ps, so the clock runs a 626 ps
cycle. The checks pass that cycle, 0.626 ns, to the bench, so that the
bench's own times agree with its clock edges. Given 624 ps instead, with the
half period rounded down, ``reg_rst_n`` of ``reset_both`` fell on a ``clk``
edge and the bench counted one edge too many.

Gate-level runs use models of the kit's cells that Yosys writes from the TT
Liberty files, and clock gate models written by ``checks/cell_models.py``,
because the Liberty files describe the gates by attribute only. The SRAM
models in ``checks/sram_models.sv`` write plainly and hold their last read
word while idle, where the kit's models OR each write into the old word and
drive unknown data. Everything generated is written under ``build/checks/``.

Clock insertion delay
---------------------

``checks/insertion.tcl`` opens one level's database at SS with its ``func``
constraints and the clock propagated. A routed database is extracted, and
an earlier one is estimated from placement. The on-chip variation of the
constraints is set to 1.0, so the figure is the nominal SS delay. Every
flop clock pin of ``clk``, every SRAM ``clk`` pin and, at the top, every
lane ``clk`` pin is listed with its latest and earliest arrival less the
arrival at the ``clk`` port. ``checks/insertion.py`` adds each lane
instance's arrival at its pin to the lane's own arrivals and prints the
maximum and minimum for the top's sinks, the lane pins, the inside of a lane
and the flat design.

The lane is timed from an ideal edge at its ``clk`` pin, so the slew that
the top's tree brings to that pin is not carried into the lane's figure.

Flat timing
-----------

``checks/flat_timing.tcl`` reads both netlists, links the top, reads the
top's SPEF and the lane's SPEF once for each instance under its path, and
sources ``constraints/chest.MODE.sdc``. Each mode and corner has a session
of its own, so that no corner's values mix into another. Each session
writes its worst setup slack, total negative slack and worst hold slack to
``build/checks/flat/MODE_CORNER.txt``, with the three worst paths of each
kind beside it. Both figures must be zero or more.

Cell counts
-----------

``checks/cells.py`` reads both netlists. A flop is gated when its clock pin
leads back, through buffers and inverters only, to the ``GCLK`` output of a
clock gate. A lane flop that reaches the lane's ``clk`` port takes the state
of that lane instance's ``clk`` pin at the top, where each lane has a unit
gate. The reset synchronizer flops count, ungated, among the flops.

Spare cells count as cells and spare flops as flops, because they are
placed, powered and scanned as any other. A spare flop on a gated leaf
counts as gated. ``spare_flops_ungated`` counts spare flops whose clock does
not come from a clock gate, each lane counted once per instance, and fails
above 0.

Power
-----

Each window opens at the first DMRS element of the measured slot and lasts
the testbench's length of a full slot (ingest, solve and evaluation at
``LANES`` lanes, and 600 cycles more), which covers the full slot to its last
estimate beat. The partial and idle runs use windows of the same length. The
testbench prints each window as ``FIGURE power_from_ns`` and ``FIGURE
power_to_ns``.

Activity comes from a simulation of the netlists themselves, not of the RTL,
so every net of the netlist, the synthesized clock gates and the clock tree
included, has its own toggle count and no name needs mapping. The netlist
run is long, so each window is first taken from a run of the same testbench
on the RTL (``build/checks/power/RUN.window``). The netlist run then records
activity into ``RUN.saif`` from the window's start, and
``checks/power_window.sv``, a second top, stops it at the window's end. The
check fails when the netlist run opens its window at another time than the
RTL run did, which shows that the netlists are not the RTL's. Power is then
reported at TT with the parasitics and the ``func`` constraints, and the
ratios use the sequential, combinational and clock groups, without the
SRAMs, as the timer gives them to four decimals. The group report rounds to
three digits, and its sum read 32.40 mW for release 1.1, whose exact figure
is 32.51 mW.

The testbench counts the idle window in clock edges and the other two in
time, so the check compares the windows in simulated cycles. Each window
must be a whole number of them, within 0.01 of a cycle, and all three must
be the same number, or every figure fails. The activity is that of the
simulated cycle, so the check scales each power by the simulated cycle over
the design's period (626/625 at 1.6 GHz), which keeps the energy a cycle,
and prints the simulated cycle, each window's cycles, the scale and the
standard cells' energy a cycle at full load. The figures compare with
those of earlier releases in energy a cycle. ``make
check-power-windows-fault`` copies the check's folder with the idle window
one simulated cycle longer and must see the judgement fail on windows that
differ in cycles.

On the power runs of release 3.0 the judgement failed, as it must, on
"the windows differ in cycles: 36272 to 36273".

``make power-units`` splits one run's power (``RUN``, by default
``workload``) by unit, clock subtree, SRAM and register group, from the
same netlists, parasitics and activity (``POWER_UNITS_DIR``, by default the
check folder). ``checks/power_units.tcl`` writes each cell's power and the
activity of every register output, clock gate and SRAM pin, and
``checks/power_units.py`` attributes them. The cells must add up to the
power report's total within 1 uW, or it fails. That total is the timer's
figure for the activity as simulated, before the check's scaling to the
design's period.

Every activity file is rebuilt by make from the committed RTL, testbench,
test cases and check scripts, and from the netlists of the databases. A
netlist run takes 6 to 20 minutes with 4 threads, so ``make -j3
check-power`` runs the three side by side.

Scan
----

``checks/scan.py`` writes a testbench for each level that holds
``scan_en`` and ``scan_mode`` at 1 and both resets released, runs both
clocks at 200 MHz and shifts a pseudo-random pattern into every chain for
the chain's length plus 200 cycles. Each SDFH flop has only ``QN``, so a
chain of odd length returns the pattern inverted and one of even length
returns it true. Every bit after the first full pass is compared. The top's
chains hold the lanes' chains, so the top's flush also passes through every
lane instance.

The chains hold the spare flops, whose D is tied low but whose scan input
shifts as any other, so the flush passes through them and the chain report
counts them.

The flush compares each chain at the length that the chain report gives, so
a report that disagrees with the netlist fails it. The balance figure reads
the same report. On the chains of d37ba0e (1,157 to 1,586 flops, mean
1,437.3) it read 10.3% and failed.

Reset run
---------

``checks/xprop_tb.sv`` runs the RTL in four states from unknown registers,
with ``clk`` at the simulated cycle (``+period_ns``).
Both resets are asserted together at the start and released after exactly
their minimum lengths, counted in edges of both clocks (``rst_n`` 32
``clk`` and 8 ``reg_clk`` edges, ``reg_rst_n`` 32 and 4). From the later
release, the control outputs are sampled between the edges of their clocks
for 400 ``clk`` cycles and through one register read, which must be
acknowledged.

Clock gates while idle
----------------------

The testbench is run once for each of its sign-off plusargs on the RTL,
with ``tb/chest_gate_check.sv`` bound into it, and each log goes to
``build/checks/gates/``. The rule that the gate check applies is described
in Verification, under Clock gates while idle. ``checks/gates.py`` counts
the runs that failed on a gate open while idle. A run that failed for any
other reason, or that watched no gate, also fails the check. In the ``idle``
run every unit must have been checked for at least the length of the power
window.

SRAM clocks
-----------

The testbench is run once for each of its sign-off plusargs on the RTL,
with ``tb/chest_sram_clock_check.sv`` bound into it, and each log goes to
``build/checks/sram_clocks/``. The rule that it applies is described in
Verification, under SRAM clocks. Its probe is bound into the three SRAM
model modules (``fakeram_256x128``, ``fakeram_256x64`` and
``fakeram7_128x64``), so every macro is watched whatever its wrapper does
with the clock. At the end of a run each macro prints one line::

   sram clocks: g_dmrs_bank[0].u_sram.u_macro edges 2007 accesses 2007 writes 729 idle 0 missed 0 reset 0

.. list-table::
   :header-rows: 1

   * - field
     - counts, from two ``clk`` edges into the power-up reset
   * - ``edges``
     - rising edges of the macro's ``clk``
   * - ``accesses``
     - edges with ``ce_in`` at 1
   * - ``writes``
     - accesses with ``we_in`` at 1
   * - ``idle``
     - edges with ``ce_in`` at 0 or unknown, outside the reset windows
   * - ``missed``
     - ``clk`` edges with ``ce_in`` at 1 that the macro's clock did not
       take, outside the reset windows
   * - ``reset``
     - edges without an access inside the reset windows

``checks/sram_clocks.py`` counts the runs that failed on each of the two
rules. A run that failed for any other reason, a missing log, a line of the
check that it cannot parse, or a run in which not exactly 20 macros
reported, also fails the check. It prints each run's totals and each
macro's counts over all runs, which compare the edges with the accesses.

Clock gate levels
-----------------

``checks/gate_levels.py`` reads both netlists. From the clock pin of every
flop, latch and SRAM macro at the top, and of every flop and latch in the
lane, it follows the net back through buffers, inverters and clock gates
(the kit's ``ICG`` cells) to a port and counts the gates on the way. Each
lane instance's ``clk`` pin is followed at the top in the same way, and a
lane flop's path is the sum of its lane instance's gates and its own, taken
once for each instance. A clock pin that leads to any other cell, or to a
net without a driver, fails the check, because its gates cannot be
counted. The script prints how many clock pins of the top, of the SRAMs and
of the lanes have each number of gates, and the first of the deepest paths.

On the release 1.1 netlists (the ECO's top with three lanes and the release
1.0 lane) it gives:

.. list-table::
   :header-rows: 1

   * - gates
     - top flops
     - SRAM pins
     - lane flops
   * - 0
     - 420
     - 0
     - 0
   * - 1
     - 1,044
     - 20
     - 24
   * - 2
     - 18,041
     - 0
     - 2,400

The 420 ungated top flops are the synchronizers, the flops of the unit
gates' enables, and the flops of the register block, the CSR target and the
sequencer that no leaf gate took. Every SRAM pin has its bank group's unit
gate, and every lane flop the lane's unit gate at the top and, for all but
eight flops of each lane, a leaf gate inside it.

Reports
-------

These targets measure without a limit of their own. Sign-off judges the
same figures, and the reports show where they come from.

.. list-table::
   :header-rows: 1

   * - target
     - report
   * - ``port-clocks``
     - every register on a ``dmrs_``, ``slot_`` or ``est_`` port path of the
       final top (``PORT_CLOCK_STAGE``), its clock arrival (the midpoint of
       early and late) and its distance from the mean arrival of ``clk``,
       farthest first, at SS, TT and FF, each corner in a session of its
       own on the stage's extraction. Clock gates are left out. Sign-off
       holds the farthest to 5% of the period (31.25 ps) as
       ``port_skew_ns``.
   * - ``endpoint-signoff-chest``, ``endpoint-signoff-chest_lane``
     - sign-off's timing and clock checks on a routed layout that is not the
       main line's (by default that of ``make release-build-2.2``, or the
       build folder that ``ENDPOINT_REF`` names), signed with the current
       limits and constraints and no new layout
   * - ``endpoint-table-chest``, ``endpoint-table-chest_lane``
     - every endpoint below ``ENDPOINT_SLACK`` (0 ps) at SS on that sign-off
       run's layout and extraction, its worst path grouped by unit, by start
       and end register, by logic depth against wire share and by the clock
       arrival at each end with the common path's pessimism given back
       (``scripts/endpoint_table.py``)
   * - ``pnr-stage``
     - one layout script alone on a build folder (``PNR_LEVEL``,
       ``PNR_STAGE``). ``PNR_STAGE=clock_spread`` gives every ``clk``
       register's clock arrival on the stage that ``SPREAD_STAGE`` names.
   * - ``chest-units``
     - a synthesis of the top that keeps its modules, whose report by
       module ``scripts/unit_area.py`` turns into cell area and flops by
       unit

The endpoint table of the routed 2.1 layouts at 625.0 ps, with the area by
unit, decided the RTL changes of release 3.0 (``runs/endpoints-3.0.rst``).

Failing inputs
--------------

Each check was seen to fail on a bad input, with the files under
``build/checks/``:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - insertion
     - ``CHECK_TOP_STAGE=6_place CHECK_LANE_STAGE=7_cts``: the top has no
       tree yet
     - ``insertion_flat`` and ``insertion_lane_pins`` fail
   * - flat timing
     - the same stages with ``CHECK_PARASITICS=0``
     - both figures fail
   * - cells
     - both netlists with every LVT cell renamed SLVT
       (``build/checks/bad/``)
     - ``slvt_share`` 40.1, fails
   * - scan
     - ``CHECK_STAGE=4_global_place``: chains not yet stitched
     - every chain fails
   * - reset run
     - the RTL as it stands, whose ``est_last`` register has no reset
     - 575 unknown samples, fails
   * - power
     - ``CHECK_PARASITICS=0`` on the same stages
     - both ratios fail (idle 0.010, partial 0.153, unextracted)
   * - gates
     - the RTL with the basis table gate's ``fit_busy | output_busy`` held
       at 1; with ``SE`` inverted in the ingest gate
     - every run fails on ``u_gate_basis`` or ``u_gate_ingest``, 12 of 12
   * - gates
     - the RTL with the dispatch gate also enabled by the ingest
     - 11 runs fail on ``u_gate_dispatch`` in a slot's ingest; ``idle`` has no
       slot
   * - gates
     - the RTL with the wrapper module renamed
     - no gate watched, every run fails
   * - SRAM clocks
     - the release 1.1 RTL, whose SRAMs take every edge of their bank
       group's unit gate
     - every run fails on ``u_basis.u_macro`` clocked without an access in
       the set-up, 12 of 12
   * - SRAM clocks
     - the RTL with each macro clock gated by its wrapper's ``en`` input, a
       cycle before the access
     - 12 of 12 fail as above
   * - SRAM clocks
     - the RTL with each macro clock gated by its wrapper's ``enable_q`` and
       ``ce_in`` tied to 1
     - 12 of 12 fail on ``sram_access_without_clock``
   * - SRAM clocks
     - the check without its binds on the SRAM models
     - no macro seen, every run fails
   * - gate levels
     - the release 1.1 lane netlist with one more clock gate in front of a
       leaf gate
     - 3 levels on 21 lane flop pins, fails
   * - gate levels
     - the release 1.1 top netlist with one more clock gate in front of
       ``u_gate_basis``
     - 3 levels on 128 flop pins, fails
   * - gate levels
     - a lane leaf gate given an unknown cell name
     - 21 clock pins not traced to a port, fails
   * - floorplan, spare cells
     - a lane DEF with one spare removed, one moved out of its tile, one
       flop's D on a signal, one spare only PLACED, and one gate input off
       its tie net; the 2.0 DEFs, which have no spares
     - each fails with the group, cell or pin named; 59 missing groups at
       the top and 2 in the lane on 2.0
   * - cells, spare flops
     - a lane spare flop's clock moved to ``clk``
     - ``spare_flops_ungated 3 0 FAIL``
   * - scan, spare flops
     - a lane spare flop's scan enable tied low
     - chain 0 fails its flush
   * - power by unit, spares
     - a switching buffer renamed ``spare_0_0_buf0``
     - the spares draw power beyond leakage and flop internal power, fails
   * - every check
     - the default stage before it exists
     - ``none``, fails

Running
-------

``make check-insertion check-flat-timing check-cells check-scan
check-xprop check-gates check-sram-clocks check-directed check-gate-levels
check-power`` runs them all once both levels are final. Until then,
``check-xprop``, ``check-gates``, ``check-sram-clocks`` and
``check-directed`` (the directed runs of the verification document) need
only the RTL, and the others run on earlier stages with the variables above.
``check-gates`` and ``check-directed`` also run in CI.

``make signoff`` builds both levels to GDS, checks that the committed supply
sources match the routed top's M9 straps, runs the sign-off command on the
lane and then on the top, and then runs every check above, the floorplan and
scan checks, equivalence of both levels, the framing mutants and the bench
faults (``make bench-faults``, verification document). Each step runs even
after a miss, and the target fails at the end, naming the steps that
failed.
