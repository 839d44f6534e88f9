#!/usr/bin/env python3
"""Write the frozen table's exceptions of a functional ECO from its change list: the registers that
it added, which the clock tree gains, and the cells that its sweep removed."""

import argparse
import pathlib
import re
import sys

BEGIN = "# Exceptions, written by scripts/frozen_except.py from the ECO's change list"
END = "# End of the exceptions"


def fail(message):
    print(f"frozen_except: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, help="the ECO stage's eco_changes.txt")
    parser.add_argument("--toml", required=True, help="sign-off configuration whose [frozen] exceptions are rewritten")
    args = parser.parse_args()

    added_flops = []
    removed = []
    for line in pathlib.Path(args.changes).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            added_flops.append(words[1])
        elif words[0] == "removed":
            removed.append(words[1])
        elif words[0] not in ("added", "dropped", "fill", "clock", "rerouted"):
            fail(f"unread line in {args.changes}: {line}")
    if not added_flops or not removed:
        fail(f"{args.changes} lists {len(added_flops)} stitched registers and {len(removed)} removed cells")

    names = sorted(set(added_flops)) + sorted(set(removed))
    body = [BEGIN,
            f"# {len(set(added_flops))} registers added to the clock tree, {len(set(removed))} cells removed by the sweep",
            "except = ["]
    body += [f'  "{name}",' for name in names]
    body += ["]", END]

    text = pathlib.Path(args.toml).read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if len(pattern.findall(text)) != 1:
        fail(f"{args.toml} must hold the exception block exactly once")
    text = pattern.sub(lambda _: "\n".join(body), text)
    pathlib.Path(args.toml).write_text(text)
    print(f"frozen_except: {len(names)} exceptions written to {args.toml}")


if __name__ == "__main__":
    main()
