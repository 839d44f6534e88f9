R15: release 2.0
================

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit 755fa8b with an empty HOME,
with 8 threads: release 1.0 to GDS, release 1.1 from its final database and release 2.0 in
``build/grade1g``, each with its hand-off views, then the sign-off command with the release bars
on the three configurations and the project's checks on the three layouts. The build took 19
minutes and the whole run 95 minutes.

All three final DEFs equal the signed-off ones byte for byte: release 1.0's R9 and R10 DEF, release
1.1's R10 and R11 DEF, and release 2.0's R14 DEF.

.. code-block:: text

   SIGNOFF PASS conchos_pcd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS conchos_pcd_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   release: true for all three, tb/pending empty
   record    19 of 19 items passed on each configuration, against runs/signoff.csv
   frozen    release 1.1: 6 of 6, release 2.0: 3 of 3 (pins, pin order, outline)
   faults    release 1.1: 10 of 10

   build pass
   signoff-conchos_pcd pass
   signoff-conchos_pcd_eco pass
   signoff-conchos_pcd_1g pass
   clock-checks pass
   check-floorplan pass
   scan-shift pass
   xcheck pass
   release11-clock-checks pass
   release11-check-floorplan pass
   release11-scan-shift pass
   release11-scan-control pass
   release11-xcheck pass
   release11-equivalence pass
   grade1g-clock-checks pass
   grade1g-check-floorplan pass
   grade1g-scan-shift pass
   grade1g-xcheck pass
   grade1g-equivalence pass
   0 of 19 entries failed

The figures are those of the signed-off layouts, since the layouts are the same: release 2.0's of
R14 (setup +29.7 ps, hold +7.8 ps, 23.68 mW, latency 671 cycles, report interval 937 cycles) and
releases 1.0 and 1.1's of R10. The lock check is not applicable in a clone outside the project's
folder, and ``signoff lock`` in the project's own folder gave ``LOCK PASS`` on the same commit.

A first attempt of this run, from commit 43e1235, was stopped after its build. There release
1.1's final DEF came out equal to the grade's: release 1.1's views make runs with release 1.1's
final folder on its command line, reached ``make views``' new ``grade1g-views`` and passed that
folder down to the grade's make, which built the grade's final stage into it. Commit 755fa8b
keeps ``grade1g-views`` out of release 1.1's views make and holds the grade's stage folders in
``grade1g/config.mk`` against folders passed from above. The working tree of R14 never ran
release 1.1's views, so R14's layouts were not touched.

Not run with it: ``make proofs`` and the second mutant draw (see R9), and ``make gating-mutants``,
which CI runs on every landing.
