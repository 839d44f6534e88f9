#!/usr/bin/env python3
"""Share of the standard cells that are SLVT, read from a DEF."""

import argparse
import re
import sys
from collections import Counter

from def_netlist import read_components, sram_macros

# Cells without a function (taps, fill, decap) and the SRAMs are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def flavours(def_file, macros):
    counts = Counter()
    unknown = []
    skipped = 0
    for master in read_components(def_file).values():
        if master in macros or PHYSICAL.match(master):
            skipped += 1
            continue
        match = FLAVOUR.search(master)
        if not match:
            unknown.append(master)
            continue
        counts[match.group(1)] += 1
    return counts, unknown, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-share", type=float, default=35.0, help="percent")
    parser.add_argument("--before-tree", help="DEF of the placement, which must hold no SLVT cell")
    parser.add_argument("--macros", help="SRAM masters, by default SRAM_MACROS")
    parser.add_argument("--out", help="also write the result here")
    args = parser.parse_args()

    macros = sram_macros(args.macros)
    counts, unknown, skipped = flavours(args.def_file, macros)
    total = sum(counts.values())
    lines = [f"layout {args.def_file}"]
    if total == 0:
        lines.append("no standard cell found")
        verdict = "FAIL"
    else:
        share = 100.0 * counts["SL"] / total
        lines.append(f"cells {total} (taps, fill and SRAMs left out: {skipped})")
        lines.append("  ".join(f"{flavour} {counts[flavour]}" for flavour in ("R", "L", "SL", "SRAM")))
        lines.append(f"SLVT share {share:.1f}%, limit at most {args.max_share:.1f}%")
        verdict = "PASS" if share <= args.max_share and not unknown else "FAIL"
    if unknown:
        lines.append(f"{len(unknown)} cells of no known flavour, first {unknown[0]}")

    # SLVT comes only from the tree and the repairs after it, so the placement holds none
    if args.before_tree:
        placed, placed_unknown, _ = flavours(args.before_tree, macros)
        lines.append(f"placement {args.before_tree}: {sum(placed.values())} cells, {placed['SL']} SLVT")
        if placed["SL"] or placed_unknown or not placed:
            verdict = "FAIL"
    lines.append(f"VT SHARE {verdict}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"{error}\nVT SHARE FAIL")
        sys.exit(1)
