#!/usr/bin/env python3
"""Picture of an ECO's layout: macros, every standard cell, and the cells that the ECO added."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from def_netlist import read_components, read_directions, sram_macros, unescape

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STYLES = {
    "outline": (1, 0x808080, False),
    "sram": (2, 0x505050, True),
    "cell": (3, 0x303840, True),
    "added": (4, 0xff3030, True),
    "register": (5, 0xffd030, True),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("changes", help="the ECO's change list, whose 'added' lines are marked")
    parser.add_argument("png")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--macros", help="SRAM masters, by default SRAM_MACROS")
    args = parser.parse_args()

    macros = sram_macros(args.macros)
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(args.platform, "lef", f"{name}.lef") for name in macros]
    sizes = {}
    read_directions(lefs, sizes)
    places = {}
    components = read_components(args.def_file, places)
    with open(args.def_file) as text:
        die = re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text.read(200000))
    if not die:
        sys.exit(f"{args.def_file} has no DIEAREA")

    added = set()
    with open(args.changes) as text:
        for line in text:
            words = line.split()
            if words and words[0] == "added":
                added.add(unescape(words[1]))
    if not added:
        sys.exit(f"{args.changes} lists no added cell")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {name: layout.layer(style[0], 0) for name, style in STYLES.items()}
    top.shapes(layers["outline"]).insert(db.Box(*[int(value) for value in die.groups()]))

    # Added cells are drawn larger than they are, so that each shows at the picture's scale
    marked = 0
    for inst, master in components.items():
        x, y = places[inst]
        width, height = sizes[master]
        box = db.Box(x, y, x + int(width * 1000), y + int(height * 1000))
        if master in macros:
            top.shapes(layers["sram"]).insert(box)
        elif unescape(inst) in added:
            kind = "register" if master.startswith(("SDF", "DFF")) else "added"
            top.shapes(layers[kind]).insert(box.enlarged(600, 600))
            marked += 1
        elif not PHYSICAL.match(master):
            top.shapes(layers["cell"]).insert(box)
    if marked != len(added):
        sys.exit(f"{marked} of the {len(added)} added cells are in {args.def_file}")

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
    view.save_image(args.png, args.width, height + 20)
    print(f"picture {args.png}: {marked} added cells marked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
