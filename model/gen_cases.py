#!/usr/bin/env python3
"""Writes the testbench case sets in tests/cases, release 4.1's in tests/cases/wide, release 5.0's
in tests/cases/lanes64 and release 5.1's in tests/cases/minpeak, from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pcd_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
WIDE_CASES = os.path.join(CASES, "wide")
LANES64_CASES = os.path.join(CASES, "lanes64")
MINPEAK_CASES = os.path.join(CASES, "minpeak")
AMPLITUDE = 8000


class CaseSet:
    def __init__(self, name, timing, lanes=32, distinct=False):
        self.name = name
        self.timing = timing
        self.lanes = lanes
        self.distinct = distinct
        self.configs = []
        self.library = model.Library()
        self.pulses = []
        self.schedule = None

    def add_config(self, config):
        self.configs.append(config)
        return len(self.configs) - 1

    def add_pulse(self, beats, config, has_tlast=True, want=None, label="", known_miss=None):
        """want = (code, peak, chip count, no match) under the pulse's own configuration, None for no check.

        known_miss names a listed fault of the design that makes this pulse miss its want.
        """
        self.pulses.append({"beats": beats, "config": config, "tlast": has_tlast,
                            "want": want, "label": label, "known_miss": known_miss})

    def expected(self):
        reports = []
        for pulse in self.pulses:
            row = []
            for config in self.configs:
                row.append(model.demodulate_pulse(pulse["beats"], pulse["tlast"], config, self.library,
                                                  self.library.lengths, lanes=self.lanes, timing=self.timing))
            reports.append(row)
        return reports

    def files(self):
        reports = self.expected()
        problems = []
        for pulse, row in zip(self.pulses, reports):
            if pulse["want"] is None:
                continue
            report = row[pulse["config"]]
            got = (report["code"], report["peak"], report["chip_count"], report["no_match"])
            want = tuple(got[i] if value is None else value for i, value in enumerate(pulse["want"]))
            if got != want and pulse["known_miss"]:
                print(f"MISS {self.name} {pulse['label']}: got {got}, expected {want} "
                      f"(listed: {pulse['known_miss']})")
            elif got != want:
                problems.append(f"{self.name} {pulse['label']}: got {got}, expected {want}")
            elif pulse["known_miss"]:
                problems.append(f"{self.name} {pulse['label']}: listed miss now passes")
        if self.distinct:
            for pulse, row in zip(self.pulses, reports):
                words = [report["word"] for report in row]
                if len(set(words)) != len(words):
                    problems.append(f"{self.name} {pulse['label']}: two configurations give one report")

        beat_lines = []
        pulse_lines = []
        for pulse in self.pulses:
            flags = (1 if pulse["tlast"] else 0) | 2
            pulse_lines.append((len(beat_lines) << 96) | (len(pulse["beats"]) << 64)
                               | (flags << 32) | pulse["config"])
            beat_lines += pulse["beats"]

        contents = {
            "sizes": lines([len(self.pulses), len(self.configs), len(beat_lines)], 8),
            "beats": lines(beat_lines, 32),
            "pulses": lines(pulse_lines, 32),
            "config": lines([config.pack() for config in self.configs], 128),
            "expect": lines([report["word"] for row in reports for report in row], 16),
            "library": lines(self.library.rows, 64),
            "lengths": lines(self.library.lengths, 2),
        }
        if self.schedule is not None:
            contents["schedule"] = self.schedule.lines()
        return {f"{self.name}_{kind}.hex": text for kind, text in contents.items()}, problems, reports


class Schedule:
    """Pulses at fixed edges and a fixed rpt_ready pattern, with the drops and report edges that
    the model's slot occupancy predicts for them.

    Edges count from the section's origin, the edge 0 of model.occupancy, and the replay timing and
    lane count are the case set's.
    """

    def __init__(self, case):
        self.case = case
        self.timing = case.timing
        self.sends = []
        self.pulses = []
        self.junk = []
        self.ready = [(0, 1)]

    def add(self, pulse, start, stalls=0, hold=0, junk=False):
        entry = self.case.pulses[pulse]
        config = self.case.configs[entry["config"]]
        edges, chips = model.replay_shape(entry["beats"], config, self.timing)
        send = model.Send(start=start, beats=len(entry["beats"]), stalls=stalls, hold=hold,
                          has_tlast=entry["tlast"], replay_edges=edges, chips=chips)
        self.sends.append(send)
        self.pulses.append(pulse)
        self.junk.append(junk)
        return send

    def end(self, send):
        """First edge at which the next pulse may start, with one idle cycle between the two."""
        return send.start + send.beats + send.stalls + (send.hold if send.has_tlast else 0) + 2

    def ready_runs(self, rng, first, last, high_mean, low_mean):
        """rpt_ready in runs of geometric length from cycle first up to cycle last."""
        cycle = first
        value = 1
        while cycle < last:
            self.ready.append((cycle, value))
            mean = high_mean if value else low_mean
            cycle += 1 + int(rng.expovariate(1 / mean)) if mean > 1 else 1
            value ^= 1

    def predict(self):
        self.ready = sorted(dict(self.ready).items())
        model.occupancy(self.sends, self.ready, lanes=self.case.lanes, timing=self.timing)

    def lines(self):
        rows = [(len(self.sends) << 96) | (len(self.ready) << 64)]
        for send, pulse, junk in zip(self.sends, self.pulses, self.junk):
            assert send.stalls < 1 << 12 and send.hold < 1 << 4 and pulse < 1 << 14, "field too wide"
            valid = 0 if send.dropped else send.valid_edge
            transfer = 0 if send.dropped else send.transfer_edge
            rows.append((send.start << 96) | (valid << 64) | (transfer << 32) | (send.stalls << 20)
                        | (send.hold << 16) | (pulse << 2) | (int(junk) << 1) | int(send.dropped))
        rows += [(cycle << 96) | value for cycle, value in self.ready]
        return lines(rows, 32)


def lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def random_code(rng, length, levels):
    return [rng.randrange(levels) for _ in range(length)]


def store_code(case, index, code, levels):
    case.library.store(index, model.differential_symbols(code, levels))


def fill_distractors(case, rng, levels, lengths, taken):
    """Random codes at every free index, none equal to a stored code of the same length."""
    known = {(case.library.lengths[i], tuple(case.library.symbol(i, j)
                                             for j in range(case.library.lengths[i] - 1)))
             for i in taken}
    for index in range(model.LIBRARY_CODES):
        if index in taken:
            continue
        while True:
            length = rng.choice(lengths)
            symbols = model.differential_symbols(random_code(rng, length, levels), levels)
            if (length, tuple(symbols)) not in known:
                break
        known.add((length, tuple(symbols)))
        case.library.store(index, symbols)


def period_q7(samples):
    return round(samples * 128)


# workload

def build_workload(timing, lanes=32):
    case = CaseSet("workload", timing, lanes)
    rng = random.Random(1001)
    config = case.add_config(model.make_config(32, 8))
    period = case.configs[config].chip_period

    frank = model.frank_code(8)
    long_code = random_code(rng, 64, 8)
    short_code = random_code(rng, 8, 8)
    placed = {77: frank, 200: long_code, 131: short_code}
    for index, code in placed.items():
        store_code(case, index, code, 8)
    fill_distractors(case, rng, 8, [2, 5, 8, 13, 16, 24, 32, 48, 63, 64, 64, 64], set(placed))

    frank_beats = model.synthesize_pulse(frank, 8, period, 0, AMPLITUDE, carrier=0.3)
    assert len(frank_beats) == model.BUFFER_BEATS
    for number in range(6):
        case.add_pulse(frank_beats, config, want=(77, 63 * 127, 64, False), label=f"frank {number}")

    long_beats = model.synthesize_pulse(long_code, 8, period, 0, AMPLITUDE, carrier=-2.0)
    short_beats = model.synthesize_pulse(short_code, 8, period, 0, AMPLITUDE, carrier=1.2)
    assert len(long_beats) == 512 and len(short_beats) == 64
    case.add_pulse(long_beats, config, want=(200, 63 * 127, 64, False), label="long")
    case.add_pulse(short_beats, config, want=(131, 7 * 127, 8, False), label="short")
    return case


# codes

def build_codes(timing, lanes=32):
    case = CaseSet("codes", timing, lanes)
    rng = random.Random(1002)
    barker_fast = case.add_config(model.make_config(10, 2))
    barker_slow = case.add_config(model.make_config(16, 2))
    barker_wide = case.add_config(model.make_config(256, 2))
    quad = case.add_config(model.make_config(12, 4))
    octal_fast = case.add_config(model.make_config(8, 8))
    octal_full = case.add_config(model.make_config(32, 8))
    hex_levels = case.add_config(model.make_config(20, 16))

    barker_lengths = [13, 11, 7, 5, 4, 3, 2]
    for index, length in enumerate(barker_lengths):
        store_code(case, index, model.barker_phases(length), 2)

    # Copies that tie at full peak must lose to the original, within a pass and across passes.
    store_code(case, 9, model.barker_phases(5), 2)
    store_code(case, 100, model.barker_phases(7), 2)
    frank4 = model.frank_code(4)
    quad_code = random_code(rng, 24, 4)
    frank8 = model.frank_code(8)
    octal_code = random_code(rng, 64, 8)
    hex_code = random_code(rng, 40, 16)
    store_code(case, 20, frank4, 4)
    store_code(case, 21, quad_code, 4)
    for index in range(22, 30):
        store_code(case, index, random_code(rng, 16, 4), 4)
    store_code(case, 70, frank8, 8)
    store_code(case, 150, octal_code, 8)
    for index in range(151, 158):
        store_code(case, index, random_code(rng, 64, 8), 8)
    store_code(case, 230, hex_code, 16)
    for index in range(231, 236):
        store_code(case, index, random_code(rng, 40, 16), 16)

    for config, samples in ((barker_fast, 10), (barker_slow, 16)):
        for index, length in enumerate(barker_lengths):
            for offset in range(4):
                beats = model.synthesize_pulse(model.barker_phases(length), 2, period_q7(samples),
                                               offset, AMPLITUDE, carrier=rng.uniform(-math.pi, math.pi))
                case.add_pulse(beats, config, want=(index, (length - 1) * 127, length, False),
                               label=f"barker {length} period {samples} offset {offset}")

    beats = model.synthesize_pulse([0], 2, period_q7(4), 0, AMPLITUDE, carrier=0.5)
    case.add_pulse(beats, barker_fast, want=(0, 0, 0, True), label="one beat")
    beats = model.synthesize_pulse([0], 2, period_q7(200), 0, AMPLITUDE, carrier=-0.5)
    assert len(beats) == 50
    case.add_pulse(beats, barker_wide, want=(0, 0, 0, True), label="200 samples at 256 a chip")
    beats = model.synthesize_pulse([0], 2, period_q7(256), 0, AMPLITUDE, carrier=-0.5)
    assert len(beats) == 64
    case.add_pulse(beats, barker_wide, want=(0, 0, 1, True), label="one chip")

    beats = model.synthesize_pulse(frank4, 4, period_q7(12), 1, AMPLITUDE, carrier=0.9)
    case.add_pulse(beats, quad, want=(20, 15 * 127, 16, False), label="frank 16")
    beats = model.synthesize_pulse(quad_code, 4, period_q7(12), 2, AMPLITUDE, carrier=2.9)
    case.add_pulse(beats, quad, want=(21, 23 * 127, 24, False), label="quad 24")
    for offset in (0, 2):
        beats = model.synthesize_pulse(frank8, 8, period_q7(8), offset, AMPLITUDE, carrier=-0.2)
        case.add_pulse(beats, octal_fast, want=(70, 63 * 127, 64, False),
                       label=f"frank 64 offset {offset}")
    beats = model.synthesize_pulse(octal_code, 8, period_q7(32), 0, AMPLITUDE, carrier=1.7)
    assert len(beats) == model.BUFFER_BEATS
    case.add_pulse(beats, octal_full, want=(150, 63 * 127, 64, False), label="full buffer")
    beats = model.synthesize_pulse(hex_code, 16, period_q7(20), 3, AMPLITUDE, carrier=-2.4)
    case.add_pulse(beats, hex_levels, want=(230, 39 * 127, 40, False), label="sixteen levels")
    case.add_config(model.Config())
    case.schedule = burst_schedule(case)
    return case


# configuration switching

def build_config(timing, lanes=32):
    case = CaseSet("config", timing, lanes, distinct=True)
    rng = random.Random(1003)
    binary = case.add_config(model.make_config(13, 2))
    octal = case.add_config(model.make_config(14, 8))
    quad = case.add_config(model.make_config(20, 4, kp_shift=5, ki_shift=11))

    barker13 = model.barker_phases(13)
    barker11 = model.barker_phases(11)
    frank4 = model.frank_code(4)
    octal_code = random_code(rng, 20, 8)
    store_code(case, 0, barker13, 2)
    case.library.store(1, [4 * symbol for symbol in model.differential_symbols(barker13, 2)])
    store_code(case, 2, barker11, 2)
    store_code(case, 3, frank4, 4)
    store_code(case, 4, octal_code, 8)
    fill_distractors(case, rng, 4, [11, 13, 16, 20], {0, 1, 2, 3, 4})

    for offset in (0, 1):
        beats = model.synthesize_pulse(barker13, 2, period_q7(13), offset, AMPLITUDE, carrier=0.2)
        case.add_pulse(beats, binary, want=(0, 12 * 127, 13, False), label=f"barker 13 offset {offset}")
    beats = model.synthesize_pulse(barker13, 2, period_q7(14), 2, AMPLITUDE, carrier=-1.0)
    case.add_pulse(beats, octal, want=(1, 12 * 127, 13, False), label="barker 13 as eight levels")
    beats = model.synthesize_pulse(barker11, 2, period_q7(13), 3, AMPLITUDE, carrier=2.2)
    case.add_pulse(beats, binary, want=(2, 10 * 127, 11, False), label="barker 11")
    beats = model.synthesize_pulse(frank4, 4, period_q7(20), 1, AMPLITUDE, carrier=0.6)
    case.add_pulse(beats, quad, want=(3, 15 * 127, 16, False), label="frank 16")
    beats = model.synthesize_pulse(octal_code, 8, period_q7(14), 0, AMPLITUDE, carrier=-2.7)
    case.add_pulse(beats, octal, want=(4, 19 * 127, 20, False), label="octal 20")
    return case


# random codes

def build_random(timing, lanes=32):
    case = CaseSet("random", timing, lanes)
    rng = random.Random(1004)
    taken = set()
    plans = []
    for _ in range(6):
        levels = rng.randint(2, 16)
        period = rng.randint(8 * 128, 64 * 128)
        config = case.add_config(model.make_config(period / 128, levels))
        for _ in range(5):
            longest = min(64, (4 * model.BUFFER_BEATS - 3) * 128 // period)
            length = rng.randint(2, longest)
            code = random_code(rng, length, levels)
            index = rng.choice([i for i in range(model.LIBRARY_CODES) if i not in taken])
            taken.add(index)
            store_code(case, index, code, levels)
            plans.append((config, levels, period, code, index))
    fill_distractors(case, rng, 16, list(range(2, 65)), taken)

    for config, levels, period, code, index in plans:
        offset = rng.randrange(4)
        amplitude = rng.randint(6000, 10000)
        beats = model.synthesize_pulse(code, levels, period, offset, amplitude,
                                       carrier=rng.uniform(-math.pi, math.pi),
                                       noise=amplitude / 40, rng=rng)
        case.add_pulse(beats, config, want=(index, None, len(code), False),
                       label=f"code {index} M {levels} chips {len(code)} period {period / 128}")
    case.schedule = random_schedule(case)
    return case


# scheduled traffic

# Cycles before a pulse under a new configuration, in which the bench writes and commits it
CONFIG_GAP = 4000
# rpt_ready as mean cycles high and low, for the random set's four phases
READY_PHASES = [None, (6, 4), (2, 8), (1, 32)]


def random_schedule(case):
    """The random set twice, at the gaps, stalls and rpt_ready phases of the random test.

    Every six pulses draw a phase of rpt_ready (always high, about 60%, 20% or 3%) and a chance of
    stalls inside the pulses. The second pass is denser and holds pulse_present for 1 to 4 cycles
    after tlast, with junk on the stream between pulses.
    """
    rng = random.Random(2004)
    schedule = Schedule(case)
    start = 20
    config = case.pulses[0]["config"]
    phases = []
    for second in (False, True):
        for pulse, entry in enumerate(case.pulses):
            if pulse % 6 == 0:
                phase = rng.randrange(4)
                stall = rng.randint(5, 40) / 100 if rng.randrange(3) == 0 else 0.0
                phases.append((max(start - 2, 0), phase))
            if entry["config"] != config:
                start += CONFIG_GAP
                config = entry["config"]
            stalls = 0
            for _ in range(len(entry["beats"]) - 1):
                while rng.random() < stall:
                    stalls += 1
            hold = rng.randint(1, 4) if second else 0
            send = schedule.add(pulse, start, stalls, hold, junk=second)
            if second:
                idle = rng.randint(1, 40)
            else:
                idle = rng.randint(1, 20) if rng.randrange(4) == 0 else rng.randint(100, 1000)
            start = schedule.end(send) + idle - 1
    phases.append((start + 200, 0))
    for (first, phase), (last, _) in zip(phases, phases[1:]):
        if READY_PHASES[phase] is None:
            schedule.ready.append((first, 1))
        else:
            schedule.ready_runs(rng, first, last, *READY_PHASES[phase])
    schedule.ready.append((start + 200, 1))
    schedule.predict()
    return schedule


def backpressure_pulse(case):
    """The pulse that the backpressure test picks: the shortest with tlast, 8 to 64 beats and a
    match under its own configuration, the first of equals."""
    chosen = None
    for pulse, entry in enumerate(case.pulses):
        if not 8 <= len(entry["beats"]) <= 64 or not entry["tlast"]:
            continue
        report = model.demodulate_pulse(entry["beats"], True, case.configs[entry["config"]], case.library,
                                        case.library.lengths, lanes=case.lanes, timing=case.timing)
        if not report["no_match"] and (chosen is None or len(entry["beats"]) < len(case.pulses[chosen]["beats"])):
            chosen = pulse
    return chosen


def burst_schedule(case):
    """Sixteen copies of the backpressure test's pulse, 1 to 20 idle cycles apart, with rpt_ready
    high about one cycle in 60, so that slots run out while replay falls behind."""
    rng = random.Random(2002)
    chosen = backpressure_pulse(case)
    schedule = Schedule(case)
    start = 20
    for _ in range(16):
        send = schedule.add(chosen, start)
        start = schedule.end(send) + rng.randint(1, 20) - 1
    schedule.ready_runs(rng, 0, start + 3000, 1, 60)
    schedule.ready.append((start + 3000, 1))
    schedule.predict()
    return schedule


# capture corner cases

def build_misc(timing, lanes=32):
    case = CaseSet("misc", timing, lanes)
    rng = random.Random(1005)
    long_chips = case.add_config(model.make_config(37.5, 8))
    barker = case.add_config(model.make_config(16, 2))
    short_chips = case.add_config(model.make_config(8, 2))

    long_code = random_code(rng, 64, 8)
    store_code(case, 40, long_code[:54], 8)
    store_code(case, 41, long_code, 8)
    full_code = random_code(rng, 64, 8)
    store_code(case, 42, full_code, 8)
    for index, length in enumerate([13, 11, 7, 5, 4, 3, 2]):
        store_code(case, index, model.barker_phases(length), 2)

    beats = model.synthesize_pulse(long_code, 8, period_q7(37.5), 0, AMPLITUDE, carrier=0.4)
    assert len(beats) == 600
    case.add_pulse(beats, long_chips, want=(40, 53 * 127, 54, False), label="600 beats")
    case.add_pulse(beats, long_chips, has_tlast=False, want=(40, 53 * 127, 54, False),
                   label="600 beats without tlast")

    full = model.synthesize_pulse(full_code, 8, period_q7(32), 0, AMPLITUDE, carrier=-0.8)
    case.add_pulse(full, long_chips, label="512 beats at the wrong period")
    extra = full + model.synthesize_pulse([0], 8, period_q7(4), 0, AMPLITUDE)
    case.add_pulse(extra, long_chips, label="513 beats at the wrong period")

    beats = model.synthesize_pulse(model.barker_phases(13), 2, period_q7(16), 1, AMPLITUDE, carrier=1.0)
    case.add_pulse(beats, barker, has_tlast=False, want=(0, 12 * 127, 13, False),
                   label="barker 13 without tlast")
    for length in (1, 2, 3):
        beats = model.synthesize_pulse([0], 2, period_q7(4 * length), 0, AMPLITUDE, carrier=0.1)
        case.add_pulse(beats, short_chips, label=f"{length} beats unmodulated")
    beats = model.synthesize_pulse(model.barker_phases(2), 2, period_q7(8), 0, AMPLITUDE, carrier=2.0)
    case.add_pulse(beats, short_chips, want=(6, 127, 2, False), label="barker 2 in 4 beats")
    beats = model.synthesize_pulse(model.barker_phases(3), 2, period_q7(8), 3, AMPLITUDE, carrier=-2.0)
    case.add_pulse(beats, short_chips, want=(5, 2 * 127, 3, False), label="barker 3 in 7 beats")

    # With a quarter chip in the last-chip rule this pulse got a tenth chip that was never sent,
    # since it ends just past a beat boundary with a start offset of 3. Three eighths count it right.
    phantom = case.add_config(model.make_config(8.125, 8))
    phantom_code = random_code(rng, 9, 8)
    store_code(case, 43, phantom_code, 8)
    beats = model.synthesize_pulse(phantom_code, 8, period_q7(8.125), 3, AMPLITUDE, carrier=0.3)
    case.add_pulse(beats, phantom, want=(43, 8 * 127, 9, False), label="9 chips at 8.125 offset 3")
    case.add_config(model.Config())
    return case


# knife-edge thresholds

KNIFE_COSINES = [127] + [120 - 8 * e for e in range(15)]


def synthesize_tone(samples, amplitude, turns_per_sample, phase, offset):
    """Beats of a constant-envelope tone of the given length, zero before offset and after it."""
    beats = (offset + samples + 3) // 4
    values = []
    for n in range(4 * beats):
        value = (0, 0)
        if offset <= n < offset + samples:
            angle = 2 * math.pi * turns_per_sample * (n - offset) + phase
            value = (round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle)))
        values.append(value)
    return [model.pack_beat(values[4 * b:4 * b + 4]) for b in range(beats)]


def knife_config(beats, samples_per_chip, timing):
    """M = 16 with a threshold on every phase step of the pulse and one just above each.

    A slow tone steps by nearly the same phase every chip, so its steps take only a few values.
    With thresholds on each of them and on the next value up, every step sits exactly on a
    threshold, and a step that moves by one unit either way changes its symbol.
    """
    reference = model.make_config(samples_per_chip, 16)
    empty = model.Library()
    report = model.demodulate_pulse(beats, True, reference, empty, empty.lengths, detail=True, timing=timing)
    steps = [(after - before) & 0xFFFF for before, after in zip(report["phases"], report["phases"][1:])]
    thresholds = sorted(set(steps) | {step + 1 for step in steps})
    assert len(thresholds) <= 16, f"phase steps need {len(thresholds)} thresholds"
    spare = 0xFFFF
    while len(thresholds) < 16:
        assert spare > max(steps) + 1
        thresholds.append(spare)
        spare -= 0x111
    return model.Config(chip_period=reference.chip_period, alphabet=15, thresholds=sorted(thresholds),
                        cosines=list(KNIFE_COSINES))


def build_knife(timing, lanes=32):
    case = CaseSet("knife", timing, lanes)
    rng = random.Random(1006)

    # At 8695, 9940 and 12420 the CORDIC's x lands just under a multiple of 2048, where an
    # error of a few units in x changes a later shift and so the phase.
    tones = [(10.375, 0.03, 8000), (9.5, 0.05, 8695), (16.125, -0.05, 9940), (12.25, 0.1, 12420)]
    for number, (samples_per_chip, turns_per_chip, amplitude) in enumerate(tones):
        samples = round(64 * samples_per_chip)
        beats = synthesize_tone(samples, amplitude, turns_per_chip / samples_per_chip,
                                rng.uniform(-math.pi, math.pi), rng.randrange(4))
        config = case.add_config(knife_config(beats, samples_per_chip, timing))
        empty = model.Library()
        report = model.demodulate_pulse(beats, True, case.configs[config], empty, empty.lengths, detail=True,
                                        timing=timing)
        index = 16 + 37 * number
        case.library.store(index, report["symbols"])
        case.add_pulse(beats, config, want=(index, 63 * 127, 64, False),
                       label=f"tone {turns_per_chip} turns a chip, amplitude {amplitude}")
    return case


# minimum peak

# MIN_PEAK of each configuration in tests/cases/minpeak, in the order of the set's configurations.
# ("at", p) places it on the peak of case pulse p under its own configuration at the reset value,
# ("above", p) one higher, so that p is rejected, and ("below", p) one lower. A number is taken
# as it is. The reset configuration keeps the reset value, because the reset tests look it up.
MIN_PEAK_HIGHEST = 0x3FFF
MIN_PEAKS = {
    "workload": [("at", 0)],
    "codes": [("at", 20), ("below", 52), MIN_PEAK_HIGHEST, ("at", 59), MIN_PEAK_HIGHEST, ("at", 63), ("below", 64),
              model.MIN_PEAK_RESET],
    "config": [("at", 3), ("at", 5), MIN_PEAK_HIGHEST],
    "random": [("at", 3), ("above", 7), ("below", 10), MIN_PEAK_HIGHEST, model.MIN_PEAK_RESET, ("at", 29)],
    "misc": [("above", 2), ("above", 4), ("below", 9), ("at", 10), model.MIN_PEAK_RESET],
    "knife": [("at", 0), ("above", 1), ("below", 2), model.MIN_PEAK_RESET],
}


def own_reports(case):
    return [model.demodulate_pulse(pulse["beats"], pulse["tlast"], case.configs[pulse["config"]], case.library,
                                   case.library.lengths, lanes=case.lanes, timing=case.timing)
            for pulse in case.pulses]


def set_min_peaks(case, plan):
    """Puts MIN_PEAK into the configurations and returns what is needed to check the result.

    The pulses, library and schedule stay as they were built at the reset value. A wanted report
    whose peak now falls below its configuration's MIN_PEAK wants the no-match flag, with its code
    and peak kept.
    """
    if len(plan) != len(case.configs):
        raise ValueError(f"{case.name}: {len(plan)} MIN_PEAK entries for {len(case.configs)} configurations")
    before = own_reports(case)
    words = [[report["word"] for report in row] for row in case.expected()]
    burst = backpressure_pulse(case) if case.name == "codes" else None
    for index, (config, rule) in enumerate(zip(case.configs, plan)):
        if isinstance(rule, int):
            value = rule
        else:
            where, pulse = rule
            if case.pulses[pulse]["config"] != index or before[pulse]["no_match"]:
                raise ValueError(f"{case.name}: MIN_PEAK {rule} names a pulse without a match under this configuration")
            value = before[pulse]["peak"] + {"at": 0, "above": 1, "below": -1}[where]
        if not model.MIN_PEAK_RESET <= value <= MIN_PEAK_HIGHEST:
            raise ValueError(f"{case.name}: MIN_PEAK {value} out of range")
        config.min_peak = value
    for pulse, report in zip(case.pulses, before):
        if pulse["want"] is not None and not report["no_match"]:
            if report["peak"] < case.configs[pulse["config"]].min_peak:
                pulse["want"] = pulse["want"][:3] + (True,)
    return words, before, burst


def min_peak_problems(case, words, before, burst, reports):
    """Every report is the reset value's with at most the no-match flag added, and the set meets
    a rejection and a pass at a tie under the pulses' own configurations."""
    problems = []
    for number, (old_row, row) in enumerate(zip(words, reports)):
        for index, (old, report) in enumerate(zip(old_row, row)):
            config = case.configs[index]
            eligible = not (old >> 47) & 1
            peak = model.wrap(old >> 8, 15)
            want = old | (int(eligible and peak < config.min_peak) << 47)
            if report["word"] != want:
                problems.append(f"{case.name} pulse {number} configuration {index}: {report['word']:016x}, "
                                f"expected {want:016x} from the reset value's {old:016x}")
    kinds = tally(case, before)
    for kind in ("rejected", "tie"):
        if not kinds[kind]:
            problems.append(f"{case.name}: no report under its own configuration is {kind}")
    if burst is not None and backpressure_pulse(case) != burst:
        problems.append(f"{case.name}: the backpressure test would pick another pulse than the burst schedule's")
    return problems


def tally(case, before):
    """Reports under their own configuration by how the peak at the reset value meets MIN_PEAK."""
    kinds = {"rejected": 0, "tie": 0, "above": 0, "no code": 0}
    for pulse, report in zip(case.pulses, before):
        threshold = case.configs[pulse["config"]].min_peak
        if report["no_match"]:
            kinds["no code"] += 1
        elif report["peak"] < threshold:
            kinds["rejected"] += 1
        elif report["peak"] == threshold:
            kinds["tie"] += 1
        else:
            kinds["above"] += 1
    return kinds


BUILDERS = {
    "workload": build_workload,
    "codes": build_codes,
    "config": build_config,
    "random": build_random,
    "misc": build_misc,
    "knife": build_knife,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case sets")
    parser.add_argument("sets", nargs="*", help="case sets to write: " + ", ".join(BUILDERS))
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    parser.add_argument("--list", action="store_true", help="print every expected report")
    parser.add_argument("--wide", action="store_true",
                        help="release 4.1's loop and replay timing, for tests/cases/wide or a build folder")
    parser.add_argument("--lanes", type=int, choices=sorted(model.CORRELATOR_DRAIN),
                        help="correlator lanes, 32 unless --minpeak; 64 for release 5.0's sets in tests/cases/lanes64 "
                             "or a build folder")
    parser.add_argument("--minpeak", action="store_true",
                        help="release 5.1's sets for tests/cases/minpeak: release 5.0's with MIN_PEAK in every "
                             "configuration")
    arguments = parser.parse_args()
    for name in arguments.sets:
        if name not in BUILDERS:
            parser.error(f"unknown case set {name}")

    # tests/cases holds release 3.0's sets, which the release 1.0 to 3.0 benches read,
    # tests/cases/wide release 4.1's, tests/cases/lanes64 release 5.0's and tests/cases/minpeak
    # release 5.1's. Each takes only its own release's timing, lane count and thresholds.
    out = os.path.realpath(arguments.out)
    timing = model.WIDE_TIMING if arguments.wide else model.NARROW_TIMING
    lanes = arguments.lanes or (64 if arguments.minpeak else 32)
    if arguments.minpeak and (arguments.wide or lanes != 64):
        parser.error("--minpeak writes release 5.1's sets, which are release 5.0's at 64 lanes without --wide")
    if out == os.path.realpath(CASES) and (arguments.wide or lanes != 32):
        parser.error("tests/cases holds the sets of releases 1.0 to 3.0 (32 lanes), "
                     "so --wide and --lanes 64 do not belong there")
    if out == os.path.realpath(WIDE_CASES) and not (arguments.wide and lanes == 32):
        parser.error("tests/cases/wide holds release 4.1's sets and needs --wide at 32 lanes")
    if out == os.path.realpath(LANES64_CASES) and (arguments.wide or lanes != 64 or arguments.minpeak):
        parser.error("tests/cases/lanes64 holds release 5.0's sets and needs --lanes 64 without --wide or --minpeak")
    if out == os.path.realpath(MINPEAK_CASES) and not arguments.minpeak:
        parser.error("tests/cases/minpeak holds release 5.1's sets and needs --minpeak")

    failed = False
    written = set()
    if not arguments.check:
        os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.sets or list(BUILDERS):
        case = BUILDERS[name](timing, lanes)
        if arguments.minpeak:
            words, before, burst = set_min_peaks(case, MIN_PEAKS[name])
        files, problems, reports = case.files()
        if arguments.minpeak:
            problems += min_peak_problems(case, words, before, burst, reports)
        written |= set(files)
        for problem in problems:
            print("FAIL", problem)
            failed = True
        for file_name, text in files.items():
            path = os.path.join(arguments.out, file_name)
            if arguments.check:
                try:
                    with open(path) as handle:
                        same = handle.read() == text
                except FileNotFoundError:
                    same = False
                if not same:
                    print("FAIL", path, "differs from the generator")
                    failed = True
            else:
                with open(path, "w") as handle:
                    handle.write(text)
        if arguments.list:
            for number, (pulse, row) in enumerate(zip(case.pulses, reports)):
                report = row[pulse["config"]]
                print(f"{name} {number:3} {pulse['label']:40} config {pulse['config']} "
                      f"MIN_PEAK {case.configs[pulse['config']].min_peak} "
                      f"code {report['code']} peak {report['peak']} N {report['chip_count']} "
                      f"period {report['period'] / 128:.4f} trunc {int(report['truncated'])} "
                      f"no match {int(report['no_match'])}")
        schedule = ""
        if case.schedule is not None:
            schedule = (f", schedule of {len(case.schedule.sends)} pulses with "
                        f"{sum(send.dropped for send in case.schedule.sends)} drops")
        thresholds = ""
        if arguments.minpeak:
            kinds = tally(case, before)
            flipped = sum(old != report["word"] for old_row, row in zip(words, reports)
                          for old, report in zip(old_row, row))
            thresholds = (f", MIN_PEAK {' '.join(str(config.min_peak) for config in case.configs)}, "
                          f"under their own configuration {kinds['rejected']} rejected, {kinds['tie']} at a tie, "
                          f"{kinds['above']} above, {kinds['no code']} without a code, "
                          f"{flipped} of {len(case.pulses) * len(case.configs)} reports flipped")
        print(f"{name}: {len(case.pulses)} pulses, {len(case.configs)} configurations, "
              f"{sum(len(pulse['beats']) for pulse in case.pulses)} beats, "
              f"{len(problems)} unexpected reports{schedule}{thresholds}")

    # A hex file that no set writes would be read by nobody, or left over from a hand copy.
    if arguments.check and not arguments.sets:
        stray = sorted(name for name in os.listdir(arguments.out) if name.endswith(".hex") and name not in written)
        for name in stray:
            print("FAIL", os.path.join(arguments.out, name), "is not written by the generator")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
