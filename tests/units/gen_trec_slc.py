#!/usr/bin/env python3
"""Vectors for the pcd_trec and pcd_slc unit benches, from the reference model (build output)."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import pcd_model as model  # noqa: E402

MAX_CASES = 64
TREC_WORDS = 16
SLC_WORDS = 48


def hexline(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), "0%dx" % digits)


def slot_image(beats, rng):
    """The 512 words of a slot: the pulse, then stale words of some older pulse."""
    image = list(beats)
    while len(image) < model.BUFFER_BEATS:
        image.append(rng.getrandbits(128))
    return image


def noise_pulse(rng, beats, amplitude):
    """Beats of independent random samples, to drive the loop far from lock."""
    return [model.pack_beat([(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                             for _ in range(4)]) for _ in range(beats)]


def random_thresholds(rng, levels):
    return sorted(rng.randrange(65536) for _ in range(levels)) + \
        [rng.randrange(65536) for _ in range(16 - levels)]


def trec_cases(rng):
    cases = []

    def add(name, beats, config, truncated=None):
        stored, cut = model.capture(beats)
        cases.append(dict(name=name, beats=stored, config=config,
                          truncated=int(cut) if truncated is None else truncated,
                          tag=rng.randrange(65536)))

    def code(length, levels):
        return [rng.randrange(levels) for _ in range(length)]

    barker = model.barker_phases(13)
    config = model.make_config(16, 2)
    add("barker13", model.synthesize_pulse(barker, 2, config.chip_period, carrier=0.4), config)

    config = model.make_config(32, 8)
    frank = model.frank_code(8)
    add("frank64_full", model.synthesize_pulse(frank, 8, config.chip_period, carrier=-1.1), config)

    config = model.make_config(8, 4)
    add("min_period_64", model.synthesize_pulse(code(80, 4), 4, config.chip_period, offset=3,
                                                amplitude=12000, carrier=2.0), config)

    config = model.make_config(256, 2)
    add("max_period", model.synthesize_pulse(code(8, 2), 2, config.chip_period, offset=1,
                                             carrier=0.2), config)

    config = model.make_config(31.75, 2)
    add("end_clamp", model.synthesize_pulse(code(70, 2), 2, config.chip_period, offset=2,
                                            beats=512), config)

    config = model.make_config(16, 2)
    add("empty", [], config)
    add("one_beat", model.synthesize_pulse([0], 2, config.chip_period, beats=1), config)
    config = model.make_config(8, 2)
    add("one_chip", model.synthesize_pulse([0, 1], 2, config.chip_period, beats=3), config)
    add("two_chips", model.synthesize_pulse([0, 1, 1], 2, config.chip_period, beats=5), config)

    # Periods below the register's valid range put the first taps before sample 0.
    for period in (1.0, 1.5, 3.0):
        config = model.make_config(period, 2)
        add("start_clamp_%g" % period, model.synthesize_pulse(code(64, 2), 2, config.chip_period,
                                                               amplitude=9000), config)

    config = model.make_config(12, 4, kp_shift=3, ki_shift=7)
    add("full_scale", model.synthesize_pulse(code(50, 4), 4, config.chip_period, offset=2,
                                             amplitude=32767, carrier=0.9), config)

    for index, (kp, ki) in enumerate(((0, 0), (1, 2), (2, 4), (0, 6))):
        config = model.make_config(10 + 3 * index, 2, kp_shift=kp, ki_shift=ki)
        add("wild_loop_%d" % index, noise_pulse(rng, 256, 32767), config)

    config = model.make_config(20, 8)
    add("mismatch", model.synthesize_pulse(code(60, 8), 8, round(config.chip_period * 1.01),
                                           offset=1, amplitude=8000, carrier=0.3, noise=300,
                                           rng=rng), config)

    while len(cases) < 40:
        levels = rng.choice([2, 3, 4, 8, 16])
        period = rng.uniform(8, 256)
        chips = rng.randrange(1, 70)
        kp = rng.randrange(0, 12)
        config = model.make_config(period, levels, kp_shift=kp, ki_shift=kp + rng.randrange(0, 10))
        if rng.random() < 0.3:
            config.thresholds = random_thresholds(rng, levels)
        beats = model.synthesize_pulse(code(chips, levels), levels, config.chip_period,
                                       offset=rng.randrange(0, 8), amplitude=rng.randrange(500, 32767),
                                       carrier=rng.uniform(0, 2 * math.pi),
                                       noise=rng.choice([0.0, 200.0, 2000.0]), rng=rng)
        add("random_%d" % len(cases), beats, config)
    return cases


def run_trec(case):
    loop = model.replay(model.PulseBuffer(case["beats"]), case["config"])
    ontime = [token for token in loop.tokens if token.kind == "ontime"]
    prop, integ = 0, 0
    filters = []
    for token in ontime:
        if token.error is not None:
            prop, integ = model.loop_filter(integ, token.error, token.level, case["config"].kp_shift,
                                            case["config"].ki_shift)
            filters.append((token.error, prop, integ))
    ends = [token for token in loop.tokens if token.kind == "end"]
    assert len(ends) == 1 and loop.tokens[-1].kind == "end"
    assert loop.chip_count == len(ontime)
    case["ontime"] = [token.y for token in ontime]
    case["filters"] = filters
    case["chip_count"] = loop.chip_count
    case["period"] = loop.measured_period
    last = loop.tokens[-1]
    step_nominal = case["config"].chip_period << 5
    if last.edge % 2 == 0 and last.position + (step_nominal >> 1) >= (4 * len(case["beats"])) << 13:
        reason = "length"
    elif last.edge % 2 == 1 and last.chip == model.MAX_CHIPS - 1 and last.position < 1 << 24:
        reason = "64 chips"
    else:
        reason = "step"
    case["end_kind"] = ("midpoint " if last.edge % 2 else "on-time ") + reason


def slc_cases(rng, trec):
    cases = []
    for case in trec:
        cases.append(dict(name=case["name"], values=case["ontime"], config=case["config"],
                          period=case["period"], truncated=case["truncated"], tag=case["tag"]))
    corners = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (131071, 0), (-131072, 0), (0, 131071),
               (0, -131072), (131071, 131071), (-131072, -131072), (131071, -131072),
               (-131072, 131071), (-1, -1), (-1, 1), (1, -1), (5, 5), (-5, 5), (-131072, 1),
               (-131072, -1), (100000, -3), (-3, 100000), (49152, -49152), (-49152, 0)]
    for levels in (2, 4, 16):
        cases.append(dict(name="corners_%d" % levels, values=corners,
                          config=model.make_config(16, levels), period=rng.randrange(65536),
                          truncated=1, tag=rng.randrange(65536)))
    for index in range(6):
        count = rng.choice([0, 1, 2, 3, 17, 64, 64])
        values = [(rng.randrange(-131072, 131072), rng.randrange(-131072, 131072))
                  for _ in range(count)]
        levels = rng.randrange(1, 17)
        config = model.make_config(16, levels)
        if index % 2:
            config.thresholds = [rng.randrange(65536) for _ in range(16)]
        cases.append(dict(name="random_values_%d" % index, values=values, config=config,
                          period=rng.randrange(65536), truncated=rng.randrange(2),
                          tag=rng.randrange(65536)))
    for case in cases:
        case["phases"], case["symbols"] = model.slice_chips(case["values"], case["config"])
    return cases


def write(folder, name, values, digits):
    with open(os.path.join(folder, name), "w") as handle:
        handle.writelines(hexline(value, digits) + "\n" for value in (values or [0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--list", action="store_true", help="print one line per case")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.folder, exist_ok=True)

    trec = trec_cases(rng)
    words, memory, tokens, filters = [], [], [], []
    for case in trec:
        run_trec(case)
        config = case["config"]
        block = [len(case["beats"]), config.chip_period, config.kp_shift, config.ki_shift,
                 case["truncated"], case["tag"], case["chip_count"], case["period"],
                 len(case["filters"]), len(tokens), len(filters)]
        words += block + [0] * (TREC_WORDS - len(block))
        memory += slot_image(case["beats"], rng)
        tokens += [((yi & 0x3FFFF) << 18) | (yq & 0x3FFFF) for yi, yq in case["ontime"]]
        filters += [((error & 0x3FFFFFF) << 48) | ((prop & 0xFFFFFF) << 24) | (integ & 0xFFFFFF)
                    for error, prop, integ in case["filters"]]
        if arguments.list:
            print("%-18s beats %3d P %5d kp %2d ki %2d N %2d period %5d end %s" % (
                case["name"], len(case["beats"]), config.chip_period, config.kp_shift,
                config.ki_shift, case["chip_count"], case["period"], case["end_kind"]))
    assert len(trec) <= MAX_CASES
    write(arguments.folder, "trec_cases.hex", [len(trec)], 8)
    write(arguments.folder, "trec_cfg.hex", words, 8)
    write(arguments.folder, "trec_mem.hex", memory, 32)
    write(arguments.folder, "trec_tok.hex", tokens, 9)
    write(arguments.folder, "trec_err.hex", filters, 19)

    slc = slc_cases(rng, trec)
    words, values, phases, symbols = [], [], [], []
    for case in slc:
        config = case["config"]
        block = [len(case["values"]), config.alphabet, case["period"], case["truncated"],
                 case["tag"], len(values), len(symbols)]
        words += block + [0] * (16 - len(block)) + list(config.thresholds)
        words += [cosine & 0xFF for cosine in config.cosines]
        values += [((yi & 0x3FFFF) << 18) | (yq & 0x3FFFF) for yi, yq in case["values"]]
        phases += case["phases"]
        symbols += case["symbols"]
    assert len(slc) <= MAX_CASES
    write(arguments.folder, "slc_cases.hex", [len(slc)], 8)
    write(arguments.folder, "slc_cfg.hex", words, 8)
    write(arguments.folder, "slc_tok.hex", values, 9)
    write(arguments.folder, "slc_phase.hex", phases, 4)
    write(arguments.folder, "slc_sym.hex", symbols, 1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
