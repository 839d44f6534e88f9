R18: the compact layout with clk_smp at the midpoint
====================================================

``make compact`` from the working tree with the pin rule of R17 widened, with 8 threads, and then
``signoff run signoff/conchos_pcd_compact.toml`` without ``--record``, which took 15 minutes. The
build was kept in ``/var/cache/conchos/compact_r18_build`` and the sign-off folder in
``/var/cache/conchos/so_compact_r18``. clk_smp stands at 146.028 um and the floorplan check passed
all 39 items. The sign-off failed only on its record, since ``runs/signoff.csv`` had no row for
the derivative yet:

.. code-block:: text

   SIGNOFF FAIL conchos_pcd_compact (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   record      error run: runs/signoff.csv has no row for conchos_pcd_compact
   slack       setup +28.5 ps (func SS, u_trec.tap_q_q[2][0] -> u_trec.u_farrow_q.a_q[16])
               hold  +7.0 ps (func FF, u_cor.g_group[3].u_group.rx_q[2] -> u_cor.g_group[2].u_group.rx_q[2] SI)
   electrical  worst slew 241.7 ps at SS (rebuffer1709/A), 0 pins over 320 ps
   ir          VDD 0.579% (4.05 mV) at u_cap.u_buf_s0_p0_h0.u_ram (10.52, 65.568)
               VSS 0.45629% (3.19 mV) at clk_smp_trunk_east4278 (199.908, 44.28), 54 feed points a net
   power       23.66 mW on the workload at TT, 22.01 mW of it in the SRAMs, 1.34 mW leakage
   drc         0 violations on 54 of the 270 windows; 28,597 markers in 12 stock rules not judged
   goals       die 25,862 um2, id latency 671 cycles, report interval 937 cycles
   placed cells 54,849, cell area 7,850.8 um2, wire 374,318 um (R14: 55,621, 7,913.3 um2, 408,032 um)

The project's checks on the final layout all passed: the floorplan check (utilization 65.03% at the
floorplan), the scan shift, the four-state check, the equivalence of the final netlist with release
1.1's RTL, the gate share (8,289 of 8,336 clk_smp flops behind a regional gate, 99.4%), the SLVT
share (1,518 of 54,849 cells, 2.8%) and the clock report:

.. code-block:: text

   mode   corner group     sinks   first ps    last ps  skew ps  verdict
   func   SS     cap        2205      203.5      255.5     34.1  pass
   func   SS     cor        3539      215.3      261.7     24.4  pass
   func   SS     ungated      47      233.8      274.2     25.2  pass
   func   SS     all        8346      203.5      274.2     59.2  pass
   func   FF     all        8346      127.1      168.8     34.9  pass

Two faults
----------

Timing recovery's region was planned at 73% against 68% for the slicer and the correlator, because
the 2.16 um halo east of the capture columns was not counted as lost area. Placement is not fenced,
and the placer spread timing recovery west: 667 of timing recovery's 895 flops and 288 of the
slicer's 1,660 lie west of 124.72 um in R18's placement, against 486 and none in release 2.0
(counted on the placed DEFs). The Farrow interpolator became the worst class at sign-off. Every
other datapath class gained against R14, with its shorter wires:

.. list-table:: Worst func SS setup slack by class, sign-off (ps, ``scripts/path_classes.py``)
   :header-rows: 1

   * - Class
     - R14
     - R18
     - R18's path
   * - Farrow interpolator
     - +35.0
     - +28.5
     - ``u_trec.tap_q_q[2][0]`` to ``u_trec.u_farrow_q.a_q[16]``
   * - CORDIC and slicer
     - +30.6
     - +40.7
     - ``u_slc.u_cordic.x_q[5][20]`` to ``x_q[6][11]``
   * - correlator lanes
     - +36.8
     - +42.1
     - ``g_group[1]`` ``rx_q[0]`` to ``g_lane[0]`` ``score[13]``
   * - NCO
     - +38.0
     - +49.6
     - ``u_trec.prop_q[0]`` to ``u_trec.nco_q[19]``
   * - Gardner detector and loop filter
     - +29.7
     - +51.8
     - ``u_trec.det_m_q_q[3]`` to ``u_trec.error_q[17]``
   * - SRAM pins (estimate)
     - +99.1
     - +203.4
     - ``u_trec.nco_q[13]`` to ``u_cap.u_buf_s1_p1_h1`` ``addr_in[7]``
   * - ``rpt_valid``
     - +162.7
     - +257.6
     - ``u_rpt.filled_q[0]`` to ``rpt_valid``
   * - capture gate enable
     - +260.7
     - +243.3
     - ``pulse_present`` to ``u_clk.u_gate_cap.u_icg/ENA``
   * - control
     - +275.0
     - +186.8
     - ``u_ctl.u_sync_xreq.stage2_q`` to ``u_ctl.result_q[16]``

The capture gate's enable lost 17.4 ps, where the Conchos-PCD plan and specification (section The
compact derivative) expected about 11 ps from the cap gate's earlier clock. Hold at FF is +7.0 ps
in both modes (R14: +8.8 in func FF, +7.8 in shift FF), on a scan hop between two lane groups.

The second fault is in the clock script. The east trunk buffer's point (226.0 um) fell on
``u_lib_hi``. ``clear_x`` cleared only that SRAM's keep-out and asked for 217.49 um, 2 um short of
its west edge, which lies on ``u_lib_lo``. Legalization then placed the buffer at 199.31 um, on the
rail ends west of the library, where the last via stacks stand at 197.05 (VDD) and 196.86 um
(VSS). The buffer drives the cor gate back across both library columns. Sign-off's worst VSS drop
sits on that rail end, and as R16 found for R8 and R14, such a figure measures one buffer at the
end of two thin rails rather than the grid:

.. code-block:: text

   VSS  3.19 mV  clk_smp_trunk_east4278    (199.908, 44.28)   rail end west of u_lib_lo
   VSS  3.18 mV  FILLER_155_3663, hold5042 (200.0 to 200.6, 44.28), the same rail end
   VSS  2.50 mV  u_cor.u_lib_lo.u_ram      (211.13, 44.304)   worst away from that rail end
   VDD  4.05 mV  u_cap.u_buf_s0_p0_h0.u_ram (10.52, 65.568)   R14: 4.05 mV at the same SRAM

The VDD figure is R14's to 0.01 mV, with 54 feed points a net against 66, because the capture
region keeps its straps and feed points and the node follows its own SRAM's current. The plan's
estimate of 0.71% and 0.63%, which scaled R14's drops by the current per feed point, does not hold
there. Power is R14's within 0.1% (23.66 against 23.68 mW), and the tree draws 0.586 mW against
0.603 mW.

Routing
-------

The global route had no overflow, with 15 gcell edges over the adjusted capacity and 17 after
repair (release 2.0: 9 and 21). Fourteen of the 17 lie at the pin face of ``u_lib_hi`` (x = 234.8
to 236.6 um) in its southern 17 um and three at the pin faces of the capture columns at 38.88 and
88.00 um. Release 2.0's lie in the same place relative to the library pair, at the south end of
``u_lib_hi``'s pin face and two at ``u_lib_lo``'s. The congestion map of the clock stage, drawn the
same way as R19's into ``cts/congestion_map.png`` of the kept build, shows the same pattern as
release 2.0's, with the heat at the south end of ``u_lib_lo``'s west face and a wedge east of
``u_lib_hi``. Detailed routing left no violation, and the ECO fixed 12 slew, capacitance and fanout
violations (3 cells added, one of them a hold delay cell, 4 resized). The library columns are
crossed by 427 and 519 nets, against 591 and 680 in release 2.0.

Fixes
-----

Both faults were fixed for R19. The region edges became 0, 122.56, 154.4, 169.5, 266.8 and
287.712 um, which give timing recovery 1.64 um more and bring the three middle regions to about
69%. ``clear_x`` now merges keep-outs that touch into one span, so the east buffer clears the
whole library pair and stands east of it.

Not run on R18: ``--record``, ``make proofs`` and the release bars. No check looks at a region's
planned density, so the first fault was found by reading the regions and the placement, not by a
failing check.
