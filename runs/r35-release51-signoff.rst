R35: release 5.1's sign-off
===========================

The last ECO of R34 (``make release51``, 8 threads, about 8 minutes from release 5.0's final
database) went to sign-off unchanged. The sign-off command ran once on it with ``--record`` at
``-j 8`` (35 minutes), wrote release 5.1's 17 rows into ``runs/signoff.csv`` and passed every
check. Its faults, coverage and mutants ran on the design file's twelve bench runs, which read
``tests/cases/minpeak``:

.. code-block:: text

   SIGNOFF PASS conchos_pcd_lanes64_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  frozen       6 of 6 items passed      cells_added 935, cells_removed 228, cells_resized 0,
                                               cells_moved 0, nets_rerouted 2873
   PASS  equiv        6 of 6 items passed
   PASS  faults       8 of 8 items passed      each caught by a bench run (workload, config or regs)
   PASS  coverage     lines 99.346% (760 of 765), branches 99.074% (321 of 324)
   PASS  mutants      29 of 30, control 20 of 20
   figures: bench_id_latency_cycles=419 bench_report_interval_cycles=937 synth_cells=57036
            cell_area_um2=9376.4 power_mw=22.591 setup_slack_ns=0.040388 hold_slack_ns=0.006955

The uncovered lines and branches are release 5.0's (the register port's default state and two
waits on a falling synchronized request), and every line of the patch is covered. The surviving
mutant is release 1.0's number 12, as in R32.

Worst paths by class
--------------------

From the sign-off's timing tables (``scripts/path_classes.py``). Release 5.0's classes keep their
figures within 0.6 ps. The new report FIFO and capture paths have room, and the hold repair at the
SRAM inputs lifted their class from +1.7 ps (R32) to +12.5 ps.

.. code-block:: text

   func SS setup
   Farrow interpolator                    40.4 ps  u_trec.u_farrow_i.mu_t_q[1] -> u_trec.u_farrow_i.y[17]
   correlator lanes                       44.1 ps  u_cor.g_group[7].u_group.rx_q[0] -> g_lane[5].u_lane.score[10]
   SRAM pins                              87.4 ps  u_trec.nco_q[13] -> u_cap.u_buf_s0_p0_h0.u_ram/addr_in[6]
   report FIFO                            89.1 ps  u_cor.min_peak_q[1] -> u_rpt.entry_q[1][47]
   capture                               135.2 ps  u_ctl.u_rst_smp.stage2_q -> u_cap.shadow_q[428]
   shift FF hold
   correlator, other                       7.0 ps  u_ctl.hold_index_q[0] -> u_cor.access_index_q[0]
   capture                                 7.5 ps  u_cap.shadow_q[399] -> u_cap.shadow_q[320]/SI
   SRAM pins                              12.5 ps  u_ctl.stage_q[3][17] -> u_cor.u_lib_lo.u_ram/wd_in[113]
   func FF hold
   capture                                 7.5 ps  u_cap.shadow_q[399] -> u_cap.shadow_q[320]/SI

Clock by region, before and after
---------------------------------

``make release51-clock-checks`` on the ECO's layout against release 5.0's final layout (R32), in
the functional mode:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 5.0, SS
     - Release 5.1, SS
     - Release 5.0, FF
     - Release 5.1, FF
   * - cap
     - 231.3 to 292.9
     - 233.6 to 299.7
     - 144.7 to 188.5
     - 145.9 to 189.6
   * - slc
     - 248.4 to 297.7
     - 249.4 to 302.0
     - 147.9 to 177.7
     - 148.3 to 180.1
   * - cor
     - 248.0 to 308.1
     - 250.4 to 312.4
     - 157.1 to 194.9
     - 158.8 to 198.0
   * - all clk_smp, skew
     - 231.3 to 318.4, 75.4
     - 233.6 to 319.2, 74.0
     - 144.7 to 194.9, 43.4
     - 145.9 to 198.0, 45.3
   * - clk_reg
     - 216.0 to 256.2
     - 218.6 to 261.0
     - 141.3 to 167.8
     - 142.2 to 174.9

The ends of the clk_smp range are release 5.0's sinks at both corners: the cap record register
``u_cap.record_config_q[1][359]`` and ``u_clk.trec_enable_q`` at SS, the capture SRAM
``u_cap.u_buf_s1_p1_h1.u_ram`` and a lane score at FF. A new chip-buffer flop
(``u_slc.g_buffer[1].u_chipbuf.min_peak[10]``) is the latest slc sink at SS, and a new
``u_ctl.min_peak_q`` flop the latest clk_reg sink at FF. Every region moved 1 to 3 ps later,
timing recovery too, which gained no sink, so the change comes with the rewired nets rather than
with the leaves' loads. Gated share 99.5% (9,223 of 9,270), SLVT share 4.7%.

The new registers
-----------------

``runs/r35-release51-flops.txt`` lists the 105 registers that the ECO added, with each one's
chain and place and the clock leaf buffer that drives it, written by::

    python3 scripts/eco_flop_table.py --changes build/release51/final/eco_changes.txt \
      --chains build/release51/final/scan_chains.txt --run "run R35" --out runs/r35-release51-flops.txt

They hang on twelve leaves. The shadow and slot-record bits crowd two leaves of the capture tree,
so ``clknet_leaf_3__010734_`` went from 25 to 62 sinks and ``clknet_leaf_2__010734_`` took 7 more.
The clk_reg leaf of ``u_ctl.min_peak_q`` went from 15 to 30, and the correlator's and the chip
buffers' leaves took 1 to 13 each. The sign-off's clock check (slew at every clock pin, 60 ps at
TT) passed, and the skew is above. The ECO chose leaves by distance alone, with no cap on the
sinks that a leaf takes (design review, E-1).

Our own checks on this layout
-----------------------------

``make release51-equivalence`` (EQUIVALENT), ``release51-scan-shift`` (16 chains, both
handshakes, the exit procedure), ``release51-xcheck``, ``release51-check-floorplan``,
``release51-reset-value`` (the twelve runs on ``tests/cases/lanes64`` at the reset value),
``release51-case-control`` (release 5.0's RTL fails on the MIN_PEAK sets as it must), and the
views with ``make view-trial-5.1`` (five of five) all passed.

Not run here: the sign-off with ``--release``, which run R36 gives on all seven configurations.
