#!/usr/bin/env python3
"""Write release 5.0's sources and design file: release 1.1's patched copy at another lane count."""

import argparse
import json
import pathlib
import re
import shutil
import sys

LANES_LINE = re.compile(r"^(\s*parameter\s+int\s+LANES\s*=\s*)(\d+)(\s*)$", re.MULTILINE)


def fail(message):
    print(f"lanes_source: {message}", file=sys.stderr)
    sys.exit(1)


def below_root(text):
    path = pathlib.PurePosixPath(text)
    if path.is_absolute() or ".." in path.parts:
        fail(f"{text} must be a path below the project root")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="folder of release 1.1's patched sources")
    parser.add_argument("--base-design", required=True, help="design file of release 1.1's patched sources")
    parser.add_argument("--lanes", required=True, type=int, help="correlator lanes of the derivative")
    parser.add_argument("--overlay", help="folder of the derivative's own modules, if it has any")
    parser.add_argument("--cases", required=True, help="case folder that every bench run reads")
    parser.add_argument("--out", required=True, help="folder for the derivative's sources")
    parser.add_argument("--design", required=True, help="design file to write")
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    base = pathlib.Path(below_root(args.base))
    out = pathlib.Path(below_root(args.out))
    cases = below_root(args.cases)
    if args.lanes not in (32, 64):
        fail(f"{args.lanes} lanes: the correlator is built for 32 or 64")
    if not (base / "rtl").is_dir() or not (base / "tb").is_dir():
        fail(f"{base} has no rtl and tb folders")
    if not (root / cases).is_dir():
        fail(f"case folder {cases} is missing")

    # Fresh copy, with the derivative's modules over it
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    shutil.copytree(base / "rtl", out / "rtl")
    shutil.copytree(base / "tb", out / "tb")
    overlaid = []
    if args.overlay:
        overlay = pathlib.Path(below_root(args.overlay))
        for module in sorted(overlay.glob("*.sv")):
            if not (out / "rtl" / module.name).is_file():
                fail(f"{module} replaces no module of {base}")
            shutil.copy2(module, out / "rtl" / module.name)
            overlaid.append(module.name)

    # Lane count, as the top's parameter default, so that every tool that reads the design file
    # builds the derivative without an override
    top = out / "rtl" / "conchos_pcd.sv"
    text = top.read_text()
    found = LANES_LINE.findall(text)
    if len(found) != 1:
        fail(f"{top} has {len(found)} LANES parameter lines, not one")
    top.write_text(LANES_LINE.sub(lambda match: f"{match.group(1)}{args.lanes}{match.group(3)}", text))

    # Design file
    design = json.loads(pathlib.Path(args.base_design).read_text())
    prefix = base.as_posix() + "/"

    def moved(path):
        if not path.startswith(prefix):
            fail(f"{path} in {args.base_design} is not under {base}")
        return (out / path[len(prefix):]).as_posix()

    design["files"] = [moved(p) for p in design["files"]]
    design["inc"] = [moved(p) for p in design.get("inc", [])]
    bench = design.get("bench")
    if not bench or not bench.get("plusargs"):
        fail(f"{args.base_design} has no bench runs")
    bench["files"] = [moved(p) for p in bench["files"]]
    bench["inc"] = [moved(p) for p in bench.get("inc", [])]
    if any("+cases=" in run for run in bench["plusargs"]):
        fail(f"{args.base_design} already names a case folder")
    bench["plusargs"] = [f"{run} +cases={cases.as_posix()}/" for run in bench["plusargs"]]
    bench["data"] = [cases.as_posix()]

    listed = set(design["files"])
    for path in sorted((out / "rtl").glob("*.sv")):
        if path.as_posix() not in listed:
            fail(f"{path} is in the copy but not in the design file")
    for path in design["files"] + bench["files"] + [design["spec"], design["model"]]:
        if not (root / path).is_file():
            fail(f"the design file names {path}, which is missing")

    target = pathlib.Path(args.design)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(json.dumps(design, indent=2) + "\n")
    print(f"lanes_source: {base} at {args.lanes} lanes in {out}, {len(overlaid)} modules overlaid, "
          f"design file {target}, cases {cases}")


if __name__ == "__main__":
    main()
