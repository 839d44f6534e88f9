R14: the 1.0 GHz grade signed off
==================================

``make grade1g`` from the working tree that was committed as fa059b3 and 22d7f5a, with 8 threads,
then ``signoff run signoff/conchos_pcd_1g.toml -j 8 --record``. The floorplan copied release
1.0's 319 signal pins, so placement, the tree and the routes are new against R12, and the ECO
held every pin to 300 ps of slew with the case analysis lifted. The sign-off took 25 minutes:

.. code-block:: text

   SIGNOFF PASS conchos_pcd_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen      3 of 3 items passed (pins, pin order and outline against release 1.0's final DEF)
   slack       setup +29.7 ps (func SS, u_trec.det_m_q_q[1] -> u_trec.error_q[17])
               hold  +7.8 ps (shift FF, s_axis_tvalid -> u_cap.in_valid_q), +8.8 ps in func FF
   electrical  worst slew 289.3 ps at SS (rebuffer2881/A), 0 pins over 320 ps
   clocks      clock-pin slew 28.0 ps at TT; clk_smp port registers within 13.7 ps of the mean at SS
   ir          VDD 0.58% (4.05 mV), VSS 0.52% (3.63 mV), fed at 132 M8 crossings, SRAMs at 1.6 and 3.2 mW
   power       23.68 mW on the workload run at TT, 22.01 mW of it in the SRAMs, 1.34 mW leakage
   goals       die 31,371 um2, id latency 671 cycles, report interval 937 cycles
   coverage    lines 98.9%, branches 98.8%; mutants 29 of 30, control 20 of 20
   drc, lvs, routing, gatesim, equiv, rtl, crossings, structure: passed
   placed cells 55,621, synthesized 48,492

``record`` wrote the grade's 17 figures to ``runs/signoff.csv``. The one surviving mutant is the
same as release 1.0's (bit 9 of the Farrow interpolator's second product stuck at 1, shown
equivalent by the SAT proof recorded in the README).

The ECO found eight pins over its 300 ps limit, two of them on the net behind the inverted
``scan_mode`` that R12 and R13 failed on, added two cells and resized two. Its slack table:

.. code-block:: text

   Slew limit in the ECO: 300 ps on every pin
   Slew, capacitance and fanout violations: 8
   ECO: 2 cells added (0 delay cells for leftovers), 0 removed, 2 resized, 0 moved
   Slew, capacitance and fanout violations after the ECO: 0
   scene      check     before     after
   func SS    setup       17.6      17.6
   func FF    hold         8.8       8.8
   shift FF   hold         7.3       7.3

The worst setup path of each class at SS, from the sign-off's timing table
(``scripts/path_classes.py``), against R12, the same RTL and flow with the pins placed anew:

.. list-table:: Worst func SS setup slack by class, sign-off (ps)
   :header-rows: 1

   * - Class
     - R12
     - R14
     - R14's path
   * - Gardner detector and loop filter
     - +39.9
     - +29.7
     - ``u_trec.det_m_q_q[1]`` to ``u_trec.error_q[17]``
   * - CORDIC and slicer
     - +40.4
     - +30.6
     - ``u_slc.u_cordic.x_q[1][9]`` to ``x_q[2][20]``
   * - Farrow interpolator
     - +50.1
     - +35.0
     - ``u_trec.tap_q_q[3][1]`` to ``u_trec.u_farrow_q.b_q[16]``
   * - correlator lanes
     - +51.2
     - +36.8
     - ``g_group[1]`` ``symbols_q[20]`` to ``g_lane[5]`` ``score[13]``
   * - NCO accumulate and wrap
     - +46.8
     - +38.0
     - ``u_trec.integ_q[0]`` to ``u_trec.nco_q[25]``
   * - SRAM address and data pins
     - +159.9
     - +99.1
     - ``u_trec.nco_q[20]`` to ``u_cap.u_buf_s1_p1_h1`` ``addr_in[7]`` (estimate)
   * - ``rpt_valid``, output delay 480 ps
     - +192.0
     - +162.7
     - ``u_rpt.filled_q[0]`` through the scan gating
   * - ``pulse_present`` to the capture gate's enable
     - +256.8
     - +260.7
     - through the pin buffer and the OR gate

The copied pins change the placement from the first global placement on, and every class lost
9 to 15 ps against R12, the SRAM address 61 ps. Placement met +10.6 ps with ideal clocks (R12:
+26.4), the repaired tree +5.2 ps (R12: -3.7) and the routed layout +17.6 ps on our extraction
(R12: +33.4). We kept R14, because every class has margin at sign-off and the pins are the slot's.
The worst class is the loop filter, whose cycle the plan fixes at one.

The project's checks on the final layout all passed: the floorplan check (39 items, utilization
53.47%), the scan shift through all 16 chains with both handshakes watched and every flop's place
checked, the four-state check on release 1.1's RTL and on the grade's netlist, the equivalence of
the grade's final netlist with release 1.1's RTL, and the clock checks:

.. code-block:: text

   mode   corner group     sinks   first ps    last ps  skew ps  verdict
   func   SS     cap        2205      222.6      278.2     32.8  pass
   func   SS     trec        895      229.7      276.9     18.5  pass
   func   SS     slc        1660      231.5      280.0     22.9  pass
   func   SS     cor        3539      230.3      283.2     30.1  pass
   func   SS     ungated      47      248.3      293.6     29.6  pass
   func   SS     all        8346      222.6      293.6     59.3  pass
   func   FF     all        8346      139.2      180.6     34.5  pass
   gated share 99.4%; SLVT 3.0% (1,651 of 55,621 cells), 0 SLVT of 51,930 placed cells

Against release 1.1 (R10 and R11 on the same figures): setup +41.7 to +29.7 ps with 66.7 ps less
period, hold +9.2 to +7.8 ps, insertion 294.1 to 293.6 ps and skew 51.7 to 59.3 ps at SS, SLVT
3.3% to 3.0%, power 22.44 to 23.68 mW (+5.5%), and IR drop 0.65% and 0.66% to 0.58% and 0.52%.
The grade's spare cells are release 1.0's 16 groups and 112 cells by name and cell, each in its
region, but 85 of them stand up to 13.1 um from release 1.0's places, because the spare script
takes free sites near each group's point of the grid and the placement around them differs.

Not run on this layout: ``make proofs`` and the second mutant draw, and the release bars, which
R15 runs from a clean checkout.
