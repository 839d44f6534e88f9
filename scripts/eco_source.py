#!/usr/bin/env python3
"""Copy the frozen sources into a folder, apply the ECO's patches and write its design file."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "design.json"]


def fail(message):
    print(f"eco_source: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the patched copy")
    parser.add_argument("--design", required=True, help="design file of the patched copy")
    parser.add_argument("--patch", action="append", default=[], help="patch for patch -p1, in order")
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    out = pathlib.Path(args.out)
    if out.is_absolute() or ".." in out.parts:
        fail(f"{out} must be a folder below the project root")
    if not args.patch:
        fail("no patch given")

    # Fresh copy
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = root / name
        if not source.exists():
            fail(f"missing {name}")
        if source.is_dir():
            shutil.copytree(source, out / name)
        else:
            shutil.copy2(source, out / name)

    # Patches
    for patch in args.patch:
        path = root / patch
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"missing or empty patch {patch}")
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(out), "-i", str(path)],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            fail(f"{patch} does not apply (exit {result.returncode})")
    rejects = sorted(str(p) for p in out.rglob("*.rej")) + sorted(str(p) for p in out.rglob("*.orig"))
    if rejects:
        fail(f"rejected or fuzzy hunks: {' '.join(rejects)}")

    # Design file
    # Sources and bench files of the copy are named from the project root, since the sign-off
    # command reads every path from there. Data, model, flow and specification stay the project's.
    design = json.loads((out / "design.json").read_text())

    def moved(path):
        first = pathlib.PurePosixPath(path).parts[0]
        return str(out / path) if first in ("rtl", "tb") else path

    design["files"] = [moved(p) for p in design["files"]]
    design["inc"] = [moved(p) for p in design.get("inc", [])]
    bench = design.get("bench")
    if bench:
        bench["files"] = [moved(p) for p in bench["files"]]
        bench["inc"] = [moved(p) for p in bench.get("inc", [])]
    for path in design["files"] + (bench["files"] if bench else []):
        if not (root / path).is_file():
            fail(f"the design file names {path}, which is missing")
    target = pathlib.Path(args.design)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: {len(args.patch)} patches applied in {out}, design file {target}")


if __name__ == "__main__":
    main()
