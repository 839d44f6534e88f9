R23: release 3.1
================

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit ffd8c64 with an empty HOME:
release 1.0 to GDS, release 1.1 from its final database, release 2.0 in ``build/grade1g`` and
release 3.0 in ``build/compact``, the sign-off command with the release bars on the four
configurations, the project's checks on the four layouts, then every release's views with the
check of each model against its block, the check seen failing on the writer's own models, the view
trial on all four and the view trial seen failing on a planted fault. The whole run took 134
minutes, of which the views and both view trials about 12.

All four final DEFs equal the signed-off ones byte for byte (SHA-256): release 1.0's of R9 and R10
(a18aaccc), release 1.1's of R10 and R11 (8199e6c1), release 2.0's of R14 (7bc38a83) and release
3.0's of R19 (6629b8d6). No layout changed.

.. code-block:: text

   SIGNOFF PASS conchos_pcd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS conchos_pcd_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   release: true for all four, tb/pending empty

   build pass
   signoff-conchos_pcd pass
   signoff-conchos_pcd_eco pass
   signoff-conchos_pcd_1g pass
   signoff-conchos_pcd_compact pass
   clock-checks, check-floorplan, scan-shift, xcheck                        pass
   release11-clock-checks, -check-floorplan, -scan-shift, -scan-control,
     -xcheck, -equivalence                                                  pass
   grade1g-clock-checks, -check-floorplan, -scan-shift, -xcheck, -equivalence pass
   compact-clock-checks, -check-floorplan, -scan-shift, -xcheck, -equivalence pass
   release10-views pass
   view-table-control pass
   release11-views pass
   grade1g-views pass
   compact-views pass
   view-trial pass
   view-trial-bad pass
   0 of 32 entries failed

The model checks of all four releases passed in both modes at SS, TT and FF, and their tables
equal those of R22 row for row, the reference arrivals included. The view trial passed 20 of 20
checks (read, pins, test top, timing, GDS on each release), and on the planted copy the pins
check and the test top failed as they must. The sign-off figures are those of the signed-off
layouts: setup +41.7, +41.7, +29.7 and +31.6 ps and hold +9.2, +9.2, +7.8 and +7.7 ps for
releases 1.0, 1.1, 2.0 and 3.0. ``signoff lock`` in the project's own folder gave ``LOCK PASS``;
in the clone the lock check is not applicable.

Not run here: ``make proofs``, the second mutant draw, and the DRC deck on other draws of windows.
The commits after ffd8c64 change documents and run records only.
