R32: release 5.0's sign-off
===========================

R31's third layout went to GDS unchanged (``make lanes64``, 8 threads, about 6 minutes from the
floorplan, final DEF 16e8d63d). The ECO stage found every scene within its margins on its own
extraction and no slew, capacitance or fanout violation, so it changed nothing. The sign-off command ran twice on it at ``-j 8``. The first run
(31 minutes) passed every check but ``record``, because ``runs/signoff.csv`` had no row for the new
configuration yet, and the second, with ``--record`` (28 minutes), wrote its 17 rows and passed:

.. code-block:: text

   SIGNOFF FAIL conchos_pcd_lanes64 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for conchos_pcd_lanes64: run once with --record, and commit it
   SIGNOFF PASS conchos_pcd_lanes64: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   coverage    lines 99.3%, branches 99.1%; mutants 29 of 30, control 20 of 20
   rtl         not a full proof: 135 of 30864 compare points rest on 20000 random cycles
   size        the design has 57143 of the 130000 cells planned

The one surviving mutant is release 1.0's (number 12, bit 9 of the Farrow interpolator's second
product stuck at 1). The product's bits below 14 never carry into the interpolant, because the sum
adds ``c * 2^14``, whose low bits are zero (integration notes, Open items).

Worst paths by class
--------------------

Setup at SS and hold at FF, from the sign-off's timing tables (``scripts/path_classes.py``). The
lanes are no longer the worst class, although they doubled. The Farrow stage, the Gardner loop and
the CORDIC keep release 1.0's logic and margins.

.. code-block:: text

   func SS setup
   Farrow interpolator                    40.4 ps  u_trec.u_farrow_i.mu_t_q[1] -> u_trec.u_farrow_i.y[17]
   correlator lanes                       44.1 ps  u_cor.g_group[7].u_group.rx_q[0] -> g_lane[5].u_lane.score[10]
   Gardner detector and loop filter       46.6 ps  u_trec.det_m_i_q[1] -> u_trec.error_q[21]
   CORDIC and slicer                      48.5 ps  u_slc.u_cordic.x_q[2][6] -> u_slc.u_cordic.y_q[3][17]
   NCO                                    56.0 ps  u_trec.prop_q[0] -> u_trec.nco_q[24]
   correlator, other                      67.1 ps  g_group[0].u_group.g_lane[4].u_lane.score[1] -> u_max_tree.u_stage1.out_index[2]
   capture gate enable                   256.3 ps  pulse_present -> u_clk.u_gate_cap.u_icg/ENA
   shift FF hold
   SRAM pins                               1.7 ps  u_ctl.stage_q[2][7] -> u_cor.u_lib_lo.u_ram/wd_in[71]
   correlator, other                       7.7 ps  u_ctl.hold_index_q[0] -> u_cor.access_index_q[0]
   func FF hold
   correlator, other                       8.2 ps  u_max_tree.u_stage1.out_scores[65] -> out_scores[68]/SI

The library row's three hops, from a timing session of our own on the sign-off's extracted SS
parasitics and the same constraints: SRAM to read register +587.4 ps (``u_lib_lo`` to
``lib_row_q[120]``), read register to group register +623.6 ps (``lib_row_q[76]`` to group 2's
``symbols_q[12]``, 60 um with three buffers), group register to the accumulators +48.7 ps in that
session, +44.1 ps by the sign-off's table from the received symbol. No hop needs a second stage.

The thinnest hold is in shift mode, where both trunks run on scan_clk: the library staging row from
``pcd_ctl`` by the east edge into ``u_lib_lo``'s write data, +1.7 ps at FF. In the functional mode
that path is a crossing between the clocks, held by the handshake. The flow's ECO stage read +8.0
ps there with its own extraction and stopped at its 7 ps margin, since the sign-off derates the
SRAM's typical-only view by 10% and asks 5 ps more of the SRAM's 50 ps hold. The figure is an
estimate, as every SRAM path is, and it leaves little room for a metal-only change.

Project checks
--------------

.. code-block:: text

   clock report     func SS: cap 231.3-292.9, trec 255.5-303.5, slc 248.4-297.7, cor 248.0-308.1,
                    ungated 269.5-318.4, all 231.3-318.4 ps, skew 75.4 ps; FF all 144.7-194.9 ps, 43.4 ps
   gate share       clk_smp flops 9180, behind a regional gate 9133 (99.5%)
   SLVT share       3127 of 65706 cells (4.8%)
   floorplan check  40 items pass at 58 +- 1% (57.72%); with release 1.0's window of 53 +- 1% it fails
   scan shift       16 chains (15 of 612, one of 782), exit procedure and both handshakes, 0 faults
   four-state       RTL and final netlist pass
   equivalence      final netlist against release 5.0's RTL: EQUIVALENT
   views            both modes, three corners, model against block within 0.2 ps of optimism
   view trial       release 5.0: read, pins, top, timing, gds pass; the planted fault still fails

The skew of 75.4 ps at SS is 23.7 ps more than release 1.0's. Its earliest sink is a capture slot
record (231.3 ps) and its latest an enable register on the ungated branch (318.4 ps), which the
balancing pulls up to the regions' latest arrivals. It passes with 4.6 ps to spare.

IR drop and power
-----------------

The workload draws 22.57 mW at TT (release 1.0: 22.44 mW), 20.70 mW of it in the ten SRAMs at the
limits' 18.0 mW plus their views' own power (2.70 mW), and 1.37 mW of leakage. Fed at the 66 points
a net of release 1.0's grid, the static drop is 0.55% (3.83 mV) on VDD and 0.34% (2.37 mV) on VSS,
against 0.65% and 0.66% for release 1.0. The worst VDD node is on ``u_cap.u_buf_s0_p0_h0.u_ram``,
the SRAM at the west end, at (10.52, 65.57) um, and the worst VSS node a clock buffer of the ungated
branch in the west capture channel at (67.99, 44.82) um, between the stacked SRAMs.

Releases 1.1 and 5.0
--------------------

.. list-table:: Releases 1.1 (runs R8 and R11) and 5.0 (this run), sign-off figures unless named
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 5.0
   * - cells after synthesis, placed cells
     - 47,220, 53,715
     - 57,309, 65,706
   * - cell area, macro area (um2)
     - 7,780, 8,427
     - 9,289, 8,427
   * - utilization at the floorplan (floorplan check)
     - 53.11%
     - 57.72%
   * - setup (func SS), hold
     - +41.7 ps, +9.2 ps
     - +40.4 ps, +1.7 ps (shift FF)
   * - ``clk_smp`` insertion, SS and FF (clock checks)
     - 294.1, 185.5 ps
     - 318.4, 194.9 ps
   * - ``clk_smp`` skew, SS and FF (clock checks)
     - 51.7, 36.0 ps
     - 75.4, 43.4 ps
   * - static IR drop, VDD and VSS
     - 0.65%, 0.66%
     - 0.55%, 0.34%
   * - power on the workload at TT
     - 22.44 mW
     - 22.57 mW
   * - global route overflow (flow)
     - none, 2 gcell edges over the adjusted capacity
     - none, 119 gcell edges over the adjusted capacity
   * - identification latency, report interval (testbench)
     - 671, 937 cycles
     - 419, 937 cycles
   * - coverage, mutants
     - 98.9%, 98.8%; 29 of 30, 20 of 20
     - 99.3%, 99.1%; 29 of 30, 20 of 20

Not run here: ``make proofs`` (not needed, since no survivor was proved), DRC windows beyond the
deck's default draw.
