R28: release 4.1's recursion in 10 cycles, its case sets and first layout
=========================================================================

Release 4.0 ran timing recovery at half rate, so its Gardner recursion took ten NCO updates and
20 clk_smp cycles against the specification's 10, and its testbench read release 3.0's schedules.
Release 4.1 (commit 263fc6b) runs timing recovery at full rate with a token in every other stage.
The NCO holds each token for two cycles while capture reads its two rows, and the taps go straight
from the beat registers into the Farrow coefficients at edge 4, which wins back the cycle of the
second read (plan, section Gardner recursion). The loop is now five updates, 10 cycles.

The reference model takes the loop delay from the replay timing (10 updates for releases 1.0 to
3.0, 5 for release 4.1) and writes the derivative's case sets into ``tests/cases/wide`` (commit
819650b). Its timing was checked against the RTL with a probe bound to ``pcd_trec`` in a scratch
simulation over 45 replays with END indices 0 to 127, none off: update u at s+1+2u, END at the
slicer at s+11+2E, ``trec_active`` falling at s+12+2E and the filter loading at update+9. The
testbench on the derivative's RTL with ``+cases=tests/cases/wide/`` passed all twelve runs:

.. code-block:: text

   FIGURE id_latency_cycles 798
   FIGURE report_interval_cycles 937.00

The loop control (``make wide-loop-control``) copies the RTL with one more register between the
error product and the filter and runs the workload. Only the assertion sees the extra stage, since
the workload's reports come out the same with a six-update loop:

.. code-block:: text

   ERROR: .../pcd_trec.sv:436: [ProcAssertFail] concurrent assertion failed
          Time: 133133501  Scope: conchos_pcd_tb.dut.u_trec.loop_latency
   loop_control: PASS, the copy with one more stage fails on loop_latency (897 lines)

Without the assertion in the copy the control fails, as it must. The case controls run each
release's RTL on the other's folder. Release 4.1 on ``tests/cases`` fails only on report edges and
drops (backpressure 6 edges and 16 drop errors, random 56 and 9), and release 3.0 on
``tests/cases/wide`` fails the workload on 6 report words (the period's last bit) and the
backpressure run on edges and drops.

Reports against release 3.0
---------------------------

``model/compare_releases.py`` compares every case pulse's report under its own configuration:

.. code-block:: text

   Case pulses with the same report field in releases 3.0 and 4.1, under their own configurations

   set       pulses   code   peak  chips period  flags  schedule
   workload       8      8      8      8      2      8  -
   codes         65     65     65     65     64     65  drops 6 -> 7 of 16, 7 pulses changed, shown +2 to +99 edges
   config         6      6      6      6      4      6  -
   random        30     30     30     30     30     30  drops 2 -> 3 of 60, 3 pulses changed, shown -246 to +171 edges
   misc          11     11     11     11     11     11  -
   knife          4      4      4      4      4      4  -
   all          124    124    124    124    115    124

   Pulses whose report differs

   set       pulse  label                                        code        peak   chips   period (samples)  flags
   workload      0  frank 0                                        77        8001      64   31.9766->31.9844  -
   workload      1  frank 1                                        77        8001      64   31.9766->31.9844  -
   workload      2  frank 2                                        77        8001      64   31.9766->31.9844  -
   workload      3  frank 3                                        77        8001      64   31.9766->31.9844  -
   workload      4  frank 4                                        77        8001      64   31.9766->31.9844  -
   workload      5  frank 5                                        77        8001      64   31.9766->31.9844  -
   codes        61  frank 64 offset 0                              70        8001      64     7.9766->7.9844  -
   config        4  frank 16                                        3        1905      16   20.0156->20.0000  -
   config        5  octal 20                                        4        2413      20   13.9766->13.9844  -

   codes: 2 of 455 reports under another configuration differ
   random: 10 of 150 reports under another configuration differ
   misc: 2 of 44 reports under another configuration differ
   knife: 7 of 12 reports under another configuration differ
   knife: the config file differs
   knife: the library file differs

The code identity is the same on all 124 pulses. Nine periods move by one step of 1/128 sample,
because the shorter loop ends its integrator a few units away and the report rounds it the other
way. In the scheduled sets the later slot release drops one more pulse of the burst (7 of 16) and
one more of the random schedule (3 of 60). The knife set's thresholds sit on the phase steps of each
release's own loop, so its configuration and library differ by design; release 4.1 run on release
3.0's knife set would report other codes on two of its four tones.

The model's loop check at the reset gains misses no pulse in either loop, and the five-update loop's
worst timing error over the last quarter of long pulses is smaller at every amplitude (plan, section
Loop gains and reports, table of both loops).

Coverage and mutants
--------------------

The full configuration (mutation variant retired) judged coverage and mutants on all twelve runs
and the traffic bench, from commit ab18316, in 406 s at ``-j 4``:

.. code-block:: text

   PASS  bench     17 of 17 items
   PASS  coverage  lines 99.356 % (771 of 776), branches 99.12 % (338 of 341)
   PASS  mutants   29 of 30 caught; control logic 20 of 20 (1 other proved equivalent)

The testbench alone gives the same figures, which is what counts at a release. The survivor is
release 1.0's Farrow bit 9 of the second product, whose low bits never reach the output (section
Open items of the integration notes).

First layout
------------

``make wide`` (8 threads, 3 min 20 s to GDS) took the new netlist through release 4.0's flow and
settings unchanged. Timing recovery lost its 256-bit window register and its tap registers, so it
has 755 flops against 1,151, and 21 of them stand west of its region against 177. The sign-off's
timing checks on this layout (``--only slack,electrical,clocks,sdc``) passed:

.. code-block:: text

   PASS  slack        36 of 36 items   setup +33.4 ps (func SS), hold +8.0 ps (func FF)
   PASS  electrical   13 of 13 items   worst slew 241.5 ps at SS, 0 pins over
   PASS  clocks       13 of 13 items   clk_smp port registers within 11.9 ps of the mean
   PASS  sdc          22 of 22 items

Worst setup by path class (``scripts/path_classes.py`` on the func SS table):

.. code-block:: text

   Gardner detector and loop filter       33.4 ps  u_trec.det_m_i_q[1] -> u_trec.error_q[20]
   CORDIC and slicer                      33.9 ps  u_slc.u_cordic.y_q[5][20] -> u_slc.u_cordic.x_q[6][7]
   Farrow interpolator                    37.7 ps  u_trec.u_farrow_i.mu_t_q[1] -> u_trec.u_farrow_i.y[13]
   correlator lanes                       37.8 ps  u_cor.g_group[1].u_group.rx_q[0] -> ...g_lane[6].u_lane.score[14]
   NCO                                   165.4 ps  u_trec.period_q[13] -> u_trec.nco_q[25]
   SRAM pins                             219.8 ps  u_trec.nco_q[15] -> u_cap.u_buf_s0.u_ram/addr_in[7]
   capture gate enable                   262.6 ps  pulse_present -> u_clk.u_gate_cap.u_icg/ENA

The new edge-4 path, from the beat registers through the slot and tap selects into the Farrow
coefficient adders, reads +53.5 ps (``u_cap.odd_beat_q[0][33]`` to ``u_farrow_i.a_q[15]``), and the
replay address +219.8 ps against release 4.0's +170.9 ps, so neither needed the fallbacks that the
review proposed (W-13, W-14).

.. list-table:: Release 4.0 (R26) against release 4.1's first layout (R28), sign-off timing
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 4.1
   * - Gardner recursion, cycles (updates)
     - 20 (10)
     - 10 (5)
   * - timing recovery flops, west of its region
     - 1,151, 177
     - 755, 21
   * - setup (func SS), hold (FF)
     - +31.4, +7.1 ps
     - +33.4, +8.0 ps
   * - identification latency, report interval
     - 809, 937 cycles
     - 798, 937 cycles

Nothing else of the sign-off ran on this layout. The rail ends and the slicer flops of R26 were
taken up in R29, which made the layout that was signed off.
