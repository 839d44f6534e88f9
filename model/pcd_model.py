#!/usr/bin/env python3
"""Bit-accurate reference model of the Conchos-PCD data path.

A pulse is framed as capture frames it, replayed through the Gardner loop token by token with the
loop delay of its release, sliced by the CORDIC and quantizer, and correlated against the code
library, giving the report word that the block sends. Every stage is a plain function on Python
integers, so the RTL units can be checked against it one at a time.
"""

import argparse
import math
import os
import random
import sys
from collections import deque
from dataclasses import dataclass, field, replace

BUFFER_BEATS = 512
MAX_CHIPS = 64
LIBRARY_CODES = 256
POSITION_BITS = 24
FRACTION_BITS = 13
DEFAULT_CHIP_PERIOD = 0x1000
DEFAULT_KP_SHIFT = 8
DEFAULT_KI_SHIFT = 12
MIN_PEAK_RESET = -0x4000
ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

BARKER = {
    13: [1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1],
    11: [1, 1, 1, -1, -1, -1, 1, -1, -1, 1, -1],
    7: [1, 1, 1, -1, -1, 1, -1],
    5: [1, 1, 1, -1, 1],
    4: [1, 1, -1, 1],
    3: [1, 1, -1],
    2: [1, -1],
}


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# configuration record

@dataclass
class Config:
    chip_period: int = DEFAULT_CHIP_PERIOD
    alphabet: int = 1
    kp_shift: int = DEFAULT_KP_SHIFT
    ki_shift: int = DEFAULT_KI_SHIFT
    thresholds: list = field(default_factory=lambda: [0x4000, 0xC000] + [0xFFFF] * 14)
    cosines: list = field(default_factory=lambda: [127, -127] + [0] * 14)
    min_peak: int = MIN_PEAK_RESET

    @property
    def levels(self):
        return self.alphabet + 1

    # MIN_PEAK is stored XOR 0x4000, so that a word with zeros above bit 413, as every word
    # written before release 5.1 has, reads as the reset value.
    def pack(self):
        word = self.chip_period & 0xFFFF
        word |= (self.alphabet & 0xF) << 16
        word |= (self.kp_shift & 0x1F) << 20
        word |= (self.ki_shift & 0x1F) << 25
        for j in range(16):
            word |= (self.thresholds[j] & 0xFFFF) << (30 + 16 * j)
        for j in range(16):
            word |= (self.cosines[j] & 0xFF) << (286 + 8 * j)
        word |= ((self.min_peak & 0x7FFF) ^ 0x4000) << 414
        return word

    @classmethod
    def unpack(cls, word):
        if word >> 429:
            raise ValueError(f"configuration word has bits set above bit 428: {word:#x}")
        return cls(chip_period=word & 0xFFFF,
                   alphabet=(word >> 16) & 0xF,
                   kp_shift=(word >> 20) & 0x1F,
                   ki_shift=(word >> 25) & 0x1F,
                   thresholds=[(word >> (30 + 16 * j)) & 0xFFFF for j in range(16)],
                   cosines=[wrap(word >> (286 + 8 * j), 8) for j in range(16)],
                   min_peak=wrap(((word >> 414) & 0x7FFF) ^ 0x4000, 15))


def make_config(chip_period_samples, levels, kp_shift=DEFAULT_KP_SHIFT, ki_shift=DEFAULT_KI_SHIFT):
    """Configuration for an M-level alphabet with the usual thresholds and cosine table."""
    thresholds = [0xFFFF] * 16
    cosines = [0] * 16
    for j in range(levels):
        thresholds[j] = min(round((2 * j + 1) * 65536 / (2 * levels)), 0xFFFF)
        cosines[j] = round(127 * math.cos(2 * math.pi * j / levels))
    return Config(chip_period=round(chip_period_samples * 128), alphabet=levels - 1,
                  kp_shift=kp_shift, ki_shift=ki_shift, thresholds=thresholds, cosines=cosines)


# beats and samples

def unpack_beat(beat):
    samples = []
    for i in range(4):
        word = (beat >> (32 * i)) & 0xFFFFFFFF
        samples.append((wrap(word & 0xFFFF, 16), wrap(word >> 16, 16)))
    return samples


def pack_beat(samples):
    beat = 0
    for i, (in_phase, quadrature) in enumerate(samples):
        beat |= ((in_phase & 0xFFFF) | ((quadrature & 0xFFFF) << 16)) << (32 * i)
    return beat


# capture framing

def capture(beats, has_tlast=True):
    """Beats kept in the slot and the truncated flag.

    A pulse ends on tlast or on the fall of pulse_present, and both keep every beat taken so far,
    so has_tlast does not change what is stored.
    """
    return list(beats[:BUFFER_BEATS]), len(beats) > BUFFER_BEATS


class PulseBuffer:
    """One slot as replay sees it: beat b sits in the SRAM pair of parity b % 2 at word b // 2."""

    def __init__(self, beats):
        self.beats = len(beats)
        self.words = {}
        for index, beat in enumerate(beats):
            self.words[(index & 1, index >> 1)] = beat

    def read_window(self, sample):
        first_beat = max(sample - 1, 0) >> 2
        even_word = self.words.get((0, ((first_beat + 1) >> 1) & 0xFF))
        odd_word = self.words.get((1, (first_beat >> 1) & 0xFF))
        if first_beat % 2 == 0:
            pair = (even_word, odd_word)
        else:
            pair = (odd_word, even_word)
        window = []
        for word in pair:
            # Words never written by this pulse hold an older pulse, so the model marks them unknown.
            window += unpack_beat(word) if word is not None else [None] * 4
        return first_beat, window

    def taps(self, sample):
        first_beat, window = self.read_window(sample)
        last = 4 * self.beats - 1
        taps = []
        for i in range(4):
            index = min(max(sample - 1 + i, 0), last) - 4 * first_beat
            taps.append(window[index] if 0 <= index < 8 else None)
        return taps


# Farrow interpolator

def farrow(xm1, x0, x1, x2, mu):
    """Parabolic Farrow (alpha 1/2) on one component, mu unsigned 13-bit."""
    a = wrap(x2 - x1 - x0 + xm1, 18)
    b = wrap(-x2 + 3 * x1 - x0 - xm1, 19)
    c = x0
    t = wrap(b + ((a * mu) >> 13), 20)
    return wrap((2 * c + ((t * mu) >> 13)) >> 1, 18)


def interpolate(taps, mu):
    return (farrow(*(tap[0] for tap in taps), mu), farrow(*(tap[1] for tap in taps), mu))


# Gardner detector and loop filter

def gardner_error(previous, midpoint, current):
    d_in_phase = wrap((previous[0] - current[0]) >> 6, 13)
    d_quadrature = wrap((previous[1] - current[1]) >> 6, 13)
    m_in_phase = wrap(midpoint[0] >> 6, 12)
    m_quadrature = wrap(midpoint[1] >> 6, 12)
    return wrap(m_in_phase * d_in_phase + m_quadrature * d_quadrature, 26)


def signal_level(previous, current):
    """Octaves above 8191 of the smaller of two on-time points, each by the larger of its parts.

    The parts are taken in ones' complement. The smaller point keeps an interpolant that overshoots
    near a chip edge from lowering the gain on its own.
    """
    def octave(point):
        bits = 0
        for part in point:
            bits |= part if part >= 0 else ~part
        return max(0, bits.bit_length() - 13)

    return min(octave(previous), octave(current))


def loop_filter(integ, error, level, kp_shift, ki_shift):
    """New proportional and integral registers after one error, each shift raised by two a level."""
    prop = wrap(error >> (kp_shift + 2 * level), 24)
    integ = wrap(integ + wrap(error >> (ki_shift + 2 * level), 24), 24)
    return prop, integ


# replay timing of each release

SLICER_DRAIN = 13


@dataclass(frozen=True)
class ReplayTiming:
    """Edges of one replay that starts at edge s, for a pulse whose END token has index E.

    NCO update t loads at s + 1 + token_edges * t. END reaches the slicer at
    s + end_present + token_edges * E and trec_active falls at s + active_end + token_edges * E. The
    slicer hands its chip buffer over SLICER_DRAIN edges after END has reached it. The error of an
    on-time token t is first used by NCO update t + loop_delay.
    """
    token_edges: int
    end_present: int
    active_end: int
    loop_delay: int

    def end_edge(self, start, end_token):
        return start + self.end_present + self.token_edges * end_token

    def idle_edge(self, start, end_token):
        return start + self.active_end + self.token_edges * end_token

    def handover_edge(self, start, end_token):
        return self.end_edge(start, end_token) + SLICER_DRAIN


# Releases 1.0 to 3.0 read both beat parities of a slot in one cycle and make a token every cycle.
NARROW_TIMING = ReplayTiming(token_edges=1, end_present=11, active_end=12, loop_delay=10)

# Release 4.1 keeps a slot in one 256x256 SRAM and reads a token's two rows in two cycles. The NCO
# holds each token for two edges, while the pipeline behind it runs every edge with a token in every
# other stage, so an error reaches the NCO ten edges but only five updates after its token.
WIDE_TIMING = ReplayTiming(token_edges=2, end_present=11, active_end=12, loop_delay=5)


# correlator timing of each lane count

# Edges from the last row issue of the last pass to the edge at which the correlator holds its
# result: address, SRAM, read register, group register and lanes, then the max tree's three stages.
# The tree keeps three stages at either lane count, so both take 8. A register stage added in front
# of the lane groups moves a lane count's entry by one.
CORRELATOR_DRAIN = {32: 8, 64: 8}


def correlator_edges(chips, lanes):
    """Edges from the correlator's start to its result, for a pulse of at least two chips."""
    return (LIBRARY_CODES // lanes) * (chips - 1) + CORRELATOR_DRAIN[lanes]


# replay and timing recovery

@dataclass
class Token:
    edge: int
    position: int
    kind: str
    chip: int
    y: tuple = None
    error: int = None
    level: int = 0


@dataclass
class Replay:
    tokens: list
    chip_count: int
    integ_final: int
    measured_period: int


def replay(buffer, config, error_sign=1, timing=NARROW_TIMING):
    """Token stream of one replay. A token's edge is the number of its NCO update.

    The loop filter registers take the error of the token issued loop_delay - 1 updates earlier,
    so the NCO update loop_delay updates after an on-time token is the first to see its error.
    error_sign = -1 flips the detector and exists only to check the loop's sign.
    """
    step_nominal = config.chip_period << 5
    limit = (4 * buffer.beats) << FRACTION_BITS
    prop = 0
    integ = 0
    position = step_nominal
    edge = 0
    tokens = []
    chip_count = 0
    last_ontime = None
    last_midpoint = None
    pending = deque([None] * (timing.loop_delay - 2))

    while True:
        chip = edge >> 1

        # end rules
        if edge % 2 == 0:
            # three eighths of a chip, from the quarter chip plus an eighth
            inside = position + (step_nominal >> 1) + (step_nominal >> 2) < limit
            if not inside:
                tokens.append(Token(edge, position, "end", chip))
                break
        elif chip == MAX_CHIPS - 1:
            tokens.append(Token(edge, position, "end", chip))
            break

        # interpolant
        sample = position >> FRACTION_BITS
        mu = position & ((1 << FRACTION_BITS) - 1)
        taps = buffer.taps(sample)
        y = interpolate(taps, mu) if None not in taps else None
        token = Token(edge, position, "ontime" if edge % 2 == 0 else "midpoint", chip, y)

        # detector on valid on-time tokens
        if token.kind == "ontime":
            assert y is not None, f"valid on-time token {edge} reads an unknown sample"
            chip_count += 1
            if chip >= 1:
                assert last_midpoint is not None, f"midpoint before token {edge} reads an unknown sample"
                token.error = error_sign * gardner_error(last_ontime, last_midpoint, y)
                token.level = signal_level(last_ontime, y)
            last_ontime = y
        else:
            last_midpoint = y
        tokens.append(token)
        pending.append(token)

        # next edge: NCO update on the old filter registers, then the filter update
        edge += 1
        position_next = position + step_nominal + prop + integ
        earlier = pending.popleft()
        if earlier is not None and earlier.error is not None:
            prop, integ = loop_filter(integ, earlier.error, earlier.level, config.kp_shift, config.ki_shift)
        if position_next >= 1 << POSITION_BITS or position_next <= position:
            tokens.append(Token(edge, position_next, "end", edge >> 1))
            break
        position = position_next

    for earlier in pending:
        if earlier is not None and earlier.error is not None:
            prop, integ = loop_filter(integ, earlier.error, earlier.level, config.kp_shift, config.ki_shift)
    measured_period = ((step_nominal + integ) >> 5) & 0xFFFF
    return Replay(tokens, chip_count, integ, measured_period)


# slicer

def cordic_phase(x, y):
    """Phase of (x, y) by 16-iteration CORDIC vectoring, 2^16 to one turn."""
    if x < 0:
        x, y, z = -x, -y, 0x8000
    else:
        z = 0
    x = wrap(x, 21)
    y = wrap(y, 21)
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        x = wrap(x, 21)
        y = wrap(y, 21)
    return z & 0xFFFF


def quantize(difference, alphabet, thresholds):
    levels = alphabet + 1
    count = sum(1 for j in range(levels) if difference >= thresholds[j])
    return 0 if count == levels else count


def slice_chips(ontime_values, config):
    phases = [cordic_phase(*value) for value in ontime_values]
    symbols = []
    for k in range(1, len(phases)):
        difference = (phases[k] - phases[k - 1]) & 0xFFFF
        symbols.append(quantize(difference, config.alphabet, config.thresholds))
    return phases, symbols


# code library

class Library:
    def __init__(self):
        self.rows = [0] * LIBRARY_CODES
        self.lengths = [0] * LIBRARY_CODES

    def store(self, index, symbols):
        """Store the N-1 differential symbols of an N-chip code at library index."""
        assert len(symbols) <= MAX_CHIPS - 1
        group, lane = divmod(index, 64)
        for j in range(MAX_CHIPS - 1):
            row = 64 * group + j
            value = symbols[j] if j < len(symbols) else 0
            self.rows[row] &= ~(0xF << (4 * lane))
            self.rows[row] |= (value & 0xF) << (4 * lane)
        self.lengths[index] = len(symbols) + 1

    def symbol(self, index, position):
        group, lane = divmod(index, 64)
        return (self.rows[64 * group + position] >> (4 * lane)) & 0xF


def differential_symbols(code, levels):
    return [(code[k] - code[k - 1]) % levels for k in range(1, len(code))]


def frank_code(order):
    return [(row * column) % order for row in range(order) for column in range(order)]


def barker_phases(length):
    return [0 if chip > 0 else 1 for chip in BARKER[length]]


# correlator

def correlate(symbols, chip_count, config, rows, lengths, lanes=64):
    """Code index, peak and no-match flag, pass by pass as the lanes compute them.

    A best peak below config.min_peak sets the no-match flag and keeps the code and peak. Without
    an eligible code, or with fewer than two chips, the report is code 0 and peak 0 whatever the
    threshold.
    """
    if chip_count < 2:
        return 0, 0, True
    levels = config.levels
    best = None
    for group in range(LIBRARY_CODES // lanes):
        pass_best = None
        for lane in range(lanes):
            code = group * lanes + lane
            row_base = 64 * (code // 64)
            shift = 4 * (code % 64)
            accumulator = 0
            for j, received in enumerate(symbols):
                stored = (rows[row_base + j] >> shift) & 0xF
                difference = wrap(received - stored, 5)
                if difference < 0:
                    difference += levels
                accumulator = wrap(accumulator + config.cosines[difference & 0xF], 15)
            if lengths[code] != chip_count:
                continue
            if pass_best is None or accumulator > pass_best[1]:
                pass_best = (code, accumulator)
        if pass_best is not None and (best is None or pass_best[1] > best[1]):
            best = pass_best
    if best is None:
        return 0, 0, True
    return best[0], best[1], best[1] < config.min_peak


# report

def pack_report(code, peak, period, chip_count, truncated, no_match, tag=0):
    word = code & 0xFF
    word |= (peak & 0x7FFF) << 8
    word |= (period & 0xFFFF) << 23
    word |= (chip_count & 0x7F) << 39
    word |= int(truncated) << 46
    word |= int(no_match) << 47
    word |= (tag & 0xFFFF) << 48
    return word


def demodulate_pulse(beats, has_tlast, config, library, lengths, tag=0, lanes=64, detail=False,
                     timing=NARROW_TIMING):
    """Report of one pulse as the block of a release with this replay timing would send it."""
    stored, truncated = capture(beats, has_tlast)
    loop = replay(PulseBuffer(stored), config, timing=timing)
    ontime_values = [token.y for token in loop.tokens if token.kind == "ontime"]
    phases, symbols = slice_chips(ontime_values, config)
    rows = library.rows if isinstance(library, Library) else library
    code, peak, no_match = correlate(symbols, loop.chip_count, config, rows, lengths, lanes)
    report = {
        "code": code,
        "peak": peak,
        "period": loop.measured_period,
        "chip_count": loop.chip_count,
        "truncated": truncated,
        "no_match": no_match,
        "tag": tag,
    }
    report["word"] = pack_report(code, peak, loop.measured_period, loop.chip_count,
                                 truncated, no_match, tag)
    if detail:
        report["replay"] = loop
        report["phases"] = phases
        report["symbols"] = symbols
    return report


# slot occupancy

@dataclass
class Send:
    """One pulse as the testbench drives it, and what the block does with it.

    start is the start edge, stalls the cycles with s_axis_tvalid low between the beats, and hold
    the cycles that pulse_present stays high after a tlast beat. replay_edges (the index of the
    END token in the replay) and chips come from replay_shape, and occupancy fills in the rest.
    """
    start: int
    beats: int
    stalls: int = 0
    hold: int = 0
    has_tlast: bool = True
    replay_edges: int = 0
    chips: int = 0
    dropped: bool = False
    valid_edge: int = None
    transfer_edge: int = None


def replay_shape(beats, config, timing=NARROW_TIMING):
    """Index of the END token and the chip count of one pulse's replay."""
    stored, _ = capture(beats)
    loop = replay(PulseBuffer(stored), config, timing=timing)
    return loop.tokens[-1].edge, loop.chip_count


def occupancy(sends, ready, lanes=32, timing=NARROW_TIMING):
    """Which pulses are dropped, and when each report shows and leaves, cycle by cycle.

    The section starts at edge 0 with every slot, chip buffer and FIFO entry empty and every
    regional gate closed. Cycle k lies between edges k and k+1. ready lists the rpt_ready that the
    bench drives as sorted (cycle, level) changes, with 0 before the first. A region's registers
    load at edge k+1 only if its gate enable register, set from its want term in cycle k-1, is 1,
    or for capture if pulse_present is high in cycle k. The control registers follow pcd_clk,
    pcd_cap, pcd_trec, pcd_slc, pcd_cor and pcd_rpt. timing gives the edges of a replay from its
    start edge and the END token's index (NARROW_TIMING for releases 1.0 to 3.0, WIDE_TIMING for
    release 4.1). The correlator makes 256/lanes passes of N-1 rows, one row a cycle, and knows its
    result CORRELATOR_DRAIN[lanes] edges after the last row (32 lanes for releases 1.0 to 4.1, 64
    for release 5.0). Each send gets dropped, valid_edge (the edge after which rpt_valid first shows
    its report) and transfer_edge.
    """
    if lanes not in CORRELATOR_DRAIN:
        raise ValueError(f"occupancy: no correlator timing for {lanes} lanes")
    free, filling, full, playing = range(4)
    present = {}
    beat_end = {}
    horizon = 0
    for number, send in enumerate(sends):
        last_beat = send.start + send.beats + send.stalls - 2
        for cycle in range(send.start - 2, last_beat + 1):
            present[cycle] = number
        if send.has_tlast:
            for cycle in range(last_beat + 1, last_beat + 1 + send.hold):
                present[cycle] = number
        if send.beats:
            beat_end[last_beat] = send.has_tlast
        horizon = max(horizon, last_beat + send.hold + 2)

    pp_q = pp_last_q = 0
    enable_cap = enable_trec = enable_slc = enable_cor = 0
    slot = [free, free]
    slot_send = [None, None]
    next_fill = next_replay = fill_slot = 0
    framing = closing = in_last = 0
    active = 0
    replay_send = replay_start = None
    loaded = 0
    close_edge = None
    wr_sel = rd_sel = 0
    toggle = [0, 0]
    cor_toggle = [0, 0]
    buffer_send = [None, None]
    state = "idle"
    cor_send = finish_edge = None
    fifo = []
    pending = len(sends)
    rpt_ready = 0
    changes = deque(ready)
    cycle = 0
    while pending or cycle <= horizon:
        if cycle > horizon + 100000:
            raise RuntimeError("occupancy: reports still missing long after the last pulse")
        edge = cycle + 1
        pulse_present = cycle in present

        # terms of cycle k, from the registers after edge k
        pp_rise = pp_q and not pp_last_q
        slot_free = [value == free for value in slot]
        framing_end = framing and (not pp_q or in_last)
        request = (slot[next_replay] == full and toggle[wr_sel] == cor_toggle[wr_sel]
                   and not active and not loaded)
        replay_take = slot[next_replay] == full and active
        replay_done = slot[next_replay] == playing and not active
        buffer_full = toggle[rd_sel] != cor_toggle[rd_sel]
        push = state == "hold" and len(fifo) < 4
        while changes and changes[0][0] <= cycle:
            rpt_ready = changes.popleft()[1]
        pop = bool(fifo) and rpt_ready
        replay_slot = next_replay
        was_active = active
        want_cap = not all(slot_free) or pulse_present or pp_q
        want_trec = request or active
        want_slc = active or loaded
        want_cor = toggle != cor_toggle or state != "idle" or bool(fifo)

        # capture, in the order of pcd_cap's slot manager
        if enable_cap or pulse_present:
            new_slot = list(slot)
            if framing_end:
                framing = 0
            if pp_rise and any(slot_free):
                choice = next_fill if slot_free[next_fill] else 1 - next_fill
                new_slot[choice] = filling
                slot_send[choice] = present[cycle - 1]
                next_fill = 1 - choice
                framing = 1
            elif pp_rise:
                sends[present[cycle - 1]].dropped = True
                pending -= 1
            if closing:
                new_slot[fill_slot] = full
            if pp_rise and any(slot_free):
                fill_slot = choice
            if replay_take:
                new_slot[next_replay] = playing
            if replay_done:
                new_slot[next_replay] = free
                next_replay = 1 - next_replay
            slot = new_slot
            closing = framing_end
            in_last = int(beat_end.get(cycle, False))

        # timing recovery
        if enable_trec:
            if request:
                active = 1
                replay_start = edge
                replay_send = slot_send[replay_slot]
            elif active and edge == timing.idle_edge(replay_start, sends[replay_send].replay_edges):
                active = 0

        # slicer
        if enable_slc:
            if close_edge == edge:
                toggle[wr_sel] ^= 1
                wr_sel ^= 1
                loaded = 0
                close_edge = None
            elif was_active and not loaded:
                loaded = 1
                buffer_send[wr_sel] = replay_send
                close_edge = timing.handover_edge(replay_start, sends[replay_send].replay_edges)

        # correlator and report FIFO
        if enable_cor:
            if pop:
                sends[fifo.pop(0)].transfer_edge = edge
                pending -= 1
                if fifo:
                    sends[fifo[0]].valid_edge = edge
            if push:
                fifo.append(cor_send)
                if len(fifo) == 1:
                    sends[cor_send].valid_edge = edge
                state = "idle"
            elif state == "run" and edge == finish_edge:
                state = "hold"
                cor_toggle[rd_sel] ^= 1
                rd_sel ^= 1
            elif state == "idle" and buffer_full:
                cor_send = buffer_send[rd_sel]
                if sends[cor_send].chips < 2:
                    state = "hold"
                    cor_toggle[rd_sel] ^= 1
                    rd_sel ^= 1
                else:
                    state = "run"
                    finish_edge = edge + correlator_edges(sends[cor_send].chips, lanes)

        # ungated registers: the detector and the gate enables
        pp_q, pp_last_q = int(pulse_present), pp_q
        enable_cap, enable_trec, enable_slc, enable_cor = want_cap, want_trec, want_slc, want_cor
        cycle = edge
    return sends


# pulse synthesis for tests

def synthesize_pulse(code, levels, chip_period, offset=0, amplitude=8000, carrier=0.0,
                     noise=0.0, rng=None, beats=None):
    """Beats of a rectangular-chip phase-coded pulse.

    chip_period is in Q9.7 samples. The pulse starts at sample offset of its first beat, and the
    samples before it and after its last chip are zero.
    """
    span = offset + (len(code) * chip_period + 127) // 128
    if beats is None:
        beats = (span + 3) // 4
    samples = []
    for n in range(4 * beats):
        value = [0.0, 0.0]
        if n >= offset:
            chip = ((n - offset) * 128) // chip_period
            if chip < len(code):
                angle = 2 * math.pi * code[chip] / levels + carrier
                value = [amplitude * math.cos(angle), amplitude * math.sin(angle)]
        if noise:
            value = [value[0] + rng.gauss(0.0, noise), value[1] + rng.gauss(0.0, noise)]
        samples.append(tuple(max(-32768, min(32767, round(part))) for part in value))
    return [pack_beat(samples[4 * b:4 * b + 4]) for b in range(beats)]


# self-test and loop check

def selftest():
    failures = []

    def expect(name, got, want):
        status = "ok" if got == want else "FAIL"
        print(f"{status:4} {name}: got {got}, expected {want}")
        if got != want:
            failures.append(name)

    expect("atan table", ATAN_TABLE,
           [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16)])
    expect("farrow at mu 0", farrow(-5, 100, 300, -7, 0), 100)
    expect("cordic at 45 degrees", cordic_phase(8000, 8000), 0x2000)
    expect("cordic at 180 degrees", cordic_phase(-8000, 0), 0x8000)

    # stages against floating point
    rng = random.Random(3)
    worst_farrow = 0.0
    worst_cordic = 0
    for _ in range(2000):
        xm1, x0, x1, x2 = (rng.randint(-32768, 32767) for _ in range(4))
        mu = rng.randrange(1 << 13)
        m = mu / 8192
        exact = x0 + m * (-x2 + 3 * x1 - x0 - xm1) / 2 + m * m * (x2 - x1 - x0 + xm1) / 2
        worst_farrow = max(worst_farrow, abs(farrow(xm1, x0, x1, x2, mu) - exact))
        x, y = rng.randint(-131072, 131071), rng.randint(-131072, 131071)
        if math.hypot(x, y) >= 1000:
            exact = round(math.atan2(y, x) * 65536 / (2 * math.pi)) & 0xFFFF
            miss = (cordic_phase(x, y) - exact) & 0xFFFF
            worst_cordic = max(worst_cordic, min(miss, 0x10000 - miss))
    expect(f"farrow off floating point by {worst_farrow:.2f}, at most 2", worst_farrow <= 2, True)
    expect(f"cordic off atan2 by {worst_cordic}, at most 8", worst_cordic <= 8, True)

    # lane count and ties
    config = make_config(10, 16)
    rows = [rng.getrandbits(256) for _ in range(LIBRARY_CODES)]
    for trial in range(20):
        lengths = [rng.choice([0, 5, 9]) for _ in range(LIBRARY_CODES)]
        symbols = [rng.randrange(16) for _ in range(8)]
        expect(f"lane count {trial}", correlate(symbols, 9, config, rows, lengths, 32),
               correlate(symbols, 9, config, rows, lengths, 64))
    tied = Library()
    code = [rng.randrange(8) for _ in range(20)]
    for index in (130, 40, 45, 200):
        tied.store(index, differential_symbols(code, 8))
    received = differential_symbols(code, 8)
    for lanes in (32, 64):
        expect(f"tie to the lower index, {lanes} lanes",
               correlate(received, 20, make_config(10, 8), tied.rows, tied.lengths, lanes),
               (40, 19 * 127, False))

    # minimum peak at a tie, on a positive and a negative peak
    for lanes in (32, 64):
        for sign in (1, -1):
            config = make_config(10, 8)
            config.cosines = [sign * cosine for cosine in config.cosines]
            peak = sign * 19 * 127
            for min_peak, no_match in ((peak, False), (peak + 1, True)):
                config.min_peak = min_peak
                expect(f"tie at peak {peak} with MIN_PEAK {min_peak}, {lanes} lanes",
                       correlate(received, 20, config, tied.rows, tied.lengths, lanes), (40, peak, no_match))

    # no eligible code or too few chips, whatever MIN_PEAK
    for min_peak in (MIN_PEAK_RESET, 0, 0x3FFF):
        config = replace(make_config(10, 8), min_peak=min_peak)
        expect(f"no eligible code, MIN_PEAK {min_peak}",
               correlate(received, 20, config, tied.rows, [0] * LIBRARY_CODES), (0, 0, True))
        expect(f"one chip, MIN_PEAK {min_peak}", correlate([], 1, config, tied.rows, tied.lengths), (0, 0, True))

    # MIN_PEAK in bits 428:414 of the configuration word, stored XOR 0x4000
    expect("reset configuration word above bit 413", Config().pack() >> 414, 0)
    expect("zeros above bit 413 read as MIN_PEAK", Config.unpack(Config().pack() & ((1 << 414) - 1)).min_peak,
           MIN_PEAK_RESET)
    for min_peak, stored in ((MIN_PEAK_RESET, 0), (-1, 0x3FFF), (0, 0x4000), (0x3FFF, 0x7FFF)):
        config = replace(make_config(20, 16), min_peak=min_peak)
        expect(f"MIN_PEAK {min_peak} stored", config.pack() >> 414, stored)
        expect(f"MIN_PEAK {min_peak} read back", Config.unpack(config.pack()) == config, True)

    library = Library()
    for index, length in enumerate(sorted(BARKER, reverse=True)):
        library.store(index, differential_symbols(barker_phases(length), 2))
    frank = frank_code(8)
    library.store(77, differential_symbols(frank, 8))

    barker_config = make_config(16, 2)
    beats = synthesize_pulse(barker_phases(13), 2, barker_config.chip_period, carrier=0.4)
    report = demodulate_pulse(beats, True, barker_config, library, library.lengths)
    expect("Barker 13 report", (report["code"], report["peak"], report["chip_count"],
                                report["no_match"]), (0, 12 * 127, 13, False))

    # minimum peak against the Barker 13 peak, code and peak kept on a miss
    peak = 12 * 127
    for name, min_peak, no_match in (("below", peak + 1, True), ("equal to", peak, False),
                                     ("one above", peak - 1, False), ("above the lowest", MIN_PEAK_RESET, False),
                                     ("below the highest", 0x3FFF, True)):
        config = replace(barker_config, min_peak=min_peak)
        got = demodulate_pulse(beats, True, config, library, library.lengths)
        expect(f"Barker 13 peak {name} MIN_PEAK {min_peak}", f"{got['word']:016x}",
               f"{report['word'] | (int(no_match) << 47):016x}")

    # loop delay
    beats = synthesize_pulse(barker_phases(13), 2, barker_config.chip_period, 3)
    step = barker_config.chip_period << 5
    for name, timing, delay in (("releases 1.0 to 3.0", NARROW_TIMING, 10), ("release 4.1", WIDE_TIMING, 5)):
        loop = replay(PulseBuffer(beats), barker_config, timing=timing)
        first = next(token.edge for token in loop.tokens if token.error)
        moved = next(token.edge for token in loop.tokens if token.position != (token.edge + 1) * step)
        expect(f"first error reaches the NCO after, {name}", moved - first, delay)

    frank_config = make_config(32, 8)
    beats = synthesize_pulse(frank, 8, frank_config.chip_period, carrier=-1.1)
    report = demodulate_pulse(beats, True, frank_config, library, library.lengths)
    expect("Frank 64 beats", len(beats), 512)
    expect("Frank 64 report", (report["code"], report["peak"], report["chip_count"],
                               report["no_match"], report["truncated"]), (77, 63 * 127, 64, False, False))
    narrow = demodulate_pulse(beats, True, frank_config, library, library.lengths, lanes=32)
    expect("32 lanes equal 64 lanes", narrow["word"], report["word"])

    wide = demodulate_pulse(beats, True, frank_config, library, library.lengths, timing=WIDE_TIMING)
    expect("Frank 64 report, release 4.1", (wide["code"], wide["peak"], wide["chip_count"]), (77, 63 * 127, 64))

    # identification latency as the workload run measures it, from the edge of the last beat
    for name, timing, lanes, latency in (("releases 1.0 to 3.0", NARROW_TIMING, 32, 671),
                                         ("release 4.1", WIDE_TIMING, 32, 798),
                                         ("release 5.0", NARROW_TIMING, 64, 419)):
        end_token, chips = replay_shape(beats, frank_config, timing)
        send = Send(start=20, beats=len(beats), replay_edges=end_token, chips=chips)
        occupancy([send], [(0, 1)], lanes=lanes, timing=timing)
        last_beat = send.start + send.beats - 1
        expect(f"latency of a 64-chip pulse, {name}", send.valid_edge + 1 - last_beat, latency)

    print("selftest:", "FAIL " + ", ".join(failures) if failures else "PASS")
    return not failures


def timing_errors(loop, offset, chip_period):
    """On-time position minus the chip centre, in samples, for each valid on-time token."""
    errors = []
    for token in loop.tokens:
        if token.kind == "ontime":
            centre = offset + (token.chip * chip_period + chip_period / 2) / 128 - 0.5
            errors.append(token.position / (1 << FRACTION_BITS) - centre)
    return errors


LOOP_CHECK_PERIODS = [8, 9, 10, 12, 13, 16, 20, 24, 32, 40, 48, 64, 96, 128, 160, 200, 256]
LOOP_CHECK_PHASES = [0.7 + 2 * math.pi * k / 8 for k in range(8)]


def loop_trial(trial):
    """One loop check pulse: its misses (0 or 1), timing errors and text."""
    code, levels, index, period, offset, carrier, amplitude, kp_shift, ki_shift, error_sign, mismatch, timing = trial
    config = make_config(period, levels, kp_shift, ki_shift)
    library = Library()
    library.store(index, differential_symbols(code, levels))
    lengths = [0] * LIBRARY_CODES
    lengths[index] = len(code)
    sent_period = round(config.chip_period * (1 + mismatch))
    beats = synthesize_pulse(code, levels, sent_period, offset, amplitude, carrier=carrier)
    stored, _ = capture(beats)
    loop = replay(PulseBuffer(stored), config, error_sign, timing)
    ontime = [token.y for token in loop.tokens if token.kind == "ontime"]
    _, symbols = slice_chips(ontime, config)
    result = correlate(symbols, loop.chip_count, config, library.rows, lengths)
    want = (index, 127 * (len(code) - 1), False)
    errors = timing_errors(loop, offset, sent_period)
    late = [abs(error) for error in errors[3 * len(errors) // 4:]] if len(code) >= 32 else []
    missed = result != want or loop.chip_count != len(code)
    text = (f"  miss: period {period} offset {offset} chips {len(code)} M {levels} carrier {carrier:.3f}: "
            f"got {result} N {loop.chip_count}")
    return int(missed), max(late, default=0.0), text


def loop_check(kp_shift, ki_shift, amplitude, error_sign=1, mismatch=0.0, verbose=False,
               timing=NARROW_TIMING, processes=None):
    """Right code, peak and chip count for every offset 0..3 and chip period 8..256 at the given gains.

    Each period P and offset sends Barker 13 and Barker 5 at eight carrier phases, and 1600/P (at
    least 8) binary and half as many eight-level random codes of up to 64 chips, each at a random
    carrier phase, on up to 14 processes. Short chips get the most codes, because a pulse that ends
    on a beat boundary leaves its last on-time point only P/8 + 0.5 samples of room. mismatch sends
    the pulses at a chip period that differs from the configured one by this ratio.
    """
    import multiprocessing

    rng = random.Random(7)
    trials = []
    for period in LOOP_CHECK_PERIODS:
        for offset in range(4):
            chips = min(64, (2048 - offset) // period)
            binary = max(8, 1600 // period)
            codes = [(barker_phases(13), 2, phase) for phase in LOOP_CHECK_PHASES]
            codes += [(barker_phases(5), 2, phase) for phase in LOOP_CHECK_PHASES]
            codes += [([rng.randrange(levels) for _ in range(chips)], levels, rng.uniform(0, 2 * math.pi))
                      for levels in [2] * binary + [8] * (binary // 2)]
            for index, (code, levels, carrier) in enumerate(codes):
                sent_period = round(period * 128 * (1 + mismatch))
                if offset + (len(code) * sent_period + 127) // 128 > 4 * BUFFER_BEATS:
                    continue
                trials.append((code, levels, index % LIBRARY_CODES, period, offset, carrier, amplitude,
                               kp_shift, ki_shift, error_sign, mismatch, timing))
    with multiprocessing.Pool(processes or min(14, os.cpu_count() or 1)) as pool:
        results = pool.map(loop_trial, trials, chunksize=16)
    misses = sum(result[0] for result in results)
    worst = max(result[1] for result in results)
    if verbose:
        for result in results:
            if result[0]:
                print(result[2])
    return len(trials), misses, worst


def random_trial(trial):
    """One random clean pulse: found (code, chip count, no flag) and full peak."""
    seed, timing = trial
    rng = random.Random(seed)
    period = rng.choice([rng.uniform(8, 12), rng.uniform(8, 32), rng.uniform(8, 256)])
    levels = rng.choice([2, 3, 4, 8, 16, rng.randint(2, 16)])
    longest = min(64, int((2048 - 3) / period))
    length = rng.choice([longest, rng.randint(2, longest)])
    amplitude = rng.choice([2000, 8191, 8192, 16383, 16384, 32767, rng.uniform(2000, 32767)])
    code = [rng.randrange(levels) for _ in range(length)]
    config = make_config(period, levels)
    library = Library()
    library.store(100, differential_symbols(code, levels))
    lengths = [0] * LIBRARY_CODES
    lengths[100] = length
    beats = synthesize_pulse(code, levels, config.chip_period, rng.randrange(4), amplitude,
                             carrier=rng.uniform(0, 2 * math.pi))
    report = demodulate_pulse(beats, True, config, library, lengths, timing=timing)
    found = report["code"] == 100 and not report["no_match"] and report["chip_count"] == length
    return found, found and report["peak"] == 127 * (length - 1)


def random_check(count, timing=NARROW_TIMING, processes=None):
    """Random clean pulses of 2 to 64 chips, 2 to 16 levels, chips of 8 to 256 samples, offsets 0 to
    3, amplitudes 2000 to 32767 and any carrier phase, under the reset gains."""
    import multiprocessing

    with multiprocessing.Pool(processes or min(14, os.cpu_count() or 1)) as pool:
        results = pool.map(random_trial, [(seed, timing) for seed in range(count)], chunksize=16)
    return sum(not found for found, _ in results), sum(not full for _, full in results)


def main():
    parser = argparse.ArgumentParser(description="Conchos-PCD reference model")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--loopcheck", action="store_true")
    parser.add_argument("--kp", type=int, default=DEFAULT_KP_SHIFT)
    parser.add_argument("--ki", type=int, default=DEFAULT_KI_SHIFT)
    parser.add_argument("--amplitude", type=int, default=8000)
    parser.add_argument("--sign", type=int, default=1, choices=[1, -1])
    parser.add_argument("--mismatch", type=float, default=0.0)
    parser.add_argument("--randomcheck", type=int, metavar="N",
                        help="N random clean pulses, each to be found with its code and chip count")
    parser.add_argument("--wide", action="store_true",
                        help="loop check with release 4.1's loop delay of 5 NCO updates")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if selftest() else 1
    if arguments.randomcheck:
        timing = WIDE_TIMING if arguments.wide else NARROW_TIMING
        lost, partial = random_check(arguments.randomcheck, timing)
        print(f"randomcheck loop delay {timing.loop_delay}: {arguments.randomcheck} pulses, {lost} not found, "
              f"{partial} with a peak below the full one")
        return 0 if lost == 0 else 1
    if arguments.loopcheck:
        timing = WIDE_TIMING if arguments.wide else NARROW_TIMING
        cases, misses, worst = loop_check(arguments.kp, arguments.ki, arguments.amplitude,
                                          arguments.sign, arguments.mismatch, verbose=True, timing=timing)
        print(f"loopcheck loop delay {timing.loop_delay} kp {arguments.kp} ki {arguments.ki} "
              f"amplitude {arguments.amplitude} "
              f"sign {arguments.sign} mismatch {arguments.mismatch}: {cases} pulses, {misses} misses, "
              f"worst timing error over the last quarter of pulses of 32 chips or more {worst:.2f} samples")
        return 0 if misses == 0 else 1
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
