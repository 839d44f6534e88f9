#!/usr/bin/env python3
"""Worst setup and hold slack by path class, from a sign-off timing table (timing/MODE/CORNER/sta.tsv)."""

import argparse
import re
import sys

# First match wins, so the narrow classes stand ahead of their unit
CLASSES = [
    ("SRAM pins", r"\.u_ram/"),
    ("rpt_valid", r"^rpt_valid$"),
    ("capture gate enable", r"^u_clk\.u_gate_cap\.u_icg/"),
    ("other gate enables", r"^u_clk\.u_gate_\w+\.u_icg/"),
    ("correlator lanes", r"^u_cor\.g_group\[\d+\]\.u_group\.g_lane"),
    ("correlator, other", r"^u_cor\."),
    ("Farrow interpolator", r"^u_trec\.u_farrow_"),
    ("NCO", r"^u_trec\.nco_q"),
    ("Gardner detector and loop filter", r"^u_trec\.(det_|error_q|integ_q|prop)"),
    ("timing recovery, other", r"^u_trec\."),
    ("CORDIC and slicer", r"^u_slc\."),
    ("capture", r"^u_cap\."),
    ("report FIFO", r"^u_rpt\."),
    ("control", r"^u_(ctl|clk)\."),
    ("output ports", r"^[a-z_]+(\[\d+\])?$"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="sta.tsv of one mode and corner")
    parser.add_argument("--check", choices=("setup", "hold"), default="setup")
    args = parser.parse_args()

    worst = {}
    rows = 0
    with open(args.table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                sys.exit(f"path_classes: unreadable slack line: {line.strip()}")
            kind, slack, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
            if not kind.endswith(args.check):
                continue
            rows += 1
            name = next((label for label, pattern in CLASSES if re.search(pattern, endpoint)), "other")
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, startpoint, endpoint)
    if rows == 0:
        sys.exit(f"path_classes: no {args.check} slack in {args.table}")

    for name, (slack, startpoint, endpoint) in sorted(worst.items(), key=lambda item: item[1][0]):
        print(f"{name:34s} {slack * 1000:8.1f} ps  {startpoint} -> {endpoint}")


if __name__ == "__main__":
    main()
