Release 2.2 rebuilt from its commit
===================================

``make release-build-2.2`` (with ``RELEASE_JOBS=2``) checked out the 2.2
release commit 38a5e48 into ``build/release-2.2/tree``, ran its own ``make
signoff`` there with only the tool paths of the environment, and ``make
release-check-2.2`` judged the result. The run was started from the main
line at 43fc26b and took 8,862 s.

.. code-block:: text

   SIGNOFF PASS chest_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS chest: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS chest_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults
   make signoff: failed: check-power metal-checks
   release 2.2: chest_lane/10_eco.def 506645f150cf as recorded
   release 2.2: chest/10_eco.def fc58d4047f50 as recorded
   release 2.2: metal/chest/11_metal.def 30642893766b as recorded
   release 2.2: failed steps check-power metal-checks, as recorded

The three routed DEFs equal the 2.2 record's, and the failed steps are the
record's: the standard-cell power bar on the 2.1 top and on the 2.2 top.
Release 2.1's own commit (22ca47e) was not rebuilt here; its routed DEFs are
the first two above.
