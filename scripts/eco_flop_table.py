#!/usr/bin/env python3
"""Table of the registers that a functional ECO added: the chain and place that each holds in the
ECO's chain list, and the clock leaf buffer that drives it, from the ECO's change list."""

import argparse
import re
import sys

CLOCK = re.compile(r"^clock\s+(\S+)\s+net (\S+) leaf (\S+) \(as (\S+), ([\d.]+) um away\)$")
CHAIN = re.compile(r"^chain (\d+) trunk (\S+) length (\d+) in (\S+) out (\S+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, help="the ECO stage's eco_changes.txt")
    parser.add_argument("--chains", required=True, help="the ECO's scan chain list")
    parser.add_argument("--run", required=True, help="run that the table belongs to, for its header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    leaves = {}
    for line in open(args.changes):
        if line.startswith("clock"):
            match = CLOCK.match(line.strip())
            if not match:
                sys.exit(f"eco_flop_table: unread line in {args.changes}: {line.strip()}")
            leaves[match.group(1).replace("\\", "")] = match.group(3)
    if not leaves:
        sys.exit(f"eco_flop_table: {args.changes} lists no added register")

    places = {}
    chain = None
    position = 0
    for line in open(args.chains):
        match = CHAIN.match(line.strip())
        if match:
            chain, position = match.group(1), 0
        elif line.startswith("  ") and chain is not None:
            name = line.split()[0]
            if name in leaves:
                places[name] = (chain, position)
            position += 1
    missing = sorted(set(leaves) - set(places))
    if missing:
        sys.exit(f"eco_flop_table: {len(missing)} added registers are in no chain: {missing[:3]}")

    rows = [f"# Registers that release 5.1's ECO added ({args.run}): chain and place (from scan_in, 0",
            "# first) in the ECO's chain list, and the clock leaf buffer that drives each. Written by",
            "# scripts/eco_flop_table.py from the ECO's change list and chain list.",
            f"# {'register':48s} chain place  leaf buffer"]
    for name in sorted(leaves):
        chain, position = places[name]
        rows.append(f"{name:50s} {chain:>5s} {position:>5d}  {leaves[name]}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"eco_flop_table: {len(rows) - 4} registers in {args.out}")


if __name__ == "__main__":
    main()
