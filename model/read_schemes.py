#!/usr/bin/env python3
"""Extra replay cycles of three pulse-buffer read schemes for one 256-bit row a read (release 4.0)."""

import argparse
import sys

import gen_cases
import pcd_model as model


def window_rows(loop, beats):
    """First and last row of every interpolating token's four-tap window, after clamping."""
    last = 4 * beats - 1
    rows = []
    for token in loop.tokens:
        if token.kind == "end":
            continue
        sample = token.position >> model.FRACTION_BITS
        first = min(max(sample - 1, 0), last) // 8
        final = min(max(sample + 2, 0), last) // 8
        rows.append((first, final))
    return rows


def keep_last_row(rows):
    """Stall a token whose window needs a row other than the one read last."""
    held = None
    extra = 0
    for first, final in rows:
        if first != final and held != first:
            extra += 1
        held = final
    return extra


def read_ahead(rows):
    """Keep the last two rows, and read the next token's first row in a cycle that needs none."""
    cache = []
    extra = 0
    for index, (first, final) in enumerate(rows):
        needed = [row for row in dict.fromkeys([first, final]) if row not in cache]
        if len(needed) == 2:
            extra += 1
        cache = (cache + needed)[-2:]
        if not needed and index + 1 < len(rows):
            for row in rows[index + 1]:
                if row not in cache:
                    cache = (cache + [row])[-2:]
                    break
    return extra


def two_reads(rows):
    """Two reads for every token (the scheme of releases 4.0 and 4.1)."""
    return len(rows)


SCHEMES = [("keep the last row", keep_last_row), ("read ahead", read_ahead), ("two reads a token", two_reads)]
# The token positions are those of release 3.0's loop, which release 4.0 shared.
SETS = [gen_cases.build_workload, gen_cases.build_codes, gen_cases.build_config, gen_cases.build_random,
        gen_cases.build_misc, gen_cases.build_knife]


def main():
    argparse.ArgumentParser(description=__doc__).parse_args()
    totals = {name: [0, 0, 0] for name, _ in SCHEMES}
    pulses = 0
    first_workload = None
    for build in SETS:
        case = build(model.NARROW_TIMING)
        for pulse in case.pulses:
            stored, _ = model.capture(pulse["beats"])
            loop = model.replay(model.PulseBuffer(stored), case.configs[pulse["config"]])
            rows = window_rows(loop, len(stored))
            pulses += 1
            if first_workload is None:
                crossing = sum(1 for first, final in rows if first != final)
                distinct = len({row for pair in rows for row in pair})
                first_workload = f"{len(rows)} tokens, {crossing} windows across a row edge, {distinct} rows"
            for name, scheme in SCHEMES:
                extra = scheme(rows)
                totals[name][0] += extra
                totals[name][1] = max(totals[name][1], extra)
                totals[name][2] += extra == 0
    if pulses == 0:
        sys.exit("read_schemes: no pulses")
    print(f"{pulses} pulses of the testbench's case sets")
    print(f"workload's first pulse: {first_workload}")
    for name, (extra, worst, none) in totals.items():
        print(f"{name}: {extra} extra cycles, at most {worst} on one pulse, {none} pulses without one")


if __name__ == "__main__":
    main()
