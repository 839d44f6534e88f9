R12: the 1.0 GHz grade's first layout
======================================

``make grade1g`` from the working tree that was committed as c53ebb0, with 8 threads: release 1.1's patched
sources synthesized at 1000 ps and laid out under ``build/grade1g`` with every setting of
release 1.0 but the period. The run took about 5 minutes to GDS. The sign-off command then ran
the layout groups and slack (``--only`` without the function checks, DRC, LVS and the frozen
table), and the project's own checks ran on the same layout.

Synthesis gave 48,492 cells against release 1.0's 47,051, with the worst path estimated at
-129.5 ps (CORDIC, ideal clocks) against -86.8 ps at 1066.67 ps. The floorplan came to 53.47%,
against R7's 53.11% and inside the 262.8 um2 that 54% leaves for synthesis (plan, section The
1.0 GHz grade). Placement met +26.4 ps with ideal clocks, where release 1.0 had +4.6 ps.

.. list-table:: Worst func SS setup (ps) by stage, release 1.0's rebuild against R12
   :header-rows: 1

   * - Stage
     - Release 1.0 at 1066.67 ps (R9's layout)
     - R12 at 1000 ps
   * - placement, ideal clocks
     - +4.6
     - +26.4
   * - clock tree, before repair
     - -48.4
     - -101.7
   * - clock tree, after repair
     - +26.3
     - -3.7 (lanes, ``u_cor.cosines_q[123]`` to ``g_lane[3]`` ``score[10]``)
   * - global route, after repair
     - not recorded
     - +24.5
   * - routed, flow extraction
     - +32.3 (R7)
     - +33.4
   * - sign-off
     - +41.7 (R8)
     - +39.9

After the tree the lane path launched from a ``cosines_q`` flop clocked at 318 ps into a lane
flop at 275.6 ps, and its cosine select fanned out through two rebuffered inverters at 100 to
160 ps of slew. The repairs of routing took it clear, and at sign-off the lanes are no longer the
worst class:

.. code-block:: text

   func SS setup, sign-off (scripts/path_classes.py on timing/func/SS/sta.tsv)
   Gardner detector and loop filter   39.9 ps  u_trec.det_m_i_q[1] -> u_trec.error_q[17]
   CORDIC and slicer                  40.4 ps  u_slc.u_cordic.y_q[0][20] -> u_slc.u_cordic.x_q[1][20]
   NCO                                46.8 ps  u_trec.integ_q[0] -> u_trec.nco_q[22]
   Farrow interpolator                50.1 ps  u_trec.u_farrow_i.mu_t_q[2] -> u_trec.u_farrow_i.y[13]
   correlator lanes                   51.2 ps  u_cor.g_group[1].u_group.rx_q[0] -> ...g_lane[2].u_lane.score[14]
   SRAM pins                         159.9 ps  u_trec.nco_q[13] -> u_cap.u_buf_s0_p0_h0.u_ram/addr_in[7]
   rpt_valid                         192.0 ps  u_rpt.filled_q[0] -> rpt_valid
   capture gate enable               256.8 ps  pulse_present -> u_clk.u_gate_cap.u_icg/ENA

   func FF hold, sign-off
   control                             6.7 ps  u_cor.lib_row_q[253] -> u_ctl.u_rst_smp.stage1_q SI
   SRAM pins                           8.9 ps  u_cap.write_data_q[75] -> u_cap.u_buf_s1_p0_h1.u_ram/wd_in[11]

The sign-off command failed one item of one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _051222_/B 0.3232 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst _051222_/B 0.3232 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  power, ir, clocks, sdc, constrained, exceptions, routing, placement, macros, grid, corners

The ECO stage had found no slew over the library's 320 ps on its own extraction and changed
nothing, so sign-off's extraction reads this pin about 1% slower than ours. The fix, in R13, is
a design-wide limit of 300 ps in the grade's ECO stage (``ECO_MAX_TRANSITION``), so that the ECO
mends every pin within 20 ps of the library's limit.

Other figures of the layout: 56,112 placed cells, 2,770 of them SLVT (4.9%), 99.4% of the clk_smp
flops behind a regional gate, power 23.70 mW on the workload at TT (22.01 mW of it the SRAMs'),
IR drop 0.58% at most, no overflow at global route (15 gcell edges over the adjusted capacity
after repair, against 2 in R8), 0 router violations and 0 antenna violations. The clock report
on the final layout:

.. code-block:: text

   mode   corner group     sinks   first ps    last ps  skew ps  verdict
   func   SS     all        8346      241.4      316.4     62.9  pass
   func   FF     all        8346      151.6      193.5     34.9  pass

Insertion grew by 22.3 ps and skew by 11.2 ps against R8, mostly on the ungated branch
(266.9 to 316.4 ps at SS), which the balancing pads to the latest region. The floorplan check,
the scan shift with both handshakes watched, the four-state check and the equivalence of the
final netlist with release 1.1's RTL all passed. Not run on this layout: DRC, LVS, the frozen
table and the function checks of the sign-off command.
