"""Readers shared by the view checks: settings, LEF pins and Liberty port lists."""

import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))

REQUIRED = ('release', 'views', 'die', 'signal_pins', 'side', 'edge', 'range', 'neighbour_pins',
            'straps', 'strap_width', 'strap_span', 'm8', 'feed', 'corners', 'modes', 'clock',
            'case', 'uncertainty', 'driver', 'load', 'reset_bound', 'budget', 'mean_arrival',
            'chip_derate', 'model_derate', 'model_no_arc', 'tolerance', 'input_load_limit')
OPTIONAL = ('move', 'input_load', 'abstract')


class CheckError(Exception):
    pass


def expand(names):
    out = []
    for name in names:
        m = re.fullmatch(r'(\w+)\[(\d+):(\d+)\]', name)
        if m:
            low, high = sorted((int(m.group(2)), int(m.group(3))))
            out += [f'{m.group(1)}[{i}]' for i in range(low, high + 1)]
        else:
            out.append(name)
    return out


def read_settings(path):
    settings = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f'{path}: {error}')
    with handle:
        for line in handle:
            words = line.split('#', 1)[0].split()
            if words and words[0] not in REQUIRED + OPTIONAL:
                raise CheckError(f'{path}: unknown setting "{line.strip()}"')
            if words:
                settings.setdefault(words[0], []).append(words[1:])
    for key in REQUIRED:
        if key not in settings:
            raise CheckError(f'{path}: no "{key}" line')
    return settings


def one(settings, key):
    return settings[key][0]


def repo_path(path):
    """Settings name files from the repository root."""
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def views_dir(settings):
    return repo_path(one(settings, 'views')[0])


def liberty_path(views, mode, corner):
    return f'{views}/conchos_pcd_{mode}_{corner}.lib'


def no_arc_ports(settings, mode):
    """Ports at which the notes say the model of a mode has no arc."""
    names = []
    for line in settings['model_no_arc']:
        if line and line[0] == mode:
            names += expand(line[1:])
    return set(names)


def read_lef_macro(path, macro=None):
    """Pins and obstructions of one LEF macro, rectangles in um."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f'{path}: {error}')
    found = re.search(r'^MACRO (\S+)\n(.*?)^END \1\s*$', text, re.S | re.M)
    if not found:
        raise CheckError(f'{path}: no MACRO ... END block')
    name, body = found.group(1), found.group(2)
    if macro and name != macro:
        raise CheckError(f'{path}: macro {name}, expected {macro}')
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, re.M)
    if not size:
        raise CheckError(f'{path}: macro {name} has no SIZE')
    pins = {}
    for m in re.finditer(r'^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$', body, re.S | re.M):
        pins[m.group(1)] = _pin(path, m.group(1), m.group(2))
    obs = []
    o = re.search(r'^\s*OBS\s*\n(.*?)^\s*END\s*$', body, re.S | re.M)
    if o:
        obs = _shapes(path, 'OBS', o.group(1))
    return {'name': name, 'size': (float(size.group(1)), float(size.group(2))),
            'pins': pins, 'obs': obs}


def _pin(path, name, body):
    direction = re.search(r'DIRECTION (\w+)', body)
    use = re.search(r'USE (\w+)', body)
    return {'direction': direction.group(1) if direction else None,
            'use': use.group(1) if use else 'SIGNAL',
            'shapes': _shapes(path, name, body)}


def _shapes(path, owner, body):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(';', ' ').split()
        if not words or words[0] in ('PORT', 'END', 'DIRECTION', 'USE', 'SHAPE', 'CLASS'):
            continue
        if words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT':
            if layer is None or len(words) != 5:
                raise CheckError(f'{path}: {owner}: cannot read "{line.strip()}"')
            shapes.append((layer,) + tuple(float(v) for v in words[1:]))
        else:
            raise CheckError(f'{path}: {owner}: cannot read "{line.strip()}"')
    return shapes


def centre(shape):
    _, x1, y1, x2, y2 = shape
    return (x1 + x2) / 2, (y1 + y2) / 2


def bus_base(name):
    return re.sub(r'\[\d+\]$', '', name)


def report(faults, passes=()):
    for line in passes:
        print(f'PASS {line}')
    for line in faults:
        print(f'FAIL {line}')
    sys.exit(1 if faults else 0)
