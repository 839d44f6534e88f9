#!/usr/bin/env python3
"""Plants one fault in a copy of a release's views, and judges whether the checks saw it."""

import os
import re
import sys

from viewlib import CheckError, read_lef_macro, read_settings, views_dir

PORT = 'rpt_valid'
LAYER = 'M4'
DEPTH = 0.084
WIDTH = 0.024
HEIGHT = 48.576


def plant(settings_path, folder):
    settings = read_settings(settings_path)
    source = views_dir(settings)
    views = os.path.join(folder, 'views')
    os.makedirs(views)

    # Every view but the LEF is the release's own file.
    for name in sorted(os.listdir(source)):
        if name != 'conchos_pcd.lef':
            os.symlink(os.path.join(source, name), os.path.join(views, name))

    # The pin moves from the south edge to the east edge, on the east pins' layer.
    lef_path = os.path.join(source, 'conchos_pcd.lef')
    macro = read_lef_macro(lef_path, 'conchos_pcd')
    width = macro['size'][0]
    low, high = HEIGHT - WIDTH / 2, HEIGHT + WIDTH / 2
    for name, pin in macro['pins'].items():
        for layer, x1, y1, x2, y2 in pin['shapes']:
            if layer == LAYER and x2 > width - DEPTH and y1 < high + 0.1 and y2 > low - 0.1:
                raise CheckError(f'{lef_path}: {name} already stands at y = {y1:.3f} on the east edge')
    text = open(lef_path).read()
    pin = re.search(rf'^(\s*PIN {re.escape(PORT)}\n.*?^\s*END {re.escape(PORT)}\s*$)', text, re.S | re.M)
    if not pin:
        raise CheckError(f'{lef_path}: no PIN {PORT}')
    moved, count = re.subn(r'LAYER \S+ ;(\s*)RECT\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s*;',
                           f'LAYER {LAYER} ;\\g<1>RECT  {width - DEPTH:.3f} {low:.3f} {width:.3f} {high:.3f} ;',
                           pin.group(1))
    if count != 1:
        raise CheckError(f'{lef_path}: {PORT} has {count} shapes, expected 1')
    with open(os.path.join(views, 'conchos_pcd.lef'), 'w') as handle:
        handle.write(text[:pin.start(1)] + moved + text[pin.end(1):])

    lines = []
    for line in open(settings_path):
        words = line.split()
        if words[:1] == ['release']:
            line = 'release bad\n'
        elif words[:1] == ['views']:
            line = f'views {views}\n'
        lines.append(line)
    with open(os.path.join(folder, 'bad.cfg'), 'w') as handle:
        handle.write(f'# Copy of {os.path.basename(settings_path)} for its views with {PORT} moved to the '
                     'east edge in the LEF\n')
        handle.writelines(lines)
    print(f'planted: {PORT} on {LAYER} at the east edge, y = {HEIGHT}, in {views}/conchos_pcd.lef')


def judge(folder):
    """Each check must have failed on the planted pin, and not for want of a file or tool."""
    faults = []
    for check in ('pins', 'top'):
        try:
            status = open(os.path.join(folder, f'{check}.status')).read().strip()
            lines = open(os.path.join(folder, f'{check}.txt')).read().splitlines()
        except OSError as error:
            faults.append(f'{check} check: {error}')
            continue
        seen = [line for line in lines if line.startswith('FAIL') and f'{PORT}:' in line]
        broken = [line for line in lines if 'cannot' in line or 'no session exit' in line
                  or re.search(r'session exit [1-9]', line)]
        if status == '0':
            faults.append(f'{check} check passed on the planted fault')
        elif broken:
            faults.append(f'{check} check could not run: {broken[0]}')
        elif not seen:
            faults.append(f'{check} check failed, but on no line naming {PORT}')
        else:
            print(f'PASS bad view, {check} check failed on the planted fault: {seen[0]}')
    for line in faults:
        print(f'FAIL bad view: {line}')
    return 1 if faults else 0


if __name__ == '__main__':
    try:
        if len(sys.argv) == 4 and sys.argv[1] == 'plant':
            plant(sys.argv[2], sys.argv[3])
            sys.exit(0)
        if len(sys.argv) == 3 and sys.argv[1] == 'judge':
            sys.exit(judge(sys.argv[2]))
    except (CheckError, OSError) as error:
        print(f'FAIL cannot plant the fault: {error}')
        sys.exit(2)
    print('FAIL usage: bad_view.py plant SETTINGS FOLDER | judge FOLDER')
    sys.exit(2)
