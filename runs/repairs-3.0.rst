Release 3.0 repairs
===================

Five faults of the 3.0 main line (f08c0f8) were mended, and both levels were
laid out again from synthesis in the 3.0 outline, pins and floorplan. The
changed RTL is the ``reg_clk`` side's basis staging register, the estimate
FIFO depth at seven and eight lanes (no change to the three-lane netlist)
and assertions that synthesis does not read.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - seen before
     - fix
     - seen after
   * - The basis staging register survived ``reg_rst_n``
     - ``staging_reset`` of the directed bench on f08c0f8's RTL: 0x100A
       reads 0xDEADBEEF
     - ``staging_q`` cleared by the synchronized ``reg_rst_n`` once no
       request holds it for the ``clk`` side (cde615a)
     - 0x100A reads 0, 0x100B 0x01020304; the locked bench's twelve runs
       pass
   * - Seven and eight lanes ran out of output credits
     - ``rate`` on f08c0f8's RTL at eight lanes: 2,800 beats in 3,291
       cycles, full slot 17,950, second slot 20,299 (seven lanes: 3,429
       and 18,302)
     - FIFO of 24 entries and 25 credits at seven and eight lanes (cde615a)
     - eight lanes: 2,799, 16,603 and 17,605 cycles; every lane count
       from three to eight within its tolerance (verification document,
       Directed runs)
   * - Gate-level sign-off failed from random starts
     - sign-off's gate-level item failed at both levels at the second
       ``clk`` edge, before the old bench's first reset
     - the locked bench asserts both resets before the first edge
       (81defdc); the store and SRAM-request assertions are held off only
       until the reset has acted (cde615a)
     - sign-off's gate-level item passes at both levels (24 of 24 each);
       an unknown ``solve_noise_en`` forced for one cycle after reset in
       ``small`` fails two noise-store assertions, where the old guards
       let it pass
   * - No CI step timed shift mode on the routed layout, and the chain
       check allowed 25%
     - ``flow/gate.tcl`` read the func constraints only;
       ``CHAIN_SPREAD = 0.25``
     - the layout gate times each mode in a session of its own at both
       levels, and the floorplan check holds 5% (e8f1995)
     - a shift report with hold at -1.5 ps or no setup line fails the
       gate; chains of 360 and 407 flops fail at 6.1%
   * - The lane's ECO kept no hold margin
     - ``eco_hold_margin`` and ``eco_shift_hold_margin`` 0; sign-off
       +3.7 ps at FF
     - both 10 ps (28e58d3)
     - layout gate +10.31 ps func and +10.32 ps shift; sign-off +9.27 ps
       at FF func, +10.28 ps shift (pending list,
       ``lane_eco_hold_margin``)

Layouts
-------

The first layout at 28e58d3's flow (RTL of cde615a) routed the top at
+7.85 ps setup and +3.09 ps hold (flow timer, SS and FF). Sign-off failed
the top's ``clocks`` item on one port register:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.034675 ns (at most 0.03125),
     u_dispatch.u_coef_bank[1].u_sram.rdata[98]$_DFFE_PP_/CLK at 0.3624,
     mean 0.3277; 1 of 370 port registers over

The register is the first flop of scan chain 11, a port register because
the func constraints give ``scan_in[11]`` a budget against ``clk``. It sits
below a BUFx4 leaf at the end of a 53 um wire behind a second-level clock
gate. The insertion check failed on the same layout:

.. code-block:: text

   top to lane clk pins   3   240.3   213.2   g_lane[0].u_lane/clk
   CHECK insertion_lane_pins 240.3 240 FAIL

Lane 0's clock gate hangs on a branch that runs 51 um east and back, 15 ps
after the other two lanes' gates. Upsizing that gate gained 1 ps in a
trial, so the routed ECO (a8f2839) now swaps Vt before its repair: a lane
gate within 5 ps of 240 ps takes its SLVT cell, and the cell clocking a
port register within 5 ps of 5% of the period after the mean takes SLVT
(buffers at least BUFx6f). On the second layout (the same stages up to the
ECO, byte for byte) the ECO printed:

.. code-block:: text

   eco: g_lane[0].u_lane/clk 240.3 ps, ... ICGx2_ASAP7_75t_L to ICGx2_ASAP7_75t_SL, now 235.5 ps
   eco: u_dispatch.bus_vector[63]$_DFFE_PP_/CLK 29.4 ps after the mean, ... now 24.0 ps
   eco: u_dispatch.u_coef_bank[1].u_sram.rdata[98]$_DFFE_PP_/CLK 34.8 ps after the mean, ... now 19.7 ps
   eco: spare_10_2_dff1/CLK 28.7 ps after the mean, ... now 23.7 ps

The development build
---------------------

Both levels at a8f2839, routed DEFs of the top 80a42323b490 and of the lane
dd69632abf58. Sign-off ran whole on each with ``--record`` (1ce8455):

.. code-block:: text

   SIGNOFF PASS chest_lane: 26 passed
   SIGNOFF PASS chest: 29 passed

.. list-table::
   :header-rows: 1

   * - figure
     - 3.0 at 5b29fbf
     - repairs
   * - setup at SS, top and lane (sign-off)
     - +10.9 and +21.8 ps
     - +9.6 and +21.7 ps (top TT +92.6, FF +135.6)
   * - hold at FF, top and lane (sign-off)
     - +3.0 and +3.7 ps
     - +3.1 and +9.3 ps (top SS +11.5)
   * - flat timing, setup and hold
     - +10.9 and +3.1 ps
     - +8.9 and +2.5 ps
   * - insertion, flat, lane pins, in a lane
     - 359.4, 230.2, 102.8 ps
     - 378.4, 236.4, 102.8 ps
   * - port registers from the mean (bound 31.25 ps)
     - 29.6 ps at SS, 24.8 TT, 22.9 FF
     - 27.0 ps at SS, 22.5 TT, 21.1 FF
   * - skew at the top's registers (``clock_skew_ns``)
     - 50.5 ps
     - 72.5 ps
   * - synthesized cells, top
     - 68,999
     - 69,130
   * - SLVT share, gated flops
     - 18.5%, 98.1%
     - 24.1%, 97.9%
   * - block power (sign-off ``power_mw``)
     - 56.11 mW
     - 55.81 mW
   * - IR drop, top VDD and VSS, lane
     - 0.99%, 0.81%, 0.27%
     - 1.43%, 1.29%, 0.27%
   * - slot figure
     - 29,350 cycles
     - 29,350 cycles

Sign-off's mutant draw and its survivors are unchanged (top 28 of 30 and
19 of 20). Coverage is 99.85% of lines and 99.37% of branches at the top.

The project's checks on the same databases: floorplan (chains within 0.1%
of their mean at both levels), insertion, flat timing, cells, scan flush,
four states, unit clock gates, SRAM clocks, directed runs, gate levels and
both equivalence proofs pass. The power check fails on the standard-cell
bar alone:

.. code-block:: text

   power scaled by 1.00160 to the 625.0 ps clock; energy a cycle: standard cells 22.26 pJ at full load
   CHECK power_full_cells_mw 35.62 31.7 FAIL
   CHECK power_idle_ratio 0.064 0.15 PASS
   CHECK power_partial_ratio 0.197 0.4 PASS

The top has 669 hold buffers (138 at scan inputs, 527 at data inputs, 4
other; ``checks/hold_buffers.py``), the lane 191. CI's layout gate reads
the top's hold at +0.75 ps at FF on ``dmrs_data[30]``, whose budget counts
from the register that the SDC picks as nearest the mean in that session;
sign-off, which takes its own mean, reads +3.05 ps. ``make power-units``
gives 35.56 mW of standard cells by unit; the split against 2.1 was not
taken again.

The release run
---------------

A fresh clone of 1d37670 with an empty build folder ran ``make -j3 signoff
SIGNOFF_FLAGS=--release THREADS=4`` in 4,489 s on a machine shared with a
CI run, then ``make handoff`` and ``make handoff-read``. Its routed DEFs
equal the development build's (top 80a42323b490, lane dd69632abf58).
1d37670 differs from a8f2839 only in the pending list, the design review,
the recorded figures and the README. Excerpt in
``chest-3.0-repairs-signoff.txt``:

.. code-block:: text

   SIGNOFF PASS chest_lane: 26 passed
   SIGNOFF PASS chest: 29 passed
   make signoff: failed: check-power

Every sign-off group passes at both levels with the release bars, the
gate-level item and ``levels`` among them, and the figures equal the
recorded ones. ``make handoff`` wrote 31 files and ``MANIFEST`` into
``build/handoff-3.0/``, and ``make handoff-read`` read the top's abstract
and SS Liberty with no warning.

Not run or not checked
----------------------

- The lane's hold margin as sign-off reads it (+9.27 ps on the ``rst_n``
  port paths) was not raised in the release. With the lane's ECO at 11 ps
  (d92bcf2), both levels laid out again in a scratch clone read SIGNOFF
  PASS: lane hold +10.60 ps at FF in both modes, top setup +14.5 ps, hold
  +2.2 ps, port registers 17.0 ps, insertion 360.7, 231.4 and 102.7 ps
  (routed DEFs 031d5aa9356e and b00f77f0aad1). That top took 1,509 hold
  buffers (569 at scan inputs, 940 at data inputs) against the limit of
  1,500, where the released top takes 669, so it was not taken (9fb6263)
  and the margin stays in the pending list. On it the floorplan, scan,
  gate-level and lane equivalence checks passed; the top's equivalence
  proof was stopped and the power check not run.
- No layout was tried to close the standard-cell power.
- No better test was written for the three surviving top mutants, and the
  two bench gaps from 2.2 stay open.
- ``make release-build-3.0`` was not run; the release run above is a fresh
  clone of the same commit.
