R26: release 4.0's layout and sign-off
======================================

R25's W3 left ``scan_mode`` on a 255.9 um net from its pin to the clk_reg root mux and three
``scan_out`` gates, since the port-buffer rule then looked only at a port's nearest cell, which
stood within 10 um. The view trial of W3's views read 11.13 fF on that pin. The rule now looks at
every cell of a port's net, and ``make wide`` (8 threads, netlist of R24, commit 8cfe84a's flow)
gave the layout that we hand off, with 21 pin buffers, ``scan_mode``'s among them, in 3.4 minutes
to GDS. ``signoff run signoff/conchos_pcd_wide.toml --record`` then ran on it from commit f0aba9a,
in a worktree of its own (build/wide copied there, final DEF sha256 dd5400df), in 24 minutes:

.. code-block:: text

   SIGNOFF FAIL conchos_pcd_wide-full (not signed off): 23 passed; failed: coverage, mutants, gatesim, frozen; open: bench
   slack       setup +31.4 ps (func SS, u_slc.u_cordic.y_q[0][2] -> u_slc.u_cordic.y_q[1][20])
               hold  +7.1 ps (func and shift FF, u_cor.g_group[1].u_group.rx_q[2] -> rx_q[3] SI)
   electrical  worst slew 286 ps at SS (hold6811/Y), 0 pins over 320 ps; 0 ports meet logic with no buffer
   clocks      clk_smp port registers within 11.6 ps of the mean at SS; clock-pin slew 29.0 ps at TT
   ir          VDD 0.51986% (3.64 mV) at u_cap.u_buf_s0.u_ram (18.785, 44.304)
               VSS 0.47071% (3.3 mV) at u_cap.u_buf_s0.u_ram (18.785, 44.304), 54 feed points a net
   power       21.91 mW on the workload at TT, 20.20 mW of it in the SRAMs, 0.45 mW leakage
   drc         0 violations on 54 of the 270 windows; 29,846 markers in 12 stock rules not judged
   goals       die 25,862 um2, id latency 809 cycles, report interval 937 cycles
   routing     0 opens, 0 shorts, 0 violations, no net above M7
   lvs, equiv, rtl, crossings, structure, macros, placement, grid, corners, parasitics: passed
   placed cells 55,472, cell area 8,016.3 um2, macros 8,379.0 um2, wire 368,538 um

The bench, gate-simulation, coverage and mutant items that failed are the two runs whose schedules
are release 3.0's (R24): the bench check stops both, gate simulation fails them on both netlists
from every start, and coverage and mutants need every run to pass first. They are open rows of the
full variant in ``tb/pending``. The mutation variant (``make wide-mutation``) measured coverage and
mutants on the ten other runs and the traffic bench: lines 98.96%, branches 98.80%, 29 of 30
mutants and 20 of 20 in control logic, the survivor being release 1.0's Farrow bit 9. The frozen
check failed only because the worktree had no release 3.0 build. Given release 3.0's final DEF it
could not read it either, since the derivative's configuration loads no view of the ten old SRAMs,
and with the SRAMs left out (``scripts/frozen_start.py``, ``make wide-frozen-start``) pins and pin
order passed and the outline failed on the rows' extent, which the macros cut elsewhere:

.. code-block:: text

   FAIL  frozen       2 of 3 items passed, 117 s
         fail outline: 1 changes: core (was 21.06 2.16 289.872 86.4, is 37.584 2.16 289.872 86.4)

The die is held by the limits' die area and by the floorplan check, so the table keeps pins and
pin order only.

The project's checks on this layout passed: the clock report at both corners, the gate share
(8,674 of 8,721 clk_smp flops, 99.5%), the SLVT share (4.4%, none at placement), the floorplan
check, the scan shift through all 16 chains with both handshakes and the exit procedure (chains
of 581 and 582 flops and the 782-flop clk_reg chain), the four-state check on the RTL and the final
netlist, the equivalence of the final netlist with the derivative's RTL, both modes' views with the
model check (largest optimism 0.2 ps) and the view trial for release 4.0.

.. code-block:: text

   mode   corner group     sinks   first ps    last ps  skew ps  verdict
   func   SS     cap        2328      215.3      267.3     28.9  pass
   func   SS     trec       1151      220.0      266.3     18.8  pass
   func   SS     slc        1660      223.7      267.4     18.4  pass
   func   SS     cor        3538      216.6      272.0     33.0  pass
   func   SS     ungated      47      237.9      279.7     30.4  pass
   func   SS     all        8724      215.3      279.7     53.1  pass
   func   FF     all        8724      133.3      173.8     33.7  pass

Worst setup by path class (``scripts/path_classes.py`` on the sign-off's func SS table):

.. code-block:: text

   CORDIC and slicer                      31.4 ps  u_slc.u_cordic.y_q[0][2] -> u_slc.u_cordic.y_q[1][20]
   Farrow interpolator                    31.6 ps  u_trec.u_farrow_i.mu_coef_q[1] -> u_trec.u_farrow_i.t_q[12]
   correlator lanes                       32.9 ps  u_cor.g_group[1].u_group.rx_q[0] -> ...g_lane[5].u_lane.score[10]
   Gardner detector and loop filter       36.6 ps  u_trec.det_m_q_q[1] -> u_trec.error_q[19]
   SRAM pins                             170.9 ps  u_trec.nco_q[23] -> u_cap.u_buf_s0.u_ram/addr_in[6]
   capture gate enable                   279.1 ps  pulse_present -> u_clk.u_gate_cap.u_icg/ENA

The global route had no overflow and 2 gcell edges over the adjusted capacity, 11 after the
repair, and 400 nets cross ``u_buf_s1`` and 374 cross ``u_lib`` at routing. The congestion map of
the clock stage (``runs/congestion_wide_r26.png``) looks the same as W3's: the hottest gcells lie at
the south end of the channel and of ``u_buf_s1``'s pin face, and in the correlator east of
``u_lib``.

.. image:: congestion_wide_r26.png
   :width: 100%
   :alt: congestion map of R26's layout at the clock stage

The worst drop of both nets lies on ``u_buf_s0``, the macro at the west end, which the feed points reach through the
fewest straps, at 0.52% against the plan's estimate of 0.6 to 0.7%.

.. image:: layout_wide.png
   :width: 100%
   :alt: routed layout of release 4.0

.. list-table:: Release 3.0 (R19) against release 4.0 (R26), sign-off unless noted
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 4.0
   * - placed cells
     - 54,806
     - 55,472
   * - cell area, macro area (um2)
     - 7,854.7, 8,426.9
     - 8,016.3, 8,379.0
   * - setup (func SS), hold (FF) (ps)
     - +31.6, +7.7
     - +31.4, +7.1
   * - latest clk_smp sink and skew at SS, skew at FF (ps, clock checks)
     - 276.5, 49.3, 32.4
     - 279.7, 53.1, 33.7
   * - ``pulse_present`` to the capture gate enable (ps)
     - +255.5
     - +279.1
   * - static IR drop, VDD and VSS
     - 0.58%, 0.37%
     - 0.52%, 0.47%
   * - power on the workload at TT (mW)
     - 23.68
     - 21.91
   * - global route, gcell edges over the adjusted capacity
     - none over capacity, 1 (3 after repair)
     - none over capacity, 2 (11 after repair)
   * - timing recovery flops west of its region's edge
     - 682 of 895
     - 177 of 1,151
   * - inputs with more than 2 fF (largest)
     - 10 (``scan_mode`` 21.4 fF)
     - 16 (``s_axis_tvalid`` 5.15 fF, over ``u_buf_s1``)
   * - identification latency, report interval (cycles)
     - 671, 937
     - 809, 937

Power is 1.77 mW lower because the three macros' views draw 1.01 mW of their own on top of the
limits' 19.2 mW, against 2.81 mW for the ten, and the cells' share is about the same. Not run here:
the other releases, which R27 rebuilds and signs off with this one.
