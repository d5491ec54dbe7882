Release 1.1 rebuilt from its commit
===================================

``make release-build-1.1 RELEASE_JOBS=2 THREADS=4`` checked out commit
c2757d1 into ``build/release-1.1/tree`` and ran that commit's own ``make -j2
signoff THREADS=4`` there, with an environment of the tool paths alone. It
built both levels of release 1.0 from their sources to GDS, then the release
1.1 ECO on the routed 1.0 top, and signed off all three. The run took
6,246 s. The routed databases equal the release records' byte for byte
(first 12 digits of SHA-256)::

   release 1.1: chest_lane/10_eco.def c087d9277cc9 as recorded
   release 1.1: chest/10_eco.def 0633b71fc6f7 as recorded
   release 1.1: eco/chest/11_eco.def a4f08aba6344 as recorded

Sign-off and the project's checks gave::

   SIGNOFF PASS chest_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS chest: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS chest_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   CHECK insertion_flat 345.5 380 PASS
   CHECK insertion_lane_pins 211.9 240 PASS
   CHECK flat_setup_wns 0.0 0 PASS
   CHECK flat_hold_worst 3.1 0 PASS
   CHECK power_idle_ratio 0.045 0.15 PASS
   CHECK power_partial_ratio 0.182 0.4 PASS
   CHECK eco_mutants 13 13 PASS

Each figure equals the release 1.1 record's. The lock item is not
applicable in the work tree, because the tree has no locked copy beside it.
The run was not a release run (no ``--release``), so the record check was
not made.

One step failed for a reason outside the commit. The simulation of the ECO
layout's workload window in ``eco-check-power`` was ended by a process stop
meant for another run on the machine, so ``make signoff`` ended with
``make signoff: failed: eco-check-power``. That step alone was run again in
the same tree (``make eco-check-power THREADS=4``) and passed with the
figures above. Every other step passed in the one run.
