=========================
Conchos-PCD design review
=========================

The plan was reviewed before design work began, from the requirements and the plan alone. The
review worked concrete cases through the plan, recomputed its budgets from the kit and kept only
faults that it could show with a failing case (DR-1 to DR-17). A second review of the plan added
six cases (R2-1 to R2-6). Both reviews were done by reading, and nothing was run for them. Every
case below held for the plan as it then stood, and the fix in each row is in the Conchos-PCD
plan and specification and the Conchos-PCD interface specification now.

The last column names the run or check that covers each case. A name such as ``workload`` is a
run of the top-level testbench, selected with ``+test=workload``. The testbench has the runs
``workload``, ``gating``, ``config``, ``codes``, ``regs``, ``capture``, ``backpressure``,
``reset_smp``, ``reset_reg``, ``reset_both`` and ``random``, and every testbench run named below
is one of them. In run R9 every testbench run passed in the sign-off command's bench check, and
the clock report, the scan shift simulation and the floorplan check passed on its layout.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The trec, slc and cor enable registers sat inside their own gated regions. Once a gate
       closed, its enable register got no edge to reopen it. The second pulse was never
       replayed, later pulses were all dropped, and a library access while the correlator was
       idle never got ``reg_ack``.
     - serious
     - Each enable register sits on the ungated branch next to its gate. It is set by an event
       from outside the region and held by the region's busy levels.
     - ``gating``
   * - DR-2
     - Gates closed with work in flight. When ``pulse_present`` fell after the last beat, the cap
       gate stopped before the beat was written and the slot closed, so a lone pulse was only
       reported when the next one arrived. A pulse ending without ``s_axis_tlast`` left framing
       open, and reads in the last enabled cycle lost the edge of their output register.
     - serious
     - ``cap_busy`` (either slot occupied, which covers framing and the last write) holds the
       cap gate, and ``pulse_present`` and ``pp_q`` hold it over the first edges of a pulse. Each
       access term holds until its last register loads, a slot goes to replay only after its
       last write, and each enable register lags its want term by one edge.
     - ``gating``
   * - DR-3
     - The report FIFO sits in the cor region and nothing held that gate once correlation ended.
       With ``rpt_ready`` low at that point, the FIFO's read pointer never advanced and the same
       report was taken on every cycle.
     - serious
     - ``rpt_nonempty`` holds the cor gate open.
     - ``gating``
   * - DR-4
     - Copying the configuration "between pulses" never happened at one pulse per microsecond,
       or, done whenever capture was idle, changed M and the cosines under a pulse that the
       correlator still held.
     - serious
     - Capture stores a configuration record with each pulse at its start edge, and every unit
       loads its settings from the record of the pulse that it starts.
     - ``config``
   * - DR-5
     - A reset of one side broke a transfer between the clocks. ``rst_reg_n`` during a library
       commit cleared the staging row that the clk_smp side was still writing, a short reset
       followed by a second commit wrote the second row's data to the first, and ``rst_smp_n``
       during a counter read returned a mix of old bits and zeros.
     - serious
     - The holding registers have no reset, and the configuration source takes its reset values
       only after the request has been low for two cycles. The receiver acts only while its
       synchronized request is high. The minimum reset lengths (48 clk_smp and 6 clk_reg cycles)
       cover the other side's synchronizer and acknowledge.
     - ``reset_smp``, ``reset_reg``, ``reset_both``
   * - DR-6
     - Region means within 30 ps and spreads of 50 ps inside each region allowed 110 ps between
       the earliest and latest sink, and a nominal 80 ps window reads about 99 ps once derated.
     - serious
     - One nominal window of 55 ps for every clk_smp sink (40 ps inside a region, 15 ps between
       regions), measured from derated arrivals with common path pessimism removed. The worst
       case reads 75.75 ps.
     - per-region insertion delay and skew report on the routed layout, SS and FF (run R6)
   * - DR-7
     - The first trunk (LVT buffers 40 um apart, AO22 root mux, ICGx4 gate, 150 ps regional tree)
       gave 347 ps nominal and 364 ps derated before the 25 ps pin buffer, and put the long run
       on M7, which is vertical in this kit.
     - moderate
     - Trunk on M6 with buffers about 80 um apart, SLVT allowed for trunk buffers and gates, and
       the pin buffer counted. The budget is 305 ps nominal and 320 ps derated.
     - the same insertion delay report (run R6)
   * - DR-8
     - Without code lengths, every code whose first chips match scores the full peak. With
       Barker 13, 11, 7, 5, 4, 3 and 2 stored in that order, a Barker 2 pulse was reported as
       code 0.
     - moderate
     - A code length table of 256 entries. Only codes whose length equals the pulse's chip count
       are eligible, and a pulse with none gets the no-match flag.
     - ``codes``
   * - DR-9
     - With separate address, loop filter and NCO registers, the Gardner loop took 11 edges from
       an NCO update to the update its error produces, against 10.
     - moderate
     - The NCO register drives the SRAM address, and the PI sum, step add and accumulate share
       the NCO cycle, with power-of-two gains.
     - loop latency assertion in ``pcd_trec``, and placed timing of the NCO cycle at SS (R2,
       R3)
   * - DR-10
     - The kit's SRAM models OR a write into the old word and drive X after a cycle without a
       read. The third pulse, back in slot 0, read pulse 1 ORed with pulse 3.
     - moderate
     - The project's own overwriting SRAM models in every simulation, and read registers that
       load only in the cycle after a read.
     - the SRAM unit testbench (one word written twice), and ``workload`` with more than two
       pulses
   * - DR-11
     - With one chip buffer and 32 lanes, a 64-beat pulse that followed a 512-beat pulse waited
       for the correlator and was identified about 905 cycles after its last beat.
     - moderate
     - Two chip buffers. The short pulse is replayed and sliced while the correlator works.
     - ``workload`` (a long pulse followed by a short one)
   * - DR-12
     - The clk_reg chain shifted on clk_reg, which the test controller does not drive.
     - moderate
     - A root mux on clk_reg as well, and every flop shifts on scan_clk.
     - scan shift simulation through every chain (run R6)
   * - DR-13
     - Four buffer SRAM columns, each with its own pin channel, needed 4 x 16.72 + 2 x 25 =
       116.9 um against 110 um.
     - moderate
     - Two face-to-face pairs around 20 um channels, the west pair flush with the core's west
       edge, capture region 0 to 120 um of the planned 351 um core (122.6 um of the 358.56 um
       core built).
     - floorplan check in CI
   * - DR-14
     - A pulse-present detector that reset to 0 took a pulse already present after reset, or
       one still present when a slot freed during a drop, as a new rise, so capture began in the
       middle of a pulse.
     - minor
     - The detector's last-value flop resets to 1, and a dropped pulse leaves framing inactive
       until the next rise.
     - ``capture`` (reset released at each beat of a pulse)
   * - DR-15
     - The Farrow window left the pulse at both ends. An interpolant at sample 0 needed sample
       -1, and one at sample 2047 needed 2048 and 2049, which wrapped to the pulse's first word.
     - minor
     - Taps outside the captured samples are clamped to the first or last one, and replay ends on
       the last-chip rule or the NCO carry.
     - ``codes`` (a full 512-beat pulse, chips starting at sample 0)
   * - DR-16
     - A pulse of N chips has N-1 differential symbols, and reading N rows compared one stale
       symbol, moving each score by up to 127.
     - minor
     - Each pass reads N-1 rows. A peak lies between -63 x 128 and 63 x 127.
     - ``codes`` (a perfect 64-chip match at its exact peak)
   * - DR-17
     - Die and core cannot both be 4:1 with equal margins.
     - minor
     - The die is exactly 4:1, and the core is inset by an equal margin m, so its width is four
       times its height plus 6m. As built, m = 2.16 um and the core is 358.56 x 86.4 um.
     - floorplan check in CI
   * - R2-1
     - With ``rpt_ready`` low, the FIFO, both chip buffers and both slots fill. When the pulses
       stop, the cap gate closed with two pulses in the slots. Raising ``rpt_ready`` freed a
       chip buffer, but the slot manager had no clock. Those pulses waited for a new pulse,
       which was itself dropped.
     - serious
     - ``cap_busy`` includes every slot that is not free. The gate stays open until each
       captured pulse has been replayed.
     - ``backpressure``
   * - R2-2
     - The end of replay was not defined for a pulse that does not start on a beat. A Barker 5
       pulse with 10-sample chips starting at sample 3 fills 14 beats and gave six on-time
       points, so only codes of length 6 were eligible.
     - serious
     - The last-chip rule. A chip counts only if its on-time point plus three eighths of a chip
       lies within the captured samples, in the RTL and in the reference model. The quarter chip
       first proposed still counted a chip that was never sent at about 8 to 9.3 samples a chip
       with a start offset of 3, since the captured length is rounded up to whole beats.
     - ``codes`` (all four start offsets)
   * - R2-3
     - A pulse of zero or one chip produced no symbol. The cor gate was set only by a symbol, so
       the pulse got no report and looked like a drop.
     - moderate
     - The END token always fills a chip buffer, a full buffer sets the cor gate, and with fewer
       than two chips the correlator makes no pass and reports no match.
     - ``codes`` (a 200-sample pulse with 256-sample chips, and a one-beat pulse)
   * - R2-4
     - Changing the alphabet takes many register writes, and the shadow could be copied between
       any two of them. A pulse starting part-way through took M = 8 with the two-level
       thresholds and could report a wrong code without a flag.
     - serious
     - The shadow is copied only on a CONFIG_COMMIT write, as one set and never at a pulse's
       start edge. The source registers cannot change while the commit is pending.
     - ``config``
   * - R2-5
     - With four reports waiting and the correlator holding a fifth result, a library commit
       waited for the correlator to go idle, which needed ``rpt_ready``. ``reg_ack`` stayed low,
       and the port could not be used for anything else.
     - moderate
     - Library and length table accesses are also carried out while the correlator only holds a
       finished result for a full FIFO, and no new correlation starts while one is pending.
     - ``backpressure``
   * - R2-6
     - Six bits cannot hold a chip count of 64, neither in the length table nor in the report,
       so 64-chip codes were never eligible or unused entries became eligible.
     - moderate
     - Seven-bit code lengths with 0 for an unused entry, and a seven-bit chip count in the
       report, whose peak field became 15 bits.
     - ``codes``

Floorplan cases
---------------

Three more cases came from reading the layout of run R6 against the specification's starting
utilization of 53% and its clock insertion limit. They were found by reading the floorplan and
the clock report of R6, and each fix was run in R7.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FP-1
     - The plan asked for a core of at least 86.4 um for the 84 um library SRAMs. The smallest
       4:1 strip with that core (358.56 x 86.4 um) starts at 50.53% with 32 lanes, so 53% could
       not be reached without changing the design.
     - moderate
     - The minimum core height is 84.24 um, the smallest on the 2.16 um step of rows and M4
       pitches that holds the library SRAMs. The die is 354.24 x 88.56 um and starts at 53.11%.
     - floorplan check (53 +- 1%, no exemption), die area goal of the sign-off limits
   * - FP-2
     - The region edges scale with the core width, so on the 349.92 um core the strip between
       the two capture SRAM pairs shrinks from 15.7 to 12.7 um, under the 14 um below which a
       strip is blocked whole. The strip is then blocked over the full height, the
       ``pulse_present`` pin and the capture gate lose their sites, and the capture region loses
       28% of its placeable area.
     - serious
     - The east pair is placed from the west pair plus a placeable strip of 15.68 um, and the
       capture region's east edge follows from the columns. The floorplan stops on any strip
       between SRAMs from 0.5 to 14 um.
     - floorplan stage, floorplan check (strip between the capture pairs)
   * - FP-3
     - The trunk's centre line lies in the 0.24 um gap between the stacked capture SRAMs, so a
       capture gate on the trunk can only stand in a pin channel, in the strip between the pairs
       or east of the capture region. R6 kept it under ``pulse_present`` at the north edge of the
       strip (x = 63 um) while 1,414 of its 2,205 sinks were placed 140 to 260 um east. Its
       branch ran back along the strip, the latest sink was 326.6 ps late at SS against 350, and
       every other region was padded to match.
     - moderate
     - The capture gate takes the trunk on the centre line just east of the capture columns,
       between its data path registers and the slot records, and ``pulse_present`` stands on
       the north edge above it. The floorplan check follows the gate.
     - clock report (R7: latest sink 294.1 ps, skew 51.7 ps at SS), floorplan check
       (``pulse_present`` above the capture gate)


Release 1.1 cases
-----------------

Release 1.1 holds ``rpt_valid`` and ``reg_ack`` low while ``scan_mode`` is high, and is made as a
metal-only ECO on the final database of release 1.0. Before the change was made, its plan
(function, gates, spare groups, timing and tests) was reviewed from the requirements, the
Conchos-PCD interface specification and the plan alone, by a reader who had no part in it. The
review worked the cases by reading the plan, the RTL, the constraints and the netlist, DEF, spare
list and chain list of release 1.0, with delays computed by hand from the kit's tables. Nothing
was simulated or laid out for it. The fixes are in the interface specification (section Scan
mode and the handshakes), the integration notes (section Release 1.1) and the testbench patch.
A name such as ``scan`` in the last column is a run of the release 1.1 testbench, which the
sign-off command's gate simulation also runs on the ECO netlist.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - The plan let ``scan_mode`` change only with the block's clocks held, and had the clocks
       stop first. A report waiting with ``rpt_ready`` high then stays at the port until
       ``scan_mode`` rises, and a pulse descriptor processor that keeps running takes it at
       every one of its edges, about 94 times in 100 ns. The fall of both ports at
       ``scan_mode``'s rise is also unrelated to any clock.
     - moderate
     - No metal-only fix exists, since nothing in the block changes once its clocks stop. The
       interface specification has an entry rule: ``rpt_ready`` is low from before the clocks
       are held until ``scan_mode`` is high, the neighbours ignore the fall of both ports, and
       waiting reports and accesses in flight are abandoned.
     - ``scan`` (reports waiting with ``rpt_ready`` low at entry, each abandoned report checked
       never to appear later)
   * - E-2
     - Every chain stage inverts, so a flush of constant zeros loads 1 into
       ``u_rpt.filled_q[0]`` (chain 9, place 143) and ``u_ctl.ack_q`` (chain 15, place 433),
       and both ports rise as ``scan_mode`` falls. A flush of ones leaves both reset
       synchronizers inactive, so the first edges after the exit act on chain data. A capture
       after the last load can set ``ack_q`` again through a held request.
     - moderate
     - The last load must put 0 into the two handshake registers and both stages of both reset
       synchronizers, with no capture after it. The simplest such load alternates on each
       ``scan_in`` and ends on 0, at least 782 shifts long, which clears every flop.
     - ``make release11-scan-shift`` (zeros in the six flops, random data elsewhere),
       ``make release11-scan-control`` (a 1 left in ``filled_q[0]`` shows at the port),
       ``scan`` on the ECO netlist (the alternating load)
   * - E-3
     - The plan let the RTL testbench stand in for the last load with capture edges that empty
       the report queue. The sign-off command's gate simulation runs the same run on the ECO
       netlist, where those edges act on chain data. A load that leaves the register port idle
       with ``ack_q`` at 1 (about one load in four) is never cleared, and the run fails on the
       netlist only.
     - moderate
     - The testbench applies the real last load on ``scan_in`` with both resets low: 1000
       shifts ending on 0. In the RTL the same edges empty the queue, end the access and clear
       the synchronizers, and in a netlist they load zeros.
     - ``scan`` on the patched RTL, on the synthesized patched RTL and on the ECO netlist
   * - E-4
     - The library write controls ``u_cor.lib_ce_q`` and ``u_cor.lib_we_q`` are scan flops and
       the library SRAMs are clocked during the shift, so scan writes chain data into library
       rows. A reset keeps the rows, so software would correlate against them after the test.
     - moderate
     - Step 5 of the exit procedure: software writes the library rows, the code lengths and the
       configuration again. The interface specification says that the rows are unknown after
       scan mode.
     - ``scan`` (library and lengths rewritten after the exit, non-zero lengths, reports
       checked against the model)
   * - E-5
     - The interface specification still held ``rpt_valid`` until the transfer with only a
       clk_smp reset as the exception, gave shift-mode budgets for both ports, and had no
       section on scan mode, while the RTL patch pointed to one. A testbench written from it
       flags the plan's own entry case as a fault.
     - moderate
     - The interface specification has the section Scan mode and the handshakes, the report and
       register port rules name ``scan_mode`` as the second exception, and the port table says
       both ports are low in shift mode.
     - ``scan``, ``gating`` (their expectations follow the section)
   * - E-6
     - The plan expected 30 to 50 ps more on the ``rpt_valid`` path at SS. The spare inverter
       loads the repair buffer with 35 um more wire, and with both gates the path grows by
       about 62 ps (65 ps derated).
     - minor
     - The estimate was corrected. Setup on the port keeps more than 180 ps.
     - R10, port slack before and after
   * - E-7
     - If the equivalence check held ``scan_mode`` at 0, a netlist without the gates would pass.
       The plan's mutants of the gates had no mechanism, since the sign-off command draws its
       mutants over the whole RTL. The gate-level scan shift checks the ports only in scan mode,
       so a gate on ``scan_en`` in place of ``scan_mode`` would pass it.
     - minor
     - Equivalence holds only ``scan_en`` at 0. Ten faults of the sign-off configuration plant
       the mutants and release 1.0's top module, and ``make gating-mutants`` runs 13 mutants
       through every run. A gate on ``scan_en`` fails ``gating`` and ``scan`` and the
       equivalence check.
     - faults of the sign-off configuration, ``make gating-mutants``, equivalence
   * - E-8
     - In scan mode both ports read 0, so stuck-at faults on the two repair buffers, the spare
       inverters, the NOR2 outputs and the two output buffers are no longer seen by scan
       capture.
     - minor
     - None in the ECO. About six cells and two output buffers are left to functional test,
       which the integration notes record.
     - none
   * - E-9
     - Some facts in the plan did not match release 1.0: ``scan_mode`` feeds the root muxes, the
       reset synchronizers and the 16 ``scan_out`` gates, not the clock gates. The pin is 15.6
       and 49.9 um from the two NOR2s. Taking the group nearest the output buffer alone would
       give ``reg_ack`` the group that ``rpt_valid`` needs.
     - minor
     - The plan was corrected, and the script picks the pair of groups with the least total
       route from each path's driver through the group to its output buffer.
     - R10, ``build/release11/final/eco.txt``
   * - E-10
     - The plan did not say that the minimum reset lengths count only once the clocks run
       again, nor why both resets are needed. With one reset alone, the other side is reset for
       just the two edges that the loaded zeros give, and its configuration registers keep the
       loaded values (CHIP_PERIOD 0).
     - minor
     - Step 4 of the exit procedure counts the lengths from the restart of the clocks and
       requires both resets.
     - ``scan`` (both resets at their minimum lengths after the restart, released in both
       orders)

Release 2.0 cases
-----------------

Release 2.0 is the 1.0 GHz grade of release 1.1, laid out again in release 1.0's slot. Its plan
(section The 1.0 GHz grade of the plan) was reviewed from the requirements, the plan, the
Conchos-PCD interface specification and the grade's locked limits alone, by a reader who had no
part in it, with delays computed by hand from the kit's Liberty tables. Nothing was run for the
review. The grade's first layout (R12) was built while the review went on, and the reviewer did
not read it. Every case below held for the plan as it then stood, and the fix is in the plan now.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The plan gave synthesis at 1000 ps faster mapping and larger drives but no area budget,
       while the outline is locked. At 54% the core holds 7,490.8 um2 of cells, only 262.8 um2
       (3.6%) over R7's 7,228.0 um2, so a larger synthesis would fail the floorplan check with no
       way to move the outline.
     - moderate
     - The plan states the budget of 262.8 um2 for what synthesis may add, counted after the scan
       swap, and keeps a faster mapping to the paths that need it should synthesis exceed it.
     - floorplan check (R12 and R14: 53.47%), CI ``grade1g-floorplan-check``
   * - G-2
     - The grade's estimates rest on R8 figures (latency 671 cycles, IR drop 0.65% and 0.66%,
       insertion 294.1 ps) that other sections of the plan still called unmeasured, and 671
       measured against 670 counted was not explained.
     - moderate
     - Sections Cycle budget, Clocks and modes and Power grid give the figures of R8, and the
       testbench's count, one cycle over the reading of the RTL, is the one held to the limits.
     - workload (``id_latency_cycles``)
   * - G-3
     - The capture gate's enable budget left out the gate's own delay, the early derate of the
       root and trunk and the enable setup. With them, 1000 - 427 - 155 - 7 - 32 - 52 leaves
       about 326 ps for the pin buffer, the OR gate and the wire, not 411 ps.
     - minor
     - Both formulas are corrected (393 ps at 937.5 MHz). The path still holds with about
       240 ps to spare on R7's 87 ps.
     - sign-off gating slack (R14: +260.7 ps at SS)
   * - G-4
     - The plan did not say whether the utilization check counts scan flops. The swap adds
       663 um2 (2.25 points), and a netlist counted before it would read 50.86%.
     - minor
     - The plan states that the floorplan stage swaps the flops before it writes its DEF, so the
       check counts scan flops.
     - floorplan check
   * - G-5
     - Hold at the SRAM pins rested on a figure of R6, whose core and capture gate differ from
       this slot, and +6.9 ps is already under the ECO's 7 ps hold margin. Every SRAM input needs
       63 ps of minimum delay, of which a scan flop gives 25 to 31 ps at FF.
     - minor
     - The plan makes hold at the SRAM pins a class of its own and cites the grade's own layout.
     - sign-off hold at FF (R12: +8.9 ps at ``u_cap.u_buf_s1_p0_h1`` ``wd_in[11]``; R14: +13.0 ps at
       ``wd_in[0]`` of the same SRAM)
   * - G-6
     - The SLVT rule could not be checked: the SLVT share script measures only the share, so an
       SLVT cell put in by synthesis or the placement repair would break the rule unseen.
     - minor
     - ``scripts/vt_share.py`` also reads the placement and fails when any cell there is SLVT.
       ``make clock-checks`` passes it the placed DEF. Given the grade's final DEF in place of
       the placement, it fails (2,770 SLVT cells, R12).
     - clock checks of every layout

Release 3.0 cases
-----------------

Release 3.0 lays release 2.0 out in the analyzer's shorter strip. Its plan (section The compact
derivative of the plan) was reviewed from the requirements, the plan, the Conchos-PCD interface
specification and the derivative's locked limits, by a reader who had no part in it. Every figure
was worked by hand, and the kit's figures were checked in the tech LEF, the SRAM LEFs and the
Liberty. Nothing was run for the review, and no run record or build output was read, so the run
figures are those that the plan gave. The review worked five cases: cell area by column, north
pins per um, the capture gate enable and the trunk at 1,000 ps, nets over the library columns
against M5 to M7, and IR drop at the new feed count. Every case below held for the plan as it then
stood, and the fix is in the plan now.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - The plan said that nothing is relaxed, but the die is 3.30:1 and starts at 65.03%, against
       the requirements' 4:1 and 53%, and release 1.0's floorplan check judges 53 +- 1%. The
       departure was not recorded.
     - moderate
     - The plan states that the derivative floorplan and the locked die area (25,862 to 25,863
       um2) fix the 292.032 x 88.56 um outline and the 65 +- 1% window, which replace 4:1 and 53%
       for release 3.0 only, and that the floorplan check holds release 3.0 to them
       (``--strip compact``). Nothing is relaxed in the timing, clock, power, port and routing
       targets.
     - floorplan check on R19 (65.03%), CI ``compact-floorplan-check``, sign-off goal
       ``die_area_um2`` on R19 (25,862 um2)
   * - C-2
     - The region table's cells add to 7,636 um2, which matches none of the section's totals, and
       the stage was not named. At the floorplan that area would read 66.3%, outside the window.
       The table's free areas add to 14,142 um2 against the placer's 14,022.9, so on the placer's
       area the shared columns stand at 69.7 to 70.0%, and "pack at the planned 69%" left the
       slicer no margin at a density of 0.70.
     - minor
     - The plan names the stage, release 2.0's placed DEF after the placement repair with spares
       and port buffers (the placer's 7,598 um2 plus those), and gives each region's density on
       the geometric and on the placer's free area. It says that 0.70 leaves the slicer column no
       margin, which is why the placer spreads timing recovery and slicer cells into the capture
       channels of regions that are not fenced.
     - run record R19 (682 of 895 timing recovery flops west of 124.72 um). No check compares
       planned and placed density.
   * - C-3
     - The plan took the enable's gain of about 12 ps from the latest sink, but the input delay
       of ``pulse_present`` counts from the mean arrival of clk_smp. Less the gate's own 5.4 ps,
       the gain lies between about 2 and 12 ps, about 7 ps on the window's midpoint.
     - minor
     - The plan gives the range as an estimate and then the sign-off figure, which settles it the
       other way. The enable slack fell from +260.7 ps (R14) to +255.5 ps, so the enable lost
       5.2 ps.
     - sign-off gating slack, R19 +255.5 ps at SS (``scripts/path_classes.py``)
   * - C-4
     - The plan put the east trunk buffer's point at 240.25 um as the keep-out's east end, while
       its own coordinates end ``u_lib_hi``'s keep-out at 239.254 um, 1 um further west, with no
       reason given.
     - minor
     - The plan gives the keep-out end and the clearance of ``clear_x`` in ``flow/cts.tcl`` (2 um
       west of a keep-out, 1 um east of it), so the point asked for is 240.254 um. Legalization
       placed the buffer at 240.62 um, one row below the centre line.
     - R19's clock stage (``build/compact/cts``), run record R19
   * - C-5
     - The free tracks over the library columns counted the straps at minimum spacing, but the
       tech LEF asks 0.072 um next to any M5 to M7 wire wider than the minimum. The review gave
       264 to 285 M5, 1,056 to 1,088 M6 and 213 to 239 M7 tracks, and 43 to 44% (R19) and 62.5
       to 64.4% (R14) of the M6 tracks for the nets crossing ``u_lib_hi``.
     - minor
     - The plan takes the wide-metal spacing into the capacities. Checked against the tech LEF
       and the grid's widths and spacings, the review's M6 figure is low. The VDD and VSS M6 straps
       stand 0.096 um apart, closer than the 0.176 um that would keep their lost tracks apart, so
       a pair takes 13 or 14 tracks and 1,088 to 1,104 stay free (1,100 counted on R19's final
       DEF). The M5 straps stand in seven pairs of 9 or 10 tracks, which leaves 278 to 285. M7
       stays at 213 to 239. The crossing nets then take 42 to 43% (R19) and 62% (R14) of M6.
     - run record R19 (crossing counts). No check judges them against a limit.
   * - C-6
     - The IR percentages were taken on 0.70 V, the TT rail, while the requirements set the 3% at
       SS, 0.63 V, and the plan named no basis.
     - minor
     - The plan names the TT basis, which the sign-off uses because the limits put power at TT,
       and gives the worst VDD drop on the SS basis (same milliwatts, 1.11 times the current),
       about 0.71% (estimate), well under 3%.
     - sign-off ir, R19 0.58% VDD and 0.37% VSS at TT
   * - C-7
     - The plan drew 0.63 mA per feed point from the workload's 23.68 mW, while section The slot
       said that the IR check loads the SRAMs at 1.6 and 3.2 mW (19.2 mW), which would give about
       0.55 mA.
     - minor
     - R16 showed that the check loads each SRAM with its limits figure plus its Liberty view's
       own power on the workload (SRAMs 22.01 mW, 19.2 from the limits and 2.81 from the views),
       so the load is the workload's 23.68 mW and 0.63 mA stands. The statement in section The
       slot, and release 1.0's in section Power grid, now say so, and the compact section names
       the load.
     - run record R16, sign-off power on R19 (23.68 mW)

The reviewer's other cases agreed with the plan: the column widths, edges and free areas, the pins
and their tracks, the enable and trunk budgets, the straps over the library and the feed count.

Release 3.1 integration trial
-----------------------------

Release 3.1 re-issues the hand-off views of all four releases. Before any view changed, release
3.0's and then release 2.0's hand-off folders of run R20 were used as a chip team would use them,
with the Conchos-PCD interface specification and integration notes and no RTL or flow script, by
a reader who had no part in the views (run record R21). Each finding below was shown with a
failing case. The last column names the check or run that covers it now.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V-1
     - With the interface's ``BUFx4_ASAP7_75t_L`` on every input, the model's hold slack exceeded
       the netlist's by up to 9.5 ps (release 3.0 ``scan_in[3]``, SS) at inputs with a long wire
       to their first buffer, in 16 cases in 3.0 and 64 in 2.0. The old comparison had no port
       drivers and did not see it.
     - major
     - Each model is timed in a wrapper with the mode's own drivers and loads, and every arc at
       which its port slack differs from the block's by 0.25 ps or more is moved to the block's.
       The check compares port slacks with those drivers and loads. A chip driver other than the
       interface's stays an open item.
     - ``make views`` check (``liberty_vs_block_func.txt``, ``_shift.txt``) on all four releases,
       run R22; ``make view-trial``
   * - V-2
     - The notes said that every port has a buffer next to its pin, while release 3.0's
       ``scan_in[3]`` carries 19.1 fF and release 2.0's ``reg_addr[9]`` 15.9 fF up to theirs.
     - moderate
     - The notes list every input above 2 fF for each release. No buffer is added, since release
       3.1 changes no layout; the models are aligned for those pins (V-1).
     - integration notes, section Pins (R22 figures)
   * - V-3
     - The ten SRAM cells are empty in the merged GDS, and the notes did not say that the chip
       supplies their layout.
     - moderate
     - The notes name ``fakeram_256x64`` and ``fakeram_256x128`` as abstracts whose layout the
       chip supplies under those names. The kit has no layout for them.
     - ``make view-trial`` (GDS step, against the notes' list)
   * - V-4
     - The views give +22.0 ps worst setup on release 3.0 (+16.5 ps on 2.0) where the notes gave
       sign-off's +31.6 ps (+29.7 ps), and 2.0's hold +8.8 ps against +7.8 ps.
     - minor
     - The notes give both sets of figures with their sources (the views' SPEF is the flow's
       extraction, sign-off extracts its own) and list the gap as an open item.
     - run R21; integration notes, section SDC views
   * - V-5
     - The models' area was the placed cell area (16,110.392 um2 on 3.0), not the die's.
     - minor
     - The alignment step writes the die area from the final DEF.
     - ``make views`` (the step stops unless it sets exactly one cell area), R22
   * - V-6
     - The port budgets count from the mean clock arrival inside the block, which a chip with
       only the model cannot see.
     - moderate
     - The check reports the arrival at the SDC view's reference register from the clock port,
       with the interface's driver, for each clock and corner, and the notes give it for every
       release.
     - ``liberty_vs_block_*.txt`` notes, R22; integration notes, section Liberty models
   * - V-7
     - With ideal clocks the model's clock-to-output was off by the block's insertion delay.
     - minor
     - The notes say that the model's clock tree delay counts only with propagated clocks.
     - integration notes, section Liberty models
   * - V-8
     - The models had no shift mode, and their clock-to-output needed the chip's own 5% derate.
       This was known before the trial.
     - major
     - A shift model for each corner, and every arc derated as sign-off derates the block.
     - ``make views`` check, both modes, R22; ``make view-table-control``
   * - V-9
     - At the outputs the model was up to 26.4 ps pessimistic against the netlist timed with the
       SDC view.
     - none
     - No fix. The SDC view's reference pin gives the netlist a clock reconvergence credit that a
       Liberty model cannot carry. The project's check counts port delays from the clock port,
       where the two agree.
     - run R21

Building the check turned up four more faults in the writer's models, none of them seen by the
trial. The reset inputs' setup arcs were up to 309.6 ps optimistic under the interface's bound
(moved by the alignment, V-1). The clock tree path arcs were underated like the clock-to-output
arcs (derated with them, V-8). The least period of each clock held the 32 ps setup uncertainty
that the rest of the model leaves to the chip (the models are now written without it). The pulse
widths lack the clock reconvergence credit and are pessimistic by 10.4 to 31.4 ps, within the
bound that the notes derive, and stay so (open item).

Release 4.0 cases
-----------------

Release 4.0 puts three 256x256 SRAMs in place of release 3.0's ten. Its plan (section The
wide-memory derivative of the plan) was reviewed from the requirements, the plan and the
derivative's locked limits by a reader who had no part in it, who also read the kit's LEF and
Liberty views of the new macro and the tech LEF to check figures. Nothing was run for the review.
It worked the pulses of 1, 2, 511, 512 and 513 beats, a fall of ``pulse_present`` after an even
beat, a third pulse while both slots are full, a reset in the middle of a half row, scan shift and
its exit, the IR drop at one macro, pins and tracks per um of macro face, and the cap tree across
a macro, and then the half-rate replay itself. The findings below were shown with a failing case
against the plan as it then stood. The last column names the test or run that covers each one now.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W-1
     - A token's odd and even beats reach capture's read registers two and three cycles after its
       NCO update, and the next token's overwrite them two cycles later, before timing recovery's
       tap select at its edge 3. Every interpolant of the workload pulse would come from a window
       four beats too late, and moving the tap select shortens the loop to nine updates.
     - serious
     - A 256-bit window register in timing recovery takes both beats at its edge 2. Capture reads
       the odd row while the trec enable is low.
     - testbench, ten runs with every report bit-identical to release 3.0's (RTL and synthesized
       netlist)
   * - W-2
     - Timing recovery's token registers hold each token for two cycles while the slicer loads
       every cycle, so each chip and END would be taken twice (127 symbols into a 64-entry chip
       buffer, and a phantom report).
     - serious
     - ``tok_valid`` is gated with the low phase of the trec enable, so the slicer sees each
       token once.
     - testbench, workload and codes runs
   * - W-3
     - The plan sized the channel at 24 um and also moved the capture edge by 37 um (a 17 um
       channel). With all of ``pcd_cap`` guided into a 24 um channel its rows would be 72.9% full.
     - moderate
     - The channel is 20 um, chosen in R25 over the plan's 24 um, which only drew timing
       recovery cells into it. The capture data path fills 53% of its rows at the clock stage, and
       the slot records, shadow and counters stand east of ``u_buf_s1``.
     - run R25 (W2 against W3)
   * - W-4
     - The Gardner recursion is ten NCO updates, 20 clk_smp cycles, against the specification's
       limit of 10 cycles.
     - moderate
     - Fixed in release 4.1, which replaced release 4.0. Timing recovery runs at full rate with a
       token in every other stage, so the recursion is 10 clk_smp cycles (five NCO updates), as
       W-17 counts it edge by edge (plan, sections Replay reads and Gardner recursion).
     - ``loop_latency`` and ``loop_update`` assertions, loop control (run R28), release 4.1's
       sign-off (runs R29 and R30)
   * - W-5
     - The backpressure and random runs compare report edges with schedules made for release 3.0,
       so on release 4.0 they fail, and a make target outside the sign-off command cannot pass
       them.
     - moderate
     - The two runs stay in, listed as open for release 4.0 with their cause. The model's
       derivative option gives the derivative's schedules, which the same testbench passes in a
       run folder of its own.
     - ``make wide-schedules``; the open list
   * - W-6
     - A half row closed by a fall of ``pulse_present`` was said to reach the SRAM at the closing
       edge, one edge too early to be read as written.
     - none
     - No fault in the design. The row is written from the data register in the cycle after
       ``pp_q`` falls, one edge before the slot turns FULL, which is release 3.0's FULL edge. The
       plan's wording was fixed.
     - capture-write unit bench (FULL edge against the write edge); FULL edges compared with
       release 3.0's in every testbench run
   * - W-7
     - The plan gave 273 cycles from a 64-chip pulse's last beat until its slot is free. Its own
       table gives 283.
     - minor
     - 283, as the RTL gives (slot free 25 + 2E edges after replay start).
     - plan and interface specification
   * - W-8
     - The IR estimate scaled the drop with the macro's current but not with its area or its via
       stacks, which gives 12 to 16 mV where about 4 to 5 mV follow.
     - minor
     - The estimate is 4 to 5 mV (0.8% on the SS basis), and the macro grid keeps release 3.0's
       pitch unless the IR check asks for more.
     - sign-off IR check, run R26: 0.52% (3.64 mV) on VDD at ``u_buf_s0``
   * - W-9
     - The cap tree estimate took the capture sinks as farther from the gate, where they are 16 um
       nearer. What costs insertion is the 37.6 um crossing of ``u_buf_s1`` with no place for a
       buffer.
     - minor
     - One buffer stage budgeted for the crossing, driven from the east halo of ``u_buf_s1``.
     - clock checks, run R26: latest sink 279.7 ps at SS, cap region 267.3 ps
   * - W-10
     - Scan shift writes chain data into all three macros, the library included.
     - none
     - No change. Every release does so, and the interface specification's exit procedure
       rewrites the library after a test (section Scan mode and the handshakes).
     - testbench scan run

Release 4.1 cases
-----------------

Release 4.1 runs timing recovery at full rate with a token every other cycle, so that its Gardner
recursion is 10 clk_smp cycles (plan, sections Replay reads, Gardner recursion and Loop gains and
reports). That plan was reviewed from the requirements and the plan alone by a reader who had no
part in it. Nothing was run for the review. It counted the recursion edge by edge, traced windows
that cross a row edge and windows that do not, END under each end rule, back-to-back replays of both
slots, ``rst_smp_n`` in either cycle of a token, scan shift and its exit, and the timing of the new
edge-4 path and of the NCO cycle, and recomputed the latency rows. W-17 to W-20 record what it
worked through and found right.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W-11
     - The plan said only that the end rules act at ``issue``, a token's first cycle. The filter
       takes token t's error between the two cycles of token t+4, so a carry or step test on the adder's
       output at ``issue`` could pass a sum that the advance then takes past 2^24 (8 chips of 256
       samples from sample 0: the NCO wraps and N comes out 16 or more).
     - serious
     - The RTL already takes the carry from the NCO's own carry bits and the step test from a flag
       loaded at the same advance edge, so the verdict rests on the sum that was loaded. The plan
       now says so.
     - testbench random run, whose pulses 6 and 28 end on the carry or step rule
   * - W-12
     - The plan gave no token phase at the start edge. A phase left at "issue" by a reset in a
       token's second cycle or by a scan shift would issue the cleared NCO as token 0 and give N
       one too high.
     - moderate
     - ``nco_valid_q`` is 0 while replay is stopped, so the first edge after start always
       advances without issuing, and ``second_q`` has a reset. The plan now says so, and the
       assertion ``replay_start`` checks every start.
     - testbench, all twelve runs with the assertions on (resets in mid-replay and the scan run
       among them)
   * - W-13
     - The edge-4 estimate (tap select plus coefficient adders) did not add up to its one figure,
       which came from placement with ideal clocks on ``slot_q`` to ``a_q``, and left out the select
       fan-out across ``u_buf_s1``.
     - minor
     - Measured at sign-off instead of one-hot selects: +53.5 ps on ``u_cap.odd_beat_q`` to
       ``u_farrow_i.a_q`` (func SS), 20 ps above the layout's worst path, and +88.4 ps on the
       signed-off layout.
     - sign-off slack, runs R28 and R29
   * - W-14
     - The address path's margin was taken from release 2.0's sign-off (+99.1 ps). Against release
       3.0's bound the 2:1 row select could have left it negative.
     - moderate
     - Quoted from the derivative's own sign-off: +219.8 ps (``nco_q`` to ``addr_in``, func SS),
       and +133.9 ps on the signed-off layout. No fallback was needed.
     - sign-off slack, runs R28 and R29
   * - W-15
     - Two clock distances came from the 24 um channel: the channel's rows lie 74.6 to 90.3 um from
       the gate and the SRAM clock pins at 72.5 and 92.5 um, not 70.6 and 68.5.
     - minor
     - Figures corrected in the plan.
     - plan
   * - W-16
     - The plan said a window that starts on an odd beat needs two rows. With n = 13 (taps 12 to 15)
       the window starts on beat 3 and lies in one row.
     - minor
     - Reworded: two rows are needed when the first tap lies at position 5, 6 or 7 of a row. Every
       token reads two rows, so the design is unchanged.
     - plan
   * - W-17
     - The recursion edge by edge: odd row at 1, even row at 2, beat registers at 2 and 3, both held
       through the cycle before edge 4, then a, b, c at 4 and release 3.0's stages to the filter at 9
       and update u+5 at 10. Rows for n = 30 (beats 7 and 8 from rows 3 and 4), n = 18 (row 2 twice)
       and B = 511 (even address wraps, taps clamped).
     - none
     - None.
     - ``loop_latency`` and ``loop_update`` assertions, loop control (run R28)
   * - W-18
     - END under each rule reaches the slicer 3 to 5 cycles after the last error has loaded the
       filter. An empty pulse presents END at S+11.
     - none
     - None.
     - testbench reports (period) against the model
   * - W-19
     - A 64-chip pulse: END at the slicer 265 edges after start, report at 797 (798 by the
       testbench's count), slot free 271 cycles after the last beat. Back-to-back replays start with
       the NCO cleared.
     - none
     - None.
     - testbench workload run, latency 798 cycles
   * - W-20
     - A reset in either cycle of a token, and a scan exit, leave only data registers that are
       overwritten before a live token uses them, apart from the phase of W-12.
     - none
     - None.
     - testbench reset and scan runs

Release 5.0 cases
-----------------

Release 5.0 is release 1.1's function with 64 correlator lanes in release 1.0's slot (plan, section
The 64-lane derivative). That section was reviewed from the requirements and the plan alone by a
reader who had no part in it, after the first layout (run R31) and before sign-off. Nothing was run
for the review. It followed a library row to the farthest lane, a 2-chip and a 64-chip pulse through
four passes, ties across passes, a library access during passes, back-to-back pulses with
``rpt_ready`` low, ``rst_smp_n`` mid-pass, scan shift and its exit, area against the slot, static IR
drop and the correlator's clock. L-9 to L-17 record what it worked through and found right.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L-1
     - Placement puts all of ``lib_row_q`` east of the pair, although ``u_lib_lo``'s pins face
       west, so its 128 bits cross both columns and the 64 bits of groups 2 and 3 cross back.
       About 192 more nets cross each column on M6, and the plan's "about 80 um" to the farthest
       lane is short.
     - moderate
     - Not moved. The route has no overflow with 677 and 825 nets over ``u_lib_lo`` and
       ``u_lib_hi`` (release 1.0: 487 and 619), and the two hops read +587.4 and +623.6 ps at SS.
       The plan now gives the layout as it is. Guiding each half of the read register and its four
       groups to their own macro's side would need fences below the unit level, which the flow
       does not have, and stays a possible change for a later layout.
     - route crossing report and sign-off slack, runs R31 and R32
   * - L-2
     - The starting utilization is 57.72% against the specification's 53%, and the floorplan
       check's 58 +- 1% window is a change of the limits with no written reason.
     - moderate
     - The slot fixes the outline, and 53% would need a core 31 um longer, so the plan lists it as a
       deviation with that reason. The floorplan check holds release 5.0 to 58 +- 1%, and
       release 1.0's window fails on its layout.
     - floorplan check, both windows (run R32)
   * - L-3
     - What the ports see under dense traffic depends on the lane count (a stream of 64-chip pulses
       300 cycles apart drops pulse 5 at 32 lanes and none at 64), and the plan did not say which
       case sets the testbench checks against.
     - moderate
     - The derivative's design file passes ``tests/cases/lanes64``, made by the reference model's
       lanes option, to all twelve runs. Release 1.1's RTL fails on that folder and release 5.0's
       on ``tests/cases``. The interface specification's section Release 5.0 timing gives the
       difference at the ports.
     - ``make lanes64-case-control``, ``make release11-case-control``, bench in sign-off
   * - L-4
     - The plan said that no hop needs a second stage and cited the clock checks without a figure.
     - minor
     - The plan now quotes the three hops (+587.4, +623.6 and +44.1 ps at SS) and the clock
       figures of R32 (insertion 318.4 ps, skew 75.4 ps at SS).
     - sign-off slack and clock checks, run R32
   * - L-5
     - The region arithmetic left out the 2.16 um halo east of the capture columns (timing
       recovery at 52.7%, not 47.9%), counted ``pcd_ctl`` in no label, and gave the correlator's
       1,317 um2 as the whole rise of 1,359 um2.
     - minor
     - The plan gives the corrected figures. The edges of the signed-off layout stand 1.9 and 1.5
       um west of the corrected ones and were kept, since the fences guide only the first
       placement.
     - plan; placement figures of run R31
   * - L-6
     - The plan said that the ten macros keep release 1.0's columns, but the library pair moves
       12.04 um west with the correlator's centre.
     - minor
     - Reworded: the capture columns stay, and the pair moves with the centre.
     - plan; floorplan log of run R31
   * - L-7
     - "Every pulse is identified 252 cycles sooner" holds only for 64 chips. A 2-chip pulse gains 4
       cycles.
     - minor
     - Reworded: a pulse of N chips gains 4(N-1) cycles.
     - plan
   * - L-8
     - The group register was called 32 symbols. Eight lanes take eight 4-bit symbols, 32 bits.
     - minor
     - Reworded.
     - plan
   * - L-9
     - The first two hops of a library row with the full 80 ps of skew charged: about 575 and 700
       ps to spare by estimate.
     - none
     - None.
     - sign-off slack, run R32
   * - L-10
     - The cycle table for 64 and 2 chips: ``rpt_valid`` at s+261 and s+13, 418 cycles in the
       budget and 419 measured against 594. Rows 64g to 64g+62 are read, and lengths 1 and 65 to
       127 never match.
     - none
     - None.
     - testbench workload run, model self-test
   * - L-11
     - Ties: equal peaks in codes 5 and 200 give 5, and lanes 3 and 40 of one pass give lane 3,
       wherever the groups are placed.
     - none
     - None.
     - testbench codes run, model self-test (tie rule)
   * - L-12
     - A library or length access waits while passes run, at most about 263 edges, and cannot change
       a running pass's eligibility.
     - none
     - None.
     - testbench config and regs runs
   * - L-13
     - With ``rpt_ready`` low, nine pulses are held (FIFO 4, correlator 1, chip buffers 2, slots
       2) and the tenth is dropped, as at 32 lanes.
     - none
     - None.
     - testbench backpressure run
   * - L-14
     - ``rst_smp_n`` in mid-pass clears the pass, keeps the library and clears the length table.
     - none
     - None.
     - testbench reset_smp and reset_both runs
   * - L-15
     - Scan: 9,180 clk_smp flops in 15 chains of 612, and the clk_reg chain of 782 sets the shift
       length.
     - none
     - None.
     - scan shift simulation with the exit procedure (run R32)
   * - L-16
     - Area, utilization and the region widths reproduce as printed, apart from L-2 and L-5.
     - none
     - None.
     - floorplan check
   * - L-17
     - Static IR drop with the larger cell power stays under 1% on the SS basis.
     - none
     - None.
     - sign-off IR check, run R32

Release 5.1 cases
-----------------

Release 5.1 is release 5.0 with the MIN_PEAK register, made as an ECO on release 5.0's final
database (plan, section The minimum peak). A review that read only the requirements and that
section, and ran nothing, followed each case that the requirements list through the section's
compare, registers, crossing, scan chains, clocking and ECO procedure, and checked each requirement
against the text. It found one serious finding, seven moderate and fourteen minor ones (E-1 to
E-22), and E-23 to E-44 record what it worked through and found right. The IDs are the review's own,
so E-1 to E-10 here are not those of release 1.1. The findings are shortened from the review, and
the last two columns give what the project did about each one and the test, check or run that shows
it. Run R34 holds the 17 trials of the ECO stage on release 5.0's final database, and run R35 is
release 5.1's sign-off. A name such as ``config`` is a testbench run, which the design file runs on
``tests/cases/minpeak`` and ``make release51-reset-value`` runs on ``tests/cases/lanes64`` at the
reset value. A name such as ``min_peak_unsigned`` is one of the eight faults of the sign-off
configuration (seven mutants of the new logic, and release 5.0's RTL), each of which the bench must
fail.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Finding
     - Severity
     - Fix or reason
     - Covered by
   * - E-1
     - The requirement keeps the added flops off the latest and earliest clk_smp arrival, with
       4.6 ps of the 80 ps skew limit left. The plan joins each new flop to the nearest leaf of its
       region and checks only that the skew stays within 80 ps. A leaf that gains sinks delays its
       existing sinks too, and the plan has no rule for choosing leaves, no bound on the added load
       and no remedy once the tree is locked.
     - serious
     - Not done. Each new flop takes the clock net of the nearest existing register that shares its
       clock in the new netlist, which is a leaf of its own region's gated tree or of the clk_reg
       tree. No leaf is chosen by arrival, and no cap is set on the sinks added to a leaf. The
       change is measured instead, by the clock report by region before and after the ECO.
     - ``make release51-clock-checks`` on R35's layout: clk_smp skew 74.0 ps at SS and 45.3 ps at
       FF against release 5.0's 75.4 and 43.4 ps (R32), and the earliest and latest sinks at both
       corners are release 5.0's registers and SRAMs. The new clk_reg flops take the latest
       clk_reg arrival at FF (174.9 ps against 167.8 ps), which is listed, not judged. One capture
       leaf went from 25 to 62 sinks, and the sign-off's clock slew check passed.
   * - E-2
     - Chain 15 grows from 782 to 797 flops and inverts, and the plan does not say where the 15 new
       flops go. Ahead of existing flops they move every flop downstream, which would then take the
       complement of release 5.0's exit load and could leave a synchronizer stage, ``xreq`` or a
       held handshake wrong after the exit.
     - moderate
     - Each new flop goes in front of the nearest member of a chain of its own trunk (second place
       or later), so flops downstream do move. The scan shift simulation recomputes its loads from
       the new chain list.
     - ``make release51-scan-shift`` on the ECO's netlist, through every chain with the exit
       procedure and both handshakes watched
   * - E-3
     - The hold path from ``u_ctl.stage_q[2][7]`` into ``u_lib_lo`` reads +1.7 ps at sign-off with
       the SRAM terms, below the repair's 7 ps margin, and its cells and nets are dont_touch. New
       clk_reg flops in ``u_ctl``, loaded leaves and nets routed again nearby can move it, and the
       plan has no keep-out and no fallback.
     - moderate
     - The hold repair frees the nets into the SRAMs' inputs and works with 25 ps of hold
       uncertainty at the SRAM clock pins (8 + 5 + 7 ps, and 5 ps for estimate error). One trial of
       run R34 read -9.8 ps after the planner had tapped the SRAM's data net and the sweep had
       unloaded the ``stage_q`` inverter, so the planner now takes a net that feeds an SRAM only
       when no other equal net exists, and the sweep starts only from the nets that the redirected
       registers left. No keep-out is set, and the stage fails on any negative slack.
     - timing round of the last trial of R34 (+12.5 ps with the terms), the sign-off's hold check
       in run R35
   * - E-4
     - Step 8 routes again every net whose pins changed, clock leaf nets that gain a flop and
       ``scan_en`` buffer nets that gain loads among them. Routing a whole leaf net again can move
       the arrival at its existing sinks by more than the added load does.
     - moderate
     - Not done. The router cannot keep a net's existing segments, so clock leaf and scan-enable
       nets that gain pins are routed again whole. Their effect on arrival is measured by the
       clock report of E-1.
     - ``make release51-clock-checks`` (E-1)
   * - E-5
     - The repair holds dont_touch only on nets that the ECO does not touch, so it may buffer
       existing nets that a new cell joins (clock leaves, ``scan_en``, resets, shared cone nets)
       and change the timing of existing sinks. An existing driver that gains load cannot be sized.
     - moderate
     - The repair does not buffer clock nets. Its options keep it from rebuilding logic, cloning,
       removing buffers or moving cells, since a trial of R34 rebuilt a cone and moved release
       5.0's cell ``_092392_``, which the stage's own check caught. Other nets that new cells join
       can still be buffered, and the load added to existing drivers is not reported.
     - the stage's check of existing cells and the worst setup and hold of the timing round (last
       trial of R34: 0 moved, 0 resized, +31.3 and +7.8 ps)
   * - E-6
     - The plan places new cells near their connections and then takes the nearest leaf of the
       flop's own region, so a shadow bit near ``u_ctl`` or a chip buffer bit near ``u_cor`` could
       stand outside its region with a long clock wire.
     - moderate
     - Each new register starts at the mean place of the existing registers that load with it
       (shadow and slot-record bits near bits 390 to 413, chip-buffer bits near the cosines of the
       same buffer, the correlator's copy near ``cosines_q``, ``u_ctl.min_peak_q`` near
       ``period_q``). Placement is not bounded to a region's area.
     - clock lines of the ECO's change list (leaf and distance to the register whose clock it
       takes), ``make release51-clock-checks`` (E-1)
   * - E-7
     - Step 3 sweeps gates without a load until none is left and does not confine the sweep to
       the replaced cones, so a cell that release 5.0 keeps without a load on purpose would be
       removed, unseen by equivalence.
     - moderate
     - The sweep starts only from the nets that the 19 redirected D pins left and removes a gate
       only when none of its outputs has a load. It never starts from other cells, and registers,
       clock gates and macros are never swept.
     - the sign-off's frozen check, whose exceptions list the swept cells
   * - E-8
     - New cells go into free sites that wires of unchanged nets may cross on the lower layers.
       The incremental route then either routes those nets again, against the requirement, or
       leaves violations, and the plan does not say which nets the router may touch.
     - moderate
     - Not done. The router is not confined to the changed nets, and the ECO's change list names
       only the nets that the ECO touched, not the others that the router changed. With the cones
       cut at database nets the route converged with 0 violations in under 30 s, where whole cones
       in the first trials of R34 (1,319 cells, 2,754 nets) had left 1,300 to 1,500, mostly M6
       shorts near x = 71 um.
     - router and antenna checks (0 and 0 in the last trial of R34), the sign-off's count of
       rerouted nets, which counts every changed net: 2,873 in run R35, of which the ECO stage
       touched 1,725, so the router changed some 1,150 neighbours
   * - E-9
     - The requirement allows one timing round, and the plan repairs only on placement estimates
       before routing without saying what follows a failing round. A repair after routing would
       make a second round.
     - minor
     - There is no repair after routing. The stage fails on any negative slack, slew or
       capacitance violation in its one round, and a failing stage is run again whole, as each of
       the 17 trials of R34 was.
     - timing round of the last trial of R34 (setup +31.3 ps at SS, hold +7.8 ps at FF, no slew or
       capacitance violation)
   * - E-10
     - The 40 ps setup margin rests on routed wires reading some 35 ps slower than the estimates
       in the first trial, while the section says that the ECO has not been run, and no run is
       named.
     - minor
     - The figure comes from the trials of R34, where routed wires read the new paths some 35 ps
       slower than the placement estimates. The margin is set as 40 ps of setup uncertainty at the
       clock pins of the new and redirected registers only.
     - timing round of the last trial of R34 (setup +31.3 ps at SS)
   * - E-11
     - The plan does not say that the timing round loads the sign-off's own constraints, corners
       and extraction, nor which way the 10% SRAM derate is applied for hold.
     - minor
     - The round reads the sign-off's constraint files unchanged, which carry the SRAM derate, and
       adds 13 ps of hold uncertainty at the SRAM clock pins. Its extraction is the stage's own,
       not the sign-off's.
     - timing round of each trial of R34, the sign-off's timing in run R35
   * - E-12
     - The crossing is named "``u_ctl.period_q`` to ``u_ctl.cosine_q``", which reads as two
       source registers rather than the sources into ``u_cap.shadow_q``. ``u_ctl.min_peak_q``
       joins that entry only in the sign-off configuration, and no delay bound is given for the 15
       new wires.
     - minor
     - The sign-off configuration's entry lists ``u_ctl.min_peak_q`` among the sources into
       ``u_cap.shadow_q``. The ECO stage's timing round reads the sign-off's constraints and times
       the crossing no differently, and no delay bound is added. The plan now names the entry as
       the source registers into ``u_cap.shadow_q``.
     - the sign-off's crossing check
   * - E-13
     - The plan gives neither the width of ``best_score_q`` nor a statement that the report's peak
       field is ``best_score_q`` bit for bit, so MIN_PEAK might not be on the peak's scale.
     - minor
     - ``best_score_q`` and ``min_peak_q`` are both 15 bits and both cast ``$signed``, and
       ``best_score_q`` is the peak field (bits 22:8) bit for bit.
     - ``config`` steps at the peak, one above and one below, fault ``min_peak_unsigned``
   * - E-14
     - The plan traces the word of a pulse with no eligible code but not of one with fewer than
       two chips. If such a pulse reached the FIFO another way, or with ``best_found_q`` left from
       an earlier pulse, the OR would not settle its word.
     - minor
     - Such a pulse still gets a correlator start edge, which loads ``min_peak_q`` and clears
       ``best_found_q`` at the edge at which the finish sends the correlator to HOLD. Bit 47 then
       comes from ``!best_found_q``.
     - the 1-beat and one-chip pulses of the codes set in both case folders (``codes`` run)
   * - E-15
     - A rejected pulse whose best eligible code is 0 at a peak of 0 (MIN_PEAK = 0x0001) gives the
       same word as a pulse with no eligible code or N < 2, and the requirements do not address it.
     - minor
     - Recorded as a limit in the Conchos-PCD interface specification (section Release 5.1 minimum
       peak), which says when a word with bit 47, code 0 and peak 0 can be such a rejection. No bit
       is added.
     - none (a documented limit)
   * - E-16
     - The plan relies on ``best_score_q`` holding its final value before the FIFO write but does
       not show the cycles. If the write fell at the edge where the last pass updates the running
       best, the compare would read the previous best.
     - minor
     - The last pass's best loads ``best_score_q`` at the edge at which DRAIN ends, and the FIFO
       takes the word only in HOLD, from the next edge on, so the compare reads the final best. No
       case was built on purpose with the last pass's best on the other side of MIN_PEAK from the
       earlier passes' best.
     - the bench's check on every report (a match below MIN_PEAK fails, and a rejected report with
       its code and peak must be below MIN_PEAK)
   * - E-17
     - The coincident commit case does not say which copy moves, and "edge a+4" for ``rst_reg_n``
       uses an edge a that the section does not define.
     - minor
     - The plan now states the coincident case in terms of registers (the slot record loads the
       shadow as it stood before the start edge, and the copy waits one edge) and points the
       ``rst_reg_n`` case at ``source_reset`` (section Resets). The ``config`` run sweeps the
       commit across the pulse's start edge twice, the second time with MIN_PEAK between the
       pulse's peaks under the two settings, so a pulse that mixed them gives a third word.
     - ``config`` (commit sweep), ``reset_reg``
   * - E-18
     - What to check omits cases that the requirements name: MIN_PEAK written but not committed, a
       tie at the threshold, ``rst_smp_n`` and ``rst_reg_n`` with pulses in flight, and
       back-to-back pulses with ``rpt_ready`` low under different thresholds.
     - minor
     - Added: MIN_PEAK steps each written but not committed and then committed, 19 case pulses of
       ``tests/cases/minpeak`` that pass at a tie, and eight pulses held with ``rpt_ready`` low
       with MIN_PEAK alternating between commits. The reset runs check the register and the shadow
       after each reset and a pulse after power-up without a commit. No reset case with a pulse in
       flight was added for MIN_PEAK.
     - ``config``, ``reset_smp``, ``reset_reg`` and ``reset_both``
   * - E-19
     - After the exit procedure ``u_ctl.min_peak_q`` and ``u_cap.shadow_q[428:414]`` hold what the
       last load left, and a high value would flag every report. The plan does not say that
       function after scan needs both resets.
     - minor
     - The exit procedure asserts both resets for their minimum lengths before function, as in
       every release, so the shadow returns to 0x4000 and ``u_ctl.min_peak_q`` does through
       ``source_reset``.
     - ``make release51-scan-shift`` (exit procedure)
   * - E-20
     - ``eco51/changed_registers.txt`` is written from section New logic, and the cone plan assumes
       that register names match between the new netlist and the database. A register that
       synthesis renamed or merged, or one that reacts to an unmapped word, would be missed.
     - minor
     - The list holds the 19 changed registers of section New logic (``u_ctl.rdata_q[14:0]`` and
       ``u_rpt.entry_q[0..3][47]``) and was not derived by comparing next-state functions.
       Equivalence of the final netlist to release 5.1's RTL stands behind the list and the name
       match.
     - ``make release51-equivalence``, the sign-off's equivalence check
   * - E-21
     - Matching nets on 256 random values can pair a rarely active new net, such as the decode of a
       write to word 7, with an existing net that agrees on those values, and the plan gives no
       step after a failed equivalence.
     - minor
     - With 256 uniform values one read-mux net did match a database net that lacked the ID word's
       bit 14, so the scan shift's ID read returned 0x50430431 for 0x50434431 and equivalence
       failed. The planner now takes 6,144 values in six blocks of 1,024 (uniform, low six bits
       random with the rest 0 or 1, sparse ones, dense ones, uniform again), so decodes of small
       addresses are reached. No step after a failed equivalence was added.
     - ``make release51-equivalence``, the sign-off's equivalence check, ``make
       release51-scan-shift`` (ID read)
   * - E-22
     - The plan does not say whether fill displaced by new cells counts among the removed cells of
       the frozen table, nor that other physical cells such as taps stay in place.
     - minor
     - Fill is taken out before placement and put back wherever no new cell covers it, and the
       gaps are filled after routing. The stage checks that no existing cell moved or changed size.
       The sign-off's frozen check passed placement with only the swept cells as exceptions, so it
       does not count fill.
     - the stage's check (0 moved, 0 resized in the last trial of R34), the sign-off's frozen check
   * - E-23
     - MIN_PEAK written but not committed sets ``u_ctl.min_peak_q``, which reads back at once,
       while the shadow and every pulse keep the last committed value.
     - none
     - None.
     - ``config`` (each step sent written, then committed)
   * - E-24
     - A commit while pulses are in flight changes none of them, since the threshold travels with
       each pulse and bit 47 is fixed at the FIFO write. A pulse that starts at the commit edge
       takes the shadow's previous value.
     - none
     - None.
     - ``config`` (commit sweep, one commit in flight), faults ``min_peak_record_live`` and
       ``min_peak_correlator_live``
   * - E-25
     - At the reset value 0x4000 (-16,384), below the lowest peak of -8,064, bit 47 equals
       ``!best_found_q`` and every word is release 5.0's. The bench's encoding runs every older
       case folder at this value.
     - none
     - None.
     - ``make release51-reset-value`` (every report release 5.0's word), fault
       ``min_peak_reset_zero``
   * - E-26
     - A write of 0x4000 behaves as the reset value, and the register reads back 0x00004000.
     - none
     - None.
     - configurations at -16,384 in ``tests/cases/minpeak``, ``config`` step at -16,384
   * - E-27
     - At 0x3FFF (16,383) every pulse with an eligible code is flagged with its code and peak kept,
       and a pulse with no eligible code or N < 2 keeps code 0, peak 0 and the flag.
     - none
     - None.
     - configurations at 16,383 in ``tests/cases/minpeak``, ``config`` step at 16,383
   * - E-28
     - The compare is strictly less than, so at MIN_PEAK = 768 a peak of 768 leaves bit 47 clear
       and 767 or 700 sets it, with code 0x2A and the peak kept.
     - none
     - None.
     - ``config`` steps at the peak, one above and one below, the 19 ties of
       ``tests/cases/minpeak``, fault ``min_peak_equal_below``
   * - E-29
     - The tie rule picks the code before the compare and tied codes carry the same score, so bit
       47 does not depend on which wins. At the threshold both pass and the lower code index is
       reported with bit 47 clear.
     - none
     - None.
     - tie-rule cases of ``tests/cases/minpeak`` (Barker 3 at 254, four times), ``backpressure``
       (its pulse passes at a tie)
   * - E-30
     - With no eligible code ``best_found_q`` is 0, so the OR sets bit 47 whatever MIN_PEAK holds,
       and code 0 and peak 0 come from the start values.
     - none
     - None.
     - expected reports of both case folders, the bench's check that a no-match with code 0 and
       peak 0 had no candidate when MIN_PEAK is 0 or below
   * - E-31
     - The compare is signed. It is the only compare, both operands are cast ``$signed``, the
       plan's cases 0x7FFB (-5) and 0x0001 tell it from an unsigned one, and 0xFFFFFFFF reads back
       0x00007FFF.
     - none
     - None.
     - ``config`` steps at 0, -1 and 1, ``regs``, fault ``min_peak_unsigned``
   * - E-32
     - ``record_config_q``, the chip buffers' ``min_peak`` and ``u_cor.min_peak_q`` have no reset.
       Each loads from the reset shadow before the compare reads it, so a power-up or scan value
       reaches no report (see E-14).
     - none
     - None.
     - ``reset_smp`` and ``reset_both`` (a pulse after power-up without a commit)
   * - E-33
     - ``rst_smp_n`` in mid-pulse returns the shadow to 0x4000 while ``u_ctl.min_peak_q`` keeps
       the written value, and the copies without reset load again at the next pulse's start.
     - none
     - None.
     - ``reset_smp`` (the shadow back to -16,384, the register still 0x3FFF)
   * - E-34
     - ``rst_reg_n`` returns ``u_ctl.min_peak_q`` to 0x4000 through ``source_reset`` only where
       ``xreq`` has been low for two cycles, so a commit in flight never copies a half-reset value,
       and the shadow keeps its value.
     - none
     - None.
     - ``reset_reg`` (the register at 0x4000, the shadow keeps the committed value)
   * - E-35
     - With ``rpt_ready`` low each FIFO entry's bit 47 is fixed at its write from its own pulse's
       threshold, and the next pulse's threshold waits in its chip buffer. Tags, report order and
       REPORT_COUNT are unchanged.
     - none
     - None.
     - ``config`` (eight pulses held with ``rpt_ready`` low, MIN_PEAK alternating),
       ``backpressure`` on ``tests/cases/minpeak``
   * - E-36
     - Word 7 at 0x001C is read/write in bits 14:0, bits 31:15 read 0 and ignore writes, and it
       resets to 0x00004000.
     - none
     - None.
     - ``regs`` (reset value, write mask, bits 31:15 written alone, byte offsets)
   * - E-37
     - The compare runs from two steady registers into the FIFO at release 5.0's write edge, so
       no cycle is added to the latency or the interval (limits 594 and 937.5 cycles).
     - none
     - None.
     - ``workload`` on both case folders, the timing round, the sign-off's setup check
   * - E-38
     - The 90 clk_smp flops go six to each of the 15 clk_smp chains (612 to 618), the 15 clk_reg
       flops into chain 15, and synchronizer pairs stay adjacent with no chain ending on a first
       stage.
     - none
     - None. Chain 15 is the clk_reg chain, as in release 5.0.
     - ``make release51-scan-shift`` through the new chain list
   * - E-39
     - The repair and the timing round use the sign-off's SRAM terms (10% derate, 13 ps of hold
       uncertainty in place of 8), and the round reports the ``u_ctl.stage_q`` path.
     - none
     - None (see E-3 and E-11).
     - timing round, the sign-off's timing in run R35
   * - E-40
     - The frozen table keeps placement, clock tree, pins, pin order and outline from release
       5.0's final DEF, with the new and removed cells and the added flops as exceptions and a goal
       of no existing cell moved.
     - none
     - None.
     - the sign-off's frozen check, its exceptions written by ``make release51-frozen-except``
       from the ECO's change list
   * - E-41
     - New cells are placed with every existing cell locked, the repair adds cells and sizes only
       new ones, and the placement is checked from the DEF in a session of its own.
     - none
     - None.
     - the stage's check (0 moved, 0 resized in the last trial of R34), the placement check from
       the DEF, the sign-off's frozen check
   * - E-42
     - The counts agree: 105 flops, 15 on clk_reg and 90 on clk_smp, the trees take 45, 30 and
       15, and the record grows from 414 to 429 bits inside the bench's 512-bit words.
     - none
     - None.
     - the ECO's change list, the frozen table's exceptions (105 registers added)
   * - E-43
     - The crossing reuses the qualified transfer of the other source registers, which are static
       between commits and loaded only at the commit edge, so no synchronizer is added.
     - none
     - None.
     - the sign-off's crossing check
   * - E-44
     - At ``u_cor``'s result the compare keeps the best code and peak of a rejected pulse, needs no
       threshold in the FIFO entries and adds nothing to the ``rpt_data`` path.
     - none
     - None.
     - the timing round, the sign-off's setup check
