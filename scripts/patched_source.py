#!/usr/bin/env python3
"""Write a patched release's sources and design file: a copy of the base release's sources with
the release's patches applied, and every bench run of the base's design file repeated on each case
folder given, in order."""

import argparse
import pathlib
import subprocess

from derived_source import Derived


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="folder of the base release's sources (rtl and tb)")
    parser.add_argument("--base-design", required=True, help="design file of the base release's sources")
    parser.add_argument("--patch", action="append", default=[], help="patch for patch -p1, in order")
    parser.add_argument("--cases", action="append", default=[], help="case folder, once for each set of runs")
    parser.add_argument("--out", required=True, help="folder for the patched sources")
    parser.add_argument("--design", required=True, help="design file to write")
    args = parser.parse_args()

    derived = Derived("patched_source", args.base, args.out, args.base_design)
    if not args.patch:
        derived.fail("no patch given")
    if not args.cases:
        derived.fail("no case folder given")
    folders = [derived.case_folder(text) for text in args.cases]

    derived.fresh_copy()
    for patch in args.patch:
        path = derived.root / derived.below_root(patch, "patch")
        if not path.is_file() or path.stat().st_size == 0:
            derived.fail(f"missing or empty patch {patch}")
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(derived.out), "-i", str(path)],
            capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout, end="")
            print(result.stderr, end="")
            derived.fail(f"{patch} does not apply (exit {result.returncode})")
        if "fuzz" in result.stdout or "offset" in result.stdout:
            print(result.stdout, end="")
            derived.fail(f"{patch} applies only with an offset or fuzz")
    leftovers = sorted(str(p) for p in derived.out.rglob("*.rej")) + sorted(str(p) for p in derived.out.rglob("*.orig"))
    if leftovers:
        derived.fail(f"rejected hunks or backups: {' '.join(leftovers)}")

    # Design file: the base's runs name their case folder; each is repeated on every folder given
    design = derived.read_design()
    bench = design["bench"]
    runs = []
    for run in bench["plusargs"]:
        words = [word for word in run.split() if not word.startswith("+cases=")]
        if len(words) == len(run.split()):
            derived.fail(f"bench run '{run}' of {args.base_design} names no case folder")
        runs.append(" ".join(words))
    bench["plusargs"] = [f"{run} +cases={cases.as_posix()}/" for cases in folders for run in runs]
    bench["data"] = [cases.as_posix() for cases in folders]
    target = derived.write_design(design, args.design)
    print(f"patched_source: {derived.base} with {len(args.patch)} patches in {derived.out}, design file {target}, "
          f"{len(bench['plusargs'])} bench runs on {len(folders)} case folders")


if __name__ == "__main__":
    main()
