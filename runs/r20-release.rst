R20: release 3.0
================

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit f1984db with an empty HOME,
with 8 threads: release 1.0 to GDS, release 1.1 from its final database, release 2.0 in
``build/grade1g`` and release 3.0 in ``build/compact``, each with its hand-off views, then the
sign-off command with the release bars on the four configurations and the project's checks on the
four layouts. The build took 19 minutes and the whole run 115 minutes.

All four final DEFs equal the signed-off ones byte for byte (SHA-256): release 1.0's of R9 and R10
(a18aaccc), release 1.1's of R10 and R11 (8199e6c1), release 2.0's of R14 (7bc38a83) and release
3.0's of R19 (6629b8d6).

.. code-block:: text

   SIGNOFF PASS conchos_pcd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS conchos_pcd_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   release: true for all four, tb/pending empty
   record    19 of 19 items passed on each configuration, against runs/signoff.csv
   frozen    release 1.1: 6 of 6, release 2.0: 3 of 3, release 3.0: 1 of 1 (pin order)
   faults    release 1.1: 10 of 10

   build pass
   signoff-conchos_pcd pass
   signoff-conchos_pcd_eco pass
   signoff-conchos_pcd_1g pass
   signoff-conchos_pcd_compact pass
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
   compact-clock-checks pass
   compact-check-floorplan pass
   compact-scan-shift pass
   compact-xcheck pass
   compact-equivalence pass
   0 of 25 entries failed

The figures are those of the signed-off layouts, since the layouts are the same: release 3.0's of
R19 (setup +31.6 ps, hold +7.7 ps, 23.68 mW, IR 0.58% on VDD), release 2.0's of R14 and releases
1.0 and 1.1's of R10. The lock check is not applicable in a clone outside the project's folder,
and ``signoff lock`` in the project's own folder gave ``LOCK PASS`` on the same commit.

Not run here: ``make proofs``, the second mutant draw, and the DRC deck on other draws of windows
(R19 ran three more on release 3.0's layout). The commits after f1984db change documents and run
records only.
