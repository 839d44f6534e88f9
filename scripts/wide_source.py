#!/usr/bin/env python3
"""Write release 4.1's sources and design file: release 1.1's patched copy with the derivative's modules."""

import argparse
import json
import pathlib
import shutil
import sys


def fail(message):
    print(f"wide_source: {message}", file=sys.stderr)
    sys.exit(1)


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

    full_options = ("base", "base_design", "overlay", "period_ps", "out", "cases")
    for option in full_options:
        if getattr(args, option) is None:
            fail(f"--{option.replace('_', '-')} is required")

    root = pathlib.Path.cwd()
    base = pathlib.Path(args.base)
    out = pathlib.Path(args.out)
    overlay = pathlib.Path(args.overlay)
    for folder in (base, out):
        if folder.is_absolute() or ".." in folder.parts:
            fail(f"{folder} must be a folder below the project root")
    if not (base / "rtl").is_dir() or not (base / "tb").is_dir():
        fail(f"{base} has no rtl and tb folders")
    modules = sorted(overlay.glob("*.sv"))
    if not modules:
        fail(f"no modules in {overlay}")
    if not args.macro:
        fail("no macro given")
    if args.period_ps <= 0:
        fail(f"period {args.period_ps} ps")

    # Fresh copy with the derivative's modules over it
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    shutil.copytree(base / "rtl", out / "rtl")
    shutil.copytree(base / "tb", out / "tb")
    for name in args.drop:
        path = out / "rtl" / name
        if not path.is_file():
            fail(f"{name} to drop is not among the sources of {base}")
        if (overlay / name).exists():
            fail(f"{name} is both dropped and in {overlay}")
        path.unlink()
    added = []
    for module in modules:
        if not (out / "rtl" / module.name).exists():
            added.append(module.name)
        shutil.copy2(module, out / "rtl" / module.name)

    # Design file
    design = json.loads(pathlib.Path(args.base_design).read_text())
    prefix = base.as_posix() + "/"

    def moved(path):
        if not path.startswith(prefix):
            fail(f"{path} in {args.base_design} is not under {base}")
        return (out / path[len(prefix):]).as_posix()

    files = [moved(p) for p in design["files"]]
    files = [p for p in files if pathlib.PurePosixPath(p).name not in args.drop]
    files += [(out / "rtl" / name).as_posix() for name in added]
    design["files"] = sorted(files)
    design["inc"] = [moved(p) for p in design.get("inc", [])]
    bench = design.get("bench")
    if not bench or not bench.get("plusargs"):
        fail(f"{args.base_design} has no bench runs")
    bench["files"] = [moved(p) for p in bench["files"]]
    bench["inc"] = [moved(p) for p in bench.get("inc", [])]

    # Every run reads the derivative's own case sets
    cases = pathlib.PurePosixPath(args.cases)
    if cases.is_absolute() or ".." in cases.parts or not (root / cases).is_dir():
        fail(f"case folder {args.cases} is not a folder below the project root")
    if any("+cases=" in run for run in bench["plusargs"]):
        fail(f"{args.base_design} already names a case folder")
    bench["plusargs"] = [f"{run} +cases={cases.as_posix()}/" for run in bench["plusargs"]]
    bench["data"] = [cases.as_posix()]

    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk_smp"]
    if len(clocks) != 1:
        fail(f"{args.base_design} has {len(clocks)} clk_smp entries, not one")
    period_ns = round(args.period_ps / 1000.0, 5)
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    design["macros"] = args.macro
    design["spec"] = "doc/plan.rst"
    design["model"] = "model/pcd_model.py"

    listed = set(files)
    for path in sorted((out / "rtl").glob("*.sv")):
        if path.as_posix() not in listed:
            fail(f"{path} is in the copy but not in the design file")
    for path in design["files"] + bench["files"] + [design["spec"], design["model"]]:
        if not (root / path).is_file():
            fail(f"the design file names {path}, which is missing")

    target = pathlib.Path(args.design)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wide_source: {len(modules)} modules over {base} in {out}, {len(args.drop)} dropped, "
          f"design file {target}, clk_smp {period_ns} ns, macros {' '.join(args.macro)}, cases {cases}")


if __name__ == "__main__":
    main()
