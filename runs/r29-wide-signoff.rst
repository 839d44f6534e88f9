R29: release 4.1's layout and sign-off
======================================

R28's netlist went through release 4.0's flow with one change in the grid. In R26 the inner net of
each rail-end strap pair ran 0.31 um past its strap, because pdngen lays both nets' rails to the
row end and the inner strap stands a strap and a spacing further in. The floorplan now stops the
rows four sites (0.216 um) short of each SRAM keep-out, lays the grid on rows lengthened again by
those sites, and trims every M1 and M2 rail back to 0.108 um past the strap of its own last via
stack, with its M1 to M2 via array laid again to fit (commit 718d92c). Shorter rows rather than a
placement blockage keep every cell and tap on rails of both nets, since the taps stand at the row
ends. At the core's east edge the rows keep their length and the outer rails and one strap pair run
up to 0.216 um past the core, inside the die's margin. The floorplan check now fails on a rail that
runs further, on a row off either rail and on a via array off its rail. It was seen failing on the
old grid and on full-length rows:

.. code-block:: text

   FLOW FAIL: the VDD M2 rail at y = 86.13 from 181.602 to 289.872 um runs on 0.310 um past its last via stack
   FLOW FAIL: row ROW_1_2 (37.584 to 53.298 um) is not on M1 rails of both nets
   Rail ends: all 3756 within 0.118 um of a via stack of their own net, every row on both rails, no via left out

Releases 1.0 to 3.0 set no rail-end straps, and their final DEFs came out byte for byte as signed
off (a18aaccc, 8199e6c1, 7bc38a83, 6629b8d6).

The slicer flops in the correlator's region
-------------------------------------------

R26 left 374 of the slicer's 1,660 flops in the correlator's region. They are copies of two parts of
the pulse's configuration record: the quantizer table (``thresholds_q``, 256 flops) and the chip
buffers' cosine tables (``cosines``, 256). Both load from capture's two slot records
(``u_cap.record_config_q``, 2 x 414 flops), which the placer keeps east of ``u_lib`` next to the
units that read most of them. The table copies feed the 16 comparators, which the placer puts with
them, so only ``step_q`` (16 bits) travels east and ``hit_q`` (16 bits) back. The cosine copies feed
only the correlator's ``u_cor.cosines_q``. In R29's placement 353 slicer flops stand there: 246 table
copies, 102 cosine copies, 3 ``hit_q`` and 2 ``step_q``. We tried three ways of moving them into the
slicer's region at placement, on release 4.0's netlist with the new grid (a worktree of its own,
where the guided placement left 377 there):

.. code-block:: text

   variant                               WNS     slc flops trec/slc/cor  nets across u_lib  first-route overflow
   guided (kept)                         +13.5   41/1242/377              524                26,852 tracks
   the three groups in a hard region    -143.9   313/502/845              -                  -
   slicer fenced through both placements  -3.4   27/1633/0                1,203              72,353 tracks
   clamped into the region after placing +13.2   22/1638/0                1,273              50,592 tracks

Taken to GDS, the clamped variant routed clean but with 8,374 gcell edges over the adjusted
capacity against 1 for the guided one, 1,160 nets across ``u_lib`` against 390, and 1,181 more
cells. The flops stay where their loads are.

Sign-off
--------

``make wide`` (8 threads, 3 min 27 s) gave final DEF 6364313a, and ``signoff run
signoff/conchos_pcd_wide.toml --record`` passed in 29 minutes at ``-j 8``:

.. code-block:: text

   SIGNOFF PASS conchos_pcd_wide: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack       setup +32.7 ps (func SS, u_slc.u_cordic.x_q[0][0] -> y_q[1][20]), hold +7.2 ps (func FF)
   bench       17 of 17, id latency 798 cycles, report interval 937
   coverage    lines 99.4%, branches 99.1% by the testbench alone
   mutants     29 of 30, control logic 20 of 20 (1 other proved equivalent)
   gatesim     24 of 24 (both netlists, every start)
   ir          VDD 0.520% (3.64 mV), VSS 0.470% (3.29 mV), both at u_cap.u_buf_s0.u_ram (18.785, 44.304)
   power       21.92 mW on the workload at TT
   routing     0 opens, 0 shorts, 0 violations, no net above M7
   drc         54 of the 270 windows, 30,005 markers in 12 stock rules not judged
   frozen      pins and pin order equal release 3.0's

Worst setup by path class (``scripts/path_classes.py``, func SS):

.. code-block:: text

   CORDIC and slicer                      32.7 ps  u_slc.u_cordic.x_q[0][0] -> u_slc.u_cordic.y_q[1][20]
   Farrow interpolator                    41.4 ps  u_trec.u_farrow_q.mu_coef_q[3] -> u_trec.u_farrow_q.t_q[16]
   Gardner detector and loop filter       46.9 ps  u_trec.det_m_q_q[1] -> u_trec.error_q[23]
   correlator lanes                       47.4 ps  u_cor.g_group[0].u_group.symbols_q[28] -> ...g_lane[7].u_lane.score[12]
   NCO                                    59.0 ps  u_trec.prop_q[0] -> u_trec.nco_q[25]
   SRAM pins                             133.9 ps  u_trec.nco_q[13] -> u_cap.u_buf_s1.u_ram/addr_in[6]
   capture gate enable                   260.5 ps  pulse_present -> u_clk.u_gate_cap.u_icg/ENA

The project's checks on this layout passed: the clock report at both corners (below), 99.4% of
clk_smp flops gated, SLVT 3.2% with none at placement, the floorplan check (31 of 31, utilization
65.03%), the scan shift through all 16 chains with both handshakes and the exit procedure (15 chains
of 555 flops and the 782-flop clk_reg chain), the four-state check on the RTL and the final netlist,
the equivalence of the final netlist with the RTL, both modes' views with the model check, and the
view trial with R29's input loads and clock references.

.. code-block:: text

   mode   corner group     sinks   first ps    last ps  skew ps  verdict
   func   SS     cap        2328      211.2      262.9     29.2  pass
   func   SS     trec        755      221.0      264.7     13.7  pass
   func   SS     slc        1660      219.6      266.6     19.5  pass
   func   SS     cor        3538      211.6      269.0     35.6  pass
   func   SS     ungated      47      231.0      277.2     34.5  pass
   func   SS     all        8328      211.2      277.2     54.3  pass
   func   FF     all        8328      130.5      174.0     36.6  pass

The global route had no overflow and 2 gcell edges over the adjusted capacity, before and after the
repair, and 266 nets cross ``u_buf_s1`` and 538 cross ``u_lib`` at routing (R26: 400 and 374). The
congestion map of the clock stage looks like R26's: the hottest gcells lie at the south end of the
capture channel and in the correlator east of ``u_lib``.

.. image:: congestion_wide_r29.png
   :width: 100%
   :alt: congestion map of R29's layout at the clock stage

.. image:: layout_wide.png
   :width: 100%
   :alt: routed layout of release 4.1

.. list-table:: Releases 3.0 (R19), 4.0 (R26) and 4.1 (R29), sign-off unless noted
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 4.0
     - Release 4.1
   * - placed cells
     - 54,806
     - 55,472
     - 54,755
   * - cell area, macro area (um2)
     - 7,854.7, 8,426.9
     - 8,016.3, 8,379.0
     - 7,880.5, 8,379.0
   * - setup (func SS), hold (FF) (ps)
     - +31.6, +7.7
     - +31.4, +7.1
     - +32.7, +7.2
   * - latest clk_smp sink at SS and FF (ps, clock checks)
     - 276.5, 172.9
     - 279.7, 173.8
     - 277.2, 174.0
   * - clk_smp skew at SS and FF (ps, clock checks)
     - 49.3, 32.4
     - 53.1, 33.7
     - 54.3, 36.6
   * - static IR drop, VDD and VSS
     - 0.58%, 0.37%
     - 0.52%, 0.47%
     - 0.52%, 0.47%
   * - power on the workload at TT (mW)
     - 23.68
     - 21.91
     - 21.92
   * - global route
     - no overflow, 1 gcell edge over the adjusted capacity (3 after repair)
     - no overflow, 2 (11 after repair)
     - no overflow, 2 (2 after repair)
   * - identification latency, report interval (cycles)
     - 671, 937
     - 809, 937
     - 798, 937
   * - Gardner recursion, cycles (NCO updates)
     - 10 (10)
     - 20 (10)
     - 10 (5)
   * - rail ends, farthest from a via stack of their net (um)
     - not checked
     - 0.310
     - 0.118

Not run on this layout: DRC windows other than the deck's default draw, and ``make proofs``. The
hand-off views are R29's. Run R30 repeated all of it from a clean checkout with the release bars.
