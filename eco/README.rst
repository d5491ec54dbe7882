Release 1.1 patches
===================

Release 1.1 is made as a functional ECO on the routed release 1.0 top, so
the 1.0 sources stay as they are and the change stands here as patches for
``patch -p1`` from the repository's root. ``make eco-src`` applies them, in
name order, to a copy under ``build/eco/src`` and writes a design file there
that names the patched files.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl.patch``
     - the framing check in the ingest, ``SLOT_ERROR.LAST`` in the CSR
       target, the release in ``ID[15:8]``, and the wiring between them; the
       ingest's assertion on the marker goes
   * - ``tb.patch``
     - the run ``framing``, several tests in one run, the whole ``ID`` value
       and ``LAST`` at the end of every test
   * - ``gate_check.patch``
     - the gate check restarts its slot count with each test of a run
   * - ``design.patch``
     - the bench's twelve runs: ``reset_clk`` and ``reset_reg`` in one run,
       and ``framing``
   * - ``mutants.tsv``
     - mutants of the new logic for ``make eco-mutants``, not a patch

The specification's section "Release 1.1 ECO" describes how the ECO stage
takes the change into the routed database.
