==================================
Conchos-PCD plan and specification
==================================

Conchos-PCD is the phase-code demodulator of one receive channel in the pulsed RF signal
analyzer. It captures a radar pulse from the channelizer at 3.75 GS/s, replays it from a
ping-pong buffer through a Gardner timing-recovery loop, slices the differential phase of each
chip to the code family's alphabet and correlates the chip sequence against 256 stored codes.
The best match leaves the block as one 64-bit report to the pulse descriptor processor. Barker
and polyphase codes of up to 64 chips are handled, with chips of 8 to 256 samples and
alphabets of 2 to 16 phase levels.

The block is one flat level, ``conchos_pcd``, in ASAP7 at a 937.5 MHz sample clock, with ten
SRAM macros and 32 correlator lanes. The specification estimated about 50,000 placed cells, and
the placement of R3 holds 50,585. Releases 1.0 to 2.0 fit a 4:1 strip between the channelizer to
the north and the pulse descriptor processor to the south. The ports, the registers and every rule
that a testbench checks at them are given in the Conchos-PCD interface specification, and what
chip integration needs is collected in the Conchos-PCD integration notes. This plan covers both
speed grades, releases 1.0 and 1.1 at 937.5 MHz and release 2.0 at 1.0 GHz, whose budgets are given
in section The 1.0 GHz grade, and release 3.0, which lays release 2.0 out in the analyzer's shorter
strip (section The compact derivative).


Data flow
=========

A beat is 128 bits, four complex samples with 16-bit I and 16-bit Q, both signed. Sample i of a
beat sits in bits 32i+31 to 32i with I in the lower half, and sample 0 is the earliest. One beat
arrives per clk_smp cycle, without backpressure.

A pulse goes through the block in this order:

#. Capture writes the beats into a free slot of the pulse buffer and stores a configuration
   record with the slot.
#. Once the last beat is written and a chip buffer is free, timing recovery replays the slot,
   making one interpolant per cycle, alternately at a chip's centre (on-time) and between two
   chips (midpoint).
#. The slicer turns each on-time interpolant into a phase, and each chip after the first into a
   differential symbol, and writes the symbols into one of two chip buffers.
#. The correlator scores the chip buffer against the 256 codes of the library, picks the best
   eligible code and pushes the result into the report FIFO.

Each unit loads its working settings from the record of the pulse that it starts. A pulse is
therefore always processed with one configuration, even while software changes it.

.. list-table:: Units
   :header-rows: 1
   :widths: 12 18 45 25

   * - Unit
     - Clock
     - Function
     - Storage
   * - ``pcd_cap``
     - clk_smp, region cap
     - input registers, framing, slot manager, pulse buffer writes and replay reads,
       configuration shadow, capture counters
     - pulse buffer, 8 x ``fakeram_256x64``
   * - ``pcd_trec``
     - clk_smp, region trec
     - NCO, replay address, tap select, Farrow interpolator, Gardner detector, PI loop filter
     - pipeline registers
   * - ``pcd_slc``
     - clk_smp, region slc
     - CORDIC, differential symbol, quantizer, two chip buffers
     - chip buffers
   * - ``pcd_cor``
     - clk_smp, region cor
     - ``LANES`` lanes, code length table, max search
     - code library, 2 x ``fakeram_256x128``
   * - ``pcd_rpt``
     - clk_smp, region cor
     - report FIFO of four entries, report port, report counter
     - FIFO registers
   * - ``pcd_ctl``
     - clk_reg and ungated clk_smp
     - register port, configuration source registers, library staging row, the crossing
       between the clocks, reset synchronizers
     - configuration registers
   * - ``pcd_clk``
     - ungated clk_smp
     - root muxes, the four regional gates and their enable registers, pulse-present detector
     -

Every SRAM sits behind a wrapper (``pcd_sram_256x64``, ``pcd_sram_256x128``), as do the clock
gates (``pcd_clk_gate``), the root muxes (``pcd_clk_mux``) and the synchronizers (``pcd_sync``,
``pcd_reset_sync``). Every SRAM output is registered before any logic, and a read register loads
only in the cycle after a read. The SRAMs are single-port, with every pin on the west edge on M4,
and have a typical-only timing view. Every timing figure that rests on them is an estimate.

A signal that leaves a gated region is a level that stays valid while the region's clock is
stopped. Event pulses never cross a region boundary. State that two regions share, such as a chip
buffer's full flag, is kept as a pair of toggles, one owned by each side, and it is full when the
two differ.


Capture and framing
===================

The pulse-present detector sits on the ungated clock next to the capture gate. It holds the last
two samples of the port (``pp_q`` and ``pp_last_q``). Both reset to 1, which keeps a pulse that
is already present when reset ends from being captured from its middle. A rise (``pp_rise``) is a 1
in ``pp_q`` over a 0 in ``pp_last_q``.

The input registers (``in_valid_q``, ``in_last_q``, ``in_data_q``) sample the port at every
capture edge, and the data register has no reset. Because ``pp_q`` and the input registers both
sample the port at the same edge, framing always sees a beat together with the value of
``pulse_present`` in the same port cycle. Framing works as follows:

* A pulse starts at an edge where ``pp_rise`` is 1. This is the edge after the one that first
  samples ``pulse_present`` high, and it is the edge at which the first beat is sampled. The
  pulse counter increments, and the pulse's tag is the low 16 bits of the count before the
  increment.
* If a slot is free, the pulse takes slot ``next_fill`` (or the other one if that is not free),
  the slot becomes FILLING, the beat counter clears and the slot record takes the configuration
  shadow and the tag. The fill pointer then points to the other slot.
* If neither slot is free, the pulse is dropped and the drop counter increments. Framing stays
  inactive until the next rise. The tag is used up and a gap shows in the reports.
* While framing is active, a beat is taken when ``in_valid_q`` is 1 and ``pp_q`` is 1. Beats 0 to
  511 are written, and any beat after the 512th is discarded and sets the slot's truncated flag.
  The truncation counter increments once for such a pulse.
* Framing ends at the edge that takes a beat with ``in_last_q`` set, or at the first edge where
  ``pp_q`` is 0. In the second case the beats taken so far form the pulse, which may have no beat
  at all.

A beat goes from the input register to the write registers (one write enable per slot and
parity, shared by the two halves, a word address and 128 data bits), which drive the SRAM pins
directly. Beat b of a pulse in slot s
is written to the two SRAMs of slot s and parity b mod 2 at word b/2. Half 0 (``_h0``) holds bits
63:0 of the beat (samples 0 and 1) and half 1 holds bits 127:64. The instances are named
``u_buf_s{slot}_p{parity}_h{half}``, for example ``u_buf_s0_p1_h0``.

The slot record holds the configuration record, the beat count (0 to 512), the truncated flag
and the tag. The configuration shadow and the three capture counters (pulses, drops and
truncations, 32 bits each, wrapping) are also in ``pcd_cap``.


Slot manager
============

Each slot is FREE, FILLING, FULL or REPLAY. A slot turns FULL only at the edge at which its last
beat reaches the SRAM, and replay never reads a beat that is still in the write registers.
Capture always owns the FILLING slot and replay the REPLAY slot, which is why a single-port SRAM
never sees a read and a write in one cycle.

Slots are replayed in capture order (pointer ``next_replay``). The replay request is the level::

    replay_request = (slot[next_replay] == FULL) & chipbuf_free_next & ~trec_active & ~slc_busy

``chipbuf_free_next`` says that the chip buffer the slicer fills next is empty, and
``~slc_busy`` lets the slicer finish the previous pulse before it reloads its settings. Timing
recovery answers by raising ``trec_active``, and capture then marks the slot REPLAY. When
``trec_active`` falls, every read of the replay is done. The slot then returns to FREE and
``next_replay`` flips. A slot is therefore occupied from its pulse's start edge until the end of
its replay, not until its report.

During replay, timing recovery drives ``rd_en``, ``rd_even_addr`` and ``rd_odd_addr``
combinationally from its NCO register, and capture steers them to the four SRAMs of the replay
slot. Each of the eight SRAMs has its own 64-bit read register, which loads only in the cycle
after a read of that SRAM, so nothing sits between a macro and its first flop. The slot select
(a 2:1 mux on ``next_replay``, which is static during a replay) follows the read registers and
hands timing recovery 256 bits, the even beat above the odd beat, each as {half 1, half 0}.

``cap_busy`` is high while either slot is not FREE. A slot is FILLING from the start edge through
the last write, so this covers framing and the write registers as well. It keeps the capture
gate open while a pulse waits in a slot for a chip buffer, and the pulse is replayed as soon as
the correlator drains, without a new pulse to wake the region.


Timing recovery
===============

Replay starts at the first timing recovery edge where ``replay_request`` is high and
``trec_active`` is low. At that edge timing recovery loads from the replay slot's record the chip
period P, the two loop shifts ``kp_shift`` and ``ki_shift``, the beat count, the truncated flag
and the tag, and clears ``prop`` and ``integ``. The pulse holds L = 4 x beats samples.

.. list-table:: Formats in timing recovery
   :header-rows: 1
   :widths: 30 45 25

   * - Quantity
     - Format
     - Width
   * - chip period P
     - unsigned Q9.7 samples
     - 16
   * - position ``pos``
     - unsigned Q11.13 samples
     - 24
   * - nominal step ``step_nom = P << 5``
     - Q13 samples, half a chip
     - 24 (at most 2^20)
   * - ``prop``, ``integ``
     - signed Q13 samples, wrapping
     - 24
   * - NCO sum
     - signed
     - 26
   * - ``mu = pos[12:0]``
     - unsigned Q0.13
     - 13

NCO and tokens
--------------

The NCO register makes one token per cycle while replay runs. Token 0 is the on-time point of
chip 0, token 1 the midpoint after it, token 2 the on-time point of chip 1, and so on. The
register holds 0 while replay is stopped, and from the edge after the start it loads at every
edge::

    pos_next = pos + step_nom + sext(prop) + sext(integ)     (26-bit signed)

The first update therefore gives ``pos = step_nom``, and the first on-time point sits at P/2. The
PI sum, the step add and the accumulate share this one cycle, which is why the loop gains are
powers of two.

Replay ends with an END token, which carries the chip count N, the number of valid on-time
tokens (0 to 64). These rules decide it:

* An on-time token at position p is valid only if p + (``step_nom`` >> 1) + (``step_nom`` >> 2)
  < (L << 13), compared as 25-bit unsigned numbers. In words, a chip counts only if its on-time
  point plus three eighths of a chip lies within the captured samples. The first on-time token
  that fails this becomes the END token.
* After the 64th valid on-time token (chip 63), the next token, which would be its midpoint, is
  the END token.
* If ``pos_next`` is 2^24 or more, or not above ``pos`` (NCO carry out, or a step that is not
  positive), the next token is the END token.

So a pulse of zero beats gives N = 0, and replay always ends within 128 tokens, END included. The
last-chip rule matters for pulses that do not start on a beat boundary. As an example, take a
Barker 5 pulse with 10 samples per chip that starts at sample 3 of its first beat. Its 50 samples
end at sample 52, so 14 beats are captured (L = 56), and without correction the on-time points
fall at 5, 15, 25, 35, 45 and 55. The sixth point plus three eighths of a chip is 58.75, outside
the 56 samples, and N = 5 as it should be. The loop cannot fix such a count itself, since the
first error reaches the NCO only ten updates later.

A quarter chip, which we tried first, is not enough, because the captured length is rounded up to
whole beats. Take 9 chips of 8.125 samples from sample 3. The pulse ends at sample 76, 20 beats are
captured (L = 80), and the tenth on-time point lies at 77.19. With a quarter chip it reaches 79.22
and counts, so N = 10 and no code of length 9 is eligible. With three eighths it reaches 80.23,
and N = 9. The reference model gives these counts under both rules.

Gardner loop by edge
--------------------

Edge 0 is the NCO update that produced a token. The NCO register drives the SRAM address with no
register in between, which is what keeps the loop inside ten edges.

.. list-table:: Pipeline of one token
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Work
   * - 0
     - NCO register loads ``pos``
   * - 1
     - SRAM read: n = pos[23:13], m = max(n-1, 0), B = m >> 2 (beat 0 to 511),
       ``rd_odd_addr`` = B >> 1, ``rd_even_addr`` = (B+1) >> 1 (8 bits, wrapping)
   * - 2
     - read registers: beats B and B+1 as a window of eight samples w[0..7], and beside them the
       clamped tap positions
   * - 3
     - tap select from the read registers through the slot select
   * - 4
     - Farrow a, b and c
   * - 5
     - Farrow t
   * - 6
     - interpolant y
   * - 7
     - detector differences (on-time tokens of chip 1 onwards) and the signal level
   * - 8
     - error product e, and the two shifts raised by the level
   * - 9
     - loop filter loads ``prop`` and ``integ``
   * - 10
     - NCO update that first uses the new ``prop`` and ``integ``

If B is even, beat B is the even word and B+1 the odd one, and if B is odd the other way round.
The taps are, for i = 0 to 3::

    s_i   = clamp(n - 1 + i, 0, L - 1)
    tap_i = w[s_i - 4B]
    xm1 = tap_0,  x0 = tap_1,  x1 = tap_2,  x2 = tap_3

A tap that would lie outside the captured samples therefore repeats the first or last captured
sample, and a tap never reads a word of an older pulse. Every token that is used (the valid
on-time tokens and the midpoints between them) has its four taps inside the window. The taps of
any other token are don't-care.

Arithmetic
----------

The Farrow interpolator is parabolic with alpha 1/2 and runs on I and Q alike, with 16-bit
signed samples and ``>>>`` an arithmetic shift (floor)::

    a = x2 - x1 - x0 + xm1                  18-bit signed
    b = -x2 + 3*x1 - x0 - xm1               19-bit signed
    c = x0
    t = b + ((a * mu) >>> 13)               20-bit signed, mu unsigned
    y = (2*c + ((t * mu) >>> 13)) >>> 1     18-bit signed

The interpolant can exceed the sample range by half (at mu = 1/2), which the 18 bits cover with
room. The Gardner detector runs on the valid on-time token of chip k >= 1, with ``y_prev`` the
on-time interpolant of chip k-1 and ``y_mid`` the midpoint between them::

    dI = (y_prevI - yI) >>> 6      dQ = (y_prevQ - yQ) >>> 6      13-bit signed
    mI = y_midI >>> 6              mQ = y_midQ >>> 6              12-bit signed
    e  = mI*dI + mQ*dQ                                            26-bit signed

    level = min(oct(y_prev), oct(y))                              0 to 4
    prop  <= sext24(e >>> (kp_shift + 2*level))                   truncated to 24 bits
    integ <= integ + sext24(e >>> (ki_shift + 2*level))           24 bits, wrapping

where oct(y) counts the octaves above 8191 of the larger part of y, each part taken in ones'
complement (v for v >= 0, -v-1 otherwise): 0 below 8192, 1 from 8192, 2 from 16384, up to 4.
``prop`` keeps its value until the next error. For a bit-accurate model it helps to number the
NCO updates u = 0, 1, 2 and so on, with u = 0 the first update after replay start, so that token t
has the position of update t. Update u then uses the filter values after every error of an
on-time token t <= u - 10 and none of the later ones. No token is ever stalled.

The error grows with the square of the amplitude, since there is no gain control ahead of the
detector. The level takes that out above 8191: each octave of the on-time points raises both
shifts by two, so every amplitude from 8192 up has the loop gain of 4096 to 8191, and below 8192 the
gain falls with the square of the amplitude. The smaller of the two points counts, because an
interpolant near a chip edge can overshoot the constant envelope by half and would otherwise halve
the gain where the loop has to pull. At full scale without the level, the reset gains would give a
proportional step of 0.3 samples per error, five chips ahead of its correction, and the loop would
ring.

The reset gains are ``kp_shift`` = 8 and ``ki_shift`` = 12 (LOOP_GAIN = 0x00000C08), and they are
checked for sample amplitudes from 2000 to 32767. The reference model's loop check
(``pcd_model.py --loopcheck``) sends, for each chip period from 8 to 256 samples and each start
offset, Barker 13 and Barker 5 at eight carrier phases and 1600/P (at least 8) binary and half as
many eight-level random codes of up to 64 chips at random carrier phases, 8,428 pulses in all. Short
chips get the most codes, because a pulse that ends on a beat boundary leaves its last on-time point
only P/8 + 0.5 samples of room. With the reset gains it misses no pulse at amplitudes of 2000, 8000,
16000, 24000 and 32767 (section Loop gains and reports gives the figures of both loops).

The measured chip period is::

    period = ((step_nom + integ_final) >>> 5) mod 2^16      Q9.7 samples

where ``integ_final`` includes the errors of every valid on-time token. The END token waits in
the pipeline until the last error has passed the loop filter.

``pcd_trec`` carries a concurrent assertion of the loop latency. It checks that the error of the
on-time token issued by NCO update c is loaded into the filter registers at edge c+9 and first
used by update c+10.

Outputs
-------

Timing recovery sends the slicer registered tokens: ``tok_valid``, ``tok_ontime``, ``tok_end``,
and yI and yQ (18 bits each). Only the valid on-time tokens and the END token are sent, the
on-time tokens 7 edges after their NCO update and END 10 edges after its own. The END token also
carries N (7 bits), the measured period (16 bits), the truncated flag and the tag, and nothing
follows it. ``trec_active`` rises at the start edge and falls at the edge after END has been
presented to the slicer, when every read of the replay is long done.


Slicer
======

The slicer loads its working settings from the replay slot's record at the first slicer edge
with ``trec_active`` high and ``loaded`` low. They are M-1 (4 bits), the thresholds T[0..15]
(16 bits each) and the cosines C[0..15] (8-bit signed). M-1 and the cosines are written at the
same edge straight into the chip buffer being filled, for the correlator. ``loaded`` clears at
the edge that hands the buffer over, and ``slc_busy`` is ``loaded`` or any CORDIC stage valid.

The CORDIC runs in vectoring mode on every valid on-time interpolant (x = yI, y = yQ), with 21-bit
signed x and y and a 16-bit angle where 2^16 is one turn::

    if x < 0:  x, y, z = -x, -y, 0x8000
    else:      z = 0
    for i in 0 .. 15:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
    phase = z mod 2^16

The three assignments in each step use the values from before the step. A[i] is
round(atan(2^-i) x 65536 / 2 pi), which is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10,
5, 3, 1, 1 and 0. The CORDIC does two iterations per stage and has eight stages after the
pre-rotation, so a phase leaves it 9 edges after its interpolant. The END token rides through the
same pipeline behind the last phase.

For chip k >= 1, with M = (M-1 field) + 1::

    d   = (phase_k - phase_{k-1}) mod 2^16
    cnt = number of j in 0 .. M-1 with d >= T[j]
    sym = 0 if cnt == M else cnt

The difference d takes one stage. The quantizer then takes two, first the 16 threshold compares
into a register and then the count and the wrap to symbol 0. In R3 the worst placed path of the
block ran through the compares and the count in one cycle (+1.4 ps), so we split them after that
run, at the cost of one cycle of latency. The symbol of chip k goes to entry k-1 of the chip
buffer. A pulse of N chips leaves N-1 symbols, in entries 0 to N-2. With the reset configuration
(M = 2, T[0] = 0x4000, T[1] = 0xC000) a phase step within a quarter turn of zero gives symbol 0
and one near half a turn gives 1.

There are two chip buffers, each holding 64 four-bit symbols, N (7 bits), the measured period,
the truncated flag, the tag, M-1 and the 16 cosines. The slicer fills them alternately (pointer
``wr_sel``). The END token's fields are written when it arrives, and once END has passed the
CORDIC, the difference and the quantizer behind the last symbol, the slicer flips its toggle of
the buffer. That is 13 edges after END was presented to the slicer. The END token always fills
a buffer, even for N = 0 or 1, and every pulse reaches the correlator and gets a report.
``chipbuf_free_next`` is buffer ``wr_sel`` empty, and ``chipbuf_full_any`` is either buffer
full.


Correlator
==========

The code library is two 256x128 SRAMs, ``u_lib_lo`` for row bits 127:0 and ``u_lib_hi`` for
bits 255:128, read together at one address. A code of N chips is stored as its N-1 differential
symbols. Row r holds symbol j = r mod 64 of the 64 codes of group r/64, and code 64g+l sits in
bits 4l+3 to 4l of row 64g+j. Rows with j = 63 are never read. The code length table holds 256
seven-bit lengths in registers, where 0 marks an unused entry and 2 to 64 a code of that many
chips. A length of 1 or of 65 to 127 can be written and read back, but such a code is never
eligible, since a pulse with fewer than two chips makes no pass and N never exceeds 64.

The correlator takes the full chip buffers in the order they were filled (pointer ``rd_sel``).
With S = N-1 symbols it works as follows:

* If N < 2, it makes no pass and the result is no match.
* With the 32 lanes built it makes passes g = 0 to 7, one row per cycle. Pass g covers codes 32g
  to 32g+31 from rows 64(g/2) to 64(g/2)+S-1, taking the low half of each row (``u_lib_lo``) when
  g is even and the high half (``u_lib_hi``) when g is odd, so each row is read twice. With 64
  lanes, the alternative, it makes passes g = 0 to 3 over rows 64g to 64g+S-1 and uses whole
  rows.
* In each read of symbol j, lane l forms ``e = rx[j] - lib_l`` as a 5-bit signed number, adds M
  if e < 0, and adds ``C[e[3:0]]`` (sign-extended) to its 15-bit signed accumulator. For symbols
  within the alphabet this picks C[(rx - lib) mod M], the score of that phase error.
* After a pass, the candidates are the lanes whose code length equals N. The pass's best is the
  largest accumulator among them, with ties to the lower lane. It replaces the running best only
  if it is strictly larger, and ties go to the lower code index.
* With no candidate in any pass, the result is no match, with code 0 and peak 0.

A peak lies between -63 x 128 and 63 x 127, which 15 bits hold. The pulse's settings and report
fields are copied at the start edge, and the lanes take M and the cosines from those copies, not
from the chip buffer.

The library read data is registered at each macro (one read register for the whole 256-bit row,
loaded only in the cycle after a read) and again at each group of eight lanes, because the row
fans out to lanes spread over the correlator's 128 um. With 32 lanes the half select sits
between the two registers. A row read takes five edges to reach the lanes (address register,
SRAM, read register, group register, accumulator), and the max tree adds three more.

As soon as the running best of the last pass is known, the correlator hands the chip buffer back
(it flips its toggle and ``rd_sel``) and holds the result (code, peak, period, N, truncated, no
match, tag) for the report FIFO. The FIFO's ready is a register output (not full), so a result
goes in only at an edge where the FIFO was not full during the cycle before. A pop from a full
FIFO lets it in one edge later, never at the same edge. A result held for a full FIFO has already
given its chip buffer back, and with
the four FIFO entries, the held result, two chip buffers and two slots the block holds nine
unreported pulses. The correlator starts no other pulse while it holds a result. ``cor_busy`` is
high while a pulse is in progress, a result is held, or a library access is in flight or not yet
released.

Counted in edges, a full chip buffer whose toggle flips at edge T starts at T+1 if the cor gate
is open and at T+2 if it was closed. The result goes into the FIFO, and ``rpt_valid`` rises if
the FIFO was empty, 8(N-1)+9 edges after the start with 32 lanes, or 4(N-1)+9 with 64 lanes (513
or 261 for N = 64). With N < 2 it goes in one edge after the start.

Code library and length table accesses from the register port are taken only while no passes run,
that is while the correlator is idle or holds a finished result. An access is done four edges
after it is taken (length written or read, row written, or row in the read register). No new
pulse starts while an access is pending or its done flag is up, so a row read stays in the read
register until the register side has taken it. An access therefore waits at most for one pulse's
correlation, however long ``rpt_ready`` stays low.


Report
======

``pcd_rpt`` holds a FIFO of four entries and drives ``rpt_valid`` and ``rpt_data`` from
registers. A report moves at an edge with ``rpt_valid`` and ``rpt_ready`` both high, and each
report leaves exactly once. ``rpt_nonempty`` keeps the cor gate open while a report waits, and
the report counter (32 bits, wrapping) counts transfers. The word layout is given in the
Conchos-PCD interface specification (section Reports).


Control
=======

The register port is a four-phase request/acknowledge handshake on clk_reg. Identity, the
configuration source registers and the library staging row live in the clk_reg domain and are
answered there. Status and counter reads, the configuration commit and every library or length
table access cross to the ungated clk_smp side over one request/acknowledge channel with two-flop
synchronizers on ``xreq`` and ``xack``. The clk_smp side acts once while its synchronized request
is high, abandons an access whose request falls first, and answers through ``xack``. Every access
over the channel is idempotent, and a repeat after a reset does no harm.

The holding registers of the channel (operation, index and data, the configuration source while a
commit is up, the staging row, the result register and the returned library row) are stable
whenever the other side may read them. The configuration source registers have reset values,
but they take them only at reset edges where ``xreq`` has already been low for two clk_reg
cycles, so that a commit in flight never copies a half-reset configuration. For ``rst_reg_n``
first sampled low at edge a, ``xreq`` is cleared at edge a+2 and the source registers take their
reset values at edge a+4 and every later reset edge. The clk_smp side has seen the request fall
and dropped its copy long before, since its synchronizer takes about three clk_smp cycles.

The configuration record is the same in the source registers, the shadow, and each slot. It is
414 bits, packed as below.

.. list-table:: Configuration record
   :header-rows: 1
   :widths: 22 38 40

   * - Field
     - Bits
     - Use
   * - chip period
     - 15:0
     - timing recovery, Q9.7 samples
   * - M-1
     - 19:16
     - slicer and correlator
   * - ``kp_shift``
     - 24:20
     - loop filter
   * - ``ki_shift``
     - 29:25
     - loop filter
   * - T[j], j = 0 to 15
     - 30+16j+15 to 30+16j
     - slicer
   * - C[j], j = 0 to 15
     - 286+8j+7 to 286+8j
     - correlator

A write to CONFIG_COMMIT makes capture copy the whole source into the shadow at one edge, but
never at an edge where a pulse starts. A record is always one complete configuration. The
shadow changes only on a commit or a clk_smp reset, which loads the register reset values into
it. The source cannot change while a commit is pending, because the port handles one access at a
time.


Cycle budget
============

A pulse of up to 512 beats must be reported within 850 cycles of its last beat, at about one
pulse per microsecond (937.5 cycles). The worst case is a pulse of 64 chips, since replay time
depends only on the chip count. We count edges from the one that samples the last beat (edge 0)
to the one at which ``rpt_valid`` rises with the report, reading them off the RTL. Every regional
gate except cap is taken as closed when the pulse arrives, which is the case at one pulse per
microsecond, and each closed gate costs one edge for its enable register.

.. list-table:: Edges after the last beat, pulse of 64 chips
   :header-rows: 1
   :widths: 58 14 14 14

   * - Step
     - Edges
     - Edge reached, 32 lanes
     - Edge reached, 64 lanes
   * - write register, then SRAM write and slot FULL
     - 2
     - 2
     - 2
   * - replay request, trec enable register, replay start
     - 2
     - 4
     - 4
   * - NCO updates of 128 tokens (64 on-time, 63 midpoints, END)
     - 128
     - 132
     - 132
   * - END through the loop pipeline to the slicer
     - 10
     - 142
     - 142
   * - CORDIC pre-rotation and eight stages
     - 9
     - 151
     - 151
   * - phase difference, threshold compares, count
     - 3
     - 154
     - 154
   * - chip buffer handed over (toggle)
     - 1
     - 155
     - 155
   * - cor enable register, correlator start
     - 2
     - 157
     - 157
   * - passes of 63 rows, up to the last row's address register
     - 504 or 252
     - 661
     - 409
   * - SRAM, read register, group register, accumulator, max tree (3), running best, FIFO
     - 9
     - 670
     - 418

With the 32 lanes built, a pulse is reported 670 cycles after its last beat, 180 cycles inside
the limit. The 64-lane alternative would take 418. Each halving of the lanes adds 252 cycles. From
replay start to the result the back end takes 666 cycles (414 with 64 lanes), of which the
correlator takes 513 (261). The second chip buffer lets a pulse be replayed and sliced while the
correlator still works on the one before, so a short pulse that follows a long one does not queue
behind it, and a pulse takes the correlator for less than the 937 cycles between pulses. A slot
frees at the end of its replay, and the first start edge that finds it free is the 145th after a
64-chip pulse's last beat (14 + E edges after the replay's start, for an END token at index E), so
at this rate a slot is always free when the next pulse starts. The 850-cycle figure holds with
``rpt_ready`` high for each pulse ending at least 937 cycles after the one before, counted from
the edge at which the pulse ends. Closer pulses are still reported in order, but can wait for
the correlator.

These counts come from reading the RTL. The measured figures come from the testbench's sustained
workload run, which prints ``id_latency_cycles`` and ``report_interval_cycles``. In R8 it gave 671
and 937 cycles, and the testbench's figure, which counts one cycle more than the reading above, is
the one held to the limits.


Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 20 15 50

   * - Clock
     - Frequency
     - Period
     - Source and entry
   * - ``clk_smp``
     - 937.5 MHz
     - 1.06667 ns
     - sample-clock PLL (ADC rate / 4), at the midpoint of the south edge
   * - ``clk_reg``
     - 125 MHz
     - 8 ns
     - instrument control fabric, east edge, asynchronous to clk_smp
   * - ``scan_clk``
     - 100 MHz
     - 10 ns
     - test controller, east edge, scan shift only

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 30 28 30

   * - Mode
     - Case analysis
     - Clocks timed
     - Notes
   * - ``func``
     - ``scan_mode`` 0, ``scan_en`` 0
     - clk_smp, clk_reg
     - scan_clk is not defined. ``scan_in`` and ``scan_out`` are timed against the trunk that
       each chain shifts on (chains 0 to 14 clk_smp, chain 15 clk_reg) with 40% of its period,
       and need no exception.
   * - ``shift``
     - ``scan_mode`` 1
     - scan_clk on both trunks
     - clk_smp and clk_reg are not defined. ``scan_en`` is free, so shift and capture are both
       timed, and every data port gets 40% of the scan_clk period.

clk_smp and clk_reg are asynchronous, and every transfer between them goes through the channel
described under Control or through a reset synchronizer.

Root muxes and trunk
--------------------

After its pin buffer, clk_smp passes the root mux ``u_mux_smp`` at the south midpoint, which
selects scan_clk when ``scan_mode`` is high. A second root mux, ``u_mux_reg``, by the east edge
does the same for clk_reg. Every flop shifts on scan_clk. Each mux is an inverter and an AO22 cell
of the kit, placed by hand in ``pcd_clk_mux``. A plain conditional assign was mapped by synthesis
to an OA222 cell with a consensus term, which let scan_clk through with ``scan_mode`` held at 0
and put two clocks on every register in R1.

The clk_smp trunk rises on M5 and M7 from the root mux to the strip's centre line and runs both
ways along the long axis on M6, with a double-width, double-spacing rule and large clock buffers
about 80 um apart. M7 is vertical in this kit, which is why the long run is on M6. Trunk buffers
and gates may be SLVT. Every clk_smp port register sits within 53 ps (5% of the period) of the
mean clock arrival. R1 to R3 were timed with ideal clocks, and the trunk and the regional trees
stand from R4 on (section Insertion delay and skew).

Regional gates
--------------

Each region takes the trunk through one integrated clock gate (``pcd_clk_gate`` around
``ICGx2_ASAP7_75t_L``, instances ``u_gate_cap``, ``u_gate_trec``, ``u_gate_slc`` and
``u_gate_cor``), and the regional tree is built below it. The gate's test enable is ``scan_en``,
which makes every gate transparent while scan shifts. The ungated branch feeds only the clk_smp
side of ``pcd_ctl``, the pulse-present detector, the enable registers and the reset synchronizer,
and between pulses only these toggle. At least 85% of clk_smp flops sit behind a regional gate.

Each enable register sits on the ungated branch next to its gate, where a closed gate can always be
reopened. It loads ``rst | want`` at every edge. It is therefore 1 during reset, and every gate
stays open while its domain is in reset. The want term is set by an event from outside the region
and held by the region's own busy levels until the last register of its work has loaded. Because
the register lags its want term by one edge, a region always gets one edge after its want falls.

.. list-table:: Gate enables
   :header-rows: 1
   :widths: 10 45 45

   * - Gate
     - Set by
     - Held by
   * - cap
     - the ``pulse_present`` port, through one OR gate straight into the gate enable, for the next
       edge, and through the enable register together with ``pp_q``, or a configuration commit
       (``ctl_cap_access``)
     - ``cap_busy`` (either slot not FREE) and ``ctl_cap_access`` until the commit is done
   * - trec
     - ``replay_request`` from the slot manager
     - ``trec_active`` (replay and its reads in flight, until the slicer has taken END)
   * - slc
     - ``trec_active`` (a replay has started)
     - ``slc_busy`` (settings loaded, or a CORDIC stage valid)
   * - cor
     - ``chipbuf_full_any`` (a chip buffer written full, also for N < 2), or a library or length
       table access (``ctl_cor_access``)
     - ``cor_busy`` (a pulse in progress, a held result, or an access in flight or not yet
       released), ``rpt_nonempty``, ``chipbuf_full_any`` and ``ctl_cor_access``

In terms of the enable registers::

    cap_enable_q  <= rst | cap_busy | ctl_cap_access | pulse_present | pp_q
    trec_enable_q <= rst | replay_request | trec_active
    slc_enable_q  <= rst | trec_active | slc_busy
    cor_enable_q  <= rst | chipbuf_full_any | cor_busy | rpt_nonempty | ctl_cor_access

    u_gate_cap.ENA = pulse_present | cap_enable_q

The cap term needs ``pulse_present`` and ``pp_q`` because ``cap_busy`` rises only at the start
edge. Without them a short pulse could find the gate closed at its start edge or the edge after
it, so a pulse of one beat lost its beat and a ``pulse_present`` that was high for one sampled
edge was never counted. The path from
the port to the gate is still the one OR gate, and the port also feeds the enable register.

The capture gate's ``pulse_present`` path is the tightest enable. ``pulse_present`` arrives
427 ps after the mean clock arrival, while the gate's clock arrives about one regional tree and
the gate itself (155 ps) before the mean. The 5% early derate on the root and trunk takes about
7 ps more and the enable setup of an LVT ICGx2 at SS 52 ps, which leaves
1066.67 - 427 - 155 - 7 - 32 - 52 = about 393 ps for the pin buffer, the OR gate and the wire. The gate therefore sits on the trunk
directly below the ``pulse_present`` pin, with nothing but the pin buffer and the OR gate between
them.

Insertion delay and skew
------------------------

The target is at most 350 ps of clk_smp insertion delay to every flop and SRAM, gated regions
included, and at most 80 ps of skew, both at SS and FF with the 5% OCV derate.

.. list-table:: Insertion delay budget at SS, nominal
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Delay (ps)
   * - pin buffer and root mux
     - 70
   * - trunk to the farthest gate
     - 80
   * - regional gate
     - 25
   * - regional tree
     - 130
   * - total, nominal
     - 305
   * - total with the 5% late derate
     - 320

This leaves 30 ps against 350. The first trunk plan, with LVT buffers 40 um apart, an AO22 root
mux, an ICGx4 gate and a 150 ps regional tree, reached 347 ps nominal and 364 ps derated before
the pin buffer's 25 ps, which is why the trunk now uses M6, buffers about 80 um apart and SLVT
where needed.

Skew is held as one window for every clk_smp sink, the ungated branch and the SRAM clock pins
included. All sinks must arrive within 55 ps of each other at nominal delay, split as 40 ps inside
a region and 15 ps between regions. Skew is measured as the latest derated arrival minus the
earliest, with common path pessimism removed. The common path may be as short as the pin buffer
and root mux (70 ps). In the worst case the latest sink then has 235 ps and the earliest 180 ps
of path that is not shared. Derated, that gives 235 x 1.05 - 180 x 0.95 = 75.75 ps, which meets
80 ps. Separate bounds on the region means (30 ps) and on the spread inside each region (50 ps)
would have allowed 110 ps between the earliest and the latest sink, and even a nominal window of
80 ps reads about 99 ps once derated.

Each region's earliest and latest arrival, derated, is reported from the routed layout at SS and
FF in both modes by ``make clock-checks``. In the signing run R8 every sink arrived between 230.9
and 294.1 ps at SS with 51.7 ps of skew, and the table by region is in the Conchos-PCD integration
notes (section Clocks).


Resets
======

Every flop has a synchronous reset or none, because ASAP7 has no scan flop with an asynchronous
reset. Data and holding registers that need no reset have none, and every pipeline valid flag has
one. Each reset port feeds its own two-flop synchronizer (``pcd_reset_sync``), whose flops have
no reset, on the root clock of its domain. The synchronized reset is forced inactive while
``scan_mode`` is high.

For a reset held low from edge a of its clock (the first edge that samples it low), the
synchronized reset is high from the cycle after edge a+1, and every ungated flop is reset at edge
a+2. The enable registers load 1 at that edge. A closed gate then passes edge a+3, and every
gated flop is reset there at the latest. On release, at the first edge b that samples the port
high, the synchronized reset stays high through edge b+1, and b+2 is the first edge of normal
operation.

Minimum lengths
---------------

``rst_smp_n`` must be low for at least 48 clk_smp cycles (51.2 ns). The clk_smp domain itself
needs four edges (two synchronizer stages, the reset edge of the ungated flops, one more for a
gate to open). The longer need comes from a handshake in flight. At the reset edge the clk_smp
side drops ``xack``, but the clk_reg side may already hold ``xack`` = 1 in its synchronizer. It
then reads the result register and drops ``xreq`` up to three clk_reg cycles (24 ns, 23 clk_smp
cycles) later. The clk_smp side must stay in reset until that dropped request has passed its own
two flops (three cycles). Otherwise it would act again on the old request and rewrite the result
register while the clk_reg side reads it. That adds up to about 30 cycles. We set 48 cycles,
which is just over the 48 ns of the clk_reg minimum, so one reset pulse of 52 ns or more meets
both.

``rst_reg_n`` must be low for at least 6 clk_reg cycles (48 ns). The third edge that samples it
low resets ``xreq`` and ``reg_ack``. The clk_smp side sees the dropped request within three
clk_smp cycles, less than one clk_reg cycle, and either abandons its access or finishes it and
drops ``xack``. Two more cycles carry that dropped ``xack`` through the clk_reg synchronizer, so
the first access after the reset starts from a settled acknowledge, and the configuration source
registers take their reset values only after ``xreq`` has been low for two cycles. That makes
3 + 1 + 2 = 6 cycles. Both minimum lengths assume that both clocks run.

One domain alone
----------------

A reset of one domain alone leaves the other domain working, and no port accepts a transfer
while the logic behind it is in reset.

A clk_smp reset clears the slots, the pipelines, the chip buffers, the correlator, the report
FIFO, the counters and the code length table, and loads the register reset values into the
configuration shadow. Every pulse not yet reported is lost, and the next tag is 0. The code
library rows and the clk_reg side keep their contents. An access that needs the clk_smp side
waits for ``reg_ack`` until that side is out of reset and then completes.

A clk_reg reset clears the register port and the channel request and returns the configuration
source registers to their reset values. The staging row and the holding registers keep their
contents. The clk_smp side keeps capturing and reporting with the configuration last committed,
and a channel access in flight is either completed once or abandoned on that side.

The exact effect of each reset at the ports is given in the Conchos-PCD interface
specification (section Resets).


Floorplan
=========

Coordinates are in um from the die's south-west corner.

Outline
-------

The die outline is exactly 4:1 and the core is inset from it by an equal margin m on all four
sides. With core width W and height H::

    W + 2m = 4 (H + 2m)    so    W = 4H + 6m

We fix the height first. The code library SRAMs are 84 um high and are never rotated. The pulse
buffer SRAMs stand flush with both long edges of the core, and the pins of the north and the
south row must all fall on M4 tracks (pitch 0.048 um). H must therefore be a whole number of M4
pitches as well as of rows (0.27 um), and it moves in steps of eight rows (2.16 um), the smallest
step that is both. The smallest such height that holds the library SRAMs is 84.24 um (312 rows),
which leaves 0.24 um between the two pulse buffer SRAMs of a column and 0.24 um beside each library
SRAM. The margin is a whole number of rows, at least eight (2.16 um), which is also 45 M4 pitches.
With H fixed, a wider margin only widens the core and lowers utilization.

Utilization, counting standard cells and macros, starts at 53%. In R3 the cells with their scan
flops come to 7,236.7 um2 and the macros to 8 x 16.72 x 42.0 + 2 x 16.72 x 84.0 = 8,426.88 um2,
so 53% asks for a core of 29,554 um2. With H = 84.24 um and m = 2.16 um, W = 4 x 84.24 +
6 x 2.16 = 349.92 um, the core is 29,477.3 um2 and utilization is 53.1%.

An earlier plan asked for a core of at least 86.4 um. Its smallest strip (core 358.56 x 86.4 um)
gave 50.5% at 32 lanes and could not reach 53% (run R6).

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - die
     - 354.240 x 88.560 um (31,371.5 um2)
   * - core
     - 349.920 x 84.240 um, 312 rows, from (2.160, 2.160)
   * - margin m
     - 2.160 um on every side
   * - standard cells with scan flops (R3, at the floorplan of R7)
     - 7,236.7 um2, 7,228.0 um2
   * - macros
     - 8,426.88 um2
   * - utilization at the floorplan, cells and macros (R7)
     - 53.11%

The outline is fixed at RTL freeze, when the flow's ``DIE_HEIGHT`` and ``CORE_MARGIN`` are set to
hold it. Until then the flow derives it from the netlist. The floorplan check judges utilization
at 53 +- 1% on the floorplan, before placement adds buffers and spare cells.

Columns
-------

The strip is laid out along the data flow from west to east. The capture region ends where its
SRAM columns end. The other region edges are planned on a 351 um core and scale with the real
width. They place the macros, the gates and the pins, and the regions are not fenced. The
floorplan writes them to ``regions.txt`` for the later stages.

.. list-table:: Regions along the strip (R7 floorplan)
   :header-rows: 1
   :widths: 22 78

   * - x (um)
     - Contents
   * - 2.16 to 124.72
     - capture and pulse buffer: two SRAM pairs, each face to face around a 20 um pin channel,
       with the input registers along the north edge and the write registers, read registers
       and slot select in and beside the channels
   * - 124.72 to 181.61
     - timing recovery, with the cap gate on the centre line at its west end. The clk_smp pin and
       root mux sit at the south midpoint (177.12), near the slicer.
   * - 181.61 to 206.53
     - slicer
   * - 206.53 to 331.15
     - correlator, with the two code library columns back to back at its centre
   * - 331.15 to 352.08
     - max search end, report FIFO over the south pins, control by the east edge

Every pin of a macro is on its west edge on M4, and a column at MY has them on the east. Each
column needs a pin channel, and four columns with a channel each did not fit the capture region
(4 x 16.72 + 2 x 25 = 116.9 um against 110). The columns therefore face each other in pairs and
share a 20 um channel per pair. A pair holds one half of the beat for both parities, so that its
channel takes that half's 64 write data bits once for four macros. The west pair is flush with
the core's west edge. The east pair stands ``CAPTURE_STRIP`` (15.68 um) east of it, so that the
strip between the pairs can be placed. In R6 that strip followed from the region edges, and on
the narrower core it would have shrunk to 12.7 um, under the 14 um below which a strip is
blocked whole.

.. list-table:: Macro placement (R7 floorplan)
   :header-rows: 1
   :widths: 36 12 20 32

   * - Instances (in ``u_cap`` or ``u_cor``)
     - Orientation
     - x (um)
     - Notes
   * - ``u_buf_s0_p0_h0``, ``u_buf_s1_p0_h0``
     - MY
     - 2.16 to 18.88
     - half 0, pins east into the west channel
   * - ``u_buf_s0_p1_h0``, ``u_buf_s1_p1_h0``
     - R0
     - 38.88 to 55.60
     - half 0, pins west into the west channel
   * - ``u_buf_s0_p0_h1``, ``u_buf_s1_p0_h1``
     - MY
     - 71.28 to 88.00
     - half 1, pins east into the east channel
   * - ``u_buf_s0_p1_h1``, ``u_buf_s1_p1_h1``
     - R0
     - 108.00 to 124.72
     - half 1, pins west into the east channel
   * - ``u_lib_lo``
     - R0
     - 252.07 to 268.79
     - pins west, toward the correlator's west half
   * - ``u_lib_hi``
     - MY
     - 268.87 to 285.59
     - pins east, toward the correlator's east half

In each buffer column the slot 0 macro is flush with the north core edge (y = 44.40 to 86.40)
and the slot 1 macro with the south edge (y = 2.16 to 44.16). The west channel (18.88 to 38.88)
serves half 0 (samples 0 and 1 of every beat) and the east channel (88.00 to 108.00) half 1. The
15.68 um between the pairs takes the framing inputs. The library columns are centred in the
correlator region and flush with the north core edge (y = 2.40 to 86.40). Macros stand only at
R0 or MY.

Each SRAM has a placement halo of 2.16 um. SRAMs either abut (the two macros of a buffer column
0.24 um apart, the library pair 0.08 um apart) or leave a strip of at least 14 um, and the
floorplan stops on any strip between 0.5 and 14 um, because rows that short get no tap cell.
The abutting gaps and the 0.24 um south of the library are blocked. Taps stand every 25 um in
each row. The floorplan also stops when an SRAM pin misses the M4 tracks, in either row, when the
power grid has no M4 to M5 via over an SRAM on either net, or when a pin leaves its edge or
layer.

Every macro column blocks M1 to M4 across the strip. Signals cross a column on M5 to M7 only,
and the global route of the clock and routing stages counts the nets over each column and those
that cross it (``sram_crossings.txt``). Signal routing stops at M7, and the router starts on M2
because M1 holds the cell pins and rails.

The trec and slc gates sit at their regions' centres on the centre line (y = 44.28). The centre
of the correlator region falls on the library columns, so the cor gate sits just east of them,
and its tree crosses the columns on M5 to M7 to reach the lanes west of them.

The cap gate feeds two groups of registers: the capture data path by the SRAMs (input, write and
read registers, about 800 flops at x = 20 to 105 um) and the slot records, shadow and counters
(about 1,400 flops), which placement pulls east toward their loads in the later regions (x = 130
to 250 um in R6). In R6 the gate stood under ``pulse_present`` in the strip between the pairs at
x = 63 um, so its tree ran back east along the strip, its last sink was 340 ps late at the clock
stage and every other region was padded to match. The gate now takes the trunk on the centre line
just east of the capture columns, between the two groups, and ``pulse_present`` stands on the
north edge above it. The trunk's centre line runs in the 0.24 um gap between the stacked capture
SRAMs, so the other places on it would have been a pin channel or the strip between the pairs,
both further from the east group. The enable path from ``pulse_present`` to the gate is a 42 um
run through one buffer and one OR gate.

.. list-table:: Clock cells as placed (R7 floorplan)
   :header-rows: 1
   :widths: 40 30 30

   * - Instance
     - Cell
     - Lower-left (um)
   * - ``u_clk.u_mux_smp``
     - AO22x2 and INVx2
     - 177.12, 2.16 (the AO22)
   * - ``u_clk.u_mux_reg``
     - AO22x2 and INVx2
     - 351.43, 23.22 (the AO22)
   * - ``u_clk.u_gate_cap``
     - ICGx2
     - 127.87, 44.28
   * - ``u_clk.u_gate_trec``
     - ICGx2
     - 153.14, 44.28
   * - ``u_clk.u_gate_slc``
     - ICGx2
     - 194.02, 44.28
   * - ``u_clk.u_gate_cor``
     - ICGx2
     - 287.87, 44.28

Pins
----

The north edge carries the sample stream on M5 over the capture region. Bits 63:0 of
``s_axis_tdata`` stand over the west pair and bits 127:64 over the east pair, and
``s_axis_tvalid`` and ``s_axis_tlast`` over the strip between them. ``pulse_present`` stands
directly above the cap gate, just east of the capture region. The south edge carries ``clk_smp`` on M5 at its
midpoint and the report port on M5 under the report unit. The east edge carries clk_reg, scan_clk,
both resets, the register port and scan on M4. Every port has a buffer next to its pin. The pin
positions are listed in the Conchos-PCD integration notes (section Pins).

Power grid
----------

The grid follows the stock ASAP7 rails on M1 and M2 with straps on M5 and M6, adds M7 straps as
the block's supply pins and gives each SRAM a macro grid on M5.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 16 24 60

   * - Layer
     - Direction
     - Shapes
   * - M1, M2
     - along the rows
     - rails on every cell row, 0.018 um wide
   * - M5
     - vertical
     - straps 0.12 um wide, VDD and VSS 0.072 um apart, pair pitch 5.4 um, and over each SRAM
       straps at 2.16 um that pick up its M4 supply rails
   * - M6
     - horizontal
     - straps 0.288 um wide, pair pitch 5.4 um (16 per net)
   * - M7
     - vertical
     - straps 0.544 um wide, 0.544 um apart, pair pitch 10.8 um, the block's supply pins

The stacked V6 cuts between M6 and M7 stand at a pitch of 0.078 um, because at the default pitch
they came 34 nm apart against the kit's 45 nm. Static IR drop is computed with the supply fed at
the crossings of the chip's M8 straps with the M7 straps, at the pitch assumed in the Conchos-PCD
integration notes (section Power grid and feed), rather than over the whole area. Each SRAM is
loaded with the specification's 1.5 mW (256x64) or 3 mW (256x128) plus what its Liberty view draws
on the workload run, 1.72 and 3.50 mW in R8 (R16). The limit is 3% per rail, and R8 gave 0.65% on
VDD and 0.66% on VSS.


The 1.0 GHz grade
=================

Release 2.0 is a speed grade of release 1.1 that runs clk_smp at 1.0 GHz (a 4.0 GS/s ADC divided
by 4), with release 1.1's function in the same slot, so a channel can hold either grade. The
period drops from 1066.67 to 1000 ps, and every path timed within one period loses 66.7 ps. The
port budgets (427 ps in, 480 ps out, 4.0 ns on the register port), the clock uncertainty, the
derates and the limits on insertion delay and skew stay as they are, and the specification's
limits for the grade are in ``signoff/conchos_pcd_1g.limits.toml``. The 1.0 GHz figures below are
budgets and estimates. What the grade measures goes into its own run records.

Sources and cycle budgets
-------------------------

The grade is built from release 1.1's patched sources, so it has the gating of ``rpt_valid`` and
``reg_ack`` in scan mode. ``make release11-source`` applies release 1.1's patches to a copy under
``build/release11/src``, and ``make grade1g`` runs release 1.0's stages on that copy in
``build/grade1g`` (``make grade1g-place`` and so on). The grade is not an ECO, and its netlist and
layout are its own.

The constraints of both modes read the sample period from ``SAMPLE_PERIOD``, which is set once for
each grade, 1066.67 in ``flow/config.mk`` for 937.5 MHz and 1000 in ``grade1g/config.mk`` for
1.0 GHz. Each sign-off configuration passes its grade's value to both modes. The reset wire bound
(one period) and the budgets given as a share of the period follow it. At 1.0 GHz the scan ports
get 400 ps (40%) in functional mode, and every clk_smp port register must sit within 50 ps (5%) of
the mean clock arrival, where R8 measured 12.2 ps.

The cycle budgets are counted in cycles and do not change. A pulse is identified within 850 cycles
of its last beat (670 by the count under Cycle budget, 671 measured in R8), and reports come at
most 937.5 cycles apart. At 1.0 GHz the same counts are shorter in time (850 ns instead of 907 ns),
and one pulse per microsecond leaves 1,000 cycles, so the testbench's workload with pulses 937
cycles apart is stricter than the grade needs.

Budget by path class
--------------------

The tables give each class on release 1.0's layout and the same layout timed at 1000 ps, which for
a path within one period is the 937.5 MHz figure less 66.7 ps. Flow figures come from the flow's
own extraction, and sign-off figures, which read about 9 ps better on the same layout (R7 against
R8), from the sign-off command. A class that is not among the five worst clk_smp endpoints of
R9's layout (all lanes and Farrow, +32.3 to +38.0 ps on the flow) is given as at least +38.0 ps.
The Gardner loop stays at 10 cycles and the NCO's accumulate and wrap at one, so none of their
stages can take a register.

.. list-table:: Paths within one period, func mode at SS (ps)
   :header-rows: 1
   :widths: 32 24 14 30

   * - Class and worst path
     - 937.5 MHz
     - Same layout at 1.0 GHz
     - Margin from
   * - correlator lanes, ``u_cor.g_group[1].u_group.rx_q[0]`` to
       ``g_lane[4].u_lane.score[11]``
     - +41.7 sign-off (R8), +32.3 flow (R7)
     - -25.0 sign-off
     - synthesis, and SLVT in the subtract, modulo and cosine lookup
   * - Farrow interpolator (loop edges 4 to 6), ``u_trec.u_farrow_q.y[9]``
     - +27.6 flow, routing stage (R7)
     - -39.1 flow
     - synthesis of the products for speed, sizing, SLVT
   * - Gardner detector and loop filter (edges 7 to 9), ``u_trec.det_d_q_q`` to
       ``u_trec.error_q``
     - +60.4 sign-off on the larger core of R6, at least +38.0 flow (R9)
     - at least -28.7 flow
     - sizing and SLVT
   * - NCO 24-bit accumulate and wrap (edge 10), ``u_trec.integ_q`` to ``u_trec.nco_q``
     - at least +38.0 flow (R9)
     - at least -28.7 flow
     - sizing and SLVT in the sum, with the NCO and filter registers placed together
   * - SRAM reads, writes and addresses (estimate)
     - at least +38.0 flow (R9)
     - at least -28.7 flow
     - sizing on the replay address

The SRAM figures rest on the typical-only timing view with its 10% derate and are estimates. The
view's 218 ps from clock to output and 50 ps of setup become 240 and 55 ps. A read register beside
its macro then has 1000 - 32 - 240 = 728 ps for the wire and its own setup, and addresses, write
data and enables must reach the pins 913 ps after the launching clock pin, before skew. The longest
of these is the replay read address, from the NCO register through the address arithmetic of edge
1 and the slot steering in capture to the pins of four SRAMs.

Hold at the SRAM pins does not depend on the period, but it is a class of its own. The view's 50 ps
of hold becomes 55 ps with the derate, so with 8 ps of uncertainty every input needs 63 ps of
minimum delay from its launching clock pin, before skew. The write registers drive the pins
directly, and a scan flop gives 25 to 31 ps from clock to output at FF, so the hold repair must add
the rest in delay cells or wire on every address, data and enable pin, in every SRAM and at every
change of the placement. On the grade's first layout the thinnest of these read +8.9 ps at FF
(``u_cap.write_data_q[75]`` to ``u_cap.u_buf_s1_p0_h1`` ``wd_in[11]``, sign-off of R12).

.. list-table:: Port, enable and clock budgets in absolute time (ps)
   :header-rows: 1
   :widths: 32 24 14 30

   * - Path or figure
     - 937.5 MHz
     - 1.0 GHz
     - Margin from
   * - ``pulse_present`` to ``u_clk.u_gate_cap.u_icg/ENA``, input delay 427
     - +307.9 flow (R7), pin buffer and OR gate 87
     - +241.2, estimate
     - none needed, the gate stands under the pin
   * - ``rpt_ready`` into the report FIFO, input delay 427
     - -48.4 flow after the tree, at least +38.0 on the final layout (R9)
     - at least -28.7 flow
     - sizing of its fanout into the FIFO entries
   * - ``rpt_valid`` through the two scan gates, output delay 480
     - +191.2 sign-off (R10), +248.8 without the gates (R9)
     - +124.5, estimate
     - the gating synthesized beside the FIFO
   * - clk_smp insertion delay and skew, at most 350 and 80
     - 294.1 and 51.7 at SS, skew 36.0 at FF (R8)
     - limits unchanged
     - the trunk, gates and balancing of R8

The capture gate keeps the budget set under Regional gates. ``pulse_present`` arrives 427 ps after
the mean clock arrival and the gate's clock about one regional tree and the gate (155 ps) before
it, with about 7 ps of early derate and 52 ps of enable setup, which leaves
1000 - 427 - 155 - 7 - 32 - 52 = about 326 ps (393 ps at 937.5 MHz) for the pin buffer, the OR gate
and the wire. The pin buffer and the OR gate took 87 ps in R7. ``rpt_valid`` has 1000 - 480 = 520 ps from the mean arrival to its pin,
against 586.67 ps. Release 1.1 put an inverter and a NOR2 from a spare group up to 53.9 um off the
path in front of the output buffer, which cost 57.6 ps (R9 against R10). In the grade the same
gating comes from the patched RTL and is placed with the FIFO's output register, so we expect a
figure between R10's and R9's, each less 66.7 ps.

The trunk to the far regions keeps its limits and loses nothing to the period. Its tree is built
again on the grade's placement, and the correlator's tree, which set the latest sink in R8, grows
with every cell that repair adds to the lanes, so R8's 55.9 ps of insertion margin is the figure
to watch.

On R9's layout the worst path moves through the flow from the CORDIC at synthesis
(``u_slc.u_cordic.z_q``, -86.8 ps with ideal clocks) to the Farrow's ``t_q`` to ``y`` stage after
placement (+4.6 ps), ``rpt_ready`` after the tree (-48.4 ps before repair), the Farrow's ``y[9]``
after that repair (+26.3 ps) and the lanes from routing on. The grade's first synthesis and
placement lead with the CORDIC, then the Farrow, the detector and the lanes, and its first clock
tree with the lanes.

Closing the 67 ps
-----------------

We take the 66.7 ps back in the order below, each step only on paths that the one before leaves
short. The shares are planned for the lanes and the Farrow stages, 67 ps in all, and the grade's
run records will show what each step gave.

.. list-table:: Where the margin comes from (planned, ps)
   :header-rows: 1
   :widths: 26 10 64

   * - Step
     - Share
     - How
   * - synthesis at 1000 ps
     - 20
     - same sources and script, faster adders and products and larger drives on the datapaths
   * - cell sizing in repair
     - 15
     - placement and every later repair resize cells and swap RVT for LVT, which is unrestricted
   * - SLVT
     - 25
     - from the clock stage on, by the rule below
   * - placement
     - 7
     - timing-driven, in the same regions, keeping the lane groups and the loop compact
   * - clock latency at the gates
     - 0
     - only for a gate enable that runs short, by a delay buffer ahead of its gate (as ahead of
       trec and slc), at the cost of insertion

The grade's layouts took the margin back with less than planned from SLVT. Synthesis at 1000 ps
gave placement +26.4 ps with ideal clocks where release 1.0 had +4.6 ps (R12), and the repairs
of the clock stage and routing, unchanged from release 1.0, left +29.7 ps at sign-off with 3.0%
of the cells SLVT (R14).

On R9's layout the clock stage's repair, which may take SLVT, raised the worst func SS setup from
-48.4 ps after the tree to +26.3 ps and ended with 3.3% of the cells SLVT (flow). For the grade,
sizing and SLVT together must give 40 ps of the 67. A cell may be SLVT only if it is one of these:

* a cell of the clock tree, as in release 1.0 (pin buffers, trunk buffers, root muxes, regional
  gates, SRAM clock buffers and the tree's own buffers)
* a cell that a repair adds or resizes from the clock stage on, in the clock stage, in routing or
  in the ECO stage, where the repairs mend slew, capacitance and fanout, setup under the stage's
  margin (5 ps at the clock stage, 0 ps in routing and the ECO stage) and hold, and pick the
  flavour by timing

Synthesis maps to LVT and RVT alone (``SYNTH_VT``), and the placement repair takes no SLVT
(``DONT_USE_CELLS``), so every SLVT cell outside the tree was put there by a repair after the tree.
The share is measured on
the final layout by the project's ``scripts/vt_share.py`` (in ``make grade1g-clock-checks``), over
every standard cell except taps, fill, decap and the SRAMs. The specification's limit is 35%, about
18,800 cells at R8's count, where R8 had 3.3% (1,750 of 53,715).

What the grade costs
--------------------

Dynamic power scales with the clock, by 1000/937.5 (6.7%). R8 drew 22.44 mW on the workload run at
TT, 20.8 mW of it in the SRAMs, which scales to about 23.9 mW (estimate). The grade's limits load
each 256x64 SRAM with 1.6 mW and each 256x128 SRAM with 3.2 mW, against 1.5 and 3.0 mW. Leakage
does not follow the clock, but it rises with the SLVT share, because an SLVT cell leaks far more
than the LVT cell of the same function.

Hold does not depend on the period, but faster and larger cells and shorter wires shorten the
minimum paths at FF. The thinnest hold of R8 was +9.2 ps at FF in both modes, on a scan path from
``u_slc.u_cordic.z_q[8][0]`` straight into the SI of ``z_q[7][5]``, and such paths lose the most
when the launching flop becomes SLVT or larger. The hold margins stay (5 ps at the clock stage and
in routing, 7 ps in the ECO stage), so we expect more delay cells than in R8, mostly on scan paths.

The grade carries release 1.0's spare cells, 16 groups and 112 cells, placed by ``flow/spares.tcl``
with the same settings and fixed from placement on, so a later fix to the grade can be made as a
metal-only ECO in the same way as release 1.1.

The slot
--------

The grade keeps release 1.0's slot: the die of 354.24 x 88.56 um, the core of 349.92 x 84.24 um
(312 rows), the macro places, the pins and their order, the power grid with its M7 supply pins,
and the M8 feed points. The floorplan runs with release 1.0's settings, and its check must still
find utilization within 53 +- 1% with the cells that synthesis adds at 1000 ps. The floorplan stage
swaps every flop for its scan twin before it writes its DEF, so the check counts the scan flops.
At 54% the core holds 7,490.8 um2 of cells, 262.8 um2 more than R7's 7,228.0 um2, and that is the
budget for what synthesis at 1000 ps may add. Placement, the tree and the repairs add cells later
and are not counted. Should synthesis exceed it, the faster mapping is kept to the paths that
need it rather than the outline moving, since the outline is part of the slot. The grade's sign-off
configuration (``signoff/conchos_pcd_1g.toml``) has a frozen table that checks the pins, the pin
order and the outline against release 1.0's final DEF. Its IR-drop check feeds the grid at the
same 132 crossings, written from that DEF, against 3% per rail. It loads each SRAM with the grade's
1.6 or 3.2 mW plus what the SRAM's Liberty view draws on the workload run, 1.82 and 3.72 mW in R14,
so the SRAMs take 22.01 mW of the 23.68 mW solved (19.2 mW from the limits, 2.81 mW from the
views, R16). Scaling R8's 0.65% and 0.66% by 6.7% gave an estimate of about 0.69% and 0.70%. R14
measured 0.58% and 0.52%, lower because R8's worst nodes were clock buffers on rail ends that
R14 does not have there (R16).


Correlator lanes
================

``LANES`` (32 or 64) is a parameter of ``conchos_pcd`` and ``pcd_cor`` only. The specification
planned 64 lanes and accepts 32 to 64, with the choice made from the placed cell count. R3 built
both from the same RTL and took them through floorplan and placement with the same scripts.

.. list-table:: Lane count (R3)
   :header-rows: 1
   :widths: 16 20 20 24 20

   * - LANES
     - Synthesized cells
     - Placed cells
     - Core (um)
     - WNS at SS (ps)
   * - 64
     - 57,884
     - 62,116
     - 369.900 x 86.400
     - -29.4
   * - 32
     - 47,284
     - 50,585
     - 358.560 x 86.400
     - +1.4

We set ``LANES`` = 32, the count nearest the planned 50,000 placed cells. Correlation then takes
eight passes, and a pulse is reported 670 cycles after its last beat (see Cycle budget), within
850. Releases 1.0 to 4.1 have 32 lanes, and release 5.0 builds the 64-lane correlator in release
1.0's slot (section The 64-lane derivative).


Scan
====

The design is full scan. The flops are swapped for scan flops after the floorplan and stitched
by location after a first global placement. In shift mode both root muxes select scan_clk, so
every flop shifts on scan_clk, and every regional gate is transparent through its test enable
``scan_en``. The synchronized resets are held inactive while ``scan_mode`` is high.

There are 16 chains. Chains 0 to 14 are on the clk_smp trunk and chain 15 is on the clk_reg
trunk, and no chain crosses between the trunks. The clk_smp flops are cut into 15 slices of equal
count along the strip, and each slice is walked in bands of 16 rows. The two flops of every
synchronizer stay next to each other in their chain, and no chain ends on the first stage of a
synchronizer. The ASAP7 scan flop has only an inverted output, so the scan input of each flop
takes the QN of the one before and every stage inverts. The scan ports stand in the RTL, with
``scan_out`` tied low until stitching.

In R3 the 9,094 flops made chains of 554 or 555 flops on the clk_smp trunk and one of 782 on the
clk_reg trunk, which sets the shift length. ``scan_en`` reaches every scan flop and gate through a
tree of buffers. Each ``scan_out`` passes an AND with ``scan_mode`` and a buffer, so the port
reads 0 in functional mode as in the RTL, where the last flops of nine chains have no reset. The
scan shift simulation through every chain passed on the routed netlist of run R6.


The compact derivative
======================

Release 3.0 lays release 2.0's function and clock (clk_smp at 1.0 GHz, from release 1.1's patched
sources) out in the strip that the analyzer's derivative floorplan gives the demodulator, 62.208 um
shorter and between the same neighbours. ``make compact`` builds it in ``build/compact`` with
``compact/config.mk``, which changes only the die width, the starting utilization, the region edges
and the placement density. The specification's limits are release 2.0's but for the die area, 25,862
to 25,863 um2 (``signoff/conchos_pcd_compact.limits.toml``). The derivative floorplan and that area
fix the outline and the starting utilization, which replace the specification's 4:1 and 53% for
release 3.0 only (section Outline below). The project's checks hold release 2.0's figures otherwise,
and none of the timing, clock, power, port and routing targets is relaxed. Figures without a run are
budgets or estimates. R19 figures come from the flow and the project's clock checks on the layout
in ``build/compact`` and from its sign-off, which passed. R17 and R18 were the first two layouts of
this strip, and R14 is release 2.0's signing run.

Outline
-------

The die is 292.032 x 88.560 um (3.30:1, 25,862.4 um2, 17.6% less than the slot) and the core 287.712
x 84.240 um, 312 rows of 5,328 sites inside 2.16 um margins. The core height stays, because the
library SRAMs are 84 um high and never rotated, the stacked capture SRAMs fill the same height and
the neighbours abut both long edges, so only the length can shrink. The cut of 62.208 um is 1,152
sites and 1,296 M5 pitches, and half of it, by which the clk_smp pin moves, is 648, so every moved
pin stays on its track. With the cells of release 2.0's floorplan (7,333.6 um2 with scan flops) and
the macros (8,426.88 um2), cells and macros fill 65.03% of the 24,236.9 um2 core at the floorplan
(R19). The 65 +- 1% window admits 7,084.7 to 7,569.4 um2 of cells. The floorplan check holds release
3.0 to this outline and window in place of release 1.0's 4:1 and 53 +- 1%
(``scripts/check_floorplan.py --strip compact``, run by ``make compact-check-floorplan`` and in CI).

Columns
-------

The capture region keeps its 122.56 um (four SRAM columns, two 20 um pin channels and the 15.68 um
strip). The report region starts just west of the first report pin (268.96 against 269.00 um) as in
release 2.0, since the report pins keep their distance from the east edge and the FIFO's output
registers stand over them, and it keeps 20.91 um. ``REGION_EDGES`` gives the edges on the real core
(0, 122.56, 154.4, 169.5, 266.8 and 287.712 um from its west edge), not on a 351 um plan that the
flow scales.

The 144.24 um between go to timing recovery, the slicer and the correlator at one density, each with
the cell area it had in release 2.0's placed DEF, after the placement repair and with the spare
cells and port buffers (``build/grade1g/place/conchos_pcd.def``). That is why the regions hold 7,636
um2 of cells, the placer's 7,598 um2 after repair plus the spares and port buffers, and not the
7,333.6 um2 of the floorplan. The 2.16 um halo east of the capture columns comes off timing recovery
and the library pair's 37.83 um (both columns and their halos) off the correlator. That leaves
104.25 um of rows, or 8,782 um2, for 1,729 + 883 + 3,465 = 6,077 um2 of cells, 69.2% or 58.3 um2 per
um. Timing recovery then takes 1,729 / 58.3 + 2.16 = 31.8 um, the slicer 883 / 58.3 = 15.1 um and
the correlator 3,465 / 58.3 + 37.83 = 97.3 um, which puts the edges, rounded to 0.1 um, at 154.4,
169.5 and 266.8 um.

.. list-table:: Regions (R19 floorplan, cells of release 2.0's placed DEF)
   :header-rows: 1
   :widths: 12 24 18 16 30

   * - Region
     - x (um)
     - Free area (um2)
     - Cells (um2)
     - Density, on the free area and on the placer's
   * - cap
     - 2.16 to 124.72
     - 3,599
     - 1,115
     - 31.0%, 31.2%
   * - trec
     - 124.72 to 156.56
     - 2,500
     - 1,729
     - 69.2%, 69.7%
   * - slc
     - 156.56 to 171.66
     - 1,272
     - 883
     - 69.4%, 70.0%
   * - cor
     - 171.66 to 268.96
     - 5,009
     - 3,465
     - 69.2%, 69.8%
   * - rpt
     - 268.96 to 289.87
     - 1,762
     - 444
     - 25.2%, 25.4%

The free areas in the table are the rows less the halos, 14,142 um2 in all, while the placer sees
14,022.9 um2, 119 um2 (0.84%) less. Taking that off each region in proportion gives the placer's
densities in the last column (estimate), 69.7 to 70.0% in the three shared columns. A
``PLACE_DENSITY`` of 0.70 therefore leaves the slicer column no margin, which is why the placer
spreads timing recovery and slicer cells into the capture channels. The regions are not fenced.

R18 shared the strip without taking the halo off, which left timing recovery at 73%, above the
placement density of 0.70. The new edges hardly moved the cells. In R19's placement 682 of timing
recovery's 895 flops and 273 of the slicer's 1,660 lie west of 124.72 um (R18: 667 and 288, release
2.0: 486 and none), and the capture region holds 1,716 um2 of cells against 1,115.

Macros and clock trunk
----------------------

The capture SRAMs keep release 2.0's places and orientations. The library pair keeps its
orientations and is centred on the correlator (centre 220.31 um), ``u_lib_lo`` at R0 from x =
203.580 and ``u_lib_hi`` at MY from 220.374, both at y = 2.400. The cap gate keeps its place
(127.872 um) under ``pulse_present``, and the trec and slc gates stand at their regions' centres
(140.616 and 164.106 um). The correlator's centre falls on the library, so the cor gate stands just
east of the halo of ``u_lib_hi`` (239.382 um). Every gate stands on the centre line.

Release 1.0's clk_smp pin is centred 12 nm east of the old midpoint (177.132 against 177.120 um).
The floorplan moves a pin within 0.1 um of that midpoint by half the cut, 31.104 um, to 146.028 um,
12 nm east of the new midpoint, where the root mux stands (146.016 um). In R17, the first compact
layout, the rule asked for an exact match, and the pin moved by the whole cut to 114.924 um.

The tree keeps release 2.0's plan: a centre buffer above the root mux, side buffers ``TRUNK_PITCH``
(80 um) from it, and each gate and ungated cluster on the nearest. The cap gate hangs from the
centre buffer, 18.3 um away, so no west buffer is built. The east buffer's point (226.0 um) falls on
``u_lib_hi``, and the clock script moves it to the nearer end of the keep-out. R18's script took
each SRAM's keep-out alone, which put the buffer on ``u_lib_lo`` and, after legalization, at 199.31
um on the rail ends west of the library. Touching keep-outs now form one span, which ends at
``u_lib_hi``'s halo, 220.374 + 16.72 + 2.16 = 239.254 um. ``clear_x`` in ``flow/cts.tcl`` puts a
buffer 2 um west of a span's west end or 1 um east of its east end, so the point asked for is
240.254 um (240.25 in the clock stage's report). Legalization placed ``clk_smp_trunk_east`` at
240.62 um, one row below the centre line, beside the cor gate. The trunk crosses the columns on M6
where R18's branch did, and the branch is 1.2 um long. The east buffer also feeds the ungated
cluster at 243.8 um, and the one at 185.4 um now hangs from the centre buffer. The farthest sink
lies 144 um along the strip from the pin, against 175 um.

.. list-table:: Trunk along the centre line and insertion at SS
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (R14)
     - Release 3.0 (R19)
   * - centre buffer to the cap gate (um)
     - 110.7, by the west buffer
     - 18.3
   * - centre buffer to the cor gate (um)
     - 110.8, by the east buffer
     - 93.3, by the east buffer
   * - latest arrival before balancing (ps)
     - cap 299.7, cor 308.8
     - cap 273.3, cor 293.1
   * - latest sink and skew, final layout (ps)
     - 293.6, 59.3
     - 276.5, 49.3

The insertion budget (section Insertion delay and skew) gives the trunk to the farthest gate 80 ps,
for about 111 um on the slot. The longest branch is now 93.3 um, so we budget 67 ps for it, 292 ps
nominal and about 307 ps with the late derate. R19 leaves 73.5 ps against R14's 56.4 ps, every
region passes at both corners, and skew at FF is 32.4 ps (R14: 34.5).

Pins
----

Every pin keeps release 1.0's side, layer and order, so the neighbours' buses keep their order. The
floorplan copies the pins of release 1.0's floorplan: pins west of the old midpoint keep their
place, and pins east of it and on the east edge keep their distance from the east edge. It checks
the order on every edge, and the sign-off configuration freezes it. On a copy of release 1.0's
floorplan DEF with ``rpt_ready`` moved to x = 150.012 um, west of the old midpoint, the
derivative's floorplan stops with "the south edge's pin order differs", since ``clk_smp`` then
moves past it.

.. list-table:: Pins (R19 floorplan)
   :header-rows: 1
   :widths: 14 40 46

   * - Edge
     - Ports
     - Place (um)
   * - north, M5
     - ``s_axis_*``, ``pulse_present`` (131)
     - unchanged, 29.96 to 127.88
   * - south, M5
     - ``clk_smp``, ``rpt_data``, ``rpt_ready``, ``rpt_valid`` (67)
     - 146.028, and 269.004 to 275.244 (331.212 to 337.452 on the slot)
   * - east, M4
     - register port, ``clk_reg``, resets, scan (121)
     - x = 292.032, y unchanged (0.78 to 87.76)

The north pins lie west of both midpoints, over the capture columns and the cap gate, so the
channelizer meets them in the same places. Over the whole edge they come to 0.45 pins per um against
0.37, but the pins over the two SRAM pairs stand as before, 64 within 6.4 um and 64 within 12.8 um,
at least 0.096 um (two M5 tracks) apart.

Power grid and feed
-------------------

The grid is release 2.0's, cut at the new east edge. The M7 supply straps keep their pitch and
offset (VSS at x = 4.160 + 10.8 k, VDD at 5.248 + 10.8 k), and 27 of each net fit the core (k = 0 to
26) against 33. With the chip's M8 straps assumed in the Conchos-PCD integration notes (section
Power grid and feed), the block is fed at 54 points a net against 66.

The IR check loads each SRAM with its 1.6 or 3.2 mW from the limits plus its Liberty view's own
power on the workload (section The slot), so it solves the workload's whole power. R14 drew 23.68 mW
on the workload at TT, 33.83 mA a rail, and R19's sign-off gives the same 23.68 mW, so each feed
point carries 0.63 mA against 0.51 mA (22% more). R16 traced R14's worst drops to local causes: 4.05
mV on VDD at the north-west capture SRAM, whose node follows its own current, and 3.63 mV on VSS at
``clk_smp_trunk_east``, alone on a rail end beyond the last via stack west of ``u_lib_lo``.

The sign-off solves IR drop at TT, the corner that the limits name for power (``[power] corner =
"TT"`` in its configuration), so every percentage below is of the 0.70 V TT rail. The specification
sets its 3% at SS, 0.63 V, where the same milliwatts draw 1.11 times the current. On that basis the
worst VDD drop would come to about 4.5 mV, 0.71% (estimate), still far under 3%.

R19's worst VDD drop is R14's, 4.05 mV (0.579% against the specification's 3%) at
``u_cap.u_buf_s0_p0_h0`` (10.52, 65.57), since the capture region keeps its straps and feed points.
West of the library the last via stacks stand at x = 197.05 (VDD) and 196.86 um (VSS), and in R18
``clk_smp_trunk_east`` stood on the rail ends beyond them (199.31, 44.28) with the worst VSS drop,
3.19 mV (0.456%). In R19 those rail ends, now reaching 201.42 um, hold the library's SRAM clock
buffer and eleven leaf buffers, with worst drops of 2.95 mV (VDD) and 1.92 mV (VSS). The trunk
buffer, 1.2 um east of the VSS stack at 240.06 um, is still the worst VSS node, 2.56 mV (0.366%) at
(241.22, 44.28), close to the library SRAMs beside it (2.54 mV).

Placement density and routing
-----------------------------

The placer sees 14,022.9 um2 of free area against 19,254.2, so the 7,332.2 um2 of cells start at a
mean density of 52.3% against 38.1%, and 53.9% against 39.5% after the timing-driven repair. A
``PLACE_DENSITY`` of 0.60 was 1.52 times release 2.0's mean but would be 1.11 times here, and the
lanes, the loop and the CORDIC would be spread over the capture channels and the report region. At
0.70 (1.3 times the mean) the shared columns are full to the limit (section Columns above), and the
slicer's has no room to spare. The placer's tightest area is at (232.6, 73.0) over ``u_lib_hi``,
121% of what detailed routing can fill, with 5.4% of the die above 100% (release 2.0: 121% at the
pin face of ``u_lib_lo``, 6.3%). R19's global route has no overflow and one gcell edge over the
adjusted capacity (R18: 15, R14: 9), at the pin face of ``u_lib_hi``, three after the repair, and
detailed routing left no violation.

Every macro column blocks M1 to M4, so a net crosses it on M6 and runs along it on M5 or M7. A 16.72
um column holds 348 M5 tracks (pitch 0.048 um) and 261 M7 tracks (0.064 um), and 1,312 M6 tracks
(0.064 um) cross its 84 um height. Next to a wire wider than the minimum the tech LEF asks 0.072 um
of spacing on M5 to M7, so a track is lost within half the strap's width plus 0.072 um plus half a
minimum wire of the strap's centre. Over a library column the grid has 7 VDD and VSS pairs of M5
straps (0.12 um, 0.072 um apart), which take 9 or 10 tracks each, 16 pairs of M6 straps (0.288 um,
0.096 um apart), which take 13 or 14, and 2 to 4 M7 straps (0.544 um), which take 11 or 12. That
leaves about 278 to 285 M5 tracks, 1,088 to 1,104 M6 tracks and 213 to 239 M7 tracks. Counted on the
special nets of R19's final DEF, ``u_lib_hi`` keeps 279, 1,100 and 224. A crossing net takes one M6
track, while a net counted on M5 or M7 mostly takes a short piece of one, so those counts bound the
use from above.

.. list-table:: Nets over and across the library columns, routing stage (R19 and R14)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Column
     - M5
     - M6
     - M7
     - Crossing
   * - ``u_lib_lo``
     - 157 and 273
     - 497 and 700
     - 107 and 188
     - 442 and 591
   * - ``u_lib_hi``
     - 176 and 338
     - 522 and 693
     - 110 and 212
     - 467 and 680

The library read now reaches its 32 lanes over 29.8 um on each side of the columns, not 43.4 um.
R19's columns carry fewer nets than R14's, and 467 nets cross ``u_lib_hi``, 42 to 43% of its free
M6 tracks, against 680 (62%) and 519 in R18. We have not traced why. The capture columns carry more
than in R14, with timing recovery and slicer cells west of them. The column at 38.88 um is crossed
by 242 nets against 181 (R18: 379), and the one at 108.00 um by 220 against 130 (R18: 233).

Spare cells
-----------

Release 1.0's rule gives each region one group for every ``SPARE_GROUP_PITCH`` (25 um) of its width,
rounded, and at least two: 5 in cap, 2 each in trec, slc and rpt and 4 in cor (3.89). That makes 15
groups and 105 cells (0.20% of R19's 51,485 placed cells) against 16 and 112, one group for 19.2 um
of strip against 21.9 um. Two of the correlator's planned points (208.2 and 232.5 um) fall on the
library, so its groups stand at 184.3, 197.3, 240.6 and 257.9 um. Release 2.0's ``spare_cor_5`` has
no twin, so a metal-only change picks its spares by query, as release 1.1's script does.

Timing at 1,000 ps
------------------

The period, the port budgets and the clock limits are release 2.0's, so the cut changes timing only
through wire and the tree. Most wires get shorter, except between the timing recovery and slicer
cells west of the capture columns and the rest of their units, and between the lanes and the
maximum tree across the library.

.. list-table:: Setup by path class, func mode at SS (ps)
   :header-rows: 1
   :widths: 24 40 18 18

   * - Class
     - Wire against release 2.0
     - R14 sign-off
     - R19 flow
   * - Farrow and Gardner loop
     - timing recovery in 31.8 um at 69%, 682 flops over the capture channels
     - +35.0, +29.7
     - +22.0 (Gardner)
   * - CORDIC and slicer
     - 15.1 um, 273 flops over the capture channels
     - +30.6
     - +26.2
   * - lanes and library read
     - farthest lane 31.9 um from a library pin face, against 45.6 um
     - +36.8
     - +27.6
   * - SRAM address and data (estimate)
     - timing recovery's centre 12.5 um nearer the capture SRAMs
     - +99.1
     - above +28.2

The five worst clk_smp endpoints of R19's final layout are the Gardner loop's error register (+22.0
ps), two CORDIC stages (+26.2 and +27.5 ps) and two lane scores (+27.6 and +28.2 ps), so every other
class reads at least +28.2 ps (R18's five all lay in the Farrow). R19's sign-off gives +31.6 ps of
setup at SS on the same Gardner path (``u_trec.det_m_q_q[0]`` to ``u_trec.error_q[17]``) and +7.7 ps
of hold at FF on a Farrow scan path (``u_trec.u_farrow_i.mu_t_q[6]`` to ``c_t_q[3]``), against +29.7
and +7.8 ps for R14 and +28.5 and +7.0 ps for R18. The placement estimate read -26.7 ps from a
lane's eligible flag west of the library to the first maximum-tree stage east of it, which the
repairs after the tree closed. The transfers between the clocks, bounded to one period, read +242.2
ps against +301.3 ps in R18 and +310.7 ps on R14's flow. The report ports keep their FIFO over their
pins and ``pulse_present`` keeps its pin and gate, so their wires are release 2.0's.

The SLVT rule of section The 1.0 GHz grade holds unchanged (synthesis maps to LVT and RVT and the
placement repair takes no SLVT, so SLVT comes only from the clock tree and the repairs after it),
and R19 measured 3.3% SLVT (1,814 of 54,806 cells), none of them at placement
(``scripts/vt_share.py`` in ``make compact-clock-checks``).

The capture gate hangs from the centre buffer, one trunk buffer sooner than in release 2.0, but in
R19 behind a delay buffer, since the cor branch is now the latest before balancing. At the clock
stage its clock pin arrived at 102.7 ps at SS (R18: 77.7, R14: 108.1), 5.4 ps earlier than in R14.
The input delay of ``pulse_present`` counts from the mean arrival of clk_smp at the block's
registers (Conchos-PCD interface specification, section Ports), so the enable gains what the mean
arrival moves less those 5.4 ps. On the final layouts the latest sink came 17.1 ps earlier than in
R14 and the latest arrival less the skew 7.1 ps earlier. The gain was therefore about 2 to 12 ps,
about 7 ps on the window's midpoint (estimate), of the 326 ps that section The 1.0 GHz grade leaves
for the pin buffer, the OR gate and the wire. The sign-off settles it the other way. The path from
``pulse_present`` to ``u_clk.u_gate_cap.u_icg/ENA`` has +255.5 ps of slack in R19 against +260.7 ps
in R14 and +243.3 ps in R18 (``scripts/path_classes.py`` on the sign-off's func SS table), so the
enable lost 5.2 ps and keeps more than 250 ps. The trunk does not depend on the period, and R19's
276.5 ps of insertion is 28% of it.


The wide-memory derivative
==========================

Release 4.1 is release 3.0's function and clock (release 1.1's patched sources at 1,000 ps) in
release 3.0's strip, with the pins on the same sides, in the same order and at the same places, so
that it drops into the same place. What changes is the memory. The ten narrow SRAMs give way to
three ``fakeram7_256x256`` (256 words of 256 bits, 33.25 x 84.0 um, every signal pin on the west
edge on M4 at a 0.144 um pitch, M1 to M4 blocked, no write mask, a typical-only timing view). Each
holds the bits of four 256x64 or two 256x128 in about their footprint. The specification's limits
are release 3.0's with 6.4 mW for each 256x256 in the IR and power figures
(``signoff/conchos_pcd_wide.limits.toml``). ``make wide`` builds it in ``build/wide`` with
``wide/config.mk``, and the derivative's modules stand in ``wide/rtl``, which make lays over a copy of
release 1.1's patched sources. Figures below without a run are budgets or estimates.

.. list-table:: Memories of release 4.1
   :header-rows: 1
   :widths: 26 24 50

   * - Instance
     - Replaces
     - Row r holds
   * - ``u_cap.u_buf_s0``, ``u_cap.u_buf_s1``
     - the four 256x64 of the slot
     - beat 2r in bits 127:0 and beat 2r+1 in bits 255:128
   * - ``u_cor.u_lib``
     - ``u_lib_lo`` and ``u_lib_hi``
     - the register port's library row r, as before (bits 255:128 were ``u_lib_hi``)

Capture writes
--------------

Without a write mask a row must be written whole, once. An even beat therefore waits in a 128-bit
hold register, and the odd beat that follows is written with it, into row b/2 of the filling
slot, through the same write registers (one enable per slot, a row address and 256 data bits)
that release 3.0 used for one parity. The odd beat's row reaches the SRAM at the edge at which
release 3.0 wrote that beat.

A pulse that ends on an even beat leaves its last row half filled. When that beat carries
``in_last``, framing ends in the cycle that takes it, and the row goes into the write registers at
once with any odd half. When ``pulse_present`` falls after an even beat, framing ends in the first
cycle in which ``pp_q`` is 0, and the held beat goes into the write registers at the next edge,
together with ``closing_q``. In both cases the SRAM writes the row at the edge after that, which is
the edge at which release 3.0 turned the slot FULL. For example, with the even beat sampled at
edge k and ``pulse_present`` low in the next cycle, ``pp_q`` is 0 from edge k+1, the write
registers and ``closing_q`` load at k+2, and the SRAM writes the row and the slot turns FULL at
k+3, in both releases. The rule of section Slot manager therefore holds unchanged: a slot turns
FULL only at the edge at which its last beat reaches the SRAM, and replay never reads a row before
its last write. The odd half of such a row holds whatever the write register had, and replay never
uses it, since taps past the last sample are clamped to it.

Drops, truncation and back-to-back pulses are release 3.0's. Beats after the 512th are discarded
before the hold register, so a truncated pulse ends on an odd beat and a full row. A pulse that
starts while both slots are full is dropped before it owns a hold register. A new pulse cannot
start before the one before it has closed, because ``pp_rise`` needs a 0 in ``pp_q``, which has
already ended framing and written any held beat. A reset of the sample domain in the middle of a
half row clears the write enables and the slot states, so the held beat is never written.

Replay reads
------------

Each token of timing recovery reads a window of four samples, which lies in two consecutive beats B
and B+1, and release 3.0 read both in one cycle, the even beat from one parity's SRAMs at word
``rd_even_addr`` and the odd beat from the other's at ``rd_odd_addr``. With one SRAM per slot a row
read gives beats 2r and 2r+1 only, so a window needs two rows whenever its first tap n-1 lies at
position 5, 6 or 7 of a row, three positions in eight. A window that starts on an odd beat at
position 4 (n = 13, taps 12 to 15, all in beat 3) still lies in one row.

One read a cycle cannot serve one token a cycle. The workload's pulse (512 beats, 32 samples a
chip) steps 16 samples, two rows, per token, and the windows of all its 127 interpolating tokens
cross a row edge, so they need 254 distinct rows. Keeping the last row read only helps while a step
is at most one row (chips of 16 samples or less). We ran three read schemes through the reference
model's token positions for all 124 pulses of the testbench's case sets (``model/read_schemes.py``,
run R24): keep the last row read and
stall a token whose window needs another, also read ahead for the next token in a cycle that needs
no new row, and read two rows for every token. The first two cost the same 1,487 extra cycles, up to
127 on one pulse, and leave 45 pulses without one. They save cycles on short chips, but make a
replay's length depend on the NCO's path through the data. Reading two rows for every token costs
one cycle a token, also up to 127 on one pulse, and keeps the unit's timing fixed and simple, so
every token takes two cycles. In the first, capture reads row ``rd_odd_addr`` of the replay slot
and keeps its odd beat, in the second it reads row ``rd_even_addr`` and keeps its even beat. Each
beat has a read register of its own for each slot, loaded only in the cycle after the read of its
SRAM, so no logic sits between a macro and its first flop. Together they hand timing recovery the
same 256 bits as release 3.0's read register, the even beat above the odd beat.

Release 4.0 ran timing recovery at half rate for this, with its gate passing every other edge, so
its recursion took ten NCO updates and 20 clk_smp cycles. Release 4.1 keeps the two reads a token
but runs timing recovery at full rate, as releases 1.0 to 3.0 do, and brings the recursion back to
10 cycles (next section). Release 4.0 was never signed off, and release 4.1 replaces it.

Gardner recursion
-----------------

The specification allows 10 clk_smp cycles from an NCO update to the update that its error
produces, with the 24-bit accumulate and wrap in one cycle. At two cycles a token that is a loop of
five updates. The NCO register holds each token for two cycles, one for each row read, and the
pipeline behind it advances every cycle with a token in every other stage. A token is issued in its
first cycle (``issue``, which the end rules and the token pipeline take), and the NCO advances at
the end of its second (``advance``). The end rules read only registers that load at the advance
edge: the NCO's two carry bits hold the sum that it actually loaded, and the non-positive step flag
is formed from the same filter values at the same edge. A filter load between a token's two cycles
therefore cannot change the rules' verdict on that token, as in release 3.0, where the NCO and the
flag load at one edge too.

The token phase is defined at every start. While replay is stopped, ``nco_valid_q`` is 0, so the
first edge after start advances without issuing, and the first advance still gives ``pos =
step_nom``. The phase flop ``second_q`` has a reset and follows ``issue``, so a reset in either cycle
of a token, the end of a replay or a scan shift followed by the exit reset leaves no phase behind.
The assertion ``replay_start`` checks that update 0 loads at the first edge after every start,
without an issue.

The cycle that the second read costs is won back at the taps. Release 3.0 registered the four taps
at edge 3 and formed the Farrow coefficients a, b and c from them at edge 4. Here the odd beat's
register loads at edge 2 and the even beat's at edge 3, and neither loads again before edge 4,
because the next token's reads land at edges 4 and 5. The taps are therefore picked straight from
the two beat registers into the coefficient registers at edge 4, with no register of their own, and
from edge 4 on every stage is release 3.0's.

.. list-table:: One token through the loop, edges counted in clk_smp cycles from its NCO update
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Work
   * - 0
     - NCO register loads ``pos`` (update u); the token is issued in the cycle that follows
   * - 1
     - SRAM read of the odd beat's row (``rd_odd_addr``); sample and mu registers
   * - 2
     - SRAM read of the even beat's row (``rd_even_addr``); odd beat register; clamped tap slots;
       NCO update u+1
   * - 3
     - even beat register
   * - 4
     - tap select from both beat registers and Farrow a, b and c
   * - 5
     - Farrow t
   * - 6
     - interpolant y
   * - 7
     - detector differences; on-time tokens to the slicer
   * - 8
     - error product e
   * - 9
     - loop filter loads ``prop`` and ``integ``
   * - 10
     - NCO update u+5, the first that uses the new ``prop`` and ``integ``

Because tokens now pass every other stage, the detector keeps an interpolant only when a token
passes (``live_q[6]``), so the two kept before an on-time token are still its midpoint and the
previous chip's on-time point. The formats, the arithmetic, the end rules and the clamping are
those of section Timing recovery. What changes is the loop's delay: update u uses the filter values
after every error of an on-time token t <= u - 5 and none of the later ones, against u - 10 in
releases 1.0 to 4.0. No path is timed over two cycles, so there is no multicycle exception. The
NCO adder's inputs from ``pos`` are stable for two cycles, but those from ``prop`` and ``integ``
load one cycle before the advance, as in release 3.0.

``pcd_trec`` carries two assertions. ``loop_latency`` checks that the error of the on-time token
issued by update c loads the filter at edge c+9, and ``loop_update`` that the NCO advances at edge
c+10 unless replay has ended. While a replay runs the trec gate passes every clk_smp edge (its
enable is held by ``trec_active``), so the edges they count are clk_smp cycles. A copy of the RTL
with one more register stage between the error product and the filter fails ``loop_latency`` (run
R28).

Loop gains and reports
----------------------

The error of a chip now reaches the NCO 2.5 chips after its on-time point instead of 5, with the
same gains (``kp_shift`` 8, ``ki_shift`` 12) and the same signal level. A shorter delay in a loop
with the same gains adds phase margin. The reference model's loop check (``pcd_model.py
--loopcheck``, with ``--wide`` for the five-update loop) gives the figures in the table (run R37).
Neither loop misses a pulse at the reset gains, or with ``kp_shift`` 6, and with the detector's sign
reversed (``--sign -1``) both lose over a quarter of the pulses. The worst timing error over the last
quarter of long pulses is that of the start offsets, which the loop pulls in slowly at the gains that
keep it from ringing.

.. list-table:: Loop check, misses and worst timing error (samples)
   :header-rows: 1
   :widths: 34 14 26 26

   * - Pulses sent
     - Pulses
     - Ten updates
     - Five updates (4.1)
   * - amplitude 2000
     - 8,428
     - 0, 2.49
     - 0, 2.49
   * - amplitude 8000
     - 8,428
     - 0, 2.28
     - 0, 2.24
   * - amplitude 16000
     - 8,428
     - 0, 2.28
     - 0, 2.24
   * - amplitude 24000
     - 8,428
     - 0, 2.38
     - 0, 2.36
   * - amplitude 32767
     - 8,428
     - 0, 2.27
     - 0, 2.23
   * - chips 0.1% long, amplitude 8000
     - 8,286
     - 0, 3.99
     - 0, 3.94
   * - chips 0.3% long, amplitude 8000
     - 8,226
     - 0, 7.88
     - 0, 7.83
   * - ``kp_shift`` 6, amplitude 32767
     - 8,428
     - 0, 1.85
     - 0, 1.76

The measured period is ``step_nom + integ_final`` as before, but ``integ_final`` follows a different
path, and the interpolants lie a fraction of a sample apart, so the two loops can report different
periods, and different symbols and with them a different peak (or code, where two codes score
close), on a noisy pulse or on a clean one that a loop slices a level off before it has pulled in
the start offset. Near the last-chip limit one loop can place the last on-time point inside the
pulse and the other outside it, and then the chip count differs, and with it code, peak and flags.
Run R37 compares every case pulse's report with release 3.0's (``model/compare_releases.py``). The
code identity, peak, chip count and flags are the same on all 124 case pulses. The period differs on
9 of them by one step of 1/128 sample (the six Frank pulses of the workload, one Frank pulse of the
codes set and two pulses of the config set), because the final integrator value lands on the other
side of a rounding step. Of 400 random pulses (``compare_releases.py --random 400``, codes of 8 to 64
chips and 2 to 16 levels, chips of 8 to 31 samples, amplitudes 2000 to 32767, every second pulse
with noise), 47 reports differ, 32 of them in code, peak, chip count or no-match and none in chip
count. The knife set's thresholds sit on the phase steps that each release's own loop produces, so
its files differ by design.

The derivative's reports are therefore not release 3.0's bit for bit, and its testbench reads case
sets made by the reference model for its own loop and timing (``tests/cases/wide``, section Tests).

.. list-table:: Edges after the last beat, pulse of 64 chips, 32 lanes
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - Release 3.0
     - Release 4.1
   * - write, replay request, trec enable and start
     - 4
     - 4
   * - 128 tokens and END through the loop pipeline to the slicer
     - 138
     - 265
   * - slicer, chip buffer hand-over, correlator and report
     - 528
     - 528
   * - report, edge reached
     - 670
     - 797

Replay end, and with it the end of a slot's occupancy, comes 127 cycles later for a pulse of 64
chips than in release 3.0, and the first start edge that finds the slot free is the 272nd after its
last beat against the 145th (14 + 2E edges after the replay's start against 14 + E). The latency
stays inside the specification's 850 cycles, and a pulse
of 64 chips still takes the correlator (513 cycles) for longer than the replay, so the report
interval at one pulse per microsecond does not change. What the ports see changes in two ways.
Reports of pulses that start close together come later, and a pulse that starts while both slots
are occupied is dropped, so a stream denser than one pulse per microsecond can lose a pulse that
release 3.0 kept. The Conchos-PCD interface specification gives both, and the reference model
follows with an option for the derivative's loop and timing.

Code library
------------

``u_cor.u_lib`` holds the register port's library row r whole, symbol r mod 64 of the 64 codes of
group r/64, with the former ``u_lib_hi`` bits above the former ``u_lib_lo`` bits. The staging-row
write, the row read-back and the correlator's one-row read per cycle are therefore release 3.0's,
cycle for cycle, and only the wrapper changes. Storing one whole code per row instead would turn a
register-port row write into 64 read-modify-write cycles (the SRAM has no write mask) and the
correlator's passes into one code a cycle, both visible at the ports, so we keep the row layout.

Macros and floorplan
--------------------

The three macros take 8,379.0 um2 of the 24,236.9 um2 core against 8,426.9. They stand where the
data flows, flush with the core's long edges (84.0 um in a 84.24 um core), never rotated.

.. list-table:: Macro places (plan)
   :header-rows: 1
   :widths: 22 14 64

   * - Instance
     - Orientation
     - Place
   * - ``u_cap.u_buf_s0``
     - MY
     - flush with the core's west edge, pins facing east into the capture channel
   * - ``u_cap.u_buf_s1``
     - R0
     - east of the channel, pins facing west into it (a face-to-face pair)
   * - ``u_cor.u_lib``
     - MY
     - at the correlator's west end, pins facing east toward the lanes

The capture channel between the pair is 20 um wide. It holds the capture data path: the input
registers, the hold register, the write registers, both slots' read registers, the address steering
and the hold buffers of 532 SRAM inputs, about 1,040 flops and 500 to 600 um2 (estimate). The plan
first gave it 24 um, but in run R25 the wider channel only drew timing recovery cells into it (W2
against W3: 7% more route demand, 24% more nets over ``u_buf_s1``, 16 ps more insertion), and at 20
um it held 703.9 um2 and 1,131 flops in 15.7 um of rows (53%) at the clock stage. The slot records, the configuration shadow and the counters (about 1,400 flops)
stand east of ``u_buf_s1``, next to the units that read them, as they did in release 3.0. The north pins
``s_axis_*`` (29.96 to 127.88 um) stand over ``u_buf_s0``'s east part, the channel, ``u_buf_s1``
and, for ``s_axis_tdata[127:64]`` and ``pulse_present``, east of it. The input registers take the
channel's north end, and their wires come down on M5 over the macros or run back west from the
pins east of the pair. Timing recovery follows the pair, and its read register sits at the channel's east side,
so the 256 read bits after the slot select cross ``u_buf_s1`` on M6. The library's read register
stands at its pin face, and the lanes and the maximum tree fill the correlator east of it. The
staging row comes from ``pcd_ctl`` by the east edge to the library's ``wd_in`` pins over the lanes.

Each pin face carries 512 data pins (``rd_out`` from y = 0.05 to 36.8 um and ``wd_in`` from 39.7
to 76.5 um above the macro's south edge) and 11 more, 523 in all at one pin in every third M4
track. The face is 84 um long, so it offers 1,750 M4 tracks (0.048 um) for the pins' own wires
into the channel, and the wires that run along it use M5 (0.048 um) in the channel. A channel of
W um gives W/0.048 M5 tracks less the grid's straps. The wires that must run along the face are the
128 input data nets from the north pins to their registers and from there to the hold and write
registers near the ``wd_in`` span, and the address and control nets of both macros, about 300 in
all. The channel's other nets leave the faces straight on M4 and M2: 256 ``rd_out`` nets from each
face to its read registers, and 256 write nets, each of which joins ``wd_in[i]`` of both faces at
the same height, since MY and R0 keep a pin's y. A channel of 20 um (417 M5 tracks, about 375 after
the straps) holds those nets at about 80% of its M5 tracks. The congestion map of R25 shows its
hottest gcells at the channel's south end by ``u_buf_s1``'s face, where 6 of the layout's 8 gcell
edges over the adjusted capacity lie, with no overflow. Across each macro run the nets that leave the
channel to the east on M6, 1,312 tracks of 0.064 um in 84 um less the straps (about 1,100 free,
section The compact derivative, Placement density and routing), of which the 256 read bits, the
write registers' enables and the clock take under 30%.

The regions keep release 3.0's order. The capture region now ends at the east halo of ``u_buf_s1``,
86.55 um into the core, 36.0 um further west than release 3.0's 122.56 um, and the edges of timing
recovery, the slicer and the correlator follow from their units' cell areas at one density of
57.5% (``REGION_EDGES = 0 86.55 112.5 141.6 266.8 287.712``). The areas are counted on the units
themselves, each cell labelled by its module (registers by name, logic by the labels of its
neighbours), where release 3.0 took them from x bands of release 2.0's placement. In release 3.0 the
regions were not fenced and 682 of timing recovery's 895 flops sat west of its edge, in the capture
channels. The placer treats a region as a hard fence and pushes out every cell that a later step
adds, and fencing timing recovery and the slicer through both global placements left -101.3 ps at
placement (R25). The derivative therefore fences those two units for the first, scan-order
placement only and then places timing-driven without fences, which guides them: in R25's layout
177 of timing recovery's 1,151 flops lie west of its edge.

Every port gets a buffer within 10 um of its pin, or of the keep-out edge under a pin that stands
over a macro, and placement stops if one does not, because the repairs otherwise leave some
``scan_in`` and ``reg_*`` inputs with up to 111 um of wire to their first buffer (release 3.0). The
power grid puts an M5 strap pair just inside every end of the M1 and M2 rails. The grid lays both
nets' rails to the same end, and the inner strap of a pair stands 0.192 um (a strap and the spacing)
further in than the outer one, so every rail is then trimmed back to 0.108 um past the strap of its
own last via stack. The rows stop four sites (0.216 um) short of each keep-out, and the grid is laid
on rows lengthened by those sites, which keeps every cell and tap on rails of both nets. We shorten
the rows rather than block the trimmed stretch, because the tap cells stand at the row ends and the
fill follows the rows. At the core's east edge the rows keep their length and the rails run on up to
0.216 um past the core instead. The floorplan stops if a rail ends more than 0.108 um past the strap
of its last via stack, if a row does not lie on rails of both nets, or if pdngen leaves a via out.

Clock
-----

The trunk, the root muxes and the gates keep release 3.0's plan. The cap gate stays under
``pulse_present`` (127.9 um), whose path to the gate's enable is the tightest one (section Regional
gates). The channel's rows lie 74.6 to 90.3 um west of the gate and the two SRAM clock pins 72.5 and
92.5 um, so the farthest capture sink is about 16 um nearer than release 3.0's west channel (109 um).
What changes is that the branch must cross ``u_buf_s1`` and its halos, 37.6 um without a place for
a buffer against 21 um over one 16.72 um column. With the flow's clock wire (51.4 ohm/um, 0.145
fF/um) that span adds about 10 ps of wire and a slow slew, so we budget one buffer stage (about 15
ps at SS) for it, driven from a buffer at the east halo of ``u_buf_s1``, with the channel's first
buffer at its north end beside both SRAM clock pins. The insertion budget of 350 ps then keeps at
least about 58 ps of the 73.5 ps that release 3.0 left (estimate). The SRAM clock pins hang on the
register tree as before, one buffer per macro. The trec gate opens as in release 3.0, so timing
recovery's registers see every edge while a replay runs.

Power grid and feed
-------------------

The grid, its feed points and the 6.4 mW of each macro follow the limits. Three macros now draw
19.2 mW, as the ten did, and each draws 3.7 times a 256x64's current (its 6.4 mW plus its view's
own power, about 6.7 mW, against 1.82 mW), but over four times the area. Its current per um2 is
0.93 times a 256x64's, its current per um of strip 0.92 times that of a column of two stacked
256x64, and its macro grid at release 3.0's 2.16 um pitch has 15 straps on its 110 rails a net
against 7 on 56, so each via stack carries 0.88 times the current. The drop that follows the macro's
own current therefore stays near release 3.0's 4.05 mV, and the capture pair draws about 1.2 times
release 3.0's current per um of strip, so we expect 4 to 5 mV, 0.6 to 0.7% of the TT rail, or about
0.8% on the specification's SS basis (estimate). The macro grid keeps release 3.0's pitch, since
half the pitch would take 44% of the M5 tracks over the macros, unless the first IR run asks for
more. The feed rows of the chip's M8 straps (section Power grid and feed of the integration notes)
cross every macro with three M7 straps a net. The sign-off of R29 read 3.64 mV (0.52%) on VDD and
3.29 mV (0.47%) on VSS, both at ``u_buf_s0``, the macro at the west end, as R26 did for release
4.0.

Timing at 1,000 ps
------------------

The 256x256 Liberty view gives the same figures as the 256x64's (218 ps clock to output, 50 ps
setup and hold, 10% derate at sign-off), so the SRAM paths change only by their wires and the
row select. The address path from the NCO register now passes the 2:1 select between
``rd_odd_addr`` and ``rd_even_addr``, driven by ``rd_second`` from timing recovery, and crosses
``u_buf_s1`` to the channel. The sign-off reads +219.8 ps on it in R28's layout and +133.9 ps in
R29's, the signed-off one (``nco_q`` to ``addr_in``, func SS), against +170.9 ps in release 4.0
(R26). Write data leave the write registers in the channel straight for the pins. The read
register of the library stands at its pin face as before.

The one new path is edge 4 of the recursion. It runs from the even beat's register in the channel
through the slot select and the 8:1 tap select into the Farrow's 18- and 19-bit coefficient adders,
where release 3.0 had a register after the tap select. The adders are about a third of the Farrow
t stage's multiply-add, which bounds timing recovery, and the tap select about a quarter, so the
stage fits the same cycle with the wire across ``u_buf_s1``. The sign-off reads +53.5 ps on it in
R28's layout (``u_cap.odd_beat_q`` to ``u_farrow_i.a_q``, func SS, propagated clocks), against
+33.4 ps on the worst path, and +88.4 ps in R29's (``slot_q`` to ``u_farrow_q.a_q``), against
+32.7 ps. The classes that bound
release 3.0 (Gardner loop, CORDIC, lanes) keep their logic.

Tests
-----

The top testbench runs on the derivative with its own SRAM model
(``tb/models/fakeram7_256x256.sv``, overwriting as the others). It reads its case sets from the
folder that ``+cases=`` names, ``tests/cases/`` unless set, and the derivative's design file passes
``tests/cases/wide/`` to all twelve runs. That folder holds every case set of ``tests/cases`` made by
the reference model with the derivative's loop and replay timing (``model/gen_cases.py --wide``), so
its reports and schedules are the derivative's own, and the sign-off's bench, gate simulation,
coverage and mutants all judge the derivative against them. Two controls show that the folders are
not interchangeable. The derivative's RTL fails the backpressure and random runs on release 3.0's
folder, and release 3.0's RTL fails on the derivative's. A traffic bench of our own at the
derivative's timing (``tests/wide``) runs as an extra bench of the sign-off configuration. The
testbench's scan run and the exit procedure of the Conchos-PCD interface specification (section
Scan mode and the handshakes) hold as in release 3.0. The shifts write chain data into all three
macros, the library included, which is why the procedure rewrites the library after a test. A unit
bench of the capture write path sends pulses of 1, 2, 511, 512 and 513 beats, ends
pulses by a fall of ``pulse_present`` after an even and an odd beat, sends a third pulse while both
slots are full, resets the sample domain with a beat held, and checks every row written and that no
row is read before its last write. It must fail on a copy of the capture unit that writes the even
beat alone.


The 64-lane derivative
======================

Release 5.0 is release 1.1's function with the correlator at 64 lanes, at 937.5 MHz in release
1.0's slot (die 354.24 x 88.56 um) with release 1.0's pins, in the same sides, order and places,
and its ten SRAMs. A chip that holds release 1.0 or 1.1 takes it in the same place, and a pulse of N
chips is identified 4(N-1) cycles sooner, because correlation takes four passes of N-1 rows where
32 lanes take eight (252 cycles for 64 chips, 4 for 2 chips). The specification's limits are release 1.0's with two changes: at most 130,000 cells,
and an identification latency of at most 594 cycles, 850 less the 256 that one doubling of the
lanes saves (``signoff/conchos_pcd_lanes64.limits.toml``). ``make lanes64`` builds it in
``build/lanes64`` with ``lanes64/config.mk``. The derivative has no module of its own. Its sources are
release 1.1's patched copy with the top's ``LANES`` default set to 64 by ``scripts/lanes_source.py``,
so that synthesis, the testbench and every check of the sign-off that reads the design file build
the 64-lane correlator without a parameter override.

Sizes
-----

The lanes and their group registers are the only logic that doubles. The table compares the first
synthesis of each release, and each unit's cell area with scan flops as the flow labels it at the
first placement (registers by name, logic by the labels of its neighbours, section The wide-memory
derivative).

.. list-table:: Cells and cell area by unit, releases 1.0 and 5.0
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - Release 5.0
     - Change
   * - synthesized cells (flops)
     - 47,061 (9,118)
     - 57,319 (9,962)
     - +21.8%
   * - cell area with scan flops (um2)
     - 7,228.0
     - 8,587.4
     - +18.8%
   * - ``pcd_cap`` label (um2)
     - 1,581.5
     - 1,595.3
     - +0.9%
   * - ``pcd_trec`` label (um2)
     - 965.8
     - 972.9
     - +0.7%
   * - ``pcd_slc`` label (um2)
     - 1,344.3
     - 1,357.5
     - +1.0%
   * - ``pcd_cor`` label (um2)
     - 3,154.2
     - 4,470.7
     - +41.7%
   * - ``pcd_rpt`` label (um2)
     - 173.3
     - 173.5
     - 0
   * - starting utilization of the slot's core
     - 53.11%
     - 57.72%
     -

The specification's limits estimate 65,000 placed cells at 64 lanes. The netlist has 57,143 cells
without buffers and ties by the sign-off's count, 44% of the limit of 130,000. The labels count
``pcd_ctl`` and ``pcd_clk`` with the units their registers feed, since those units have no region.
The outline is release 1.0's and is not derived from the cells, so the utilization rises by the
netlist's 1,359 um2 (1,317 of them in the correlator's label) to 57.72% of the 29,477 um2 core
(cells with scan flops and macros). That is 4.7 points over the specification's starting
utilization of 53%, which the derivative cannot meet in the fixed slot: 53% would need a core 31 um
longer. We list it as a deviation, and the floorplan check holds release 5.0 to 58 +- 1% instead of
release 1.0's 53 +- 1%, because the outline is fixed and the cells are what 64 lanes need.

Regions
-------

Capture, timing recovery, slicer, correlator and report keep their order along the strip. The
eight capture SRAMs keep release 1.0's columns, and the library pair stays at the correlator's
centre, which moves it 12.04 um west. Capture ends at its SRAM columns (124.72 um), and the report
region keeps release 1.0's edge at the report pins (331.15 um), which the slot fixes. The 206.4 um
between them take timing recovery, the slicer and the correlator with the library pair's keep-out
of 37.8 um (two columns of 16.72 um, the 0.072 um gap and a halo of 2.16 um each side). We divided
the remaining 168.6 um of rows (14,203 um2) among the three units' 6,801 um2 at one density of
47.9%, which gives timing recovery 24.1 um, the slicer 33.6 um and the correlator 110.8 um of rows
plus the library. In release 1.0 timing recovery had 56.9 um and the correlator 86.8 um of rows.
That division left out the 2.16 um halo east of the capture columns, so timing recovery's rows are
21.9 um and its density 52.7%. Counted right, one density of 48.5% would put the two inner edges at
150.7 and 183.9 um, 1.9 and 1.5 um east of ours. We kept the edges of the signed-off layout, since
the fences guide the first placement only (run R31).

.. list-table:: Regions of release 5.0 (um from the die's west edge)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Region
     - Release 1.0
     - Release 5.0
     - Gate at
   * - cap
     - 2.16 to 124.72
     - 2.16 to 124.72
     - 127.9
   * - trec
     - 124.72 to 181.61
     - 124.72 to 148.81
     - 136.7
   * - slc
     - 181.61 to 206.53
     - 148.81 to 182.40
     - 165.6
   * - cor
     - 206.53 to 331.15
     - 182.40 to 331.15
     - 275.8
   * - rpt
     - 331.15 to 352.08
     - 331.15 to 352.08
     -

The library pair stands back to back at the correlator's centre as in release 1.0, ``u_lib_lo``
(R0) at 240.03 um facing west and ``u_lib_hi`` (MY) at 256.82 um facing east. Timing recovery and
the slicer are fenced for the first placement only, as in release 4.1, which guides them into their
regions without holding the later steps' cells out. Release 1.0's placement is not fenced. With
release 1.0's edges and no fence the first placement of the 64-lane netlist left -238.5 ps at SS on
the Farrow coefficient adders, whose cells the larger correlator pulled apart, against -22.5 ps
with the fences and -7.1 ps with the fences and the edges above (run R31). Every port gets a buffer
within 10 um of its pin, as in release 4.1. Release 4.1's rail-end straps are left out, since with
the stacked capture columns pdngen leaves the M5 to M6 vias at the columns' facing edges out (96 in
R31), which the floorplan then stops on. Release 5.0 keeps release 1.0's grid, which signed off.

Library row to the lanes
------------------------

A pass reads one library row a cycle. The row leaves both SRAMs into one read register of 256 flops
(``lib_row_q``, loaded only in the cycle after a read) and reaches each group of eight lanes through
the group's own 32-bit register (``symbols_q``, one 4-bit symbol for each of its eight lanes),
which the lanes read. With 64 lanes every
group takes a fixed 32-bit slice of the row (groups 0 to 3 from ``u_lib_lo``, groups 4 to 7 from
``u_lib_hi``), so the select that 32 lanes need between the row's halves drops out. The hops are
the SRAM to the read register, the read register to a group register, and the group register to
the lanes' accumulators, one cycle each. Placement is free inside the correlator's region. In
R31 it put the whole read register in one block east of the pair (x = 275.8 to 294.6 um), the low
half too, whose pins face west at 240.03 um, and the group registers 2 to 62 um from it, with the
lanes of groups 2 and 3 west of the pair as far as 203.9 um and the other six groups east of it up
to 339.6 um. So the read register does not stand at each macro as section Correlator has it for
release 1.0. The low half's 128 bits cross both columns to the read register, and the 64 bits of
groups 2 and 3 cross back, on M5 to M7. The route counts 677 and 825 nets over ``u_lib_lo`` and
``u_lib_hi`` (release 1.0: 487 and 619) with no overflow. The longest run is from a pin of
``u_lib_lo`` to the read register (about 40 um), on to group 3's register (up to 62 um) and to its
farthest lane (about 30 um). At SS with 5% derates and 32 ps of uncertainty the hops read +587.4 ps
(SRAM to read register), +623.6 ps (read register to group register) and +44.1 ps (group register
to the lanes' accumulators, the lanes' own 15-bit add), run R32. The first two hops have over half a
cycle to spare, so neither needs a second stage or a copy of the group register, and the third is
release 1.0's accumulate with its group register beside the lanes.

Cycle table
-----------

Four passes of 63 rows score a 64-chip pulse, and the result is held 8 edges after the last row's
address. The counts come from the RTL and the reference model (``model/pcd_model.py``, lanes
option), and the testbench's workload run gives the measured latency.

.. list-table:: Correlator edges of a 64-chip pulse at 64 lanes (s = start edge)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Event
     - Pass 0
     - Pass 3
     - 32 lanes, last pass
   * - first row address
     - s+1
     - s+190
     - s+442
   * - last row address
     - s+63
     - s+252
     - s+504
   * - SRAM, read register
     - s+64, s+65
     - s+253, s+254
     - s+505, s+506
   * - group register, lanes, max tree (3)
     - s+66 to s+70
     - s+255 to s+259
     - s+507 to s+511
   * - running best holds the pass
     - s+71
     - s+260
     - s+512

The workload run of the testbench measures 419 cycles from the last beat to ``rpt_valid`` for the
64-chip pulses (671 at 32 lanes), against 594, and a report interval of 937.0 cycles. The cycle
budget above (section Cycle budget) counts 418, one less than the testbench.

Clock
-----

The correlator's gate stands at its region's centre line by the library pair (275.8 um, legalized
off the east column), and its tree reaches the lanes from 182 to 340 um, 94 um west and 64 um east.
The trunk, the root muxes and the balancing are release 1.0's. In R32 the correlator's 4,383 sinks
arrive from 248.0 to 308.1 ps at SS (32.8 ps of skew inside the region) and the latest clk_smp sink
at 318.4 ps, against 350. Skew over every clk_smp sink is 75.4 ps at SS and 43.4 ps at FF, against
80. That is 23.7 ps more than release 1.0 at SS, with its earliest sink in capture (231.3 ps) and
its latest on the ungated branch (318.4 ps), so little of the window is left.


The minimum peak
================

Release 5.1 is release 5.0 with one more configuration register, MIN_PEAK, with which software
can reject weak matches. A pulse whose best eligible peak is below MIN_PEAK is reported with the
no-match flag (report bit 47) set, and its code and peak fields still carry that best match, so
software can see how close the pulse came. A peak equal to MIN_PEAK passes. A pulse with no
eligible code or with fewer than two chips is reported as before, with code 0, peak 0 and the
flag set. The tie rule, the truncated flag, the period, the chip count, the tag and the report
order are release 5.0's, and so are the latency and the report interval. The register and the
report word as software sees them are given in the Conchos-PCD interface specification (section
Release 5.1 minimum peak).

MIN_PEAK is word 7 (0x001C) of the register map, a 15-bit signed value in bits 14:0 on the peak's
scale. It resets to 0x4000 (-16,384), below the lowest peak that a pulse can score (-63 x 128 =
-8,064), so after reset every report is release 5.0's word. It is a configuration source register
like CHIP_PERIOD to COSINE. CONFIG_COMMIT copies it into the shadow with the others, and a pulse
uses the value that the shadow held at its start edge, which travels with the pulse in its slot
record, its chip buffer and the correlator's copy of its settings, as the cosines do. The
configuration record grows from 414 to 429 bits, with the minimum peak above the cosines in bits
428:414.

Release 5.1 is made as an ECO on release 5.0's final database, so that the layout keeps release
5.0's cells, clock tree and pins apart from what the change adds. Release 5.0's sources, settings
and scripts stay as they are. ``make release51-source`` copies release 5.0's sources to
``build/release51/src`` and applies ``eco51/rtl.patch`` and ``eco51/tb.patch`` there, and ``make release51-synth``
synthesizes the copy as release 5.0's sources were synthesized. The ECO stage itself is described
under ECO procedure below, and its sign-off configuration takes release 5.0's limits. The figures
of its layout are in the run records (runs R34 and R35).

Where the compare sits
----------------------

The compare is made at the correlator's result, in ``u_cor``::

    below_min_peak = $signed(best_score_q) < $signed(min_peak_q)
    result_data[47] = !best_found_q | below_min_peak

``best_score_q`` is the running best, which takes its last value when the last pass's best
reaches it, and ``min_peak_q`` is loaded at the correlator's start edge together with the
cosines. Neither register loads again while the correlator holds its result in the HOLD state,
so the compare and the OR are a short path from two steady registers into the report FIFO's
entries. The result goes into the FIFO at the same edge as in release 5.0, and no cycle is
added. Release 5.0's workload run measured 419 cycles from the last beat to ``rpt_valid`` against
the specification's 594, with a mean report interval of 937 cycles against 937.5 (run R32), and
release 5.1's workload run measured the same 419 and 937 cycles (run R35). With no eligible code ``best_found_q`` is 0
and ``best_score_q`` stays at its start value of 0, so the word is release 5.0's whatever
MIN_PEAK holds.

We considered two other places for the compare:

* At the max tree, each pass's best would be compared as it leaves the tree. That takes a compare
  on every pass, in the tree's own timing path, and the running best must still pick the best code
  over all passes, because a rejected pulse reports that code and its peak. Dropping the
  candidates below MIN_PEAK at the tree would lose them.
* At the report FIFO's output, each of the four entries can hold the report of a pulse with a
  different MIN_PEAK, so every entry would need its pulse's threshold, 15 more bits an entry.
  ``rpt_data``, which now comes straight from ``u_rpt.entry_q[0]``, would also pass the compare on
  its way to the pin, inside the output delay of 480 ps.

New logic
---------

The RTL adds 105 flops, 15 on clk_reg and 90 on clk_smp.

.. list-table:: New registers of release 5.1
   :header-rows: 1
   :widths: 34 8 16 24 18

   * - Register
     - Flops
     - Clock
     - Loads
     - Reset
   * - ``u_ctl.min_peak_q[14:0]``
     - 15
     - clk_reg
     - on a register write of word 7
     - 0x4000, with the other source registers through ``source_reset``
   * - ``u_cap.shadow_q[428:414]``
     - 15
     - clk_smp, cap
     - on a commit, from ``cfg_source``
     - 0x4000, at a clk_smp reset
   * - ``u_cap.record_config_q[0..1][428:414]``
     - 30
     - clk_smp, cap
     - at a pulse's start edge, from the shadow
     - none
   * - ``u_slc.g_buffer[0..1].u_chipbuf.min_peak[14:0]``
     - 30
     - clk_smp, slc
     - when the slicer sets up the buffer, with M-1 and the cosines
     - none
   * - ``u_cor.min_peak_q[14:0]``
     - 15
     - clk_smp, cor
     - at the correlator's start edge, with the cosines
     - none

Two groups of existing registers get a new next state. ``u_ctl.rdata_q[14:0]`` takes a new input
of the read mux for word 7, which release 5.0 answers as an unmapped word with 0. Bits 31:15 of
word 7 still read 0, so their next state is unchanged. Bit 47 of every report FIFO entry
(``u_rpt.entry_q[*][47]``) takes the OR above in place of ``!best_found_q``.

The new gates are the decode of word 7, the read mux's inputs for it, the load-enable muxes of the
new flops (with the reset terms of the source register and the shadow), the two 2:1 selects that
pick the replay slot's record and the correlator's chip buffer for the new bits, the 15-bit signed
compare and the OR into bit 47. ``cfg_source``, the shadow and the slot records widen from 414 to
429 bits. In the ECO (run R35) this took 376 copied cells and 105 registers, the repair added 454
cells, and 228 gates of release 5.0's cones were removed.

The crossing
------------

MIN_PEAK reaches the clk_smp side through the existing configuration shadow. It is static between
commits, since the port takes one access at a time and so no write can change a source register
while a commit is requested, and the shadow loads it only at the one edge of the commit that the
synchronized request starts. ``u_ctl.min_peak_q`` to ``u_cap.shadow_q`` is therefore the same
qualified transfer as that of the other source registers (``u_ctl.period_q`` to
``u_ctl.cosine_q``) into ``u_cap.shadow_q``, and release 5.1's sign-off configuration adds
``u_ctl.min_peak_q`` to that crossing entry's sources. There is no new
synchronizer and no new timing exception. A clk_reg reset returns ``u_ctl.min_peak_q`` to 0x4000
through ``source_reset``, which acts only at reset edges where ``xreq`` has been low for two
cycles, so a commit in flight never copies a half-reset value. From the shadow on, the value stays
on clk_smp.

Scan chains
-----------

The 90 clk_smp flops go into the 15 clk_smp chains, six in each, which takes every chain from 612
to 618 flops and keeps the lengths equal. The 15 clk_reg flops go into chain 15, which grows from
782 to 797 flops and still sets the shift length, so the exit procedure's last load must be at
least 797 shifts long. Chain 15 then has an odd length and inverts from ``scan_in[15]`` to
``scan_out[15]``, where every chain of release 5.0 has an even length, and the chain list's header
will give it as inverting. The stitch keeps the two flops of every synchronizer next to each other,
and no chain ends on a synchronizer's first stage. The new flops are scan flops and take
``scan_en`` from a buffer of its tree near them. The scan shift simulation runs on the ECO's
netlist through every chain, with both held handshakes (``rpt_valid`` and ``reg_ack`` low in scan
mode) and the exit procedure, as for release 5.0.

Clocking
--------

Each new clk_smp flop takes its clock from the nearest leaf buffer of its own region's tree: the
cap tree for the shadow and the slot records (45 flops), the slc tree for the chip buffers (30)
and the cor tree for the correlator's copy (15). A leaf of another region's gate would stop the
flop's clock at the wrong times, because each gate closes when its own region is idle. The 15 new
clk_reg flops take their clock from a leaf of the clk_reg tree. The trunk, the root muxes, the
gates and the balancing are not touched.

A leaf that takes more sinks carries a little more load, and its sinks arrive a little later.
Release 5.0 has 75.4 ps of clk_smp skew at SS against the limit of 80 ps (run R32), which leaves
4.6 ps. The project's clock checks by region at SS and FF are therefore read on release 5.0's
final layout and again on release 5.1's, and the change in each region's earliest and latest
arrival is the ECO's.

ECO procedure
-------------

The ECO is a scripted stage that reads release 5.0's final database
(``build/lanes64/final/conchos_pcd.odb``) and writes its own under ``build/release51``. It:

#. synthesizes release 5.1's RTL (``make release51-synth``), which gives the netlist that the
   new logic comes from and that equivalence proves the result against,
#. plans the patch (``scripts/eco_cones.py``): the fan-in cone of every new register and of every
   register whose next state changes (section New logic, listed in ``eco51/changed_registers.txt``),
   back to the registers, macros and ports that bound it. Register and port names match between
   the netlist and the database, but gate and net names do not. Both netlists are therefore
   evaluated over the same 6,144 values of every register output, macro output and input port,
   and a cone stops at any of its nets whose values equal those of a net in the database, which
   it then takes as it stands. Of several such nets it takes one that feeds no SRAM, with the
   fewest loads. Only the logic that is really new comes in, under new names. The values come in
   six blocks (uniform, each vector's low six bits random with the rest 0 or 1, sparse and dense
   ones, uniform again), so that decodes of small addresses are reached. With 256 uniform values
   alone, one net of the new read mux matched a net that lacked the ID word's bit 14, and the scan
   exit's ID read caught it (0x50430431). A match on sampled values is no proof, so the
   equivalence of the final netlist to the RTL stands behind every one,
#. copies the planned cells and registers into the database, points the changed registers at
   their new cones, and sweeps the gates that are left without a load until none is left, which
   removes what only the replaced cones used,
#. takes out the fill and places the new cells, with the new registers as scan flops, in free
   sites near their connections, with every existing cell locked,
#. connects their clocks to leaf buffers (section Clocking) and stitches the new flops into the
   chains (section Scan chains),
#. repairs the new logic on placement estimates. Every existing cell and every net that the ECO
   does not touch is held dont_touch, so the repair can only size and buffer new cells and the
   nets that they join. Setup is repaired to a margin of 40 ps on the new and changed registers
   alone (as setup uncertainty at their clock pins), because routed wires read the new paths some
   35 ps slower than the estimates in the trials of run R34. Hold is repaired in the same way,
   with hold uncertainty at the clock pins: at the SRAMs 25 ps (the constraints' 8 ps, the
   sign-off's 5 ps, the flow's 7 ps and 5 ps for routed wires that read those paths faster than
   the estimates), with the nets into the SRAMs freed for it, and at the new and changed registers
   15 ps. The slew and load limits are repaired last, with 40% to spare, since hold cells on long
   nets can break them,
#. puts release 5.0's fill back wherever no new cell covers it,
#. removes the wires of the nets whose pins changed or moved, and of no others, and routes those
   nets again by an incremental global and detailed route,
#. fills the gaps around the new cells and runs the router's and the antenna checks,
#. writes the database, DEF, netlist, SPEF and chain list, lists the cells added and removed, the
   clock leaf and chain place of every new flop and the nets routed again, and checks the
   placement from the DEF in a session of its own,
#. times the layout once on extracted wires in both modes at SS and FF, with the sign-off's SRAM
   terms, and reports the ``u_ctl.stage_q`` hold path below.

The timing round uses the sign-off's terms for the SRAMs' typical-only view, a derate of 10% on
their arcs (in the constraints) and 5 ps more hold at their clock pins, set as 13 ps of hold
uncertainty there in place of 8. The flow's own ECO stage read release 5.0's thinnest hold path,
in shift mode at FF from ``u_ctl.stage_q[2][7]`` into a write data pin of ``u_cor.u_lib_lo``, at
+8.0 ps, over its margin of 7 ps, where the sign-off read +1.7 ps (run R32). The round reports
that path with the terms, and the sign-off reads it again. The repair only adds cells (buffers and
delay cells) and sizes new ones, so no existing cell moves or changes size.

Release 5.1's sign-off configuration has a frozen table against release 5.0's final DEF. It
keeps the placement, the clock tree, the pins, their order and the outline, and lists the removed
cells and the added flops as exceptions, written from the ECO's change list by
``scripts/frozen_except.py`` (``make release51-frozen-except``). The other new cells change none
of the kept items, and the check fails on an exception that matches no change, so they are not
listed. A goal of no existing cell moved goes with it. The base layers are not frozen, since the
new cells stand in them.

What to check
-------------

The testbench's case folders give MIN_PEAK in bits 428:414 of their 512-bit configuration words as
MIN_PEAK XOR 0x4000, so that every folder written before release 5.1, with zeros there, runs at
the reset value. The sign-off's limits allow twelve bench runs, so ``make release51-source``
writes a design file whose twelve runs read ``tests/cases/minpeak``, and ``make
release51-reset-value`` runs the same twelve on release 5.0's folder ``tests/cases/lanes64``,
where every report must be release 5.0's word. A review of this section against the requirements should work these
cases through it:

* MIN_PEAK = 0x0300 (768) and a pulse whose best eligible code 0x2A scores 768: bit 47 is clear.
  At 767 or 700 it is set, with code 0x2A and the peak kept.
* The compare is signed. With MIN_PEAK = 0x7FFB (-5) a best peak of 100 passes and one of -6 is
  rejected, where an unsigned compare would reject 100. MIN_PEAK = 0x0001 rejects a peak of 0.
* With MIN_PEAK above every peak (0x3FFF, 16,383), a pulse with an eligible code is reported with
  its code, its peak and bit 47, and a pulse with no eligible code, or with N < 2, with code 0,
  peak 0 and bit 47.
* At the reset value every word is release 5.0's, since -16,384 lies below -8,064. Every case
  folder of release 5.0 passes unchanged.
* Equal peaks below MIN_PEAK in two codes report the lower code index with bit 47. A rejected
  pulse keeps its tag and its place in the report order, and REPORT_COUNT counts it.
* A commit of a new MIN_PEAK while pulses wait in the slots, the chip buffers and the correlator
  changes none of them, and each pulse is judged by the value that the shadow held at its start
  edge, as one set with its other settings. The slot record loads the shadow as it stood before
  the pulse's start edge, and the shadow does not load in that edge, so a pulse that starts at the
  edge where the commit would copy gets the old value and the copy waits one edge.
* ``rst_reg_n`` alone returns MIN_PEAK to 0x4000 at the reset edges where ``source_reset`` acts
  (section Resets), while the shadow keeps the value last committed. ``rst_smp_n`` alone loads
  0x4000 into the shadow, while MIN_PEAK keeps and reads
  back the value written.
* MIN_PEAK reads 0x00004000 after reset. A write of 0xFFFFFFFF reads back 0x00007FFF, and the
  access is acknowledged at the fixed time of the clk_reg domain.
* The compare's path, from ``best_score_q`` and ``min_peak_q`` to ``u_rpt.entry_q[*][47]``, is
  timed within one clk_smp cycle, and the latency and the report interval are unchanged.
* The ECO's netlist is equivalent to release 5.1's RTL, no existing cell has moved, the chains
  hold 618 and 797 flops with the exit procedure passing, the hold on the ``u_ctl.stage_q`` path
  into ``u_lib_lo`` stays positive at sign-off, and the clk_smp skew stays within 80 ps.
