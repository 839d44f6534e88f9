R19: the compact derivative signed off
======================================

``make compact`` with 8 threads, from the working tree whose flow and settings were then committed
as 123135f and d261dd4, and then ``signoff run signoff/conchos_pcd_compact.toml --record``. It is
R18 with both of R18's faults fixed. The region edges are now 0, 122.56, 154.4, 169.5, 266.8 and
287.712 um, which count the halo east of the capture columns and plan timing recovery, the slicer
and the correlator at about 69% each (release 2.0's cell area over each region's free area).
``clear_x`` in ``flow/cts.tcl`` takes keep-outs that touch as one span, so the east trunk buffer's
point (226.0 um, on ``u_lib_hi``) goes to the east side of the library pair, at 240.25 um, and not
onto the rail ends west of it. The build took about 2.5 minutes to GDS and the sign-off about 18
minutes:

.. code-block:: text

   SIGNOFF PASS conchos_pcd_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   record      17 figures were written to runs/signoff.csv, not compared
   slack       setup +31.6 ps (func SS, u_trec.det_m_q_q[0] -> u_trec.error_q[17])
               hold  +7.7 ps (func and shift FF, u_trec.u_farrow_i.mu_t_q[6] -> u_trec.u_farrow_i.c_t_q[3] SI)
   electrical  worst slew 284.2 ps at SS (hold5363/Y), 0 pins over 320 ps
   clocks      clock-pin slew 24.3 ps at TT; clk_smp port registers within 13.8 ps of the mean at SS
   ir          VDD 0.57886% (4.05 mV) at u_cap.u_buf_s0_p0_h0.u_ram (10.52, 65.568)
               VSS 0.366% (2.56 mV) at clk_smp_trunk_east3837 (241.218, 44.28), 54 feed points a net
   power       23.68 mW on the workload at TT, 22.01 mW of it in the SRAMs, 1.34 mW leakage
   drc         0 violations on 54 of the 270 windows; 28,777 markers in 13 stock rules not judged
   goals       die 25,862 um2, id latency 671 cycles, report interval 937 cycles
   coverage    lines 98.9%, branches 98.8%; mutants 29 of 30, control 20 of 20
   frozen, lvs, routing, gatesim, equiv, rtl, crossings, structure: passed
   placed cells 54,806, cell area 7,854.7 um2, wire 382,032 um

The surviving mutant is release 1.0's (bit 9 of the Farrow interpolator's second product stuck
at 1). The project's checks on the final layout all passed: the floorplan check (39 items,
utilization 65.03%), the scan shift through all 16 chains with both handshakes watched, the
four-state check, the equivalence of the final netlist with release 1.1's RTL, the gate share
(8,289 of 8,336 clk_smp flops, 99.4%), the SLVT share (1,814 of 54,806 cells, 3.3%, none at
placement) and the clock report:

.. code-block:: text

   mode   corner group     sinks   first ps    last ps  skew ps  verdict
   func   SS     cap        2205      216.0      271.4     32.6  pass
   func   SS     trec        895      219.1      263.6     18.1  pass
   func   SS     slc        1660      223.2      268.2     19.4  pass
   func   SS     cor        3539      217.7      272.4     32.6  pass
   func   SS     ungated      47      237.7      276.5     27.5  pass
   func   SS     all        8346      216.0      276.5     49.3  pass
   func   FF     all        8346      133.9      172.9     32.4  pass

Releases 1.0, 1.1 and 2.0 were rebuilt after both script changes and gave the same final DEFs
byte for byte (SHA-256 a18aaccc..., 8199e6c1... and 7bc38a83...).

Against R18
-----------

.. list-table:: R18 against R19, the same netlist and settings but for the region edges and ``clear_x``
   :header-rows: 1

   * - Figure
     - R18
     - R19
   * - timing recovery's region (um), planned density
     - 124.72 to 154.92, 73%
     - 124.72 to 156.56, 69%
   * - timing recovery and slicer flops west of 124.72 um
     - 667 of 895, 288 of 1,660
     - 682 of 895, 273 of 1,660
   * - east trunk buffer, asked and placed (um)
     - 217.49, 199.31
     - 240.25, 240.62
   * - latest arrival before balancing, cap and cor (ps)
     - 286.4, 280.3
     - 273.3, 293.1
   * - insertion and skew at SS, skew at FF (ps)
     - 274.2, 59.2, 34.9
     - 276.5, 49.3, 32.4
   * - placement, ideal clocks, func SS (ps)
     - +21.4
     - -26.7 (lane 7 of group 3 into the max tree)
   * - final func SS setup and FF hold, flow extraction (ps)
     - +20.0, +7.1
     - +22.0, +7.7
   * - sign-off setup and hold (ps)
     - +28.5, +7.0
     - +31.6, +7.7
   * - gcell edges over the adjusted capacity, global route and after repair
     - 15, 17
     - 1, 3
   * - nets crossing ``u_lib_lo`` and ``u_lib_hi``
     - 427, 519
     - 442, 467
   * - worst VDD and VSS drop (mV)
     - 4.05, 3.19 (rail end)
     - 4.05, 2.56
   * - power, of it the clock tree (mW)
     - 23.66, 0.586
     - 23.68, 0.599
   * - placed cells, SLVT share
     - 54,849, 2.8%
     - 54,806, 3.3%
   * - sign-off
     - FAIL, on the record alone
     - PASS

The wider region did not pull timing recovery back east. The regions are not fenced, and the
placer left 682 of its flops west of the capture edge against 667, so the region edges change the
plan more than the placement. Placement with ideal clocks ended at -26.7 ps this time, on the max
tree behind the last lane, and the clock stage's repair took it from -21.3 ps after the tree to
+17.7 ps. The east buffer now stands 94.5 um from the centre buffer with the cor gate 1.2 um from
it, so the correlator's latest sink came 12.8 ps later than in R18 before balancing. The
balancing padded the other regions to it, insertion grew by 2.3 ps and skew fell by 9.9 ps.

Worst paths by class
--------------------

.. list-table:: Worst func SS setup slack by class, sign-off (ps, ``scripts/path_classes.py``)
   :header-rows: 1

   * - Class
     - R14
     - R18
     - R19
     - R19's path
   * - Gardner detector and loop filter
     - +29.7
     - +51.8
     - +31.6
     - ``u_trec.det_m_q_q[0]`` to ``u_trec.error_q[17]``
   * - correlator lanes
     - +36.8
     - +42.1
     - +33.8
     - ``g_group[2]`` ``rx_q[0]`` to ``g_lane[1]`` ``score[8]``
   * - CORDIC and slicer
     - +30.6
     - +40.7
     - +34.5
     - ``u_slc.u_cordic.y_q[6][20]`` to ``y_q[7][20]``
   * - correlator, other
     - +48.5
     - +53.0
     - +46.3
     - ``g_lane[6]`` ``score[1]`` to ``u_max_tree.u_stage1.out_scores[75]``
   * - Farrow interpolator
     - +35.0
     - +28.5
     - +49.4
     - ``u_trec.tap_q_q[0][1]`` to ``u_trec.u_farrow_q.b_q[16]``
   * - NCO
     - +38.0
     - +49.6
     - +56.5
     - ``u_trec.integ_q[1]`` to ``u_trec.nco_q[20]``
   * - SRAM pins (estimate)
     - +99.1
     - +203.4
     - +80.9
     - ``u_trec.nco_q[18]`` to ``u_cap.u_buf_s1_p1_h1`` ``addr_in[7]``
   * - ``rpt_valid``
     - +162.7
     - +257.6
     - +148.9
     - ``u_rpt.filled_q[0]`` to ``rpt_valid``
   * - capture gate enable
     - +260.7
     - +243.3
     - +255.5
     - ``pulse_present`` to ``u_clk.u_gate_cap.u_icg/ENA``
   * - control
     - +275.0
     - +186.8
     - +158.3
     - ``u_ctl.u_rst_smp.stage2_q`` to ``u_ctl.result_q[30]``

The loop filter is the worst class again, as in R14. Against R14 the loop filter, the CORDIC, the
Farrow interpolator and the NCO gained, the lanes lost 3.0 ps and the correlator's other paths 2.2
ps. The classes with more than 80 ps of margin moved further, the SRAM address by -18.2 ps,
``rpt_valid`` by -13.8 ps and the control paths by -116.7 ps. Between R18 and R19 the Farrow
interpolator gained 20.9 ps and the loop filter lost 20.2 ps with the same netlist, so we read the
classes as a spread of about 20 ps from one placement to the next and do not credit the region
edges with the Farrow gain. The SRAM address (an estimate on typical-only views) swings most, from
+203.4 to +80.9 ps. At FF the worst hold is +7.7 ps in both modes, on a scan hop inside the Farrow
interpolator (R14: +7.8 in shift FF, R18: +7.0).

IR drop and power
-----------------

The worst VSS node is again ``clk_smp_trunk_east``, but it is no longer on a rail end. R16 warned
that the worst node can be a buffer beyond the last via stack of its rail. The buffer now stands
1.2 um east of the first VSS via stack east of the library (x = 240.06 um on rail y = 44.28), and
its node is within 0.02 mV of the library SRAM's own:

.. code-block:: text

   VSS  2.56 mV  clk_smp_trunk_east3837     (241.218, 44.28)   1.2 um east of the via stack at 240.06
   VSS  2.54 mV  u_cor.u_lib_lo.u_ram       (211.94, 44.304)   R18: 2.50 mV
   VSS  1.92 mV  worst on the rail ends west of the library (196.8 to 201.5 um)   R18: 3.19 mV
   VDD  2.95 mV  worst on the same rail ends                                       R18: 3.14 mV
   VDD  4.05 mV  u_cap.u_buf_s0_p0_h0.u_ram (10.52, 65.568)   R14 and R18: 4.05 mV

The VDD figure is set by the north-west capture SRAM's own current, as in R14 and R18, and is
unchanged with 54 feed points a net against 66. Power is 23.68 mW, R14's to within 0.01 mW, of
which the SRAMs take 22.01 mW. Both configurations give the SRAMs the same 1.6 and 3.2 mW in their
limits, and R16 explains how those figures enter the total.

Congestion
----------

The flow's global route had no overflow and one gcell edge over the adjusted capacity, at the north
end of ``u_lib_hi``'s pin face. After repair there were three, one again at the north end of that
face and two at the pin face of the capture column at 88.00 um, where the two SRAM rows meet.
Release 2.0 had 9 and 21, most of them at the south end of ``u_lib_hi``'s pin face.

The maps below were drawn by ``make compact-congestion-map`` for R19 and by the same target in
the grade's build (``make grade1g-congestion-map``) for release 2.0. Each is a global route of the
clock stage's DEF by the open router that draws it, with the flow's layers and adjustment, so it
pictures the same placement but not the flow router's own figures. R19's map is first:

.. image:: congestion_compact.png
   :width: 100%
   :alt: routing congestion of R19's clock stage, hot along both pin faces of the library pair and the capture columns

.. image:: congestion_1g.png
   :width: 100%
   :alt: routing congestion of release 2.0's clock stage, hot at the south ends of the library pair's pin faces

In R19 the heat runs the full height of both library pin faces, west of ``u_lib_lo`` and east of
``u_lib_hi``, and along the pin faces of the capture columns at 38.88, 88.00 and 108.00 um, where
timing recovery and slicer cells now sit among the capture logic. The logic between the capture
columns and the library is warmer than in release 2.0, because the same cells have less room (cell
area over free area at placement 54% against 39%, from the placer's log). In release 2.0 the heat
gathers at the south end of both library faces, with a wedge east of ``u_lib_hi`` that widens
toward the south edge, and the capture faces show as thin lines. R18's map had release 2.0's
pattern. We have not traced why R19 spreads the library's heat along the whole face, and the flow's
global route has no overflow there.

Not checked
-----------

The DRC deck ran on 54 of the die's 270 windows, as in R18. Three more draws of windows on the
same layout (``signoff run signoff/conchos_pcd_compact.toml --only drc --seed N`` for N = 2, 3 and
4, each its own ``--out``) passed too, 54 windows each, so up to 216 windows were checked; which of
them overlap was not counted. Not run: ``make proofs``, the second
mutant draw and the release bars (``--release``). No check compares a region's planned density with
the placement, and the crossing counts and congestion hot spots were read, not judged against a
limit.
