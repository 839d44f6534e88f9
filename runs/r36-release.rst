R36: all seven releases from a clean checkout
=============================================

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit b5005c6 with an empty HOME:
releases 1.0 to 5.0 as in R33 and release 5.1's ECO on release 5.0's final database in
``build/release51``, the sign-off command with the release bars on the seven configurations, the
project's checks on the seven layouts and the derivatives' controls, every release's views with
the model checks, and the view trial on all seven and on the planted fault. The run took 154
minutes: the build 20 (beside a CI run of the same commit, 47 passed, 0 failed in 14 minutes),
then the sign-offs one after another in a lane of their own, 14, 23, 18, 18, 17, 20 and 25
minutes in the order below, beside our checks and the views, which ended after 46 minutes.

All seven final DEFs equal the earlier ones byte for byte (SHA-256): release 1.0's (a18aaccc),
release 1.1's (8199e6c1), release 2.0's (7bc38a83), release 3.0's (6629b8d6), release 4.1's
(6364313a) and release 5.0's (16e8d63d) as signed off, and release 5.1's as R35 (ebf537b7).

.. code-block:: text

   SIGNOFF PASS conchos_pcd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS conchos_pcd_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_wide: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_lanes64: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_lanes64_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

.. code-block:: text

   0 of 63 entries failed
   build, and the sign-off command on each of the seven configurations                 pass
   clock-checks, check-floorplan, scan-shift, xcheck (1.0, 1.1, 2.0, 3.0, 4.1, 5.0, 5.1)  pass
   release11-scan-control, release11-, grade1g-, compact-, wide-, lanes64-,
     release51-equivalence                                                             pass
   units-cap-wide, units-cap-wide-control                                              pass
   wide-case-control, compact-case-control, wide-traffic-check, wide-loop-control      pass
   lanes64-case-control, release11-case-control                                        pass
   release51-reset-value, release51-case-control                                       pass
   release10-views, view-table-control, release11-, grade1g-, compact-, wide-,
     lanes64-, release51-views                                                         pass
   view-trial (seven releases), view-trial-bad                                         pass

Release 5.1's sign-off gave R35's figures to the last digit (setup +40.4 ps, hold +7.0 ps, 22.59
mW, latency 419 cycles, interval 937), now with the release bars: gate simulation from all four
starts (24 of 24), faults 8 of 8, and its record check passed 19 of 19. The lock check was not
applicable in the clone, which has no locked copy beside it, and ``signoff lock`` in the project's
own folder gave LOCK PASS.

After the run
-------------

The commits after b5005c6 are documents and records, a table of the added registers and its
script, and ``make`` building release 5.1 by default. CI on a clean clone of 08ea471 gave 47
passed, 0 failed in 11 minutes beside R36.

Not run: DRC windows beyond the deck's default draw, and ``make proofs``, which CI does not run
either.
