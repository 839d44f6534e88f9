R33: release 5.0 from a clean checkout
======================================

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit 6f99c69 with an empty HOME:
releases 1.0 to 4.1 as in R30 and release 5.0 in ``build/lanes64``, the sign-off command with the
release bars on the six configurations, the project's checks on the six layouts and the
derivatives' controls, then every release's views with the model checks, the view trial on all six
and on the planted fault. The whole run took 238 minutes: the build 22, beside a CI run of the
same commit (43 passed, 0 failed in 26 minutes), then the six sign-offs 21, 32, 25, 25, 27 and 31
minutes in that order, with nothing else running after the CI run's last 5 minutes. An earlier start of the same run,
from commit a52b8ce, was cut off by a machine restart after two of the six sign-offs and is not
counted.

All six final DEFs equal the earlier ones byte for byte (SHA-256): release 1.0's (a18aaccc),
release 1.1's (8199e6c1), release 2.0's (7bc38a83), release 3.0's (6629b8d6) and release 4.1's
(6364313a) as signed off, and release 5.0's as R32 (16e8d63d).

.. code-block:: text

   SIGNOFF PASS conchos_pcd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS conchos_pcd_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_wide: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_lanes64: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

.. code-block:: text

   54 entries of make signoff: 54 pass
   build, signoff-conchos_pcd, -_eco, -_1g, -_compact, -_wide, -_lanes64             pass
   clock-checks, check-floorplan, scan-shift, xcheck (1.0, 1.1, 2.0, 3.0, 4.1, 5.0)   pass
   release11-scan-control, release11-, grade1g-, compact-, wide-, lanes64-equivalence pass
   units-cap-wide, units-cap-wide-control                                             pass
   wide-case-control, compact-case-control, wide-traffic-check, wide-loop-control     pass
   lanes64-case-control, release11-case-control                                       pass
   release10-views, view-table-control, release11-, grade1g-, compact-, wide-,
     lanes64-views                                                                    pass
   view-trial (six releases), view-trial-bad                                          pass

Release 5.0's sign-off gave R32's figures to the last digit (setup +40.4 ps, hold +1.7 ps at shift
FF, 22.57 mW, latency 419 cycles), and its record check passed 19 of 19. The lock check was not
applicable in the clone, which has no locked copy beside it, and ``signoff lock`` in the project's
own folder gave LOCK PASS.

After the run
-------------

Two commits followed 6f99c69 that are not documents: 6fce668 moves what the source scripts of
releases 4.1 and 5.0 share into ``scripts/derived_source.py`` and the stage folders of releases 2.0
and 5.0 into ``flow/release_folders.mk``, and 7284833 runs CI's early sign-offs beside the next
release's steps. Before the first was committed, both source scripts, old and new, wrote release
1.1's sources into two folders each, and the sources and design files were the same byte for byte
apart from the folder name, and every make variable of the five builds was the same apart from the
two source stamps' input lists. In R33's clone, checked out at 7284833, the build step of ``make
signoff`` then took 9 seconds: only the two source stamps changed, the scripts wrote the same
design files, no synthesis or layout stage ran, and the six final DEFs kept the hashes above.

CI (``bash .ci/run`` on a clean clone of 7284833 with an empty HOME) gave 43 passed, 0 failed in
16 minutes (937 s), beside the last 9 minutes of R33's view stage. The five early sign-offs took 171
to 192 s each beside the steps after them.

Not run: DRC windows beyond the deck's default draw, and ``make proofs``, which CI does not run
either.
