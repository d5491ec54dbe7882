Hold buffers at the top
=======================

The routed top of d37ba0e carried 13,396 hold buffers, 15% of its cells.
Traced forward from each buffer through buffers and inverters to the pin it
serves, 7,776 ended at SRAM inputs (7,417 of them at ``wd_in``), 4,113 at
scan inputs (SI) and 1,480 at flop data inputs. The hold repairs of the
tree stage (9,410) and the global-route stage (3,885) inserted nearly all of
them.

Causes
------

SRAM inputs. The tree stage took each SRAM's clock pin off before the tree
and hung it on a buffer of its own beside the leaf buffer of its nearest
interface flop. The path report of ``g_dmrs_bank[0]`` at FF showed why that
costs buffers: the write-data flop sits behind a leaf clock gate and was
clocked at 168.1 ps, the SRAM at 201.2 ps, and the SRAM asks 50 ps of hold
besides the 8 ps uncertainty. Two buffers and the inverter on each data bit
made up the difference::

   168.05 ^ g_dmrs_bank[0].u_sram.write_data_q[81]$_DFFE_PP_/CLK
   205.89 ^ g_dmrs_bank[0].u_sram.write_data_q[81]$_DFFE_PP_/QN
   219.83 ^ hold13125/Y (BUFx2_ASAP7_75t_R)
   235.21 ^ hold13126/Y (BUFx4_ASAP7_75t_R)
   250.78 v g_dmrs_bank[0].u_sram.u_macro/wd_in[81] (fakeram_256x128)
   201.18 ^ g_dmrs_bank[0].u_sram.u_macro/clk
   235.30   data required time (hold 50.00, uncertainty 8.00, CRPR -23.89)

Scan inputs. The chains were stitched by location before the tree, with no
regard to the branches that the tree would build. Where a link's capturing
flop is clocked later than its launching one by more than the launching
flop's clock-to-output covers, the shift path needs buffers.

Padding. Each of the three hold repairs padded every end that met hold by
less than its margin, and the router's repair also pads ends it judges too
narrow for coupling (RSZ-9495). At the global-route stage one call found 26
ends under the margin and inserted 1,957 buffers.

Fixes
-----

- Each SRAM clock pin now taps its own clock net's buffered branch at the
  deepest net that leaves the SRAM's inputs 10 ps of hold slack at FF
  without buffers, with setup into the SRAM at least 100 ps at SS
  (specification, clock tree). The tree stage writes the chosen taps to
  ``7_cts.sram_clocks.txt``.
- After the tree, and again on global routes, each chain is ordered by
  falling clock arrival at FF in 5 ps steps, by location within a step.
- Each repair mends only the ends under its margin: the tree stage beyond
  10 ps, global routes under 3 ps, the routed ECO under 2 ps. The lane keeps
  10 ps. The router's option for that stands in the tools' hook.

Runs
----

Each row is a full layout of both levels at four threads. Cells are the
instances of the top's routed netlist without taps and fill. Overflow is the
global router's first pass at the top, and setup and hold are the routed
ECO's own report at SS and FF.

.. list-table::
   :header-rows: 1

   * - layout
     - hold buffers (SRAM, SI, D)
     - top cells
     - first-pass overflow
     - setup, hold (ps)
   * - d37ba0e (before)
     - 13,396 (7,776, 4,113, 1,480)
     - 88,152
     - 15,079
     - +4.3, +8.8
   * - SRAM clocks scheduled
     - 8,188
     - not counted
     - 14,883
     - -14.2, +9.2
   * - and chains ordered, 15 ps steps
     - 5,699 (613, 3,706, 1,336)
     - not counted
     - 21,616
     - +1.5, +9.0
   * - 5 ps steps, margins 0 and 3 ps
     - 3,629 (192, 1,974, 1,445)
     - not counted
     - 14,798
     - +2.5, +5.9
   * - d37ba0e's flow with only the padding left out
     - 9,979 (6,817, 2,395, 761)
     - 84,770
     - 16,741
     - -5.5, +0.3
   * - all three fixes (failed equivalence, below)
     - 897 (1, 243, 653)
     - 75,639
     - 15,404
     - +4.9, +2.1
   * - and the chain's end taken at its port buffer (release 1.0)
     - 878
     - 75,632
     - 15,206
     - +1.3, +2.1

The control run shows that leaving out the padding alone removes a quarter
of the buffers, and that the SRAM schedule and the chain order remove the
rest. The order in 15 ps steps raised the first-pass overflow by 43%. With
5 ps steps it was 14,798, and 15,404 in the last layout, 2% over the start.
The routed wire length grew from 761.8 mm to 780.9 mm (2.5%) with the
ordered chains.

The first layout with all three fixes failed equivalence (no relation found
between the registers in 775 s, where the layout before took 27 s). The
reordering had moved the start of the path from a chain's last flop to its
``scan_out`` port, and on one chain that path began with an inverter that
also drove logic. The chain's end is now taken at the port's buffer, and
the release layout is proved equal to the RTL in 36 s.

Sign-off of the release layout (``release-1.0.rst``) gave setup +9.9 ps and
hold +0.3 ps at the top, against the ECO's own +1.3 ps and +2.1 ps. Its
full-load power was 86.2 mW, against 86.3 mW before, and the standard
cells' share in ``make check-power`` 32.40 mW against 32.6 mW. The top's
placed cells fell from 88,129 to 75,609 and its cell area from 14,547 to
13,461 um2.
