#!/usr/bin/env python3
"""Copy a final DEF without the instances of some masters, for a sign-off [frozen] start."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF to copy")
    parser.add_argument("--drop-master", required=True, help="regular expression of the masters to leave out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pattern = re.compile(args.drop_master)
    lines = open(args.def_file).read().split("\n")

    # Instances to leave out
    dropped = set()
    section = None
    for line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            section = "components"
        elif words[:2] == ["END", "COMPONENTS"]:
            section = None
        elif section == "components" and words[:1] == ["-"] and len(words) > 2 and pattern.fullmatch(words[2]):
            dropped.add(words[1])
    if not dropped:
        sys.exit(f"frozen_start: no instance of {args.drop_master} in {args.def_file}")

    # Copy, with the component count and every net connection of a dropped instance taken out
    out = []
    section = None
    skipping = False
    removed_pins = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            section = "components"
            count = int(words[1])
            out.append(f"COMPONENTS {count - len(dropped)} ;")
            continue
        if words[:2] == ["END", "COMPONENTS"] or words[:2] == ["END", "NETS"]:
            section = None
        elif words[:1] == ["NETS"]:
            section = "nets"
        if section == "components" and words[:1] == ["-"]:
            skipping = words[1] in dropped
        if section == "components" and skipping:
            continue
        if section == "nets":
            connections = re.findall(r"\( (\S+) (\S+) \)", line)
            for instance, _ in connections:
                if instance in dropped:
                    line = re.sub(r"\( " + re.escape(instance) + r" \S+ \) ?", "", line)
                    removed_pins += 1
        out.append(line)

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"frozen_start: {args.out}, {len(dropped)} instances and {removed_pins} of their net pins left out")


if __name__ == "__main__":
    main()
