Power analysis of release 2.0
=============================

This record closes the analysis that ``power-analysis-1.1.rst`` opened: the
same report on the 2.0 layouts, so that the power recovered is placed by
unit, clock subtree, SRAM and register group. The databases are those of
``make -j3 signoff THREADS=4 SIGNOFF_FLAGS=--record`` at commit 609dd81:
the top's ``10_eco.def`` 400059f60e27 and the lane's ``10_eco.def``
89dcbd84c31b (first 12 digits of SHA-256). The netlists, parasitics and
SAIF files are those that its power check wrote in ``build/checks``, and
the reports came from::

   make power-units RUN=workload THREADS=4

and the same for ``RUN=partial`` and ``RUN=idle``, each in about a minute.
The release run of ``make signoff`` at 6e9f341 built byte-identical
databases, and its power check wrote the same summaries for all three runs
(``release-2.0.rst``), so these figures are release 2.0's.
The script and its checks are those of the 1.1 record: the cells add up to
the power check's total and to the timer's groups, and every toggle count
matches the timer's reading of the SAIF, or the script fails.

Totals
------

::

   workload total    sum   39.7615 mW  check   39.7615 mW  difference  -0.0000 mW  tolerance 0.0010 mW
   workload group    sequential     sum   11.4239 mW  timer   11.4239 mW  difference  -0.0000 mW
   workload group    combinational  sum   10.2171 mW  timer   10.2171 mW  difference  +0.0000 mW
   workload group    clock          sum   11.0049 mW  timer   11.0049 mW  difference  +0.0000 mW
   workload group    macro          sum    7.1155 mW  timer    7.1155 mW  difference  -0.0000 mW
   workload group    standard cells sum   32.6459 mW  timer   32.6459 mW

Against release 1.1 (84.2167 mW, of which 51.7070 mW in the macros and
32.5098 mW in standard cells), the block fell by 44.455 mW: the macros by
44.592 mW, while the standard cells rose by 0.136 mW.

Where the power went
--------------------

Each line is a unit's logic or clock subtree in the workload window, in mW,
from the 1.1 report and this one; cells are counted as the script counts
them. The SRAM macros are in the logic lines of ``dmrs_banks``,
``noise_store``, ``basis_table`` and ``coef_banks``::

   unit          part     cells 1.1  cells 2.0    mW 1.1    mW 2.0    change
   dmrs_banks    logic         4635       5735   16.6720    2.0898  -14.5822
   coef_banks    logic         4156       5540   30.8412    5.5896  -25.2516
   basis_table   logic          381        470    3.3511    0.1561   -3.1950
   noise_store   logic          323        432    1.8404    0.3117   -1.5287
   root_clk      clock           57         89    0.6286    1.0961   +0.4675
   dispatch      clock         1111       1157    4.7320    4.5367   -0.1953
   dmrs_banks    clock          405        372    0.7618    0.5972   -0.1646
   solve         logic        24746      24522    1.7089    1.6231   -0.0858
   lane0..2      logic        15588      15777    9.6102    9.7435   +0.1333
   lane0..2      clock          381        360    2.1124    2.0846   -0.0278
   ingest        logic        14565      14958    2.2709    2.2292   -0.0417
   other lines                                                       +0.0167

The four SRAM groups give 44.56 mW: their macros fell by 44.59 mW and the
groups' logic rose by 0.03 mW. The root tree rose by 0.47 mW: the 20 buffers in front of the SRAM
gates (``clkbuf_sram``) take 0.4131 mW and the 20 gates 0.0388 mW, and both
toggle on every cycle, idle included. The dispatch and DMRS subtrees, on
which release 1.x hung the SRAM clock branches, fell by 0.36 mW together.

SRAM clock edges
----------------

Each macro now takes two clock edges for each access and no other: the
report's ``used`` column is 100.0% for all 20 and their unused power is
0.0000 mW (44.6218 mW in 1.1)::

   workload sram     g_dmrs_bank[0].u_sram.u_macro            dmrs_banks     1338     669    669    243 100.0%  1.3627  0.0742   0.2043   -0.0000
   workload sram     u_noise.u_macro                          noise_store    3010    1505   1505    548 100.0%  1.3627  0.1668   0.2959   -0.0000
   workload sram     u_basis.u_macro                          basis_table     216     108    108      0 100.0%  1.3467  0.0118   0.1409   -0.0000
   workload sram     u_dispatch.u_coef_bank[0].u_sram.u_macro coef_banks     7290    3645   3646    243 100.0%  1.3589  0.4029   0.5534   -0.0001
   workload sram     all (20)                                 sum                                                       4.4652   7.1155   -0.0007

The columns are those of the 1.1 record (toggles, clocked cycles, accesses,
writes, share of clocked cycles with an access, pJ for each edge, internal
mW, total mW, unused mW). Macro internal power fell from 49.0451 to
4.4652 mW; the rest of the macro group (2.65 mW) is their leakage and
switching, which did not change. Every figure rests on the kit's SRAM
views, so these are estimates.

Basis-row registers
-------------------

The registers that carry a basis row now load when the row changes. Their
clock edges over the window, and the power of their flops::

   register                     flop-edges 1.1  flop-edges 2.0   flop mW 1.1  flop mW 2.0
   u_dispatch.bus_row                2515968         1537536        0.1693       0.1250
   u_dispatch.lane_op_row            2515968         2026752        0.2038       0.1857
   g_lane[0].u_lane/operand_row_q     861952          698880        0.0957       0.0883
   g_lane[0].u_lane/input_row_q       861952          861952        0.0608       0.0634

``input_row_q`` was left as it was (design review DR19). The four lines
together recovered 0.07 mW, less than the 1.1 record's bound of 1.15 mW for
all row registers, because their values change on 37% to 38% of the edges
that remain (``changes`` over ``flop-edges``), so a load on a change still
takes most edges.

Clock network
-------------

::

   run      table    unit          unit gate mW leaf gates       mW buffers       mW  total mW
   workload clock    ingest              0.0015        392   0.2935     157   0.3488    0.6438
   workload clock    solve               0.0017        560   0.2968     152   0.5036    0.8021
   workload clock    dispatch            0.0198        734   1.1557     422   3.3612    4.5367
   workload clock    output              0.0036        305   0.2485      41   0.7500    1.0021
   workload clock    lane0               0.0044        105   0.4461      14   0.2538    0.7042
   workload clock    dmrs_banks          0.0024        306   0.1140      65   0.4808    0.5972
   workload clock    root_clk            0.0000          0   0.0000      89   1.0961    1.0961
   workload clock    sum                 0.0624       2720   3.5211    1017   7.4214   11.0049

The clock network is 11.00 mW against 10.94 mW in 1.1, and it is now a
third of the standard-cell power. By cell, 300 BUFx12f buffers take
4.64 mW, 341 BUFx6f 1.69 mW and 351 BUFx4 0.92 mW over both levels.
Synthesis gave every gate of the top as ICGx1, and the tree builder sized
2,389 of those 2,415 up to ICGx2 to ICGx8; over both levels 1,008 ICGx3 and
1,470 ICGx4 take 3.15 mW.
Synthesis gave each enabled word one gate for every eight flops, so a
128-bit register has 16 gates (``u_dispatch.result_data`` in the group
table, eight flops a gate).

Partial load and idle
---------------------

.. list-table::
   :header-rows: 1

   * - run
     - total, 1.1 / 2.0
     - standard cells, 1.1 / 2.0
     - SRAM, 1.1 / 2.0
     - clock network, 1.1 / 2.0
     - root tree, 1.1 / 2.0
   * - workload
     - 84.2167 / 39.7615
     - 32.5098 / 32.6459
     - 51.7070 / 7.1155
     - 10.9449 / 11.0049
     - 0.6286 / 1.0961
   * - partial
     - 15.7682 / 9.4152
     - 5.8951 / 6.2246
     - 9.8731 / 3.1905
     - 2.2048 / 2.6047
     - 0.6286 / 1.0961
   * - idle
     - 4.0250 / 4.4775
     - 1.4470 / 1.8995
     - 2.5780 / 2.5780
     - 0.7529 / 1.2316
     - 0.6286 / 1.0961

Every figure is in mW. The idle window rose by 0.45 mW, all of it the SRAM
gates' buffers and gates on the root tree (0.4272 mW in the idle window);
in that window no SRAM is clocked in either release, and the macro figure
is their leakage.

What stays open
---------------

The standard cells take 32.65 mW against the 29.2 mW target. Of the levers
that the 1.1 record ranked, the SRAM gates recovered their whole estimate,
and the row registers a small share of their bound. The clock network did
not shrink: the dispatch and DMRS subtrees fell by 0.36 mW as their SRAM
branches left them, and the SRAM gates and their buffers added 0.45 mW on
the root. What remains is
chiefly the clock tree, in its buffers (7.42 mW) and its 2,720 leaf gates
(3.52 mW), and 4.54 mW of it under the dispatch gate, which is open in 81%
of the window. The attempts to recover it are in ``power-2.0-attempts.rst``.

What was not checked
--------------------

As in the 1.1 record: from 43% to 65% of the logic power of ingest,
classifier, solve, dispatch and output was attributed by wiring, the SAIF
gives totals for the window, and the SRAM figures rest on the typical view.
Unit cell counts differ from 1.1's partly by the attribution of repair and
hold buffers, which follow the wires of each layout.
