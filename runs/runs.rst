Runs
====

One row per run that decided something. Each record gives the paths, the cause and the fix.
Timing is at SS (0.63 V, 100 C) with 5% derates and 32 ps setup uncertainty on ``clk_smp``, whose
period is 1066.67 ps up to R11 and 1000 ps for the 1.0 GHz grade of release 2.0 from R12 on. The
grade's area is that of its own cells beside the same macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area, cells and macros (um2)
   * - `R1 <r01-first-placement.rst>`_
     - placement
     - -2160.4 (scan_clk through the root mux)
     - -6,452,036
     - not run
     - none at placement
     - not run
     - 17,802 (56%)
   * - `R2 <r02-placed-timing.rst>`_
     - placement
     - -29.4
     - -226.9
     - not run
     - 35 tracks at global route
     - not run
     - 17,554 (55%)
   * - `R3 <r03-lane-count.rst>`_
     - placement, 32 lanes
     - +1.4
     - 0
     - not run
     - not run
     - not run
     - 16,079 (52%)
   * - `R4 <r04-clock-trunk.rst>`_
     - clock tree, global route
     - +29.7
     - 0
     - +5.7 (shift FF)
     - 25 edges over the adjusted capacity
     - not run
     - not recorded
   * - `R5 <r05-routing.rst>`_
     - routed, fill, GDS (scratch build)
     - +34.9 (sign-off)
     - 0
     - +8.1 (sign-off)
     - none
     - 0 (router); deck as a stock block
     - not recorded
   * - `R6 <r06-signoff.rst>`_
     - routed, GDS, full sign-off: SIGNOFF PASS
     - +60.4 (sign-off, func SS)
     - 0
     - +6.4 (sign-off, shift FF)
     - none
     - 0 (router and deck, beyond the stock classes)
     - 7,852 of cells, 8,427 of macros
   * - `R7 <r07-outline.rst>`_
     - final database on the 53% outline, capture gate on the trunk
     - +32.3 (flow, func SS)
     - 0
     - +6.9 (flow, FF)
     - none
     - 0 (router)
     - 7,780 of cells, 8,427 of macros (53.11% at the floorplan)
   * - `R8 <r08-signoff.rst>`_
     - ECO, GDS, full sign-off: SIGNOFF PASS
     - +41.7 (sign-off, func SS)
     - 0
     - +9.2 (sign-off, FF)
     - none
     - 0 (router and deck, beyond the stock classes)
     - 7,780 of cells, 8,427 of macros (53.11% at the floorplan)
   * - `R9 <r09-release.rst>`_
     - release 1.0: same layout as R8, ``--release``: SIGNOFF PASS
     - +41.7 (sign-off, func SS)
     - 0
     - +9.2 (sign-off, FF)
     - none
     - 0 (router and deck, beyond the stock classes)
     - 7,780 of cells, 8,427 of macros (53.11% at the floorplan)
   * - `R10 <r10-eco.rst>`_
     - release 1.1 metal-only ECO on R9's database, both releases signed off
     - +41.7 (sign-off, func SS); ``rpt_valid`` +191.2
     - 0
     - +9.2 (sign-off, FF)
     - none
     - 0 (router and deck, beyond the stock classes)
     - 7,780 of cells, 8,427 of macros; no cell added, removed, resized or moved
   * - `R11 <r11-release.rst>`_
     - release 1.1: same layouts as R10, ``--release`` on both configurations: SIGNOFF PASS
     - +41.7 (sign-off, func SS); ``rpt_valid`` +191.2
     - 0
     - +9.2 (sign-off, FF)
     - none
     - 0 (router and deck, beyond the stock classes)
     - 7,780 of cells, 8,427 of macros; no cell added, removed, resized or moved
   * - `R12 <r12-grade-first.rst>`_
     - release 2.0, 1.0 GHz: first layout, sign-off without DRC, LVS, frozen and function
     - +39.9 (sign-off, func SS)
     - 0
     - +6.7 (sign-off, FF)
     - none, 15 gcell edges over the adjusted capacity
     - 0 (router); DRC deck not run
     - 7,954 of cells, 8,427 of macros (53.47% at the floorplan)
   * - `R13 <r13-grade-slot.rst>`_
     - release 2.0: ECO at 300 ps, full sign-off stopped: frozen pins and one slew fail
     - not recorded (the run was stopped)
     - 0
     - not recorded
     - none
     - 0 (router)
     - as R12
   * - `R14 <r14-grade-signoff.rst>`_
     - release 2.0: pins of the slot, ECO, GDS, full sign-off: SIGNOFF PASS
     - +29.7 (sign-off, func SS)
     - 0
     - +7.8 (sign-off, shift FF)
     - none, 21 gcell edges over the adjusted capacity
     - 0 (router and deck, beyond the stock classes)
     - 7,913 of cells, 8,427 of macros (53.47% at the floorplan)
   * - `R15 <r15-release.rst>`_
     - release 2.0: the three releases rebuilt and signed off, ``--release``: SIGNOFF PASS on all three
     - +29.7 (release 2.0), +41.7 (releases 1.0 and 1.1)
     - 0
     - +7.8 (release 2.0), +9.2 (releases 1.0 and 1.1)
     - none
     - 0 (router and deck, beyond the stock classes)
     - as R14 and R10
   * - `R16 <r16-release20-power-findings.rst>`_
     - no run: analysis of the IR drop and power reports of R8, R14 and R15
     - no run
     - no run
     - no run
     - no run
     - no run
     - no run
   * - `R17 <r17-compact-first.rst>`_
     - release 3.0, compact strip: first layout to GDS, clk_smp pin moved by the whole cut, floorplan check failed
     - +19.3 (flow, func SS)
     - 0
     - +7.5 (flow, FF)
     - none, 4 gcell edges over the adjusted capacity
     - 0 (router); DRC deck not run
     - 7,881 of cells, 8,427 of macros (65.03% at the floorplan)
   * - `R18 <r18-compact-layout.rst>`_
     - release 3.0: pin at the midpoint, GDS, full sign-off without ``--record``: SIGNOFF FAIL on the record alone
     - +28.5 (sign-off, func SS)
     - 0
     - +7.0 (sign-off, FF)
     - none, 17 gcell edges over the adjusted capacity
     - 0 (router and deck, beyond the stock classes)
     - 7,851 of cells, 8,427 of macros (65.03% at the floorplan)
   * - `R19 <r19-compact-signoff.rst>`_
     - release 3.0: region edges and east trunk buffer fixed, GDS, full sign-off with ``--record``: SIGNOFF PASS
     - +31.6 (sign-off, func SS)
     - 0
     - +7.7 (sign-off, FF)
     - none, 3 gcell edges over the adjusted capacity
     - 0 (router and deck, beyond the stock classes)
     - 7,855 of cells, 8,427 of macros (65.03% at the floorplan)
   * - `R20 <r20-release.rst>`_
     - release 3.0: the four releases rebuilt and signed off, ``--release``: SIGNOFF PASS on all four
     - +31.6 (release 3.0), +29.7 (release 2.0), +41.7 (releases 1.0 and 1.1)
     - 0
     - +7.7 (release 3.0), +7.8 (release 2.0), +9.2 (releases 1.0 and 1.1)
     - none
     - 0 (router and deck, beyond the stock classes)
     - as R19, R14 and R10
   * - `R21 <r21-view-trial.rst>`_
     - release 3.1: integration trial of R20's views of releases 3.0 and 2.0, as a chip team would use them: five findings
     - views: +22.0 (release 3.0), +16.5 (release 2.0), func SS
     - 0
     - views: +7.7 (release 3.0), +8.8 (release 2.0), FF
     - not run
     - not run
     - as R19 and R14
   * - `R22 <r22-view-check.rst>`_
     - release 3.1: functional and shift models of all four releases, derated and aligned; check passes, and fails on the writer's own models
     - as R9, R10, R14, R19 (no layout changed)
     - 0
     - as R9, R10, R14, R19
     - not run
     - not run
     - as R10, R14 and R19
   * - `R23 <r23-release.rst>`_
     - release 3.1: the four releases rebuilt and signed off with their new views, the model checks and the view trial, ``--release``: SIGNOFF PASS on all four, 0 of 32 entries failed
     - +31.6 (release 3.0), +29.7 (release 2.0), +41.7 (releases 1.0 and 1.1)
     - 0
     - +7.7 (release 3.0), +7.8 (release 2.0), +9.2 (releases 1.0 and 1.1)
     - none
     - 0 (router and deck, beyond the stock classes)
     - as R19, R14 and R10
   * - `R24 <r24-wide-replay.rst>`_
     - release 4.0 synthesis and testbench: three row-read schemes modelled, half-rate replay built, 10 of 12 runs pass with release 3.0's reports, the two schedule runs open
     - -132.2 (synthesis estimate, CORDIC, as release 3.0's -129.5)
     - not read
     - not run
     - not run
     - not run
     - 15,037 cells after synthesis, 8,379 macros
   * - `R25 <r25-wide-layout.rst>`_
     - release 4.0: W1 to W3 through the clock stage (channel 20 or 24 um, cap gate), W3 to GDS
     - +27.7 (W3, flow extraction)
     - 0
     - +7.5 (W3)
     - none, 8 gcell edges over the adjusted capacity (W3)
     - 0 (router)
     - 65.41% at the floorplan, 67.0% after legalization (W3)
   * - `R26 <r26-wide-signoff.rst>`_
     - release 4.0 laid out and signed off: every check passed but the two schedule runs and what waits on them (bench, gate simulation, coverage, mutants, listed open) and the frozen table, now held to pins and pin order
     - +31.4
     - 0
     - +7.1
     - none, 2 gcell edges over the adjusted capacity (11 after repair)
     - 0 (router and deck, beyond the stock classes)
     - 8,016 cells, 8,379 macros, 55,472 placed cells
   * - `R27 <r27-release.rst>`_
     - release 4.0 with releases 1.0 to 3.0 from a clean checkout, ``--release``: SIGNOFF PASS on 1.0, 1.1, 2.0 and 3.0, release 4.0 failing only its open rows; 43 of 44 entries pass
     - as R26, R19, R14 and R10
     - 0
     - as R26, R19, R14 and R10
     - none
     - 0 (router and deck, beyond the stock classes)
     - as R26, R19, R14 and R10
   * - `R28 <r28-wide-recursion.rst>`_
     - release 4.1: Gardner recursion in 10 cycles, the derivative's case sets, all twelve runs, coverage and mutants pass, first layout through the sign-off's timing checks
     - +33.4
     - 0
     - +8.0
     - none
     - 0 (router)
     - 755 timing recovery flops against 1,151, 8,379 macros
   * - `R29 <r29-wide-signoff.rst>`_
     - release 4.1 laid out with rail ends at their straps and signed off: SIGNOFF PASS, every project check passes
     - +32.7
     - 0
     - +7.2
     - none, 2 gcell edges over the adjusted capacity (2 after repair)
     - 0 (router and deck, beyond the stock classes)
     - 7,880 cells, 8,379 macros, 54,755 placed cells
   * - `R30 <r30-release.rst>`_
     - release 4.1 with releases 1.0 to 3.0 from a clean checkout, ``--release``: SIGNOFF PASS on all five configurations, 45 of 45 entries pass, every final DEF as signed off
     - as R29, R19, R14 and R10
     - 0
     - as R29, R19, R14 and R10
     - none
     - 0 (router and deck, beyond the stock classes)
     - as R29, R19, R14 and R10
   * - `R31 <r31-lanes64-layout.rst>`_
     - release 5.0: three placements (release 1.0's edges, fences, regions from cell areas), the third to GDS; rail-end straps stopped at the floorplan
     - +31.3 (P3, flow extraction)
     - 0
     - +8.0 (P3)
     - none, 119 gcell edges over the adjusted capacity
     - 0 (router)
     - 57.72% at the floorplan, 8,587 cells, 8,427 macros
   * - `R32 <r32-lanes64-signoff.rst>`_
     - release 5.0 laid out and signed off: SIGNOFF PASS, every project check passes
     - +40.4
     - 0
     - +1.7 (shift FF)
     - none, 119 gcell edges over the adjusted capacity
     - 0 (router and deck, beyond the stock classes)
     - 9,289 cells, 8,427 macros, 65,706 placed cells
   * - `R33 <r33-release.rst>`_
     - release 5.0 with releases 1.0 to 4.1 from a clean checkout, ``--release``: SIGNOFF PASS on all six configurations, 54 of 54 entries pass, every final DEF as signed off
     - as R32, R29, R19, R14 and R10
     - 0
     - as R32, R29, R19, R14 and R10
     - none
     - 0 (router and deck, beyond the stock classes)
     - as R32, R29, R19, R14 and R10
   * - `R34 <r34-release51-eco.rst>`_
     - release 5.1's ECO on release 5.0's final database, 22 trials: whole cones would not route, a sampled match lost read data twice, setup and hold at the new paths and SRAM inputs repaired; last trial clean
     - +31.3 (own extraction)
     - 0
     - +7.8 (own extraction, SRAM terms)
     - not judged (incremental)
     - 0 (router)
     - 9,376 cells, 8,427 macros (last trial: 935 cells added, 228 removed, none moved)
   * - `R35 <r35-release51-signoff.rst>`_
     - release 5.1 signed off with ``--record``: SIGNOFF PASS, 30 passed, every project check of release 5.1 passes
     - +40.4
     - 0
     - +7.0 (shift FF)
     - not judged (incremental)
     - 0 (router and deck, beyond the stock classes)
     - 9,376 cells, 8,427 macros
   * - `R36 <r36-release.rst>`_
     - release 5.1 with releases 1.0 to 5.0 from a clean checkout, ``--release``: SIGNOFF PASS on all seven configurations, 63 of 63 entries pass, every final DEF as signed off
     - as R35, R32, R29, R19, R14 and R10
     - 0
     - as R35, R32, R29, R19, R14 and R10
     - none
     - 0 (router and deck, beyond the stock classes)
     - as R35, R32, R29, R19, R14 and R10
   * - `R37 <r37-loop-level.rst>`_
     - timing recovery's signal level, the full-scale test and controls, every release laid out again; sign-off passed on 1.0 and 4.1, then the view trial found the pins moved
     - +14.7 to +35.0 (flow, final)
     - 0
     - +7.2 to +9.2 (flow)
     - none
     - 0 (router)
     - not recorded (superseded by R38)
   * - `R38 <r38-release.rst>`_
     - every release again with release 1.0's pins; SIGNOFF PASS with the release bars on all seven configurations, every project check and the view trial pass
     - +19.2 (5.1) to +38.0 (2.0)
     - 0
     - +1.7 (5.1) to +9.4 (4.1)
     - none
     - 0 (router and deck, beyond the stock classes)
     - 7,842 (1.0) to 9,428 (5.1) um2 of cells, macros as R36
   * - `R39 <r39-release.rst>`_
     - ``make signoff`` with the release bars from a clean checkout: SIGNOFF PASS on all seven configurations, 64 of 64 entries pass, every final DEF as R38's
     - as R38
     - 0
     - as R38
     - none
     - 0 (router and deck, beyond the stock classes)
     - as R38
