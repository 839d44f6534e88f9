#!/usr/bin/env python3
"""Write release 5.0's sources and design file: release 1.1's patched copy at another lane count."""

import argparse
import pathlib
import re
import shutil

from derived_source import Derived

LANES_LINE = re.compile(r"^(\s*parameter\s+int\s+LANES\s*=\s*)(\d+)(\s*)$", re.MULTILINE)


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

    derived = Derived("lanes_source", args.base, args.out, args.base_design)
    out = derived.out
    if args.lanes not in (32, 64):
        derived.fail(f"{args.lanes} lanes: the correlator is built for 32 or 64")
    cases = derived.case_folder(args.cases)

    # Fresh copy, with the derivative's modules over it
    derived.fresh_copy()
    overlaid = []
    if args.overlay:
        overlay = pathlib.Path(derived.below_root(args.overlay, "overlay"))
        for module in sorted(overlay.glob("*.sv")):
            if not (out / "rtl" / module.name).is_file():
                derived.fail(f"{module} replaces no module of {derived.base}")
            shutil.copy2(module, out / "rtl" / module.name)
            overlaid.append(module.name)

    # Lane count, as the top's parameter default, so that every tool that reads the design file
    # builds the derivative without an override
    top = out / "rtl" / "conchos_pcd.sv"
    text = top.read_text()
    found = LANES_LINE.findall(text)
    if len(found) != 1:
        derived.fail(f"{top} has {len(found)} LANES parameter lines, not one")
    top.write_text(LANES_LINE.sub(lambda match: f"{match.group(1)}{args.lanes}{match.group(3)}", text))

    # Design file, with every bench run on the derivative's case folder
    design = derived.read_design()
    derived.bench_cases(design, cases)
    target = derived.write_design(design, args.design)
    print(f"lanes_source: {derived.base} at {args.lanes} lanes in {out}, {len(overlaid)} modules overlaid, "
          f"design file {target}, cases {cases}")


if __name__ == "__main__":
    main()
