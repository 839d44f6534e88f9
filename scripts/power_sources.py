#!/usr/bin/env python3
"""Feed points of the block's supply, for the [power] table of the sign-off configuration."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--layer", default="M7", help="layer of the block's supply straps")
parser.add_argument("--first", nargs=2, action="append", metavar=("NET", "Y"), required=True,
                    help="net of a chip strap and the height of its first centre line (um)")
parser.add_argument("--pitch", type=float, required=True, help="pitch of each net's chip straps (um)")
parser.add_argument("--toml", help="sign-off configuration whose [power] sources are rewritten")
args = parser.parse_args()


def fail(message):
    print(f"power_sources: {message}")
    sys.exit(1)


try:
    text = open(args.def_file).read()
except OSError as error:
    fail(str(error))

units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
if not (units and die and special):
    fail(f"{args.def_file} has no UNITS, DIEAREA or SPECIALNETS section")
scale = float(units.group(1))
die_top = int(die.group(4)) / scale

# Straps of each net on the layer
# A special wire is 'LAYER WIDTH [+ SHAPE S] ( x y ) ( x y )', with '*' for a repeated value.
straps = {}
for block in re.split(r"^\s*- ", special.group(1), flags=re.M)[1:]:
    net = block.split()[0]
    for segment in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
        found = re.match(r"\s*(\S+) (\d+)(?: \+ SHAPE \S+)?(?: \+ MASK \d+)? \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)\s*$",
                         segment.strip().rstrip(";").strip())
        if not found or found.group(1) != args.layer:
            continue
        x0, y0, x1, y1 = found.group(3, 4, 5, 6)
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        if x0 != x1:
            fail(f"{net} has a {args.layer} wire that is not vertical, at ({x0} {y0})")
        low, high = sorted((int(y0) / scale, int(y1) / scale))
        straps.setdefault(net, []).append((int(x0) / scale, low, high))

# Crossings with the chip's straps of the same net
sources = {}
for net, first in args.first:
    if net not in straps:
        fail(f"{args.def_file} has no {args.layer} straps on {net}")
    heights = []
    y = float(first)
    while y < die_top:
        heights.append(y)
        y += args.pitch
    points = sorted({(x, y) for y in heights for x, low, high in straps[net] if low <= y <= high},
                    key=lambda point: (point[1], point[0]))
    if not points:
        fail(f"no chip strap of {net} crosses its {args.layer} straps")
    sources[net] = points
    used = sorted({y for _, y in points})
    print(f"# {net}: {len(straps[net])} {args.layer} straps, chip straps at y = "
          f"{', '.join(f'{y:g}' for y in heights)}, crossings at y = {', '.join(f'{y:g}' for y in used)}, "
          f"{len(points)} points")

lines = []
for net, points in sources.items():
    lines.append(f"sources.{net} = [")
    for index in range(0, len(points), 4):
        row = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points[index:index + 4])
        lines.append(f"  {row},")
    lines.append("]")
print("\n".join(lines))

# Rewrite the sources at the end of the [power] table, leaving every other line as it is
if args.toml:
    try:
        old = open(args.toml).read().splitlines()
    except OSError as error:
        fail(str(error))
    kept, skipping = [], False
    for line in old:
        if skipping:
            skipping = line.strip() != "]"
        elif re.match(r"sources\.\w+ = \[\s*$", line):
            skipping = True
        elif not re.match(r"sources\.\w+ = ", line):
            kept.append(line)
    if "[power]" not in kept:
        fail(f"{args.toml} has no [power] table")
    end = kept.index("[power]") + 1
    while end < len(kept) and not kept[end].startswith("["):
        end += 1
    # Blank lines and a comment just above the next table belong to that table.
    start = kept.index("[power]") + 1
    while end > start and (kept[end - 1].strip() == "" or kept[end - 1].lstrip().startswith("#")):
        end -= 1
    after = kept[end:]
    if after and after[0].strip() != "":
        after = [""] + after
    open(args.toml, "w").write("\n".join(kept[:end] + lines + after) + "\n")
    print(f"# rewrote the sources in {args.toml}")
