R39: all seven releases from a clean checkout with the loop level
=================================================================

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit 01a3cfb with an empty HOME:
releases 1.0, 2.0, 3.0, 4.1 and 5.0 from synthesis to GDS, releases 1.1 and 5.1 by their ECO
scripts on the final databases of releases 1.0 and 5.0, the sign-off command with the release bars
on the seven configurations one after another in a lane of its own, and beside it the project's
checks on the seven layouts, the derivatives' controls, every release's views with the model
checks, and the view trial on all seven and on the planted fault. The run took 226 minutes: the
build 25, then the sign-offs 22, 32, 25, 23, 27, 31 and 41 minutes in the order below, beside the
project checks, which ended 65 minutes after the build. CI on a clean clone of the same commit ran
beside the sign-offs (48 passed, 0 failed in 15 minutes).

All seven final DEFs equal R38's byte for byte (SHA-256): release 1.0's (6770d1bb), release 1.1's
(f73d1ced), release 2.0's (b5ef9337), release 3.0's (ff15de75), release 4.1's (106d9a3d), release
5.0's (f695b343) and release 5.1's (abeb25a3), so the layouts that R38 signed off are the ones that
the committed files rebuild.

.. code-block:: text

   SIGNOFF PASS conchos_pcd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS conchos_pcd_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_wide: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_lanes64: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_lanes64_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

.. code-block:: text

   0 of 64 entries failed
   build, and the sign-off command on each of the seven configurations                 pass
   clock-checks, check-floorplan, scan-shift, xcheck (1.0, 1.1, 2.0, 3.0, 4.1, 5.0, 5.1)  pass
   release11-scan-control, release11-, grade1g-, compact-, wide-, lanes64-,
     release51-equivalence                                                             pass
   units-cap-wide, units-cap-wide-control                                              pass
   wide-case-control, compact-case-control, wide-traffic-check, wide-loop-control      pass
   fullscale-control, lanes64-case-control, release11-case-control                     pass
   release51-reset-value, release51-case-control                                       pass
   release10-views, view-table-control, release11-, grade1g-, compact-, wide-,
     lanes64-, release51-views                                                         pass
   view-trial (seven releases), view-trial-bad                                         pass

Every sign-off figure that the README's release table takes from the command (setup, hold, power,
IR drop, latency and interval, coverage and mutants) and every figure of our clock checks equals
R38's to the last digit. The record check passed on all seven against ``runs/signoff.csv``. The
lock check was not applicable in the clone, which has no locked copy beside it; ``signoff lock``
in the project's own folder gave LOCK PASS.

Not run: ``make proofs``, which CI does not run either, and DRC windows beyond the deck's default
draw.
