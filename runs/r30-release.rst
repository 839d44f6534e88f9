R30: release 4.1 from a clean checkout
======================================

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit c6358c1 with an empty HOME:
releases 1.0 to 3.0 as in R27 and release 4.1 in ``build/wide``, the sign-off command with the
release bars on the five configurations, the project's checks on the five layouts, then every
release's views with the model checks, the view trial on all five and on the planted fault. The
whole run took 199 minutes, with a CI run of the same commit beside it for the first 24.

All five final DEFs equal the earlier ones byte for byte (SHA-256): release 1.0's (a18aaccc),
release 1.1's (8199e6c1), release 2.0's (7bc38a83) and release 3.0's (6629b8d6) as signed off, and
release 4.1's as R29 (6364313a). The commits after c6358c1 change documents and comments only.

.. code-block:: text

   SIGNOFF PASS conchos_pcd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS conchos_pcd_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_wide: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

.. code-block:: text

   45 entries of make signoff: 45 pass
   build, signoff-conchos_pcd, -_eco, -_1g, -_compact, -_wide                   pass
   clock-checks, check-floorplan, scan-shift, xcheck (1.0, 1.1, 2.0, 3.0, 4.1)  pass
   release11-scan-control, release11-, grade1g-, compact-, wide-equivalence     pass
   units-cap-wide, units-cap-wide-control                                       pass
   wide-case-control, compact-case-control, wide-traffic-check                  pass
   wide-loop-control                                                            pass
   release10-views, view-table-control, release11-, grade1g-, compact-,
     wide-views                                                                 pass
   view-trial (five releases), view-trial-bad                                   pass

Release 4.1's sign-off gave R29's figures to the last digit (setup +32.7 ps, hold +7.2 ps, 21.92
mW, latency 798 cycles), and its record check passed 19 of 19 within 2%. With the release bars the
testbench alone carries coverage (99.4% of lines, 99.1% of branches) and mutants (29 of 30, 20 of
20 in control logic). The lock check was not applicable in the clone, which has no locked copy
beside it, and ``signoff lock`` in the project's own folder gave LOCK PASS.

Not run: DRC windows beyond the deck's default draw, and ``make proofs``, which CI does not run
either.
