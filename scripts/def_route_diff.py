#!/usr/bin/env python3
"""Layers, nets and sections that differ between two DEFs of one layout, for an ECO's report."""

import argparse
import re
import sys

SECTIONS = ["DIEAREA", "ROWS", "PINS", "COMPONENTS", "SPECIALNETS", "NETS"]
SHAPE_WORDS = {"(", ")", "*", "TAPER", "RECT", "VIRTUAL"}
VIA_CUT = re.compile(r"^via(\d)_?(\d)?", re.IGNORECASE)


def fail(message):
    print(f"def_route_diff: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    parts = {}
    for name in SECTIONS:
        if name == "DIEAREA":
            match = re.search(r"^DIEAREA .*?;", text, re.M)
            if not match:
                fail(f"{path} has no DIEAREA")
            parts[name] = match.group(0)
        elif name == "ROWS":
            parts[name] = "\n".join(re.findall(r"^ROW .*?;", text, re.M))
            if not parts[name]:
                fail(f"{path} has no ROW")
        else:
            match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
            if not match:
                fail(f"{path} has no {name} section")
            parts[name] = match.group(1)
    return parts


def net_shapes(section, path):
    """Net name -> {layer or cut: set of wire pieces}."""
    nets = {}
    for entry in section.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            fail(f"unparsed net entry in {path}: {entry[:80]}")
        name = entry.split()[1]
        shapes = {}
        for piece in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
            words = piece.split("+")[0].split()
            if not words:
                fail(f"empty wire piece in {name} in {path}")
            text = " ".join(words[1:])
            shapes.setdefault(words[0], set()).add(text)
            for word in words[1:]:
                if word in SHAPE_WORDS or re.fullmatch(r"-?\d+", word):
                    continue
                match = VIA_CUT.match(word)
                if not match:
                    fail(f"unknown word {word} in the wires of {name} in {path}")
                shapes.setdefault(f"V{match.group(1)}", set()).add(f"{words[0]} {text}")
        nets[name] = shapes
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--touched", help="file with lines 'rerouted NET' from the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_def(args.before)
    after = read_def(args.after)
    touched = set()
    if args.touched:
        for line in open(args.touched):
            if line.startswith("rerouted "):
                touched.add(line.split()[1])
        if not touched:
            fail(f"no rerouted net in {args.touched}")

    lines = [f"# Differences from {args.before} to {args.after}", "# Sections other than the signal wires"]
    for name in SECTIONS[:-1]:
        lines.append(f"{name:12s} {'unchanged' if before[name] == after[name] else 'CHANGED'}")

    old = net_shapes(before["NETS"], args.before)
    new = net_shapes(after["NETS"], args.after)
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    by_layer = {}
    changed = set()
    for name in set(old) | set(new):
        old_shapes = old.get(name, {})
        new_shapes = new.get(name, {})
        for layer in set(old_shapes) | set(new_shapes):
            if old_shapes.get(layer, set()) != new_shapes.get(layer, set()):
                by_layer.setdefault(layer, set()).add(name)
                changed.add(name)

    lines.append("# Signal wires")
    lines.append(f"nets before {len(old)}, after {len(new)}, new {len(added)}, gone {len(removed)}")
    lines.append(f"nets whose wires changed {len(changed)}: {len(changed & touched)} of the ECO's own, "
                 f"{len(changed - touched)} neighbours moved by the router")
    if touched - set(new):
        fail(f"nets that the ECO names are not in {args.after}: {sorted(touched - set(new))}")
    order = sorted(by_layer, key=lambda layer: (layer[0] == "V", int(re.sub(r"\D", "", layer) or 0)))
    for layer in order:
        names = sorted(by_layer[layer])
        neighbours = [name for name in names if name not in touched]
        lines.append(f"{layer:4s} {len(names):4d} nets changed, {len(neighbours)} neighbours"
                     + (f": {' '.join(neighbours[:20])}" if neighbours else ""))
    unchanged_layers = sorted({layer for shapes in old.values() for layer in shapes} - set(by_layer))
    lines.append(f"layers and cuts without a change: {' '.join(unchanged_layers) or 'none'}")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
