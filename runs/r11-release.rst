R11: release 1.1
================

``make signoff SIGNOFF_ARGS=--release`` from a clean clone of commit c330b42, with 8 threads. The
commit holds everything of R10 and its recorded figures. The run rebuilt release 1.0 and release
1.1 from the checkout, signed off both configurations with the release bars and ran the project's
checks on both layouts. Both final DEFs equal R10's, byte for byte. The run took 61
minutes.

.. code-block:: text

   SIGNOFF PASS conchos_pcd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS conchos_pcd_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   release: true for both, signoff/pending empty
   record    19 of 19 figures within 2% of runs/signoff.csv, on each configuration
   frozen    6 of 6 items passed (release 1.1 against release 1.0's final DEF)
   faults   10 of 10 items passed (the gating mutants and release 1.0's top module)

   build pass
   signoff-conchos_pcd pass
   signoff-conchos_pcd_eco pass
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
   0 of 13 entries failed

Nothing is open in ``signoff/pending``. The record check compared each configuration's main
figures with ``runs/signoff.csv`` from R10. The lock check is not applicable in a clone outside
the project's folder, and ``signoff lock`` in the project's own folder gave ``LOCK PASS`` on the
same commit. The slack, clock, IR and ECO figures are those of R10, since the layouts are the
same.

Not run with it: ``make proofs`` and the second mutant draw (see R9), and ``make gating-mutants``,
which CI runs on every landing (13 of 13 killed).
