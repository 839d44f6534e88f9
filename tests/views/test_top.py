#!/usr/bin/env python3
"""Writes the test top: the block between placeholders of its neighbours, and a model wrapper."""

import os
import sys

from viewlib import CheckError, bus_base, centre, expand, one, read_lef_macro, read_settings, repo_path, views_dir

DEPTH = 4.32
PIN_LONG = 0.084
PIN_WIDE = 0.024

NEIGHBOURS = {
    'north': 'channelizer_stub',
    'south': 'pdp_stub',
    'east': 'regfab_testctl_stub',
}
INSTANCES = {'north': 'u_channelizer', 'south': 'u_pdp', 'east': 'u_regfab_testctl'}


def neighbour_plan(settings, width):
    """Where each neighbour has its pins, in the block's coordinates."""
    plan = read_lef_macro(repo_path(one(settings, 'neighbour_pins')[0]), 'conchos_pcd')['pins']
    side_of = {}
    for side, layer, *groups in settings['side']:
        for group in groups:
            side_of[group] = (side, layer)
    moves, east_move = {}, 0.0
    for value, *names in settings.get('move', []):
        if names == ['east']:
            east_move = float(value)
        else:
            for name in expand(names):
                moves[name] = float(value)
    pins = {}
    for name, pin in plan.items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        side, layer = side_of[bus_base(name)]
        x, y = centre(pin['shapes'][0])
        x += moves.get(name, east_move if side == 'east' else 0.0)
        direction = {'INPUT': 'OUTPUT', 'OUTPUT': 'INPUT'}[pin['direction']]
        pins[name] = (side, layer, x, y, direction)
    return pins


def stub_name(name):
    return name.replace('[', '_').replace(']', '')


def write_lef(path, width, height, pins):
    lines = ['VERSION 5.8 ;', 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', '']
    sizes = {'north': (width, DEPTH), 'south': (width, DEPTH), 'east': (DEPTH, height)}
    for side, macro in NEIGHBOURS.items():
        w, h = sizes[side]
        lines += [f'MACRO {macro}', '  CLASS BLOCK ;', f'  ORIGIN 0 0 ;', f'  SIZE {w:.3f} BY {h:.3f} ;']
        for name, (pin_side, layer, x, y, direction) in sorted(pins.items()):
            if pin_side != side:
                continue
            if side == 'north':
                rect = (x - PIN_WIDE / 2, 0, x + PIN_WIDE / 2, PIN_LONG)
            elif side == 'south':
                rect = (x - PIN_WIDE / 2, h - PIN_LONG, x + PIN_WIDE / 2, h)
            else:
                rect = (0, y - PIN_WIDE / 2, PIN_LONG, y + PIN_WIDE / 2)
            lines += [f'  PIN {stub_name(name)}', f'    DIRECTION {direction} ;', '    USE SIGNAL ;',
                      '    PORT', f'      LAYER {layer} ;',
                      '        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;'.format(*rect),
                      '    END', f'  END {stub_name(name)}']
        lines += [f'END {macro}', '']
    lines.append('END LIBRARY')
    open(path, 'w').write('\n'.join(lines) + '\n')


def write_liberty(path, pins):
    lines = ['library (view_stubs) {', '  delay_model : table_lookup;', '  time_unit : "1ps";',
             '  capacitive_load_unit (1, fF);', '  voltage_unit : "1V";', '  current_unit : "1mA";',
             '  pulling_resistance_unit : "1kohm";', '  leakage_power_unit : "1pW";',
             '  nom_voltage : 0.7;', '  nom_temperature : 25;', '  nom_process : 1;']
    lines += [f'  {kind}_threshold_pct_{edge} : {value};' for kind, value in
              (('input', 50), ('output', 50), ('slew_lower', 10), ('slew_upper', 90))
              for edge in ('rise', 'fall')]
    for side, macro in NEIGHBOURS.items():
        lines += [f'  cell ({macro}) {{', '    area : 0;', '    dont_use : true;']
        for name, (pin_side, _, _, _, direction) in sorted(pins.items()):
            if pin_side == side:
                lines += [f'    pin ({stub_name(name)}) {{', f'      direction : {direction.lower()};',
                          '      capacitance : 0;', '    }']
        lines.append('  }')
    lines.append('}')
    open(path, 'w').write('\n'.join(lines) + '\n')


def bus_connections(names):
    bits = {}
    for name in names:
        base = bus_base(name)
        bits.setdefault(base, []).append(name)
    pieces = []
    for base, members in sorted(bits.items()):
        if members == [base]:
            pieces.append(f'    .{base}({base})')
        else:
            members.sort(key=lambda n: -int(n[len(base) + 1:-1]))
            pieces.append(f'    .{base}({{{", ".join(stub_name(n) for n in members)}}})')
    return ',\n'.join(pieces)


def write_verilog(path, block_pins, pins):
    lines = ['module views_top ();']
    lines += [f'  wire {stub_name(n)};' for n in sorted(block_pins)]
    lines.append(f'  conchos_pcd u_pcd (\n{bus_connections(block_pins)});')
    for side, macro in NEIGHBOURS.items():
        names = sorted(n for n, p in pins.items() if p[0] == side)
        connections = ',\n'.join(f'    .{stub_name(n)}({stub_name(n)})' for n in names)
        lines.append(f'  {macro} {INSTANCES[side]} (\n{connections});')
    lines.append('endmodule')
    open(path, 'w').write('\n'.join(lines) + '\n')


def write_timing_top(path, block_pins):
    """Wrapper for timing the Liberty model, with the block's ports as its own."""
    names = sorted(block_pins)
    buses = {}
    for name in names:
        base = bus_base(name)
        if base != name:
            buses.setdefault(base, []).append(int(name[len(base) + 1:-1]))
    ports = sorted({bus_base(n) for n in names})
    lines = [f'module views_model_top ({", ".join(ports)});']
    for port in ports:
        direction = block_pins[port if port in block_pins else f'{port}[{buses[port][0]}]'].lower()
        width = f'[{max(buses[port])}:{min(buses[port])}] ' if port in buses else ''
        lines.append(f'  {direction} {width}{port};')
    connections = ',\n'.join(f'    .{p}({p})' for p in ports)
    lines.append(f'  conchos_pcd u_pcd (\n{connections});')
    lines.append('endmodule')
    open(path, 'w').write('\n'.join(lines) + '\n')


def main(settings_path, folder):
    settings = read_settings(settings_path)
    views = views_dir(settings)
    width, height = (float(v) for v in one(settings, 'die'))
    block = read_lef_macro(f'{views}/conchos_pcd.lef', 'conchos_pcd')
    block_pins = {n: p['direction'] for n, p in block['pins'].items() if p['use'] not in ('POWER', 'GROUND')}
    pins = neighbour_plan(settings, width)
    os.makedirs(folder, exist_ok=True)
    write_lef(f'{folder}/stubs.lef', width, height, pins)
    write_liberty(f'{folder}/stubs.lib', pins)
    write_verilog(f'{folder}/views_top.v', block_pins, pins)
    write_timing_top(f'{folder}/views_model_top.v', block_pins)
    with open(f'{folder}/floorplan.tcl', 'w') as handle:
        handle.write(f'set block_width {width}\nset block_height {height}\nset stub_depth {DEPTH}\n')
    print(f'test top in {folder}: {len(pins)} neighbour pins, die {width} x {height}')


if __name__ == '__main__':
    try:
        main(sys.argv[1], sys.argv[2])
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f'FAIL cannot write the test top: {error}')
        sys.exit(2)
