#!/usr/bin/env python3
"""A wrapper module that holds the block's Liberty cell as instance u_block, with the ports of the
block's netlist."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="conchos_pcd")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"model_wrapper: cannot read {args.netlist}: {error.strerror}")
    module = re.search(rf"^module {args.design}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"model_wrapper: no module {args.design} in {args.netlist}")
    names = [name.strip() for name in module.group(1).split(",")]
    declarations = {}
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", module.group(2), re.M):
        declarations[name] = f"{direction} {width + ' ' if width else ''}{name};"
    missing = [name for name in names if name not in declarations]
    if missing or not names:
        sys.exit(f"model_wrapper: no declaration for port {missing[0] if missing else '(none)'}")

    lines = [f"// Written by scripts/model_wrapper.py from {args.netlist}",
             f"module {args.design}_model_top ({', '.join(names)});"]
    lines += [f"  {declarations[name]}" for name in names]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {args.design} u_block (\n    {connections});", "endmodule", ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
