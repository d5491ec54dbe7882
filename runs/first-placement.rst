First placement and the lane count
==================================

Both levels were synthesized and placed at six lanes (commit eba5007), with
scan flops swapped in, inferred clock gates, derates and uncertainty.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis cells
     - placed cells
     - WNS (ps)
     - TNS (ps)
   * - ``chest_lane``
     - 4,656
     - 4,907
     - +36.1
     - 0
   * - ``chest`` (own logic)
     - 72,329
     - 74,526
     - -11.9
     - -30.3

The top's worst path ran from the high half of a pivot-stage product
(``u_solve.pivot[3].stage.elimination[1].elim_product.high_q``) through
rounding, subtraction and saturation into ``elim_q`` in one cycle, 19 levels
of small gates. The next ones were the solve's shared multiplier inputs, all
within the 5% of the period (34 ps) that the placement had to meet.

Both levels together placed 103,968 cells at six lanes against the
requirement's 85,000. The top's own logic was 72,000 cells against a first
estimate of 45,500 (the solve, the dispatch and the ingest account for most
of it), and a lane 4,900 against 7,000. With about 74,500 + 4,900 per lane,
three lanes come nearest (about 89,200), so ``LANES`` was set to 3. A full
slot then takes 29,353 cycles in the workload run against a budget of
32,450. No unit was reduced to reach the count.
