R27: release 4.0 from a clean checkout
======================================

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit de89e7f with an empty HOME:
releases 1.0 to 3.0 as in R23 and release 4.0 in ``build/wide``, the sign-off command with the
release bars on the five configurations, the project's checks on the five layouts, then every
release's views with the model checks, the view trial on all five and on the planted fault. The
whole run took 179 minutes.

All five final DEFs equal the earlier ones byte for byte (SHA-256): release 1.0's (a18aaccc),
release 1.1's (8199e6c1), release 2.0's (7bc38a83) and release 3.0's (6629b8d6) as signed off, and
release 4.0's as R26 (dd5400df). The only code change after de89e7f adds release 4.0 to make's
default target, which ``make signoff`` does not use.

.. code-block:: text

   SIGNOFF PASS conchos_pcd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS conchos_pcd_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL conchos_pcd_wide-full (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults

.. code-block:: text

   44 entries of make signoff: 43 pass, 1 fails (signoff-conchos_pcd_wide)
   build, signoff-conchos_pcd, -_eco, -_1g, -_compact                          pass
   clock-checks, check-floorplan, scan-shift, xcheck (1.0, 1.1, 2.0, 3.0)       pass
   release11-scan-control, release11-, grade1g-, compact-equivalence           pass
   wide-clock-checks, -check-floorplan, -scan-shift, -xcheck, -equivalence     pass
   units-cap-wide, units-cap-wide-control                                      pass
   wide-schedules, wide-schedules-control, wide-mutation                       pass
   release10-views, view-table-control, release11-, grade1g-, compact-,
     wide-views                                                                pass
   view-trial (five releases), view-trial-bad                                  pass

Release 4.0's sign-off fails only where ``tb/pending`` lists it open: the bench's backpressure
and random runs against release 3.0's schedules, the same two runs in gate simulation on both
netlists, and coverage and mutants, which need every run to pass. With the release bars an open
row counts as a failure. Every other check passed, the frozen pins and pin order and the record of
R26's figures among them (19 of 19 within 2%). The project's own checks passed on all five
layouts, release 4.0's schedules stand-in and its control, its capture-write unit bench and control
and its mutation variant included.
