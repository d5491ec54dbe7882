Power analysis of release 1.1
=============================

Release 1.1 is commit c2757d1. Its power was split by unit, clock subtree,
SRAM and register group on the databases that its power check measured: the
1.1 top, ``11_eco.def`` a4f08aba6344, and the lane, ``10_eco.def``
c087d9277cc9 (first 12 digits of SHA-256, checked again for this record,
with the 1.0 top under the ECO at 0633b71fc6f7). The netlists and
parasitics are those that the power check of the development build wrote
from these databases (``build/eco/checks/chest`` and
``build/eco/checks/chest_lane`` of that build, the release 1.1 layout), and
the activity is that check's SAIF of each bench run's window. Its group
figures agree with the release run's power reports
(``power-reports-1.1.txt``) to their three digits. A folder of links to
these files was reported with::

   make power-units POWER_UNITS_DIR=build/checks-1.1 RUN=workload THREADS=4

and the same for ``RUN=partial`` and ``RUN=idle``. Each took about 25
seconds, 10 in the timer and 15 in the Python script. After ``make
release-build-1.1`` the same files stand in
``build/release-1.1/tree/build/eco/checks``.

The timer script ``checks/power_units.tcl`` reads the design as the power
check does and writes each cell's internal, switching and leakage power
with its power group, and the activity of every register output, clock
gate and SRAM clock, chip select and write enable. ``checks/power_units.py``
flattens the lanes into the top, names each cell's unit from its instance
name, traces the clock network from ``clk`` and ``reg_clk`` through buffers
and gates, and gives each unnamed cell the unit of the pins that it drives,
or else of its drivers. Wires into a lane stay with their driver, so that
each lane holds its own netlist alone. Toggle counts come from the SAIF
and must match the timer's reading of it on every register output, gate
output and SRAM clock. The cells must add up to the power check's total
and the timer's groups, or the script fails.

Totals
------

The cells add up to the power check's 84.2167 mW::

   workload total    sum   84.2167 mW  check   84.2167 mW  difference  +0.0000 mW  tolerance 0.0010 mW
   workload group    sequential     sum   11.4400 mW  timer   11.4400 mW  difference  -0.0000 mW
   workload group    combinational  sum   10.1248 mW  timer   10.1248 mW  difference  +0.0000 mW
   workload group    clock          sum   10.9449 mW  timer   10.9449 mW  difference  +0.0000 mW
   workload group    macro          sum   51.7070 mW  timer   51.7070 mW  difference  -0.0000 mW
   workload group    standard cells sum   32.5098 mW  timer   32.5098 mW

The standard cells take 32.51 mW. The 32.40 mW of the release record is the
power check's sum of the group report's three-digit figures (1.14e-02,
1.01e-02 and 1.09e-02 W), so the standard-cell target of 29.2 mW lies
10.2% below the exact 1.1 figure, not 10%.

Power by unit
-------------

Each unit's logic and its clock subtree are separate lines. A unit gate's
subtree is the gate and every buffer and leaf gate below it. The
coefficient banks have no clock line because their wrapper registers and
macro clocks hang on the dispatch gate, so the dispatch subtree holds them.
``root_clk`` is the tree above the unit gates, and the sequencer, CSR
target and reset logic take their leaf gates from it directly. ``wired``
is the share of a line's power that was attributed by wiring, not by name::

   run      table    unit          part    cells   seq mW  comb mW clock mW macro mW  total mW  wired
   workload unit     ingest        logic   14565   1.0010   1.2699   0.0000   0.0000    2.2709  55.9%
   workload unit     ingest        clock     517   0.0000   0.0000   0.6393   0.0000    0.6393   0.0%
   workload unit     classifier    logic    3701   0.0949   0.1579   0.0000   0.0000    0.2529  62.5%
   workload unit     solve         logic   24746   0.8596   0.8493   0.0000   0.0000    1.7089  49.7%
   workload unit     solve         clock     714   0.0000   0.0000   0.8194   0.0000    0.8194   0.0%
   workload unit     dispatch      logic   11581   2.6242   2.3521   0.0000   0.0000    4.9763  47.3%
   workload unit     dispatch      clock    1111   0.0000   0.0000   4.7320   0.0000    4.7320   0.0%
   workload unit     output        logic    4720   0.7127   0.5475   0.0000   0.0000    1.2602  43.4%
   workload unit     output        clock     364   0.0000   0.0000   1.0073   0.0000    1.0073   0.0%
   workload unit     sequencer     logic     639   0.1274   0.0006   0.0000   0.0000    0.1280   0.5%
   workload unit     sequencer     clock      25   0.0000   0.0000   0.0416   0.0000    0.0416   0.0%
   workload unit     csr           logic    1428   0.0307   0.0007   0.0000   0.0000    0.0314   2.2%
   workload unit     csr           clock      22   0.0000   0.0000   0.0035   0.0000    0.0035   0.0%
   workload unit     csr_target    logic    1003   0.2946   0.0009   0.0000   0.0000    0.2955   0.3%
   workload unit     csr_target    clock      24   0.0000   0.0000   0.0133   0.0000    0.0133   0.0%
   workload unit     reset_gating  logic     127   0.0313   0.0011   0.0000   0.0000    0.0324   3.4%
   workload unit     lane0         logic    5196   1.6755   1.6192   0.0000   0.0000    3.2947   0.0%
   workload unit     lane0         clock     127   0.0000   0.0000   0.7134   0.0000    0.7134   0.0%
   workload unit     lane1         logic    5196   1.6083   1.5588   0.0000   0.0000    3.1671   0.0%
   workload unit     lane1         clock     127   0.0000   0.0000   0.6996   0.0000    0.6996   0.0%
   workload unit     lane2         logic    5196   1.6092   1.5392   0.0000   0.0000    3.1484   0.0%
   workload unit     lane2         clock     127   0.0000   0.0000   0.6994   0.0000    0.6994   0.0%
   workload unit     dmrs_banks    logic    4635   0.1389   0.1124   0.0000  16.4207   16.6720   0.7%
   workload unit     dmrs_banks    clock     405   0.0000   0.0000   0.7618   0.0000    0.7618   0.0%
   workload unit     noise_store   logic     323   0.0115   0.0042   0.0000   1.8247    1.8404   0.2%
   workload unit     noise_store   clock      24   0.0000   0.0000   0.0511   0.0000    0.0511   0.0%
   workload unit     basis_table   logic     381   0.0150   0.0004   0.0000   3.3357    3.3511   0.0%
   workload unit     basis_table   clock      26   0.0000   0.0000   0.1090   0.0000    0.1090   0.0%
   workload unit     coef_banks    logic    4156   0.6052   0.1102   0.0000  30.1258   30.8412   0.4%
   workload unit     root_clk      clock      57   0.0000   0.0000   0.6286   0.0000    0.6286   0.0%
   workload unit     root_reg_clk  clock      25   0.0000   0.0000   0.0258   0.0000    0.0258   0.0%
   workload unit     unattributed  logic     453   0.0000   0.0003   0.0000   0.0000    0.0003   0.0%
   workload unit     sum                   91741                                       84.2167

The clock network by kind of cell::

   run      table    unit          unit gate mW leaf gates       mW buffers       mW  total mW
   workload clock    dispatch            0.0036        734   1.1901     376   3.5383    4.7320
   workload clock    output              0.0037        305   0.2380      58   0.7656    1.0073
   workload clock    solve               0.0018        560   0.2971     153   0.5204    0.8194
   workload clock    dmrs_banks          0.0024        297   0.1069     107   0.6525    0.7618
   workload clock    lane0               0.0050        106   0.4419      20   0.2664    0.7134
   workload clock    root_clk            0.0000          0   0.0000      57   0.6286    0.6286
   workload clock    sum                 0.0562       2703   3.5026     982   7.3861   10.9449

SRAM clock edges and accesses
-----------------------------

Every macro takes 1.345 pJ on each edge of its clock (``pJ/edge``), two
edges a cycle, whether its chip select is asserted or not. The DMRS and
noise banks are clocked in 43% of the window's 36,272 cycles and the
coefficient and basis banks in 81%, but a macro is accessed in at most
12.4% of the cycles in which it is clocked. ``unused mW`` is the internal
power of the clocked cycles without an access, an estimate that rests on
the kit's view::

   run      table    sram                                     group       toggles  cycles access writes   used pJ/edge  int mW total mW unused mW
   workload sram     g_dmrs_bank[0].u_sram.u_macro            dmrs_banks    30959   15480    669    243   4.3%  1.3458  1.6944   1.8250    1.6212
   workload sram     u_noise.u_macro                          noise_store   30959   15480   1505    548   9.7%  1.3467  1.6956   1.8247    1.5307
   workload sram     u_basis.u_macro                          basis_table   58616   29308    108      0   0.4%  1.3450  3.2063   3.3357    3.1945
   workload sram     u_dispatch.u_coef_bank[0].u_sram.u_macro coef_banks    58616   29308   3646    243  12.4%  1.3467  3.2104   3.3615    2.8111
   workload sram     dmrs_banks (9)                           sum                                                      15.2497  16.4207   14.5922
   workload sram     noise_store (1)                          sum                                                       1.6956   1.8247    1.5307
   workload sram     basis_table (1)                          sum                                                       3.2063   3.3357    3.1945
   workload sram     coef_banks (9)                           sum                                                      28.8935  30.1258   25.3044
   workload sram     all (20)                                 sum                                                      49.0451  51.7070   44.6218

The other banks of each group differ from the lines shown by at most 15
accesses.

Register groups
---------------

A group is the set of registers below one gate, through buffers and
without another gate between, and the registers on an ungated clock make
one group per unit. ``flop-edges`` is the clock edges that reach the
group's registers, ``changes`` the toggles of their outputs and ``wasted``
the difference. For a unit gate, ``clock mW`` is the gate and the buffers
down to the next gates, which feed every leaf gate of its subtree as well.
The table of all 2,718 groups is
``build/checks-1.1/power_units/workload.groups``, and its first ten lines
are these::

   run      table    rank gate                                     unit         flops  edges flop-edges  changes  ratio     wasted flop mW clock mW names
   workload group       1 clk:csr_target                           csr_target     165  36266    5983972        0  0.000    5983972  0.2945   0.0000 u_csr_target.* u_csr_target.setting_thresh(112) u_csr_target.setting_noise_scale(16) u_csr_target.setting_noise_floor(15) +13
   workload group       2 u_gate_dispatch.u_cell                   dispatch       224  29308    6564992   885014  0.135    5679978  0.4312   2.8485 u_dispatch.* u_dispatch.u_eval.results_left(15) u_dispatch.u_eval.ops_left(12) u_dispatch.u_eval.read_en(9) +87
   workload group       3 clk:sequencer                            sequencer       34  36266    1233061       39  0.000    1233022  0.0600   0.0000 u_sequencer.* u_sequencer.bound_class(6) u_sequencer.class_holding(6) u_sequencer.class_next(6) +12
   workload group       4 u_gate_solve.u_cell                      solve          130   8877    1154010   112586  0.098    1041424  0.0698   0.5181 u_solve.* u_solve.issue_left_q(9) u_solve.pivot[0].stage.first_q(7) u_solve.pivot[0].stage.valid_q(7) +34
   workload group       5 u_gate_output.u_cell                     output          36  29308    1055088   100971  0.096     954117  0.0729   0.7693 u_output.* u_output.head(16) u_output.complete_count(6) u_output.fill(5) +8
   workload group       6 u_gate_ingest.u_cell                     ingest         129   6606     852110    96719  0.114     755390  0.0565   0.3157 u_ingest.* u_ingest.event_stage(11) u_ingest.init_remaining(9) u_ingest.read_track_select[0](9) +40
   workload group       7 clk:reset_gating                         reset_gating    18  36266     652797       20  0.000     652777  0.0310   0.0000 * basis_recent(4) fit_recent(4) ingest_recent(4) +3
   workload group       8 reg_clk:csr                              csr            201   2459     494259        0  0.000     494259  0.0247   0.0000 u_csr.* u_csr.csr_rdata(32) u_csr.noise_scale_q(16) u_csr.thresh_q[0](16) +22
   workload group       9 u_gate_dmrs.u_cell                       dmrs_banks      27  15480     417946    24024  0.057     393922  0.0232   0.6533 * g_dmrs_bank[0].u_sram.enable_q(1) g_dmrs_bank[0].u_sram.read_q(1) g_dmrs_bank[0].u_sram.write_q(1) +24
   workload group      10 u_gate_basis.u_cell                      basis_table     10  29308     293080      400  0.001     292680  0.0140   0.1015 u_basis.* u_basis.address_q(7) u_basis.enable_q(1) u_basis.read_q(1) +1

The same figures summed by register, over the groups that hold its flops,
are in ``workload.registers``. ``leaf mW`` is the register's share of its
leaf gates and the buffers below them. A basis row is fixed for a symbol
and port, and the four registers that carry it change at 0.23 to 0.31 of
their edges, against 0.44 to 0.50 for the vector registers beside them,
which take new data on each operation::

   run      table    rank register                                         unit         flops gates clock     flop-edges  changes  ratio     wasted flop mW leaf mW
   workload register    5 u_dispatch.bus_row                               dispatch       128    16 leaf         2515968   588418  0.234    1927550  0.1693  0.0675
   workload register    7 u_dispatch.lane_op_row                           dispatch       192    27 leaf         2515968   750309  0.298    1765659  0.2038  0.0860
   workload register   17 g_lane[0].u_lane/input_row_q                     lane0           64     8 leaf          861952   264223  0.307     597729  0.0608  0.0275
   workload register   18 g_lane[0].u_lane/operand_row_q                   lane0           64     9 leaf          861952   264223  0.307     597729  0.0957  0.0298
   workload register    9 g_lane[0].u_lane/input_vec_q                     lane0          128    17 leaf         1723904   791779  0.459     932125  0.1443  0.0557

Lanes 1 and 2 give 0.292 and 0.296 on both row registers. The eight row
registers hold 704 flops and take 0.82 mW in their flops and 0.32 mW in
their leaf gates. The projection registers (``rows``, which also holds two
basis rows in the evaluation, and ``u_fit.matrix``) take about 550 edges in
the window, so they cost little. The settings and class words are enabled
registers that no gate holds, and their flops toggled at most four times in
the window::

   workload register  157 u_dispatch.rows                                  dispatch       256    32 leaf          141568    48947  0.346      92621  0.0135  0.0205
   workload register  161 u_dispatch.u_fit.matrix                          dispatch       256    33 leaf          139776    48111  0.344      91665  0.0112  0.0205
   workload register    1 u_csr_target.setting_thresh                      csr_target     112     1 root         4061848        0  0.000    4061848  0.2000  0.0000
   workload register   23 u_csr_target.setting_noise_scale                 csr_target      16     1 root          580264        0  0.000     580264  0.0286  0.0000
   workload register   25 u_csr_target.setting_noise_floor                 csr_target      15     1 root          543998        0  0.000     543998  0.0268  0.0000
   workload register   80 u_csr_target.setting_class_ctrl                  csr_target       8     1 root          290132        0  0.000     290132  0.0143  0.0000
   workload register   91 u_sequencer.bound_class                          sequencer        6     1 root          217599        2  0.000     217597  0.0105  0.0000
   workload register   92 u_sequencer.class_holding                        sequencer        6     1 root          217599        4  0.000     217595  0.0103  0.0000
   workload register   93 u_sequencer.class_next                           sequencer        6     1 root          217599        4  0.000     217595  0.0103  0.0000

The slot descriptor register ``u_sequencer.desc_q`` sits behind eight leaf
gates that are open in 57% of the workload window and in all of the idle
window, and it never changed::

   workload register    8 u_sequencer.desc_q                               sequencer       64     8 leaf         1331008        0  0.000    1331008  0.0673  0.0350

Enabled registers without a leaf gate were found by the enable suffix that
synthesis gives their flops. Those under eight flops, and those of eight or
more that synthesis also left ungated (15 registers of the CSR and the CSR
target, ``u_output.head`` and three others of 9 to 12 flops)::

   workload enabled  sum                                    <8        78   183    3509544   140063    3369481  0.1861
   workload enabled  sum                                    >=8       19   380    6886205    56602    6829603  0.3494

Ranking of the levers
---------------------

Each figure is the power that the lever's cells take at full load, which
bounds what it can recover.

.. list-table::
   :header-rows: 1

   * - lever
     - cells concerned
     - power at full load
   * - SRAM clock gating by access
     - 20 macros, clocked without an access in 87.6% to 99.6% of their
       clocked cycles
     - 44.62 mW of 49.05 mW internal (estimate)
   * - clock tree
     - 982 buffers and 2,713 gates, 4.73 mW of it in the dispatch subtree
     - 10.94 mW (buffers 7.39 mW, leaf gates 3.50 mW)
   * - loads that repeat a value
     - the basis row registers (704 flops), settings words (151 flops),
       class words (18 flops), descriptor (64 flops), projection rows
     - at most 1.15, 0.27, 0.03, 0.10 and 0.07 mW
   * - enabled groups under eight flops
     - 78 registers, 183 flops
     - at most 0.19 mW

The SRAM lever alone exceeds the 24.2 mW that the block target of 60 mW
asks for, on the kit's view. The standard-cell target asks for 3.3 mW from
32.51 mW, and the register levers together bound at about 1.8 mW, so at
least 1.5 mW must come from the clock tree, whose 7.39 mW of buffers is
its largest part. The 20 SRAM clock buffers (``clkbuf_sram`` in
``workload.instances``) take 0.34 mW of that tree, and an SRAM gate above
its buffer would stop most of it.

Partial load and idle
---------------------

.. list-table::
   :header-rows: 1

   * - run
     - total
     - standard cells
     - SRAM
     - SRAM unused
     - clock network
     - root tree
   * - workload
     - 84.2167
     - 32.5098
     - 51.7070
     - 44.6218
     - 10.9449
     - 0.6286
   * - partial
     - 15.7682
     - 5.8951
     - 9.8731
     - 6.6868
     - 2.2048
     - 0.6286
   * - idle
     - 4.0250
     - 1.4470
     - 2.5780
     - 0.0000
     - 0.7529
     - 0.6286

Every figure is in mW and each total equals its power check's. In the idle
window the root tree takes 43% of the standard-cell power, and the CSR
target (0.2950 mW logic), the sequencer (0.1795 mW logic, 0.0595 mW of
leaf gates) and the reset logic most of the rest.

What was not checked
--------------------

From 43% to 56% of the logic power of ingest, solve, dispatch and output was
attributed by wiring, because synthesis gave most combinational cells no
unit name (50,558 cells and 5.06 mW by the pins they drive, 1,831 cells and
0.35 mW by their drivers). Logic shared between units goes to the unit that
it drives, and 453 cells (0.0003 mW, the buffer trees of the scan enable,
scan mode and reset inputs) remain unattributed. The SAIF gives totals for
the window, so ``changes`` cannot tell a register that reloads its whole
value from one whose loads change a few bits. The share of exact repeats
needs a trace cycle by cycle, which was not made. The registers were grouped
by their flattened names, and the enable by the flops' names, not by the
multiplexers of the netlist. The SRAM figures rest on the typical view, and
the saving of 2.0's SRAM gates will be less by their own power. The lane
extraction in the development build's ``build/checks/chest_lane`` had been
written from an earlier lane database than the release's (1,501 cells
differ from the 10_eco.def above). With it the cells sum to 84.1525 mW and
the script fails, as it should.
