#!/usr/bin/env python3
"""Picture of the clk_smp clock network of a DEF: trunk, gates, regional trees and their sinks."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from def_netlist import read_components, read_directions, read_nets, sram_macros

REGISTER_PREFIXES = ("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF")

# Layer, fill colour and whether it is drawn solid, by part of the network
STYLES = {
    "outline": (1, 0x606060, False),
    "sram": (2, 0x404040, True),
    "ungated": (10, 0xffffff, True),
    "cap": (11, 0xff5050, True),
    "trec": (12, 0x50ff50, True),
    "slc": (13, 0x5080ff, True),
    "cor": (14, 0xffd030, True),
    "trunk wire": (20, 0xff40ff, True),
    "trunk": (21, 0xff40ff, True),
    "gate": (22, 0x00ffff, True),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--clock", default="clk_smp")
    parser.add_argument("--width", type=int, default=3600)
    parser.add_argument("--macros", help="SRAM masters, by default SRAM_MACROS")
    args = parser.parse_args()

    macros = sram_macros(args.macros)
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(args.platform, "lef", f"{name}.lef") for name in macros]
    sizes = {}
    directions = read_directions(lefs, sizes)
    places = {}
    components = read_components(args.def_file, places)
    nets = read_nets(args.def_file)
    with open(args.def_file) as text:
        die = re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text.read(200000))
    if not die:
        sys.exit(f"{args.def_file} has no DIEAREA")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock")
    layers = {name: layout.layer(style[0], 0) for name, style in STYLES.items()}
    top.shapes(layers["outline"]).insert(db.Box(*[int(value) for value in die.groups()]))

    def box(inst, grow=0):
        x, y = places[inst]
        width, height = sizes[components[inst]]
        return db.Box(x - grow, y - grow, x + int(width * 1000) + grow, y + int(height * 1000) + grow)

    for inst, master in components.items():
        if master in macros:
            top.shapes(layers["sram"]).insert(box(inst))

    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    # Walk the network from the port; each driver knows the region above it
    start = next((net for net, pins in nets.items() if ("PIN", args.clock) in pins), None)
    if start is None:
        sys.exit(f"no net reaches port {args.clock}")
    queue = [(start, "ungated", None)]
    seen = set()
    sinks = {}
    while queue:
        net, region, driver = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets[net]:
            if inst == "PIN":
                continue
            master = components[inst]
            if directions.get(master, {}).get(pin) != "INPUT":
                continue
            if master.startswith(REGISTER_PREFIXES) or master in macros:
                top.shapes(layers[region]).insert(box(inst, 100))
                sinks[region] = sinks.get(region, 0) + 1
                continue
            below = region
            gate = re.search(r"u_gate_([a-z]+)\.", inst)
            if master.startswith("ICG") and gate:
                below = gate.group(1)
                top.shapes(layers["gate"]).insert(box(inst, 1500))
            elif region == "ungated" and not inst.startswith("clkbuf_"):
                top.shapes(layers["trunk"]).insert(box(inst, 1500))
                if driver:
                    line = db.Path([db.Point(*places[driver]), db.Point(*places[inst])], 400)
                    top.shapes(layers["trunk wire"]).insert(line)
            else:
                top.shapes(layers[region]).insert(box(inst, 600))
            for out, direction in directions[master].items():
                if direction == "OUTPUT" and (inst, out) in net_of:
                    queue.append((net_of[(inst, out)], below, inst))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        for name, (number, colour, solid) in STYLES.items():
            if properties.source_layer == number:
                properties.fill_color = colour
                properties.frame_color = colour
                properties.dither_pattern = 0 if solid else 1
        view.set_layer_properties(layer, properties)
        layer.next()
    view.zoom_fit()
    height = int(args.width * (int(die.group(4)) - int(die.group(2))) / (int(die.group(3)) - int(die.group(1))))
    view.save_image(args.png, args.width, height + 40)
    print(f"picture {args.png}: sinks by region {sinks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
