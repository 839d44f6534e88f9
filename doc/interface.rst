====================================
Conchos-PCD interface specification
====================================

Conchos-PCD takes a sample stream and a pulse-present flag from the channelizer on its north
edge, and sends one 64-bit report per pulse to the pulse descriptor processor on its south edge.
Software reaches it through a request/acknowledge register port on the east edge, which also
carries the second clock, both resets and scan. This document gives what is seen at these ports
and registers. How the block computes a report is given in the Conchos-PCD plan and
specification, and the project's reference model computes every report field from it.

In what follows, an edge "samples" a port when the block's input register takes the port's value
at that rising edge of the port's clock. Edge numbers count rising edges of one clock.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 19 6 7 16 14 38

   * - Port
     - Dir
     - Width
     - Clock
     - Side, layer
     - Budget
   * - ``clk_smp``
     - in
     - 1
     -
     - south, M5, midpoint
     - 937.5 MHz (1.06667 ns)
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk_smp
     - north, M5
     - input delay 427 ps, shift mode 4.0 ns
   * - ``s_axis_tlast``
     - in
     - 1
     - clk_smp
     - north, M5
     - input delay 427 ps, shift mode 4.0 ns
   * - ``s_axis_tdata``
     - in
     - 128
     - clk_smp
     - north, M5
     - input delay 427 ps, shift mode 4.0 ns
   * - ``pulse_present``
     - in
     - 1
     - clk_smp
     - north, M5
     - input delay 427 ps, shift mode 4.0 ns
   * - ``rpt_valid``
     - out
     - 1
     - clk_smp
     - south, M5
     - output delay 480 ps, low in shift mode (from release 1.1)
   * - ``rpt_data``
     - out
     - 64
     - clk_smp
     - south, M5
     - output delay 480 ps, shift mode 4.0 ns
   * - ``rpt_ready``
     - in
     - 1
     - clk_smp
     - south, M5
     - input delay 427 ps, shift mode 4.0 ns
   * - ``clk_reg``
     - in
     - 1
     -
     - east, M4
     - 125 MHz (8 ns)
   * - ``rst_smp_n``
     - in
     - 1
     - none (synchronized to clk_smp)
     - east, M4
     - no input delay, wire to the synchronizer at most 1066.67 ps, no hold check
   * - ``rst_reg_n``
     - in
     - 1
     - none (synchronized to clk_reg)
     - east, M4
     - no input delay, wire to the synchronizer at most 1066.67 ps, no hold check
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - east, M4
     - input delay 4.0 ns, both modes
   * - ``reg_we``
     - in
     - 1
     - clk_reg
     - east, M4
     - input delay 4.0 ns, both modes
   * - ``reg_addr``
     - in
     - 16
     - clk_reg
     - east, M4
     - input delay 4.0 ns, both modes
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - east, M4
     - input delay 4.0 ns, both modes
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - east, M4
     - output delay 4.0 ns, low in shift mode (from release 1.1)
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - east, M4
     - output delay 4.0 ns, both modes
   * - ``scan_clk``
     - in
     - 1
     -
     - east, M4
     - 100 MHz (10 ns), shift mode only
   * - ``scan_mode``
     - in
     - 1
     - static
     - east, M4
     - constant, 0 in functional mode and 1 in shift mode
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - east, M4
     - 0 in functional mode, shift mode 4.0 ns
   * - ``scan_in``
     - in
     - 16
     - scan_clk (functional mode: clk_smp for 14:0, clk_reg for 15)
     - east, M4
     - 40% of the clock's period (426.7 ps, 3.2 ns, shift mode 4.0 ns)
   * - ``scan_out``
     - out
     - 16
     - scan_clk (functional mode: clk_smp for 14:0, clk_reg for 15)
     - east, M4
     - 40% of the clock's period (426.7 ps, 3.2 ns, shift mode 4.0 ns)

Input and output delays count from the mean arrival of the port's clock at the block's
registers. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output is loaded with
5 fF. In functional use ``scan_mode`` and ``scan_en`` are held low. ``scan_out`` is tied low in
the RTL and carries the chains only in the stitched layout. Chain 15 (``scan_in[15]`` to
``scan_out[15]``) runs on the clk_reg trunk and chains 0 to 14 on the clk_smp trunk, and all of
them shift on ``scan_clk`` while ``scan_mode`` and ``scan_en`` are high. In functional mode the
scan ports are timed against the trunk that their chain shifts on, with 40% of its period
(426.7 ps on clk_smp, 3.2 ns on clk_reg).

Releases 1.0 and 1.1 run clk_smp at 937.5 MHz, and releases 2.0 and 3.0 run it at 1.0 GHz
(1.000 ns) with release 1.1's behaviour. The ports, their sides and their budgets in absolute time
(427 ps, 480 ps and 4.0 ns) are the same in every release, and so is every cycle count in this
document. The figures above that are tied to the period follow it, so at 1.0 GHz the reset wire is
bound to 1000 ps and the scan ports get 400 ps in functional mode. A minimum reset of 48 clk_smp
cycles is 48 ns at 1.0 GHz, and a reset of 52 ns or more still meets both minimum lengths.

Releases and strips
-------------------

Release 3.0 is the compact derivative. It has release 2.0's function and clock, and it fits the
shorter strip of the analyzer's derivative floorplan, between the same neighbours. Release 4.1, the
wide-memory derivative, is release 3.0 with three 256x256 SRAMs in place of the ten narrower ones,
in the same strip with the same pins. Its replay takes two cycles a token and its Gardner loop a
shorter delay, so some cycle counts change and some reports differ (section Release 4.1 timing
below). Release 4.1 replaces release 4.0, which was never signed off. Release 5.0,
the 64-lane derivative, is release 1.1 with 64 correlator lanes in release 1.0's slot with release
1.0's pins, and reports each pulse sooner (section Release 5.0 timing below). Release 5.1 is
release 5.0 with the MIN_PEAK register, which can report a weak match as no match (section Release
5.1 minimum peak below).

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 32

   * - Release
     - ``clk_smp``
     - Strip, die (um)
     - Pins
   * - 1.0, 1.1
     - 937.5 MHz
     - release 1.0's slot, 354.240 x 88.560
     - release 1.0's places
   * - 2.0
     - 1.0 GHz
     - release 1.0's slot, 354.240 x 88.560
     - release 1.0's places
   * - 3.0
     - 1.0 GHz
     - derivative strip, 292.032 x 88.560
     - release 1.0's sides, layers and order, places below
   * - 4.1
     - 1.0 GHz
     - derivative strip, 292.032 x 88.560
     - release 3.0's places
   * - 5.0, 5.1
     - 937.5 MHz
     - release 1.0's slot, 354.240 x 88.560
     - release 1.0's places

In release 3.0 the east edge lies 62.208 um further west. The north pins (``s_axis_*`` and
``pulse_present``) keep their places, because the capture columns below them keep theirs. The
report pins (``rpt_*``) on the south edge keep their distance from the east edge, so they move
62.208 um west with it, and the east pins move with the edge and keep their heights. ``clk_smp``
stays at the south midpoint, which is now at x = 146.016 um (pin centre at 146.028 um). The
Conchos-PCD integration notes give the pin ranges of both strips.

Release 4.1 timing
------------------

Release 4.1 reads each pulse back from one SRAM row at a time, so timing recovery takes two clk_smp
cycles for each of its tokens, where every earlier release takes one. A replay that ends with its
END token at index E (E = 127 for a pulse of 64 chips) presents END to the slicer 11 + 2E cycles
after its start, against 11 + E, and a pulse that starts 14 + 2E or more edges after the replay's
start finds the slot free, against 14 + E.
Everything that follows END, the correlation and the report, moves with it.

The Gardner recursion is 10 cycles, as in releases 1.0 to 3.0, but that is now five NCO updates
instead of ten, so the loop corrects the timing sooner. The two loops interpolate at points a
fraction of a sample apart and end on different integrator values, so a report can differ from
release 3.0's in the measured period, and in its symbols and with them the peak (or the code, where
two codes score close), on a noisy pulse or on a clean one that a loop slices a level off before it
has pulled in the start offset.
Near the last-chip limit the chip count can differ, and with it the code, peak and flags. Of the
testbench's 124 case pulses, 9 report a period one step (1/128 sample) apart and none differs in
anything else (plan, section Loop gains and reports).

.. list-table:: Release 4.1 against release 3.0, pulse of 64 chips
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 3.0
     - Release 4.1
   * - cycles from the last beat to ``rpt_valid`` (testbench count)
     - 671
     - 798
   * - first start edge after the last beat that finds the slot free
     - 145
     - 272
   * - mean report interval at one pulse per microsecond (cycles)
     - 937
     - 937
   * - Gardner recursion, cycles (NCO updates)
     - 10 (10)
     - 10 (5)

The 850-cycle limit and the rule that no pulse is dropped at one pulse per microsecond hold for
release 4.1 as well. A stream denser than that fills the slots sooner, because each slot is
occupied longer, so release 4.1 can drop a pulse that release 3.0 keeps, and its reports come
later. For example, in the testbench's burst of sixteen short pulses with ``rpt_ready`` mostly low,
release 4.1 drops seven of the sixteen pulses where release 3.0 drops six. The testbench reads the
derivative's case sets from ``tests/cases/wide``, which the reference model writes with the
derivative's loop and timing.

Release 5.0 timing
------------------

Release 5.0 has release 1.1's function and clock with 64 correlator lanes, in release 1.0's slot
with release 1.0's pins, so it drops into the place of release 1.0 or 1.1. Its correlator scores a
pulse of N chips in four passes of N-1 rows where 32 lanes take eight, so it holds the result
4(N-1) cycles sooner (252 for 64 chips, 4 for 2 chips). Capture, replay and the slicer keep their
timing, so a slot frees at the same edge as in release 1.1. Every report word is release 1.1's:
the code, peak, period, chip count, flags and tag of all 124 case pulses are the same, because the
lanes add up the same cosines and the running maximum keeps the lower code index on a tie.

.. list-table:: Release 5.0 against release 1.1, pulse of 64 chips
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.1
     - Release 5.0
   * - cycles from the last beat to ``rpt_valid`` (testbench count)
     - 671
     - 419
   * - limit on that figure
     - 850
     - 594
   * - first start edge after the last beat that finds the slot free
     - 145
     - 145
   * - mean report interval at one pulse per microsecond (cycles)
     - 937
     - 937
   * - correlator busy with one pulse (cycles)
     - 513
     - 261
   * - longest wait of a library or length access for a correlation (clk_smp cycles)
     - 513
     - 261

A library or length table access still waits for the correlation in progress (section Where
requests meet), but that is now at most 261 clk_smp cycles (278 ns), so with the synchronizers both
ways every access is acknowledged well within 1 us. Under a stream denser than one pulse per
microsecond the shorter correlation frees the chip buffers sooner, so release 5.0 reports earlier
and can keep a pulse that release 1.1 drops. In the testbench's random schedule release 5.0 drops
one of sixty pulses where release 1.1 drops two. Of the two schedules' other reports, 63 come
earlier, each by at least 4(N-1) cycles, and the rest at the same edge. With ``rpt_ready`` held low,
pulses are held and dropped as in release 1.1, since the FIFO, the chip buffers and the slots set
how many can wait. The testbench reads the derivative's case sets from ``tests/cases/lanes64``, which the
reference model writes with the 64-lane correlator timing.

Release 5.1 minimum peak
------------------------

Release 5.1 is release 5.0 with one more configuration source register, MIN_PEAK (0x001C). Its
ports, timing and other registers are release 5.0's. From release 5.1 the no-match flag (report
bit 47) is set for either of two reasons:

.. list-table:: No match in release 5.1
   :header-rows: 1
   :widths: 60 40

   * - Cause
     - Code and peak fields
   * - no code of length N in the library, or N < 2
     - 0 and 0, as in every release
   * - the best eligible peak is below MIN_PEAK, both taken as 15-bit signed numbers
     - the code and peak of that best match

A peak equal to MIN_PEAK passes. The tie rule, the truncated flag, the period, the chip count, the
tag and the report order are those of release 5.0, and a rejected pulse is reported and counted
like any other. The reset value, 0x4000 (-16,384), lies below the lowest peak of -63 x 128 =
-8,064, so it never rejects a pulse, and every report is release 5.0's word until software commits
another value.

For example, with MIN_PEAK = 0x0300 (768) committed, take a pulse with tag 0x0031, 16 chips, a
measured period of 32 samples and no truncation, whose best eligible code 0x2A (42) scores 700.
Since 700 is below 768, its word is 0x0031_8808_0002_BC2A:

.. list-table:: A report rejected by MIN_PEAK
   :header-rows: 1
   :widths: 14 26 30 30

   * - Bits
     - Field
     - Value
     - In the word
   * - 63:48
     - tag
     - 0x0031
     - 0x0031_0000_0000_0000
   * - 47
     - no match
     - 1
     - 0x0000_8000_0000_0000
   * - 46
     - truncated
     - 0
     - 0
   * - 45:39
     - chip count
     - 16
     - 0x0000_0800_0000_0000
   * - 38:23
     - chip period
     - 0x1000 (32 samples)
     - 0x0000_0008_0000_0000
   * - 22:8
     - peak
     - 700 (0x02BC)
     - 0x0000_0000_0002_BC00
   * - 7:0
     - code
     - 0x2A
     - 0x0000_0000_0000_002A

With MIN_PEAK at 700 or below, the same pulse gives 0x0031_0808_0002_BC2A, and with no code of
length 16 in the library it gives 0x0031_8808_0000_0000.

To use the threshold, software:

#. writes MIN_PEAK with the threshold in bits 14:0 as a 15-bit two's complement number
   (0x00000300 for 768, 0x00007FFB for -5),
#. writes CONFIG_COMMIT and waits for its ``reg_ack``, as for the other source registers. The
   commit rule of section Where requests meet applies to MIN_PEAK as well, and a read of MIN_PEAK
   gives the value written, not the one in use,
#. reads bit 47 together with the code and the peak. Bit 47 with a code or peak other than 0 is a
   match below the threshold. Bit 47 with code 0 and peak 0 means that no code was eligible,
   except when the committed MIN_PEAK was above 0 and code 0 was eligible for the pulse
   (CODE_LENGTH[0] equal to its chip count N, with N of 2 or more). Then the best match was code 0
   at a peak of 0, and it was rejected. With MIN_PEAK at 0 or below, a peak of 0 is never rejected,
   and such a word can only mean that no code was eligible.

The clk_reg chain of release 5.1 holds 797 flops, so the last load of the exit procedure (section
Scan mode and the handshakes) is at least 797 shifts long.


Sample stream
=============

The stream follows AXI4-Stream without ``tready``, ``tkeep`` or ``tuser``. A beat is sampled at an
edge where ``s_axis_tvalid`` is high. A beat is four complex samples, sample i in bits 32i+31 to
32i, with I (signed 16 bits) in the lower half and Q in the upper half. Sample 0 is the earliest.

``pulse_present`` frames the pulses. It rises one clock before a pulse's first beat and stays high
through the last beat, which carries ``s_axis_tlast``. These rules decide which beats form a
pulse:

* A rise is an edge that samples ``pulse_present`` high after one that sampled it low. The pulse's
  start edge is the edge after the rise, and it is the edge that samples the first beat.
* A beat belongs to the pulse if it is sampled at the start edge or later, at an edge where
  ``pulse_present`` is also sampled high, up to and including the first beat with
  ``s_axis_tlast``. ``s_axis_tlast`` is ignored when ``s_axis_tvalid`` is low.
* ``s_axis_tvalid`` may be low inside a pulse. Such cycles carry no beat.
* The pulse ends after its ``s_axis_tlast`` beat, or at the first edge that samples
  ``pulse_present`` low. In the second case the beats so far form the pulse, with no flag. A pulse
  may have no beat at all.
* After a pulse has ended, beats are ignored until the next rise. ``pulse_present`` must therefore
  be sampled low at least once between two pulses.
* Beats after the 512th are discarded. The pulse is reported from its first 512 beats with the
  truncated flag set, and TRUNC_COUNT increments once.

Every start edge increments PULSE_COUNT, and the pulse's tag is the low 16 bits of PULSE_COUNT
before the increment. If both slots of the pulse buffer are occupied at the start edge, the pulse
is dropped. DROP_COUNT increments, the tag is used up, and no report is sent. The gap in the
tags shows the drop. A slot is occupied from its pulse's start edge until that pulse's replay
has ended, which is well before its report. For a replay whose END token has index E (E = 127
for a pulse of 64 chips), a pulse whose start edge comes 14 + E or more edges after the replay's
start finds the slot free (14 + 2E on release 4.1), and one that starts earlier does not. Replay
starts 4 edges after the edge at which the pulse ends, when timing recovery is idle, so after a
64-chip pulse that ends on its ``s_axis_tlast`` beat the first start edge that finds its slot free
is the 145th after that beat (272nd on release 4.1).

.. list-table:: A pulse of n beats
   :header-rows: 1
   :widths: 12 20 20 48

   * - Edge
     - ``pulse_present``
     - Beat
     - Meaning
   * - e-1
     - 0
     -
     -
   * - e
     - 1
     - ignored
     - rise
   * - e+1
     - 1
     - beat 0
     - start edge, tag assigned, slot chosen or pulse dropped
   * - e+2
     - 1
     - beat 1
     -
   * - e+n
     - 1
     - beat n-1, ``s_axis_tlast``
     - last beat, the pulse ends and the identification time is counted from here
   * - e+n+1
     - 0
     -
     - the next rise can come at e+n+2 at the earliest

At one pulse per microsecond (each pulse ending at least 937 cycles after the one before) and
with ``rpt_ready`` high, a pulse of up to 512 beats is reported within 850 clk_smp cycles, counted
from the edge at which the pulse ends (its ``s_axis_tlast`` beat, or the edge that samples
``pulse_present`` low) to the first edge at which ``rpt_valid`` is high with its report.
No pulse is dropped at that rate. At higher rates, pulses are still reported in order, or
dropped, but the 850-cycle limit does not apply.


Reports
=======

A report moves at an edge that samples ``rpt_valid`` and ``rpt_ready`` both high. Once
``rpt_valid`` is high, it and ``rpt_data`` hold until the transfer, and only a clk_smp reset
or ``scan_mode`` (section Scan mode and the handshakes) takes them down earlier. ``rpt_valid`` may stay high for transfers on consecutive edges.
``rpt_ready`` may change at any edge, whether or not ``rpt_valid`` is high. Each report is
transferred exactly once, however long ``rpt_ready`` stays low.

.. list-table:: Report word
   :header-rows: 1
   :widths: 12 28 60

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - code
     - library index of the best eligible code, 0 with no eligible code
   * - 22:8
     - peak
     - 15-bit signed correlation peak, 0 with no eligible code
   * - 38:23
     - chip period
     - measured chip period, Q9.7 samples
   * - 45:39
     - chip count
     - N, chips found in the pulse, 0 to 64
   * - 46
     - truncated
     - the pulse had more than 512 beats
   * - 47
     - no match
     - no code of length N in the library, or N < 2, and from release 5.1 also a best peak below
       MIN_PEAK (section Release 5.1 minimum peak)
   * - 63:48
     - tag
     - pulse number, as above

For example, a perfect Barker 13 match with the reset cosine table against library code 5 scores
12 x 127 = 1524. With a measured period of exactly 32 samples (0x1000) and tag 0x002A, the word is
0x002A_0688_0005_F405. A pulse with one chip and tag 0x002B gives no match, and with the same
period its word is 0x002B_8088_0000_0000.

Reports come in tag order. The block can hold nine pulses that have not been reported: four
reports in the FIFO, one finished result in the correlator, two sliced pulses in the chip buffers
and two captured pulses in the slots. With ``rpt_ready`` held low and pulses arriving one per
microsecond, the first nine pulses are kept and every later one is dropped while both slots stay
occupied. When ``rpt_ready`` rises, the nine reports follow in order without any further pulse.


Register port
=============

The port is a four-phase handshake on clk_reg:

#. The requester sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, in the
   same cycle or later.
#. It holds all four until it sees ``reg_ack`` high.
#. The block raises ``reg_ack``. After a read, ``reg_rdata`` holds the data while ``reg_ack`` is
   high, and after a write it reads 0.
#. The requester drops ``reg_req``, and the block drops ``reg_ack`` at the edge after the one that
   samples ``reg_req`` low.
#. The next access may raise ``reg_req`` once ``reg_ack`` has been seen low.

From release 1.1, ``scan_mode`` also takes ``reg_ack`` down (section Scan mode and the
handshakes).

Addresses are byte addresses and bits 1:0 are ignored. The port handles one access at a time, so
accesses take effect in the order of their acknowledges.

An access answered in the clk_reg domain acknowledges at a fixed time. If edge n first samples
``reg_req`` high, ``reg_ack`` rises at edge n+2, so edge n+3 is the first to sample it high. These are reads and writes of ID, the
configuration source registers (CHIP_PERIOD to COSINE) and LIB_STAGE, reads of write-only
registers (which return 0), writes of read-only registers (which are ignored), and unmapped
addresses (read 0, writes ignored). Reads of STATUS and the counters, writes of CONFIG_COMMIT,
LIB_WRITE and LIB_READ, and reads and writes of CODE_LENGTH cross to the clk_smp side. Their
acknowledge takes a few clk_reg cycles more and varies. It waits while the clk_smp side is in
reset, and a library or length table access also waits for the correlation in progress. With both
sides out of reset, every access is acknowledged within 1 us, which covers one correlation of
at most 513 clk_smp cycles (547 ns) with 32 lanes, or 261 (278 ns) with 64, and the synchronizers
both ways.

.. list-table:: Register map
   :header-rows: 1
   :widths: 13 17 8 35 15 12

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Domain
   * - 0x0000
     - ID
     - RO
     - 31:0 = 0x50434431 ("PCD1")
     - constant
     - clk_reg
   * - 0x0004
     - STATUS
     - RO
     - 0 slot 0 occupied, 1 slot 1 occupied, 2 replay active, 3 correlator busy, 6:4 report
       FIFO entries (0 to 4)
     - 0
     - clk_smp
   * - 0x0008
     - CONFIG_COMMIT
     - WO
     - any write copies the configuration source into the shadow
     -
     - clk_smp
   * - 0x0010
     - CHIP_PERIOD
     - RW
     - 15:0 chip period, Q9.7 samples, 0x0400 to 0x8000 (8 to 256 samples)
     - 0x1000
     - clk_reg
   * - 0x0014
     - ALPHABET
     - RW
     - 3:0 M-1, for M levels. 0 gives one level (M = 1) by the same formulas.
     - 1
     - clk_reg
   * - 0x0018
     - LOOP_GAIN
     - RW
     - 4:0 ``kp_shift``, 12:8 ``ki_shift``
     - 0x00000C08
     - clk_reg
   * - 0x001C
     - MIN_PEAK
     - RW
     - 14:0 minimum peak, 15-bit signed, on the peak's scale (release 5.1 only, section Release
       5.1 minimum peak)
     - 0x4000
     - clk_reg
   * - 0x0020
     - PULSE_COUNT
     - RO
     - 31:0 pulses started, dropped ones included
     - 0
     - clk_smp
   * - 0x0024
     - DROP_COUNT
     - RO
     - 31:0 pulses dropped
     - 0
     - clk_smp
   * - 0x0028
     - TRUNC_COUNT
     - RO
     - 31:0 pulses cut at 512 beats
     - 0
     - clk_smp
   * - 0x002C
     - REPORT_COUNT
     - RO
     - 31:0 reports transferred
     - 0
     - clk_smp
   * - 0x0040 + 4j
     - THRESHOLD[j], j = 0 to 15
     - RW
     - 15:0 phase threshold, 2^16 to one turn
     - j = 0: 0x4000, j = 1: 0xC000, others 0xFFFF
     - clk_reg
   * - 0x0080 + 4j
     - COSINE[j], j = 0 to 15
     - RW
     - 7:0 signed score for a phase error of j levels
     - j = 0: 0x7F, j = 1: 0x81, others 0
     - clk_reg
   * - 0x0100 + 4k
     - LIB_STAGE[k], k = 0 to 7
     - RW
     - 31:0 staging row bits 32k+31 to 32k
     - none
     - clk_reg
   * - 0x0120
     - LIB_WRITE
     - WO
     - 7:0 row, written from the staging row
     -
     - clk_smp
   * - 0x0124
     - LIB_READ
     - WO
     - 7:0 row, read into the staging row
     -
     - clk_smp
   * - 0x0400 + 4i
     - CODE_LENGTH[i], i = 0 to 255
     - RW
     - 6:0 chips of code i, 0 for an unused entry, else 2 to 64. Other values are stored and
       read back, but the code is never eligible.
     - 0
     - clk_smp

Bits outside a field read 0 and ignore writes, and COSINE reads are not sign-extended (0x81 reads
as 0x00000081). The counters wrap at 2^32. LIB_STAGE has no reset, and its value is unknown until
it is written or loaded by LIB_READ. A chip period outside its range is stored and used, and the
block still reports every pulse, but the results carry no meaning.

The configuration source registers read back what was written, not the configuration in use. A
pulse uses the configuration that was in the shadow at its start edge. The reset values make a
working binary (M = 2) configuration with 32-sample chips, and the reset loop gains are checked
for sample amplitudes from 2000 to 32767. The block raises both loop shifts by two for each octave
of the on-time points above 8191, so that the loop gain stops growing with the amplitude there. The Conchos-PCD plan and specification gives how the
thresholds, cosines and loop shifts are used (sections Timing recovery, Slicer and Correlator).


Code library
============

A code of N chips (2 to 64) is stored as its N-1 differential symbols, where symbol j is the phase
step from chip j to chip j+1 in units of 1/M of a turn, taken mod M. Code 64g+l keeps symbol j in
bits 4l+3 to 4l of row 64g+j. Rows with j = 63 are never read. A row is written whole, and changing
one code is a read-modify-write of each of its rows through LIB_READ, LIB_STAGE and LIB_WRITE. The
code becomes eligible for pulses of N chips once CODE_LENGTH[i] is N.

For example, Barker 5 (+ + + - +) has phases 0, 0, 0, 1, 0 in a binary alphabet, so its symbols
are 0, 0, 1, 1. To store it as code 70 (group 1, lane 6), rows 64 to 67 get the symbols in bits
27 to 24, which is bits 27 to 24 of LIB_STAGE[0] for each row, and CODE_LENGTH[70] (address
0x0518) is set to 5. With Barker 13, 11, 7, 5, 4, 3 and 2 stored, a Barker 2 pulse can only
match the code of length 2, because codes of other lengths are not eligible.


Where requests meet
===================

Every case below states the outcome that a testbench must accept. Where two outcomes are
allowed, the block gives exactly one of them, never a mixture.

Configuration commit and pulse start
   Let S be the start edge of a pulse, R the clk_reg edge that first samples ``reg_req`` high for
   a CONFIG_COMMIT write, and A the edge at which its ``reg_ack`` rises. If A comes before S, the
   pulse uses the new configuration. If R comes at or after S, it uses the old one. In between,
   it uses either, as one complete set. Once a pulse uses the new configuration, every later
   pulse does until the next commit. The copy never falls on a start edge, since it is moved one
   clk_smp edge later, and the pulse that starts there gets the old configuration. Writes to
   CHIP_PERIOD, ALPHABET, LOOP_GAIN, THRESHOLD and COSINE change no pulse until a commit.

Library or length table access and correlation
   A LIB_WRITE, LIB_READ or CODE_LENGTH access is carried out only while the correlator is idle
   or holds a finished result, never while it makes passes. No new correlation
   starts while such an access is pending. The access waits at most for one pulse's
   correlation, and it completes even while ``rpt_ready`` stays low. Every pulse is correlated
   wholly against the library and lengths from before the write or wholly against those after
   it. Every pulse whose last beat is sampled after the write's ``reg_ack`` rises uses the new
   contents, and every pulse whose report was transferred before ``reg_req`` was first sampled
   used the old. Pulses in between may use either, in order. Once one pulse uses the new
   contents, every later one does. A LIB_WRITE row is written whole or not at all.

Counter or status read and an event
   A read of a counter returns its value at one clk_smp edge between R and A, and an increment at
   that edge is not included. So if the testbench's own count is c1 at R and c2 at A, the value
   read lies between c1 and c2 (mod 2^32). STATUS is likewise a snapshot of one edge.

Counter read and a clk_smp reset
   The read always completes. If the clk_smp side answered before its reset took effect, it
   returns the value before the reset. Otherwise it completes after the reset with the value
   after it, which is 0 unless a pulse or report has been counted since. It never returns a mix of
   the two. ``reg_ack`` rises during the clk_smp reset only for a read answered before it.

Access to the clk_smp side during its reset
   ``reg_ack`` stays low until the clk_smp side is out of reset, and then the access completes.
   Accesses answered in the clk_reg domain are not delayed.

``pulse_present`` with both slots occupied
   The pulse is dropped. PULSE_COUNT and DROP_COUNT increment and its tag is used up, which
   leaves a gap in the reports.

A pulse over 512 beats
   It is cut at 512 beats, reported with the truncated flag, and TRUNC_COUNT increments once.

``pulse_present`` falling without ``s_axis_tlast``
   The beats so far form the pulse, and it is reported like any other. With no beat, N = 0 and
   the report has the no-match flag.

A pulse with fewer than two chips
   It is reported with no match, code 0 and peak 0.


Resets
======

Each reset port is synchronized to its own clock. For a reset first sampled low at edge a, the
logic behind it is reset from edge a+2. For a release first sampled high at edge b, the last reset
edge is b+1 and normal operation starts at edge b+2. The edge numbers are exact for a reset port
driven from edges of its clock, and an asynchronous change can land one edge later.

``rst_smp_n`` must be low for at least 48 clk_smp cycles (51.2 ns), and ``rst_reg_n`` for at least
6 clk_reg cycles (48 ns), with both clocks running. A reset of 52 ns or more meets both. The
Conchos-PCD plan and specification derives these lengths (section Resets).

``rst_smp_n`` alone
   Reports transferred at edges up to a+2 have left the block, and ``rpt_valid`` is low from edge
   a+2 until the report of a pulse that starts after the reset. Every pulse not yet reported is
   lost, with no report and no count. After the reset, every counter reads 0, the next tag is 0,
   every CODE_LENGTH reads 0 (so every pulse has no match until the lengths are written again),
   and the configuration in use is the reset configuration. Software writes CONFIG_COMMIT to put
   its own configuration back. The library rows and every clk_reg register keep their contents,
   and accesses answered in the clk_reg domain go on as usual. A pulse is captured only from a
   rise sampled at edge b+3 or later, so ``pulse_present`` must be sampled low at edge b+2 or
   later before it. The earliest start edge is b+4, and a pulse already present when the reset
   ends is not captured.

``rst_reg_n`` alone
   ``reg_ack`` is low from edge a+2, and an access in progress gets no acknowledge. The port
   samples no request before edge b+2. A ``reg_req`` sampled high at edge b+2 starts an access,
   including one that the requester held through the reset. The configuration source registers
   return to their reset values from edge a+4, LIB_STAGE keeps its contents, and the clk_smp side
   goes on capturing and reporting with the configuration last committed. An access in flight to the
   clk_smp side takes effect once or not at all. A commit in flight leaves the shadow either as
   it was or with the whole configuration that was committed, never with the reset values. A
   commit whose ``reg_req`` is held through the reset is a new commit at edge b+2, of the reset
   source values. A LIB_WRITE in flight writes its row whole or not at all.

Both together
   Each side behaves as it does alone, and they may be released in either order. An access to the
   clk_smp side started after the clk_reg release waits until the clk_smp side is out of reset.
   The library rows and LIB_STAGE keep their contents, and everything else takes its reset value.

While ``scan_mode`` is high, both synchronized resets are held inactive.


Scan mode and the handshakes
============================

From release 1.1, ``rpt_valid`` and ``reg_ack`` are low while ``scan_mode`` is high, whatever the
registers behind them hold. The gating is combinational at the ports, so the neighbours that keep
running during this block's scan test see no report and no acknowledge from the chain data. In
functional mode (``scan_mode`` low) both ports behave exactly as in release 1.0. ``rpt_data`` and
``reg_rdata`` are not gated and mean nothing while their valid or acknowledge is low. Release 1.0
drives both ports from the chain data.

Every register of the block is on a scan chain, so what a report or an access was doing when the
test starts is lost. The chip's test controller enters and leaves scan mode with the block's
clk_smp and clk_reg held, and this block needs the following from it and from the neighbours.

Entry
   From before the block's clocks are held until ``scan_mode`` is high, the pulse descriptor
   processor holds ``rpt_ready`` low, since a waiting report still shows ``rpt_valid`` high and
   the block gets no edge to take it down. ``scan_mode`` then takes both ports low at a time
   unrelated to any clock, and the neighbours must not act on that change. Waiting reports are
   abandoned. An access in flight gets no acknowledge that the requester may rely on, and the
   requester repeats it after the exit.

During the test
   Both ports are low at every edge of every clock, through every shift and capture. The
   neighbours' ``rpt_ready``, ``reg_req`` and the other inputs may do anything.

Exit
   #. The last scan load puts 0 into the registers behind both handshakes
      (``u_rpt.filled_q[0]`` and ``u_ctl.ack_q``) and into both stages of both reset
      synchronizers (``u_ctl.u_rst_smp`` and ``u_ctl.u_rst_reg``), and no capture follows it.
      The other flops may hold anything. The simplest such load puts 0 into every flop. Every
      chain stage inverts, so for that each ``scan_in`` carries (N-1-j) mod 2 at shift j of the
      N shifts of the load (0 at the last shift), with N of at least 782, the length of the
      longest chain. The chain list of the hand-off views gives every flop's place.
   #. ``scan_en`` is low, ``scan_clk`` is held low, and ``rst_smp_n`` and ``rst_reg_n`` are low.
   #. ``scan_mode`` falls. Both synchronized resets are active at once, and both ports stay low.
   #. The block's clocks run again. ``rst_smp_n`` and ``rst_reg_n`` stay low for at least their
      minimum lengths (section Resets), counted from the restart of the clocks, and are then
      released in either order. Both resets are needed. With only one, the other side is reset
      for just the two edges that the loaded zeros give, and its configuration registers keep
      the loaded values.
   #. Software writes the code library rows again (LIB_STAGE, LIB_WRITE), then the code lengths
      and, where it is not the reset one, the configuration (CONFIG_COMMIT). The shifts also
      clock the library SRAMs with chain data on their write controls, so the rows hold
      unknown data after the test, although a reset keeps them.

Traffic then starts as after any reset of both sides, and no report or acknowledge appears
before it.


What a testbench checks
=======================

A self-checking testbench drives the ports at these rules and checks:

* Every started pulse is either reported once or dropped. The tags of reports and drops together
  run without a gap (mod 2^16), and reports come in tag order.
* PULSE_COUNT, DROP_COUNT, TRUNC_COUNT and REPORT_COUNT agree with the testbench's own counts,
  under the read rule above.
* Every report word equals the reference model's report for the pulse's beats, under the
  configuration that the pulse used and the library and lengths it was correlated against.
  Where two configurations are allowed, the word must equal the model's report under one of
  them.
* A clean pulse of a stored code of 2 to 64 chips of 8 to 256 samples, at any start offset,
  carrier phase and amplitude from 2000 to 32767, with its chip period, its alphabet and the
  alphabet's thresholds and cosines set, and the reset loop gains, is
  reported with that code, its chip count and no-match clear, the code and count taken from what
  was sent rather than from the model.
* ``rpt_valid`` and ``rpt_data`` hold until the transfer, and no report repeats.
* From release 1.1, ``rpt_valid`` and ``reg_ack`` are low at every edge while ``scan_mode`` is
  high, and after the exit procedure the block reports and acknowledges as after a reset, with
  no transfer before the new traffic.
* ``reg_ack`` follows the handshake, with the fixed timing for clk_reg-domain accesses and within
  1 us for the others while both sides are out of reset.
* Each reset behaves as above, alone and together, at its minimum length and in mid-traffic, with
  an access or pulse at the first edge that the rules allow after it.
* At one pulse per microsecond (each pulse ending at least 937 cycles after the one before) with
  ``rpt_ready`` high, no pulse is dropped, every pulse is identified within 850 cycles of the edge
  at which it ends, and the mean interval between reports is at most 937.5 cycles.
