#!/usr/bin/env python3
"""Pin sides, places and order, supply straps, feed points and port names of the views."""

import re
import sys

from viewlib import (CheckError, bus_base, centre, expand, liberty_path, one, read_lef_macro,
                     read_settings, report, repo_path, views_dir)

EPS = 0.0005


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    touching = []
    if abs(y2 - height) < EPS:
        touching.append('north')
    if abs(y1) < EPS:
        touching.append('south')
    if abs(x2 - width) < EPS:
        touching.append('east')
    if abs(x1) < EPS:
        touching.append('west')
    return touching


def verilog_ports(path):
    text = open(path).read()
    head = re.search(r'\bmodule\s+conchos_pcd\s*\((.*?)\);(.*?)(?=\n\s*wire|\n\s*\w+\s+\\?\S+\s*\()',
                     text, re.S)
    if not head:
        raise CheckError(f'{path}: no module conchos_pcd header')
    ports = {}
    for m in re.finditer(r'^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;', head.group(2), re.M):
        if m.group(2):
            low, high = sorted((int(m.group(3)), int(m.group(4))))
            for i in range(low, high + 1):
                ports[f'{m.group(5)}[{i}]'] = m.group(1)
        else:
            ports[m.group(5)] = m.group(1)
    return ports


def liberty_ports(path, library):
    text = open(path).read()
    name = re.search(r'^\s*library\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if not name or name.group(1) != library:
        raise CheckError(f'{path}: library {name.group(1) if name else "none"}, expected {library}')
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if cells != ['conchos_pcd']:
        raise CheckError(f'{path}: cells {cells}, expected conchos_pcd alone')
    ports = {}
    buses = {}
    for m in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        fields = dict(re.findall(r'(\w+)\s*:\s*([^;]+);', m.group(2)))
        buses[m.group(1)] = (int(fields['bit_from']), int(fields['bit_to']))
    for m in re.finditer(r'\bbus\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;'
                         r'\s*direction\s*:\s*(\w+)', text):
        low, high = sorted(buses[m.group(2)])
        for i in range(low, high + 1):
            ports[f'{m.group(1)}[{i}]'] = m.group(3)
    for m in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        ports[m.group(1)] = m.group(2)
    return ports


def liberty_area(path):
    areas = re.findall(r'^\s*area\s*:\s*([\d.]+)\s*;', open(path).read(), re.M)
    if len(areas) != 1:
        raise CheckError(f'{path}: {len(areas)} area attributes, expected 1')
    return float(areas[0])


def liberty_loads(path):
    """Capacitance of every input pin."""
    text = open(path).read()
    loads = {}
    for m in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*direction\s*:\s*input\s*;'
                         r'(?:\s*clock\s*:\s*true\s*;)?(?:\s*capacitance\s*:\s*([\d.]+)\s*;)?', text):
        if m.group(2) is None:
            raise CheckError(f'{path}: input {m.group(1)} without a capacitance')
        loads[m.group(1)] = float(m.group(2))
    return loads


def main(settings_path):
    settings = read_settings(settings_path)
    views = views_dir(settings)
    width, height = (float(v) for v in one(settings, 'die'))
    faults, passes = [], []
    lef = read_lef_macro(f'{views}/conchos_pcd.lef', 'conchos_pcd')

    # Outline
    if max(abs(lef['size'][0] - width), abs(lef['size'][1] - height)) > EPS:
        faults.append(f'LEF SIZE {lef["size"][0]} x {lef["size"][1]}, the notes give {width} x {height}')
    else:
        passes.append(f'LEF SIZE {width} x {height}')

    # Port names in every view
    signals = {n: p for n, p in lef['pins'].items() if p['use'] not in ('POWER', 'GROUND')}
    expected = int(one(settings, 'signal_pins')[0])
    if len(signals) != expected:
        faults.append(f'LEF has {len(signals)} signal pins, the notes give {expected}')
    lef_dirs = {n: p['direction'].lower() for n, p in signals.items()}
    views_ports = {'netlist': verilog_ports(f'{views}/conchos_pcd.v')}
    for mode in one(settings, 'modes'):
        for corner in one(settings, 'corners'):
            views_ports[f'Liberty {mode} {corner}'] = liberty_ports(liberty_path(views, mode, corner),
                                                                   f'conchos_pcd_{mode}_{corner}')
    for view, ports in views_ports.items():
        extra = sorted(set(ports) - set(lef_dirs))
        missing = sorted(set(lef_dirs) - set(ports))
        turned = sorted(n for n in set(ports) & set(lef_dirs) if ports[n] != lef_dirs[n])
        for label, names in (('not in the LEF', extra), ('missing', missing),
                             ('with another direction', turned)):
            if names:
                faults.append(f'{view}: {len(names)} ports {label} against the LEF: {" ".join(names[:8])}')
        if not (extra or missing or turned):
            passes.append(f'{view}: the same {len(ports)} ports and directions as the LEF')

    # Model area, which the notes give as the die's
    for mode in one(settings, 'modes'):
        areas = {c: liberty_area(liberty_path(views, mode, c)) for c in one(settings, 'corners')}
        wrong = {c: a for c, a in areas.items() if abs(a - width * height) > 0.001}
        if wrong:
            faults += [f'Liberty {mode} {c}: area {a:.3f}, the die is {width * height:.3f} um2'
                       for c, a in wrong.items()]
        else:
            passes.append(f'Liberty {mode}: area {width * height:.3f} um2 at every corner, the die\'s')

    # Input loads that the notes list, to the figure's last digit
    corner, limit = one(settings, 'input_load_limit')
    limit = float(limit)
    listed = {}
    for line in settings.get('input_load', []):
        listed.update((name, float(value)) for name, value in zip(line[::2], line[1::2]))
    inputs = sorted(n for n, d in lef_dirs.items() if d == 'input')
    faults += [f'{n}: input load listed, not an input in the LEF' for n in sorted(set(listed) - set(inputs))]
    for mode in one(settings, 'modes'):
        loads = liberty_loads(liberty_path(views, mode, corner))
        wrong = [f'{n}: no capacitance' for n in inputs if n not in loads]
        for name in inputs:
            load = loads.get(name, 0.0)
            if name in listed and abs(load - listed[name]) > 0.051:
                wrong.append(f'{name}: {load:.2f} fF, the notes give {listed[name]}')
            elif name not in listed and load > limit:
                wrong.append(f'{name}: {load:.2f} fF, over {limit} fF and not listed in the notes')
        faults += [f'Liberty {mode} {corner} input load, {w}' for w in wrong]
        if not wrong:
            passes.append(f'Liberty {mode} {corner}: {len(listed)} inputs over {limit} fF, each with '
                          'the load that the notes give')

    # Sides and layers
    side_of = {}
    for side, layer, *groups in settings['side']:
        for group in groups:
            side_of[group] = (side, layer)
    wrong = []
    for name, pin in sorted(signals.items()):
        base = bus_base(name)
        if base not in side_of:
            wrong.append(f'{name}: no side in the interface specification')
            continue
        side, layer = side_of[base]
        if len(pin['shapes']) != 1:
            wrong.append(f'{name}: {len(pin["shapes"])} shapes')
            continue
        shape = pin['shapes'][0]
        edges = edge_of(shape, width, height)
        if edges != [side] or shape[0] != layer:
            wrong.append(f'{name}: {shape[0]} on {"/".join(edges) or "no edge"}, '
                         f'the interface gives {layer} on {side}')
    faults += wrong
    if not wrong:
        passes.append(f'{len(signals)} signal pins on the side and layer of the interface specification')

    # Centres against the notes
    edge_centre = {side: float(value) for side, value in settings['edge']}
    outside = []
    for name, pin in signals.items():
        side = side_of.get(bus_base(name), ('', ''))[0]
        x, y = centre(pin['shapes'][0])
        across = y if side in ('north', 'south') else x
        if side in edge_centre and abs(across - edge_centre[side]) > EPS:
            outside.append(f'{name}: centre {across:.3f} across the {side} edge, the notes give {edge_centre[side]:.3f}')
    for axis, low, high, *names in settings['range']:
        low, high = float(low), float(high)
        values = []
        for name in expand(names):
            if name not in signals:
                outside.append(f'{name}: named by the notes, not in the LEF')
                continue
            x, y = centre(signals[name]['shapes'][0])
            value = x if axis == 'x' else y
            values.append(value)
            if value < low - EPS or value > high + EPS:
                outside.append(f'{name}: {axis} = {value:.3f}, the notes give {low:.3f} to {high:.3f}')
        if values and (abs(min(values) - low) > EPS or abs(max(values) - high) > EPS):
            outside.append(f'{" ".join(names)}: {axis} = {min(values):.3f} to {max(values):.3f}, '
                           f'the notes give {low:.3f} to {high:.3f}')
    faults += outside
    if not outside:
        passes.append(f'pin centres inside the ranges of the notes ({len(settings["range"])} ranges)')

    # Supply straps
    strap_width = float(one(settings, 'strap_width')[0])
    span = tuple(float(v) for v in one(settings, 'strap_span'))
    strap_x = {}
    for net, layer, count, first, pitch in settings['straps']:
        pin = lef['pins'].get(net)
        if pin is None:
            faults.append(f'no supply pin {net} in the LEF')
            continue
        want = [float(first) + float(pitch) * k for k in range(int(count))]
        have = sorted(pin['shapes'], key=lambda s: s[1])
        problems = []
        if len(have) != len(want):
            problems.append(f'{len(have)} straps against {len(want)}')
        for shape, x in zip(have, want):
            cx, _ = centre(shape)
            if shape[0] != layer or abs(cx - x) > EPS or abs(shape[3] - shape[1] - strap_width) > EPS \
                    or abs(shape[2] - span[0]) > EPS or abs(shape[4] - span[1]) > EPS:
                problems.append(f'{shape[0]} x = {shape[1]:.3f} to {shape[3]:.3f}, y = {shape[2]:.3f} to '
                                f'{shape[4]:.3f}, the notes give {layer} centred at {x:.3f}')
        if problems:
            faults += [f'{net} straps: {p}' for p in problems]
        else:
            passes.append(f'{net}: {len(have)} {layer} straps at {first} + {pitch} k, {strap_width} wide, '
                          f'y = {span[0]} to {span[1]}')
        strap_x[net] = [centre(s)[0] for s in have if s[0] == layer]

    # Feed points where the assumed M8 straps cross same-net M7 straps
    m8 = {net: [float(y) for y in ys] for net, *ys in settings['m8']}
    for net, count in settings['feed']:
        heights = m8.get(net, [])
        points = [(x, y) for x in strap_x.get(net, []) for y in heights
                  if span[0] <= y <= span[1] and 0 <= x <= width]
        if len(points) != int(count):
            faults.append(f'{net}: {len(points)} feed points on M8 at y = {heights}, the notes give {count}')
        else:
            passes.append(f'{net}: {len(points)} feed points at y = {", ".join(f"{y:g}" for y in heights)}')
        for y in heights:
            for other, xs in strap_x.items():
                if other != net and any(abs(y - c) < EPS for c in xs):
                    faults.append(f'{net} M8 strap at y = {y} overlaps a {other} strap')

    # Obstructions leave M8 and above to the chip
    layers = {s[0] for s in lef['obs']}
    full = {s[0] for s in lef['obs'] if s[1] <= EPS and s[2] <= EPS and s[3] >= width - EPS and s[4] >= height - EPS}
    metals = [f'M{i}' for i in range(1, 8)]
    if not all(m in full for m in metals):
        faults.append(f'OBS does not close {", ".join(m for m in metals if m not in full)} over the die')
    elif any(l in layers for l in ('M8', 'M9', 'Pad')):
        faults.append(f'OBS reaches above M7: {sorted(layers)}')
    else:
        passes.append('OBS closes M1 to M7 over the whole die and leaves M8 and above free')

    # Neighbours' pins: release 1.0's places, moved as the notes say
    reference = one(settings, 'neighbour_pins')[0]
    plan = read_lef_macro(repo_path(reference), 'conchos_pcd')['pins']
    east_move = None
    moves = {}
    for value, *names in settings.get('move', []):
        if names == ['east']:
            east_move = float(value)
        else:
            for name in expand(names):
                moves[name] = float(value)
    moved = []
    for name, pin in sorted(signals.items()):
        if name not in plan:
            moved.append(f'{name}: not in the neighbours\' pins')
            continue
        x, y = centre(plan[name]['shapes'][0])
        if name in moves:
            x += moves[name]
        elif east_move is not None and side_of.get(bus_base(name), ('',))[0] == 'east':
            x += east_move
        px, py = centre(pin['shapes'][0])
        if abs(px - x) > EPS or abs(py - y) > EPS:
            moved.append(f'{name}: ({px:.3f}, {py:.3f}), the neighbour has it at ({x:.3f}, {y:.3f})')
    faults += moved
    if not moved:
        passes.append(f'every signal pin at the place of its neighbour\'s pin ({reference})')
    return faults, passes


if __name__ == '__main__':
    try:
        faults, passes = main(sys.argv[1])
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f'FAIL cannot run: {error}')
        sys.exit(2)
    report(faults, passes)
