Endpoint table at 625.0 ps
==========================

The routed 2.1 lane and top were timed at 625.0 ps with the 3.0 limits and
SDC (commit be25bb5) and sign-off's own extraction, with no new layout. The
layouts are the development build's rebuild of 2.1, whose routed DEFs equal
release 2.1's and 2.2's (top fc58d4047f50, lane 506645f150cf, first 12
digits of SHA-256). ``make endpoint-signoff-chest_lane`` and ``make
endpoint-signoff-chest`` (with ``ENDPOINT_REF`` naming that build) ran
sign-off's timing and clocks groups; ``make endpoint-table-LEVEL`` then timed
the same extraction at SS with the project's SDC and grouped every endpoint
with negative setup slack, taking the worst path to each. No RTL change came
before this table.

Sign-off at 625.0 ps
--------------------

.. code-block:: text

   chest_lane  FAIL slack  setup -32.4 ps at SS (115 endpoints); hold +7.0 ps at FF
               setup +90.4 ps at TT, +112.4 ps at FF; clock_skew 6.9 ps, port_skew 4.0 ps
   chest       FAIL slack  setup -44.1 ps at SS, 859 of 44,705 endpoints, -13.86 ns in all
               min_period at the lane's clk pin -32.4 ps (the 2.1 lane view)
               hold +3.2 ps; clocks 16 of 16, sdc 21 of 21, exceptions, constrained,
               electrical, corners and parasitics pass
               clock_skew 65.3 ps; port_skew 30.4 ps against 31.25 ps (SS), 26.4 (TT), 24.9 (FF)

``port_skew_ns`` (DR37) is set by ``u_reset_sync.second_q``, the reset
synchronizer's second flop, whose clock arrives at 274.6 ps against a mean of
304.9 ps at SS. It is a port register because it gates ``dmrs_ready``,
``slot_ready`` and ``est_valid``. The other 361 port registers lie closer to
the mean. The bound passes on 2.1's tree by 0.9 ps, so the 3.0 tree
stage balances the port registers to the mean, and the per-edge reset
synchronizers of DR38 become port registers in their place.

Failing endpoints of the top
----------------------------

Columns: endpoints, worst and total slack (ps), median cells on the data
path after the launching register, median wire share (RC delay of the nets
over the path's delay), median capture minus launch clock arrival with the
common path's pessimism given back (ps).

.. code-block:: text

   by unit of the endpoint
     group                          ends    worst    total  depth   wire    skew
     u_solve.pivot[1]                 79    -44.1    -1154     17   0.01   -13.6
     u_ingest.u_noise                 67    -42.6    -1192     15   0.02   -25.4
     u_ingest                        262    -42.6    -4692     20   0.01   -24.1
     u_ingest.u_classifier            91    -41.8    -1477     16   0.01   -21.8
     u_solve.pivot[2]                122    -40.5    -1806     17   0.01   -20.9
     u_solve.pivot[3]                 98    -40.3    -1527     16   0.01   -15.3
     u_solve.pivot[0]                100    -39.6    -1330     18   0.01   -15.9
     u_solve.front_product            22    -39.4     -428     18   0.01   -11.7
     u_solve                           8    -30.2     -136     18   0.01   -17.2
     u_dispatch.u_fit                  5    -26.4      -50     10   0.00   -11.7
     u_dispatch.u_eval                 3    -20.2      -45     16   0.00   -28.0
     u_ingest.u_gold                   1    -20.1      -20     13   0.00   -50.0
     u_output                          1     -5.6       -6     16   0.01   -52.5

   by start and end register (the first twelve of 61 groups)
     u_solve.pivot[*].stage.scaled_row_q -> elimination[*].elim_product.low_q      132  -44.1  -2351  18  0.01  -15.1
     u_ingest.u_noise.difference -> u_ingest.u_noise.partial                        25  -42.6   -673  15  0.00  -26.6
     u_ingest.derotated -> u_ingest.cover_sum0                                      16  -42.6   -351  21  0.01  -22.1
     u_ingest.derotated_element -> u_ingest.cover_sum0                               8  -42.4   -158  22  0.02  -30.2
     u_ingest.event_stage -> u_ingest.u_classifier.correlation_term                 25  -41.8   -543  17  0.02  -27.8
     u_ingest.derotated_element -> u_ingest.block_sum0                               8  -41.5   -154  22  0.02  -30.0
     u_solve.pivot[*].stage.scaled_row_q -> elimination[*].elim_product.high_q     107  -40.5  -1405  18  0.01  -18.2
     u_ingest.u_noise.held -> u_ingest.cover_sum0                                    8  -40.5   -192  18  0.01  -22.5
     u_ingest.u_noise.held -> u_ingest.cover_sum1                                    6  -40.5   -113  21  0.01  -26.6
     u_solve.pivot[*].stage.recip.exponent -> u_solve.pivot[*].stage.scaled_q       20  -40.3   -410  15  0.00  -21.0
     u_ingest.derotated -> u_ingest.block_sum0                                      16  -40.2   -311  21  0.01  -21.4
     u_ingest.u_noise.held -> u_ingest.block_sum1                                    6  -40.1   -117  21  0.01  -27.2
   further groups: factor_q -> elim_product.low_q -39.5; u_solve.front_b_q -> front_product -39.4;
   h_sum -> h_value -39.3 (58 ends); row_q -> scale_product.low_q -38.7; u_gold.run_x1 -> derotated
   -37.7 (67 ends, 22 cells); classifier operand_threshold -> partial_high -34.8; u_noise.port1_pending
   -> difference -33.7; recip.reciprocal -> scale_product.high_q -33.0; DMRS buffer SRAM read data
   (g_dmrs_bank[3,4,5,7]) -> u_ingest -27.5 (28 ends, skew -80 to -99); u_fit.u_divide.partial_high
   -> quotient_early -26.4; u_eval.u_divide.partial_low -> quotient_early -20.2; u_sequencer ->
   u_ingest.u_gold -20.1; u_fit.base_head -> coef_addr -6.4; u_eval.symbol_ops -> total_results -5.6;
   u_dispatch.result_valid -> u_output.complete_count -5.6

   by depth (at least 14 cells) against wire share (at least 35%) and clock
   (capture more than 30 ps before launch)
     deep logic                                 734    -44.1   -12286     18   0.01   -20.0
     deep logic, capture clock early             27    -42.6     -568     20   0.02   -31.6
     neither                                     68    -37.4     -707     13   0.01   -19.6
     neither, capture clock early                30    -27.5     -303     10   0.03   -80.0

   capture minus launch clock arrival with CRPR, endpoints per 20 ps
     -100 to -80: 15   -80 to -60: 14   -60 to -40: 2   -40 to -20: 425   -20 to 0: 403

No failing path is a long wire: the worst wire share is a few percent, and
no path crosses between distant units but the sequencer's one path into the
pilot generator, which sits beside it (design review DR34). The basis rows,
projection and coefficient banks to the lanes, which the plan expected as
die-crossing wires, have no failing endpoint at 625.0 ps. The failures are
logic depth in one cycle: the solve's 16 x 9 and 16 x 8 partial products and
its rounding with a variable shift, the ingest's derotation into the cover
and block sums, the noise estimate's difference and partial sums, the
classifier's correlation terms, and the two dividers' quotient steps. On
these paths the capture clock arrives 10 to 30 ps before the launch clock
once the common path is given back, which is the 5% derate on the
unshared part of a 300 ps tree. The 30 endpoints whose capture clock is
80 to 100 ps early start at the read-data registers of the DMRS buffer
wrappers (``g_dmrs_bank[*].u_sram.rdata``), which are the latest registers
of the tree (up to 35 ps after the mean at SS, see below), and end in the
ingest, among the earliest, so the logic after those registers must stay
shallow. The port paths at the new
budgets pass on this layout: no ``dmrs_``, ``slot_`` or ``est_`` port has an
endpoint in the table.

Failing endpoints of the lane
-----------------------------

.. code-block:: text

   by unit of the endpoint
     g_multiplier[3].u_multiplier    30    -32.4     -421     16   0.01   -16.4
     g_multiplier[0].u_multiplier    29    -29.8     -393     16   0.01   -16.5
     g_multiplier[1].u_multiplier    25    -29.8     -417     15   0.01   -15.7
     g_multiplier[2].u_multiplier    26    -23.1     -286     15   0.01   -15.5
     top                              5    -15.2      -38     17   0.01   -15.9

   by start and end register
     u_multiplier.high_q -> u_multiplier.product          4   -32.4    -46   16  0.00  -26.3
     u_multiplier.low_q -> u_multiplier.product           7   -29.8    -95   16  0.00  -25.9
     operand_vec_q -> u_multiplier.low_q                 29   -29.8   -394   15  0.01  -25.5
     operand_vec_q -> u_multiplier.high_q                37   -25.0   -549   16  0.01  -25.8
     operand_row_q -> u_multiplier.high_q                13   -22.9   -173   14  0.01  -24.0
     operand_row_q -> u_multiplier.low_q                 20   -20.6   -261   16  0.01  -24.1

Every lane endpoint is a multiplier stage. The lane synthesized again at
625.0 ps meets timing with no RTL change (see the first 3.0 layout below), so
the lane takes none.

Area by unit
------------

``make chest-units`` on the 2.1 sources (synthesis keeping the modules, the
2.0 and 2.1 settings) and ``scripts/unit_area.py``, standard cells only:

.. code-block:: text

   solve         3573.2 um2   4460 flops
   ingest        2473.0 um2   3176 flops
   dispatch      1807.3 um2   3545 flops
   srams         1797.2 um2   5083 flops   (the wrappers' registers and gates)
   output         987.7 um2   2357 flops
   csr            326.2 um2    694 flops
   sequencer       71.4 um2    183 flops
   top             70.7 um2     16 flops
   total        11111.1 um2  19522 flops

The floorplan check's window ends at 63.5%; 2.1's synthesis sits at 62.1%,
which leaves about 850 um2 for both levels (DR40). The budget follows the
table: solve and ingest take the most failing endpoints and the most area.

Skew of 2.1 at the top's registers
----------------------------------

Sign-off's ``clock_skew_ns`` rose from 57.3 ps (2.0) to 65.3 ps (2.1). The
clock arrival at every ``clk`` register of both routed tops was taken at SS
(midpoint of early and late, on each layout's own extraction; ``make
pnr-stage PNR_STAGE=clock_spread``), from a rebuild of 2.0 at 6e9f341 whose
routed DEF equals the 2.0 record's (400059f60e27) and from the 2.1 build
above:

.. code-block:: text

         registers  earliest  latest  spread  mean
   2.0      19,167     284.4   342.7    58.3  316.7
   2.1      19,285     274.6   340.0    65.4  305.0

   earliest in both: u_reset_sync.first_q and second_q (32.3 and 30.4 ps before the mean)
   latest, 2.0: u_dispatch.u_fit.antenna_vector (26.0 ps after the mean)
   latest, 2.1: g_dmrs_bank[7].u_sram.rdata (35.0 ps after the mean)
   DMRS buffer wrapper registers: 2.0 321 to 342 ps, 2.1 316 to 340 ps

The tree stage's reports give the cause. In 2.1 the tree of ``clk`` came
out one level shallower (10 levels against 11, 893 buffers against 954) and
its latency range moved from 210.7 to 335.4 ps down to 190.4 to 321.8 ps,
after the SRAM clock gates were sized to ICGx4 and taken off the tree to be
scheduled (release 2.1's hold work). Most registers came about 12 ps earlier
with it (the mean fell from 316.7 to 305.0 ps), but the registers of the DMRS
buffer wrappers, beside the SRAM columns at the ends of the tree, kept their
arrival, so they became the latest, 35 ps after the mean against 26 ps for
2.0's latest. The earliest registers are the reset synchronizer's, which
take their clock one tree level early for the ready and valid outputs'
budget, in both releases about 31 ps before the mean. The spread rose by
7.1 ps at the late end. At 625.0 ps this is 1.1% of the period; the per-edge
reset synchronizers (DR38) end the early clock, and the read-data registers'
lateness is answered by keeping their fan-out shallow.

Ranking
-------

1. Solve: partial products and the rounding shift of every pivot stage and
   of the front product (about 480 endpoints, to -44.1 ps).
2. Ingest: derotation into the cover and block sums, the noise estimate,
   the classifier and the pilot generator's output (about 420 endpoints, to
   -42.6 ps), and the DMRS buffer read data (-27.5 ps, early capture clock).
3. Dispatch: the two dividers' quotient steps and two control paths (to
   -26.4 ps); the output's completion count (-5.6 ps).
4. Lane: none, once synthesized at 625.0 ps.
5. Clock: the port registers' spread (30.4 of 31.25 ps), the reset
   synchronizer feeding three pin edges (DR38).

First 3.0 layout, before any RTL change
---------------------------------------

The 2.2 function, synthesized and laid out again at 625.0 ps with the 2.1
flow (sources of f52840e, constraints of be25bb5), in the development
build. Flow timer figures at SS; the routed stages time on sign-off's
extraction.

.. code-block:: text

                         lane                        top
   synthesis             776.1 um2 of cells (754.5)  12,484.3 um2 (12,529.0)
   placed, ideal clock   +31.3 ps                    -50.5 ps, TNS -15.3 ns
   tree stage            +12.5 ps                    -94.6 ps (placement estimate)
   routed ECO stage      +18.7 ps, hold +3.9 ps      -3.7 ps, TNS -11.3 ps, hold +2.7 ps
   worst routed paths    -                           5 endpoints, all u_solve.pivot[*].stage
                                                     scaled_row_q -> elim_product (-3.7 to -0.7)

   make check-floorplan   utilization 62.5% (window 62% +- 1.5%), outline, pins, macros, chains pass
   make check-insertion   356.0 ps flat, 231.1 ps to the lane pins, 102.8 ps in a lane
   make check-flat-timing setup -3.7 ps (FAIL), hold +2.2 ps
   make check-cells       SLVT 20.7%, gated flops 98.1%
   make port-clocks       every dmrs_, slot_ and est_ register within 20.4 ps of the mean at SS,
                          but u_reset_sync.second_q, 35.2 ps early at SS (31.6 TT, 29.8 FF)

Synthesis at the new period and the flow's repair on sign-off's extraction
recover almost all of the table above: the lane needs no RTL change, and the
top misses by 3.7 ps on the solve's elimination products alone. The placed
top is 50.5 ps short, beyond the 31 ps that the plan allows before routing,
so the RTL changes of the ranking go ahead. The tree stage's estimate puts
the port registers 15 to 65 ps after the mean where the routed stage puts
them 20 ps before to 5 ps after, so the port registers are judged on the
routed stage (``make port-clocks``) and by sign-off's clocks item, not moved
on the tree stage's estimate. The one outlier is the early-clocked reset
synchronizer, which DR38's per-edge synchronizers replace on the port paths.
