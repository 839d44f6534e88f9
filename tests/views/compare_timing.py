#!/usr/bin/env python3
"""Liberty model against the netlist with its SPEF and SDC view, port by port."""

import math
import os
import sys

from viewlib import CheckError, bus_base, expand, no_arc_ports, one, read_settings

ARRIVALS = ('arrival_max_rise', 'arrival_max_fall', 'arrival_min_rise', 'arrival_min_fall',
            'required_max_rise', 'required_max_fall', 'required_min_rise', 'required_min_fall')
SLACKS = ('slack_max', 'slack_min')


def number(text):
    if text in ('INF', '-INF'):
        return math.inf if text == 'INF' else -math.inf
    return float(text)


def read_record(path, ports, with_arrivals=True):
    if not os.path.exists(path):
        raise CheckError(f'{path}: missing')
    record, ended = {}, False
    for line_number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] in ('record', 'reference'):
            continue
        if words[0] == 'end':
            ended = True
            continue
        if words[0] != 'port' or len(words) != 4 + 2 * len(ARRIVALS + SLACKS):
            raise CheckError(f'{path}:{line_number}: cannot read "{line.strip()[:80]}"')
        fields = dict(zip(words[4::2], words[5::2]))
        entry = {'direction': words[3]}
        try:
            for key in SLACKS + (ARRIVALS if with_arrivals else ()):
                entry[key] = number(fields[key])
        except (KeyError, ValueError):
            raise CheckError(f'{path}:{line_number}: cannot read "{line.strip()[:80]}"')
        record[words[1]] = entry
    if not ended:
        raise CheckError(f'{path}: no end line, the session stopped early')
    missing = sorted(set(ports) - set(record))
    if missing:
        raise CheckError(f'{path}: no record for {len(missing)} ports, {" ".join(missing[:5])}')
    return record


def read_references(path):
    """Clock arrival at each reference pin, late and early."""
    references = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == 'reference':
            references[words[1]] = (number(words[4]), number(words[6]))
    return references


def figures(entry):
    """Setup and hold slack, and clock-to-output for outputs."""
    out = {'setup': entry['slack_max'], 'hold': entry['slack_min']}
    if entry['direction'] == 'output':
        out['cto_max'] = max(entry['arrival_max_rise'], entry['arrival_max_fall'])
        out['cto_min'] = min(entry['arrival_min_rise'], entry['arrival_min_fall'])
    return out


def gap_share(kind, direction, gap):
    """How much of a port's optimism the gap in the clock reference alone gives."""
    early, late = gap
    if (kind, direction) in (('setup', 'input'), ('hold', 'output')):
        return late
    if (kind, direction) in (('hold', 'input'), ('setup', 'output')):
        return -early
    return 0.0


def optimism(kind, model, netlist):
    """How much the model promises beyond the netlist, negative where it is pessimistic."""
    if kind == 'cto_max':
        return netlist - model
    return model - netlist


def timed(value):
    return not math.isinf(value)


def fmt(value):
    return 'none' if math.isinf(value) else f'{value:.1f}'


def compare(settings, folder, mode, corner, ports, gaps, faults, beyond, notes, table):
    tolerance = float(one(settings, 'tolerance')[0])
    no_arc = no_arc_ports(settings, mode)
    netlist = read_record(f'{folder}/netlist_{mode}_{corner}.txt', ports)
    model = read_record(f'{folder}/model_{mode}_{corner}.txt', ports)
    groups = {}
    for port in sorted(ports):
        groups.setdefault(bus_base(port), []).append(port)
    for group, members in groups.items():
        worst = {}
        untimed = []
        for port in members:
            block, black_box = figures(netlist[port]), figures(model[port])
            if not any(timed(v) for v in list(block.values()) + list(black_box.values())):
                untimed.append(port)
                continue
            for kind in block:
                a, b = black_box[kind], block[kind]
                label = f'{mode} {corner} {port} {kind}'
                if timed(a) and port in no_arc:
                    faults.append(f'{label}: model {fmt(a)}, the notes say it has no arc')
                if timed(b) and not timed(a):
                    if port in no_arc:
                        notes.append(f'NOT TIMED {label}: netlist {fmt(b)}, no arc in the model, '
                                     'as the notes say')
                    else:
                        faults.append(f'{label}: netlist {fmt(b)}, the model does not time it')
                    continue
                if timed(a) and not timed(b):
                    notes.append(f'DIFF {label}: model {fmt(a)}, the netlist does not time it')
                    continue
                if not (timed(a) and timed(b)):
                    continue
                over = optimism(kind, a, b)
                entry = worst.setdefault(kind, [-math.inf, ''])
                if over > entry[0]:
                    entry[0], entry[1] = over, port
                if abs(over) > tolerance:
                    text = (f'{label}: model {a:.1f}, netlist {b:.1f}, model '
                            f'{"optimistic" if over > 0 else "pessimistic"} by {abs(over):.1f} ps')
                    if over > 0:
                        share = gap_share(kind, netlist[port]['direction'], gaps[ports[port]])
                        faults.append(f'{text}, {share:+.1f} ps of it from the clock reference')
                        if over - share > tolerance:
                            beyond.append(label)
                    else:
                        notes.append(f'DIFF {text}')
        if untimed:
            notes.append(f'UNTIMED {mode} {corner} {group}: {len(untimed)} of {len(members)} ports '
                         'timed by neither the netlist nor the model')
        for kind, (most, port) in worst.items():
            pick = max if kind == 'cto_max' else min
            block_worst = pick(v for v in (figures(netlist[p])[kind] for p in members) if timed(v))
            model_worst = pick(v for v in (figures(model[p])[kind] for p in members) if timed(v))
            table.append(f'{mode:5s} {corner:2s} {group:14s} {len(members):4d} {kind:8s} '
                         f'{fmt(block_worst):>9s} {fmt(model_worst):>9s} {most:+9.1f}  {port}')


def compare_readers(settings, folder, mode, corner, ports, faults, notes):
    tolerance = float(one(settings, 'tolerance')[0])
    first = read_record(f'{folder}/model_{mode}_{corner}.txt', ports)
    second = read_record(f'{folder}/model_{mode}_{corner}.second.txt', ports, with_arrivals=False)
    worst = 0.0
    for port in ports:
        for kind in SLACKS:
            a, b = first[port][kind], second[port][kind]
            if not timed(a) and not timed(b):
                continue
            gap = abs(a - b) if timed(a) and timed(b) else math.inf
            worst = max(worst, gap)
            if gap > tolerance:
                faults.append(f'{mode} {corner} {port} {kind}: model read by the timer {fmt(a)}, '
                              f'by the second timer {fmt(b)}')
    notes.append(f'READERS {mode} {corner}: the two timers agree on the model within {worst:.2f} ps')


def main(settings_path, folder):
    settings = read_settings(settings_path)
    modes = one(settings, 'modes')
    corners = one(settings, 'corners')
    budgeted = {mode: {} for mode in modes}
    for mode, _, clock, _, *names in settings['budget']:
        if mode not in budgeted:
            raise CheckError(f'{settings_path}: budget for mode {mode}, not in the modes line')
        for name in expand(names):
            budgeted[mode][name] = clock

    # The resets carry no port delay, only the bound without clock latency, so no clock reference.
    for mode in modes:
        for name in expand(one(settings, 'reset_bound')[1:]):
            budgeted[mode][name] = None
    mean = {corner: {} for corner in corners}
    for corner, clock, early, late in settings['mean_arrival']:
        mean.setdefault(corner, {})[clock] = (float(early), float(late))
    faults, notes, table, beyond = [], [], [], []
    for mode in modes:
        for corner in corners:
            # The port delays of both sides count from a clock reference of their own: the SDC
            # view's register clock pin, and the clock at the driver's input plus the notes' arrival.
            sdc_view = read_references(f'{folder}/netlist_{mode}_{corner}.txt')
            gaps = {None: (0.0, 0.0)}
            for clock in sorted(set(budgeted[mode].values()) - {None}):
                if clock not in sdc_view or clock not in mean[corner]:
                    raise CheckError(f'{mode} {corner}: no reference pin or mean arrival of {clock}')
                late, early = sdc_view[clock]
                notes_early, notes_late = mean[corner][clock]
                gaps[clock] = (early - notes_early, late - notes_late)
                notes.append(f'REFERENCE {mode} {corner} {clock}: the SDC view\'s reference pin at '
                             f'{early:.1f} to {late:.1f} and the notes\' {notes_early:.1f} to {notes_late:.1f}, '
                             f'a gap of {gaps[clock][0]:+.1f} to {gaps[clock][1]:+.1f}')
            compare(settings, folder, mode, corner, budgeted[mode], gaps, faults, beyond, notes, table)
            compare_readers(settings, folder, mode, corner, budgeted[mode], faults, notes)
    print('mode  corner group       ports check      netlist     model  optimism  at port')
    for line in table:
        print(line)
    for line in notes:
        print(line)
    return faults, beyond


if __name__ == '__main__':
    if len(sys.argv) != 3:
        print('FAIL usage: compare_timing.py SETTINGS FOLDER')
        sys.exit(2)
    try:
        faults, beyond = main(sys.argv[1], sys.argv[2])
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f'FAIL cannot compare: {error}')
        sys.exit(2)
    for line in faults:
        print(f'FAIL {line}')
    print(f'timing compare: {len(faults)} faults, {len(beyond)} of them by more than the tolerance '
          'beyond the gap in the clock reference')
    sys.exit(1 if faults else 0)
