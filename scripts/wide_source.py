#!/usr/bin/env python3
"""Write release 4.1's sources and design file: release 1.1's patched copy with the derivative's modules."""

import argparse
import pathlib
import shutil
import sys

from derived_source import Derived


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", help="folder of release 1.1's patched sources")
    parser.add_argument("--base-design", help="design file of release 1.1's patched sources")
    parser.add_argument("--overlay", help="folder of the derivative's modules")
    parser.add_argument("--drop", action="append", default=[], help="RTL file that the derivative no longer uses")
    parser.add_argument("--period-ps", type=float, help="clk_smp period")
    parser.add_argument("--macro", action="append", default=[], help="SRAM macro of the derivative")
    parser.add_argument("--out", help="folder for the derivative's sources")
    parser.add_argument("--cases", help="case folder that every bench run reads, in place of tests/cases")
    parser.add_argument("--design", required=True, help="design file to write")
    args = parser.parse_args()

    for option in ("base", "base_design", "overlay", "period_ps", "out", "cases"):
        if getattr(args, option) is None:
            print(f"wide_source: --{option.replace('_', '-')} is required", file=sys.stderr)
            sys.exit(1)

    derived = Derived("wide_source", args.base, args.out, args.base_design)
    out = derived.out
    overlay = pathlib.Path(args.overlay)
    modules = sorted(overlay.glob("*.sv"))
    if not modules:
        derived.fail(f"no modules in {overlay}")
    if not args.macro:
        derived.fail("no macro given")
    if args.period_ps <= 0:
        derived.fail(f"period {args.period_ps} ps")

    # Fresh copy with the derivative's modules over it
    derived.fresh_copy()
    for name in args.drop:
        path = out / "rtl" / name
        if not path.is_file():
            derived.fail(f"{name} to drop is not among the sources of {derived.base}")
        if (overlay / name).exists():
            derived.fail(f"{name} is both dropped and in {overlay}")
        path.unlink()
    added = []
    for module in modules:
        if not (out / "rtl" / module.name).exists():
            added.append(module.name)
        shutil.copy2(module, out / "rtl" / module.name)

    # Design file, with every bench run on the derivative's own case sets
    design = derived.read_design()
    files = [p for p in design["files"] if pathlib.PurePosixPath(p).name not in args.drop]
    files += [(out / "rtl" / name).as_posix() for name in added]
    design["files"] = sorted(files)
    cases = derived.case_folder(args.cases)
    derived.bench_cases(design, cases)

    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk_smp"]
    if len(clocks) != 1:
        derived.fail(f"{args.base_design} has {len(clocks)} clk_smp entries, not one")
    period_ns = round(args.period_ps / 1000.0, 5)
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    design["macros"] = args.macro
    design["spec"] = "doc/plan.rst"
    design["model"] = "model/pcd_model.py"

    target = derived.write_design(design, args.design)
    print(f"wide_source: {len(modules)} modules over {derived.base} in {out}, {len(args.drop)} dropped, "
          f"design file {target}, clk_smp {period_ns} ns, macros {' '.join(args.macro)}, cases {cases}")


if __name__ == "__main__":
    main()
