Release 2.0 rebuilt from its commit
===================================

``make release-build-2.0 RELEASE_JOBS=2 THREADS=4`` checked out commit
6e9f341 into ``build/release-2.0/tree`` and ran that commit's own ``make -j2
signoff THREADS=4`` there, with an environment of the tool paths alone. It
built both levels from their sources to GDS and signed them off. The run
took 7,940 s.

Release 2.0's own ``make signoff`` ends with the standard-cell bar failed,
so the rebuild is judged by its routed DEF checksums and by its list of
failed steps against the 2.0 record, not by its exit status. ``make
release-check-2.0`` gave::

   make signoff: failed: check-power
   release 2.0: make signoff took 7940 s
   release 2.0: chest_lane/10_eco.def 89dcbd84c31b as recorded
   release 2.0: chest/10_eco.def 400059f60e27 as recorded
   release 2.0: failed steps check-power, as recorded

The judgement was made by ``make release-check-2.0`` after the run, on the
same folder. The build folder link had been moved during the run, so the
check that ``release-build-2.0`` runs at its end looked in the wrong folder
and stopped; the target now calls ``release-check-2.0``, which can also be
run alone. Given ``check-scan`` as the recorded list, or a wrong DEF
checksum, the same check fails.

Sign-off and the project's checks gave::

   SIGNOFF PASS chest_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS chest: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   CHECK insertion_flat 354.4 380 PASS
   CHECK insertion_lane_pins 232.8 240 PASS
   CHECK insertion_in_lane 103.9 120 PASS
   CHECK flat_setup_wns 0.0 0 PASS
   CHECK flat_hold_worst 7.1 0 PASS
   CHECK slvt_share 15.3 28 PASS
   CHECK gated_flop_share 98.1 85 PASS
   CHECK scan_chains_chest_lane 2 2 PASS
   CHECK scan_balance_chest_lane 0.1 5.0 PASS
   CHECK scan_chains_chest 16 16 PASS
   CHECK scan_balance_chest 0.1 5.0 PASS
   CHECK xprop_controls 0 0 PASS
   CHECK gates_open_when_idle 0 0 PASS
   CHECK sram_clock_without_access 0 0 PASS
   CHECK sram_access_without_clock 0 0 PASS
   CHECK clock_gate_levels 2 2 PASS
   CHECK power_full_cells_mw 32.65 29.2 FAIL
   CHECK power_idle_ratio 0.058 0.15 PASS
   CHECK power_partial_ratio 0.191 0.4 PASS
   CHECK framing_mutants 13 13 PASS

Each figure equals the release 2.0 record's. The lock item is not
applicable in the work tree, because the tree has no locked copy beside it.
The run was not a release run (no ``--release``), so the record check was
not made.
