#!/usr/bin/env python3
"""Share of the clk_smp flops that sit behind a regional clock gate, read from a DEF."""

import argparse
import glob
import os
import sys

from def_netlist import read_components, read_directions, read_nets, sram_macros

REGISTER_PREFIXES = ("SDF", "DFF", "DHL", "DLL", "ASYNC_DFF")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--clock", default="clk_smp")
    parser.add_argument("--min-share", type=float, default=85.0, help="percent")
    parser.add_argument("--macros", help="SRAM masters, by default SRAM_MACROS")
    parser.add_argument("--out", help="also write the result here")
    args = parser.parse_args()

    macros = sram_macros(args.macros)
    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(args.platform, "lef", f"{name}.lef") for name in macros]
    directions = read_directions(lefs)
    components = read_components(args.def_file)
    nets = read_nets(args.def_file)

    # Loads of each net, and the net on each instance pin
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    start = None
    for net, pins in nets.items():
        if ("PIN", args.clock) in pins:
            start = net
    if start is None:
        fail(f"no net reaches port {args.clock}", args.out)

    # Walk the clock network and note whether a gate stands above each register
    gated = set()
    ungated = set()
    others = []
    seen = set()
    queue = [(start, None)]
    while queue:
        net, gate = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets[net]:
            if inst == "PIN":
                continue
            master = components.get(inst)
            if master is None:
                fail(f"net {net} names instance {inst}, which the DEF does not place", args.out)
            pins = directions.get(master)
            if pins is None:
                fail(f"no LEF for master {master} of {inst}", args.out)
            if pin not in pins:
                fail(f"{inst} ({master}) has no pin {pin} in its LEF", args.out)
            if pins[pin] != "INPUT":
                continue
            if master.startswith(REGISTER_PREFIXES):
                if pin == "CLK":
                    (gated if gate else ungated).add(inst)
                else:
                    others.append(f"{inst}/{pin}")
                continue
            if master in macros:
                continue
            below = gate
            if master.startswith("ICG"):
                if pin != "CLK":
                    others.append(f"{inst}/{pin}")
                    continue
                below = inst
            for out, direction in pins.items():
                if direction == "OUTPUT" and (inst, out) in net_of:
                    queue.append((net_of[(inst, out)], below))

    total = len(gated) + len(ungated)
    if total == 0:
        fail(f"no flop found on {args.clock}", args.out)
    share = 100.0 * len(gated) / total
    lines = [f"layout {args.def_file}",
             f"{args.clock} flops: {total}, behind a regional gate: {len(gated)}, ungated: {len(ungated)}",
             f"gated share {share:.1f}%, limit at least {args.min_share:.1f}%"]
    if others:
        lines.append(f"{len(others)} data pins on the clock network, first {others[0]}")
    verdict = "PASS" if share >= args.min_share and not others else "FAIL"
    lines.append(f"GATE SHARE {verdict}")
    report("\n".join(lines), args.out)
    return 0 if verdict == "PASS" else 1


def report(text, out):
    print(text)
    if out:
        with open(out, "w") as handle:
            handle.write(text + "\n")


def fail(message, out):
    report(f"gate share: {message}\nGATE SHARE FAIL", out)
    sys.exit(1)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"{error}\nGATE SHARE FAIL")
        sys.exit(1)
