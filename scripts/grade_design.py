#!/usr/bin/env python3
"""Write a speed grade's design file: release 1.1's, with the grade's sample clock period."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="design file of release 1.1's patched sources")
    parser.add_argument("--period-ps", required=True, type=float, help="clk_smp period of the grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = pathlib.Path(args.base)
    if not base.is_file():
        sys.exit(f"grade_design: missing {base}")
    design = json.loads(base.read_text())

    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk_smp"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {base} has {len(clocks)} clk_smp entries, not one")
    if args.period_ps <= 0:
        sys.exit(f"grade_design: period {args.period_ps} ps")
    period_ns = round(args.period_ps / 1000.0, 5)
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade_design: {out}, clk_smp {period_ns} ns, sources of {base}")


if __name__ == "__main__":
    main()
