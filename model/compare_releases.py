#!/usr/bin/env python3
"""Case set reports and schedules of release 3.0 (tests/cases) against release 4.1 (tests/cases/wide), or
of release 1.1 against release 5.0 (tests/cases/lanes64)."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import pcd_model as model  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
FIELDS = ["code", "peak", "chips", "period", "flags"]


def read_hex(folder, name):
    path = os.path.join(folder, name)
    with open(path) as handle:
        values = [int(line, 16) for line in handle if line.strip()]
    if not values:
        sys.exit(f"compare_releases: {path} is empty")
    return values


def decode(word):
    return {
        "code": word & 0xFF,
        "peak": (word >> 8) & 0x7FFF,
        "period": (word >> 23) & 0xFFFF,
        "chips": (word >> 39) & 0x7F,
        "flags": (word >> 46) & 0x3,
    }


def flag_text(flags):
    names = [name for bit, name in ((0, "trunc"), (1, "no match")) if flags >> bit & 1]
    return "+".join(names) or "-"


def read_set(folder, name):
    """Report words by pulse and configuration, and each pulse's own configuration."""
    pulses, configs, _ = read_hex(folder, f"{name}_sizes.hex")
    expect = read_hex(folder, f"{name}_expect.hex")
    own = [line & 0xFFFFFFFF for line in read_hex(folder, f"{name}_pulses.hex")]
    if len(own) != pulses or len(expect) != pulses * configs:
        sys.exit(f"compare_releases: {folder} {name} has {len(own)} pulses and {len(expect)} reports, "
                 f"its sizes say {pulses} and {pulses * configs}")
    return [expect[p * configs:(p + 1) * configs] for p in range(pulses)], own


def read_schedule(folder, name):
    lines = read_hex(folder, f"{name}_schedule.hex")
    count = lines[0] >> 96
    return [{"start": line >> 96, "pulse": (line >> 2) & 0x3FFF, "dropped": line & 1,
             "shown": (line >> 64) & 0xFFFFFFFF, "taken": (line >> 32) & 0xFFFFFFFF}
            for line in lines[1:1 + count]]


def schedule_text(narrow, wide, name):
    before = read_schedule(narrow, name)
    after = read_schedule(wide, name)
    if [send["pulse"] for send in before] != [send["pulse"] for send in after]:
        sys.exit(f"compare_releases: the {name} schedules send different pulses")
    changed = sum(old["dropped"] != new["dropped"] for old, new in zip(before, after))
    later = sorted(new["shown"] - old["shown"] for old, new in zip(before, after)
                   if not old["dropped"] and not new["dropped"])
    text = (f"drops {sum(send['dropped'] for send in before)} -> {sum(send['dropped'] for send in after)} "
            f"of {len(before)}, {changed} pulses changed")
    if later:
        text += f", shown {later[0]:+} to {later[-1]:+} edges"
    return text


def lane_cause(old, new, previous_taken, chips):
    """Why a scheduled pulse's report moves between 32 and 64 lanes.

    At 64 lanes the correlator makes four passes instead of eight, so a pulse of N chips is known
    4(N-1) edges sooner. A report that shows exactly when the report ahead of it is taken waited in
    the FIFO, and one that moves further began sooner because an earlier pulse left sooner.
    """
    if old["dropped"] != new["dropped"]:
        return "dropped at 32 lanes only" if old["dropped"] else "dropped at 64 lanes only"
    shift = new["shown"] - old["shown"]
    saved = 4 * (chips - 1)
    if new["shown"] == previous_taken and shift > -saved:
        return "waited in the FIFO for the report ahead"
    if shift == -saved:
        return "correlation 4(N-1) edges shorter"
    if shift < -saved:
        return "correlation shorter and began sooner"
    return "unexplained"


def lane_schedule_rows(narrow, other, name, chips):
    """Every scheduled pulse whose drop or report edges differ, with its cause."""
    before = read_schedule(narrow, name)
    after = read_schedule(other, name)
    if [send["pulse"] for send in before] != [send["pulse"] for send in after]:
        sys.exit(f"compare_releases: the {name} schedules send different pulses")
    rows = []
    previous_taken = None
    for number, (old, new) in enumerate(zip(before, after)):
        if old != new:
            rows.append((name, number, new["pulse"], chips[new["pulse"]], old, new,
                         lane_cause(old, new, previous_taken, chips[new["pulse"]])))
        if not new["dropped"]:
            previous_taken = new["taken"]
    return rows


def random_pulses(count):
    """Both loops on random pulses: codes of 8 to 64 chips and 2 to 16 levels, chips of 8 to 31
    samples, amplitudes 2000 to 32767, start offsets 0 to 3, every second pulse with noise."""
    rng = random.Random(11)
    differ = chips = period = fields = 0
    for trial in range(count):
        levels = rng.randint(2, 16)
        length = rng.randint(8, 64)
        code = [rng.randrange(levels) for _ in range(length)]
        config = model.make_config(rng.uniform(8, 31), levels)
        noise = rng.uniform(500, 3000) if trial % 2 else 0.0
        beats = model.synthesize_pulse(code, levels, config.chip_period, rng.randrange(4), rng.uniform(2000, 32767),
                                       rng.uniform(0, 2 * math.pi), noise=noise, rng=rng)
        library = model.Library()
        library.store(100, model.differential_symbols(code, levels))
        lengths = [0] * model.LIBRARY_CODES
        lengths[100] = length
        reports = [model.demodulate_pulse(beats, True, config, library, lengths, timing=timing)
                   for timing in (model.NARROW_TIMING, model.WIDE_TIMING)]
        narrow, wide = (report["word"] for report in reports)
        period += narrow != wide
        differ += bool((narrow ^ wide) & ~(1 << 23))
        fields += any(reports[0][key] != reports[1][key] for key in ("code", "peak", "no_match", "chip_count"))
        chips += reports[0]["chip_count"] != reports[1]["chip_count"]
    print(f"random pulses, ten against five updates: {count} pulses, {period} reports differ, "
          f"{differ} in more than the period's last bit, {fields} in code, peak, chip count or no-match, "
          f"{chips} in chip count")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--random", type=int, metavar="N",
                        help="compare the two loops on N random pulses instead of the case folders")
    parser.add_argument("--narrow", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--wide", default=os.path.join(ROOT, "tests", "cases", "wide"))
    parser.add_argument("--lanes64", nargs="?", const=os.path.join(ROOT, "tests", "cases", "lanes64"),
                        help="compare with release 5.0's folder instead of release 4.1's")
    parser.add_argument("--all", action="store_true", help="list every pulse, not only those that differ")
    arguments = parser.parse_args()
    if arguments.random:
        random_pulses(arguments.random)
        return
    compared = arguments.lanes64 or arguments.wide
    releases = ("1.1", "5.0") if arguments.lanes64 else ("3.0", "4.1")

    # Labels only, which both timings share
    labels = {name: [pulse["label"] for pulse in build(model.NARROW_TIMING).pulses]
              for name, build in gen_cases.BUILDERS.items()}

    summary = []
    listed = []
    notes = []
    moved = []
    differing = 0
    for name in gen_cases.BUILDERS:
        before, own = read_set(arguments.narrow, name)
        after, own_other = read_set(compared, name)
        if own != own_other or len(own) != len(labels[name]):
            sys.exit(f"compare_releases: {name} does not hold the same pulses in both releases")

        same = dict.fromkeys(FIELDS, 0)
        others = 0
        other_changes = 0
        for number, config in enumerate(own):
            old = decode(before[number][config])
            new = decode(after[number][config])
            for field in FIELDS:
                same[field] += old[field] == new[field]
            differing += old != new
            if arguments.all or old != new:
                listed.append((name, number, labels[name][number], old, new))
            for other in range(len(before[number])):
                if other != config:
                    others += 1
                    other_changes += before[number][other] != after[number][other]

        if other_changes:
            notes.append(f"{name}: {other_changes} of {others} reports under another configuration differ")
        for kind in ("config", "library", "lengths", "beats"):
            file_name = f"{name}_{kind}.hex"
            if read_hex(arguments.narrow, file_name) != read_hex(compared, file_name):
                notes.append(f"{name}: the {kind} file differs")
        schedule = "-"
        if os.path.exists(os.path.join(arguments.narrow, f"{name}_schedule.hex")):
            schedule = schedule_text(arguments.narrow, compared, name)
            if arguments.lanes64:
                chips = [decode(before[number][config])["chips"] for number, config in enumerate(own)]
                moved += lane_schedule_rows(arguments.narrow, compared, name, chips)
        summary.append([name, len(own)] + [same[field] for field in FIELDS] + [schedule])

    # Summary
    print(f"Case pulses with the same report field in releases {releases[0]} and {releases[1]}, "
          "under their own configurations")
    print()
    print(f"{'set':9} {'pulses':>6} {'code':>6} {'peak':>6} {'chips':>6} {'period':>6} {'flags':>6}  schedule")
    for row in summary:
        print(f"{row[0]:9} " + " ".join(f"{value:6}" for value in row[1:7]) + f"  {row[7]}")
    totals = [sum(row[i] for row in summary) for i in range(1, 7)]
    print(f"{'all':9} " + " ".join(f"{value:6}" for value in totals))

    # Pulses
    print()
    print("Every pulse" if arguments.all else "Pulses whose report differs")
    print()
    print(f"{'set':9} {'pulse':>5}  {'label':40} {'code':>8} {'peak':>11} {'chips':>7} "
          f"{'period (samples)':>18}  flags")
    for name, number, label, old, new in listed:
        def pair(field, text=str):
            if old[field] == new[field]:
                return text(old[field])
            return f"{text(old[field])}->{text(new[field])}"

        def samples(value):
            return f"{value / 128:.4f}"

        print(f"{name:9} {number:5}  {label[:40]:40} {pair('code'):>8} {pair('peak'):>11} {pair('chips'):>7} "
              f"{pair('period', samples):>18}  {pair('flags', flag_text)}")

    # Scheduled pulses
    if arguments.lanes64:
        print()
        print(f"Scheduled pulses whose drop or report edges differ (release {releases[0]} -> {releases[1]})")
        print()
        print(f"{'set':9} {'send':>4} {'pulse':>5} {'chips':>5} {'start':>6} {'shown':>13} {'taken':>13} "
              f"{'shift':>6}  cause")

        def edges(field, old, new):
            def text(send):
                return "drop" if send["dropped"] else str(send[field])
            return text(old) if old == new else f"{text(old)}->{text(new)}"

        for name, number, pulse, chips, old, new, cause in moved:
            shift = "-" if old["dropped"] or new["dropped"] else f"{new['shown'] - old['shown']:+}"
            print(f"{name:9} {number:4} {pulse:5} {chips:5} {new['start']:6} {edges('shown', old, new):>13} "
                  f"{edges('taken', old, new):>13} {shift:>6}  {cause}")
        print()
        causes = {}
        for row in moved:
            causes[row[-1]] = causes.get(row[-1], 0) + 1
        print("causes: " + ", ".join(f"{cause} {count}" for cause, count in sorted(causes.items())))

    print()
    for note in notes:
        print(note)
    print(f"code identity differs on {totals[0] - totals[1]} of {totals[0]} pulses")
    if arguments.lanes64:
        print(f"reports differ in some field on {differing} of {totals[0]} pulses, "
              f"scheduled pulses differ on {len(moved)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
