#!/usr/bin/env python3
"""Merged GDS against the die and the netlist: a layout for every master, or a named abstract."""

import glob
import importlib
import os
import re
import sys

from viewlib import CheckError, one, read_settings, views_dir


def netlist_masters(path):
    masters = {}
    skip = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}
    with open(path) as handle:
        for line in handle:
            m = re.match(r'\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', line)
            if m and m.group(1) not in skip:
                masters[m.group(1)] = masters.get(m.group(1), 0) + 1
    if not masters:
        raise CheckError(f'{path}: no instances found')
    return masters


def main(settings_path, kit_gds):
    # The GDS reader's module is named with the tools, in tools/views.mk.
    if not os.environ.get('TRIAL_GDS_READER'):
        raise CheckError('TRIAL_GDS_READER names no GDS reader')
    db = importlib.import_module(os.environ['TRIAL_GDS_READER'])
    settings = read_settings(settings_path)
    views = views_dir(settings)
    width, height = (float(v) for v in one(settings, 'die'))
    abstracts = set(one(settings, 'abstract')) if 'abstract' in settings else set()
    faults, passes = [], []

    block = db.Layout()
    block.read(f'{views}/conchos_pcd.gds')
    tops = [c.name for c in block.top_cells()]
    if tops != ['conchos_pcd']:
        faults.append(f'GDS top cells {tops}, expected conchos_pcd')
    box = block.top_cells()[0].dbbox()
    if abs(box.width() - width) > 0.0005 or abs(box.height() - height) > 0.0005 or box.left != 0 or box.bottom != 0:
        faults.append(f'GDS top cell box {box}, the die is 0 0 {width} {height}')
    else:
        passes.append(f'GDS top cell conchos_pcd, {box.width():.3f} x {box.height():.3f}')

    kit = {}
    files = sorted(glob.glob(f'{kit_gds}/*.gds'))
    if not files:
        raise CheckError(f'no GDS in {kit_gds}')
    for path in files:
        layout = db.Layout()
        layout.read(path)
        if abs(layout.dbu - block.dbu) > 1e-9:
            faults.append(f'{path}: database unit {layout.dbu}, the block has {block.dbu}')
        for cell in layout.each_cell():
            kit.setdefault(cell.name, (path, cell.dbbox()))

    # Block copies of kit cells must be the kit's own, or the merge changes them
    differing = []
    for cell in block.each_cell():
        if cell.name in kit and not cell.bbox().empty() and cell.dbbox() != kit[cell.name][1]:
            differing.append(f'{cell.name}: {cell.dbbox()} in the block, {kit[cell.name][1]} in the kit')
    faults += [f'cell differs from the kit: {d}' for d in differing]

    masters = netlist_masters(f'{views}/conchos_pcd.v')
    present = {c.name for c in block.each_cell() if not c.bbox().empty()}
    present |= {name for name, (_, box) in kit.items() if not box.empty()}
    missing = []
    for master, count in sorted(masters.items()):
        if master in present:
            continue
        where = 'an empty cell' if block.has_cell(master) else 'absent'
        if master in abstracts:
            passes.append(f'{master} ({count} instances): {where}, named by the notes as the chip\'s abstract')
        else:
            missing.append(f'{master} ({count} instances): {where} in the merged GDS, and the notes '
                           'do not name it as an abstract that the chip supplies')
    faults += missing
    passes.append(f'{len(masters) - len(missing)} of {len(masters)} netlist masters '
                  f'({sum(masters.values())} instances) have layout in the merged GDS or are named abstracts')
    return faults, passes


if __name__ == '__main__':
    try:
        faults, passes = main(sys.argv[1], sys.argv[2])
    except (CheckError, ImportError, OSError, RuntimeError, KeyError, ValueError, IndexError) as error:
        print(f'FAIL cannot check the GDS: {error}')
        sys.exit(2)
    for line in passes:
        print(f'PASS {line}')
    for line in faults:
        print(f'FAIL {line}')
    sys.exit(1 if faults else 0)
