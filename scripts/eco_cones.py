#!/usr/bin/env python3
"""Plan a functional ECO: the fan-in cones of the changed registers, taken from the new release's
synthesized netlist and tied to the nets of the routed database's netlist."""

import argparse
import gzip
import random
import pathlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;\s*$")


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base_pin(pin):
    return pin.split("[", 1)[0]


def output_pins(lef_files):
    """Output pins of every LEF macro, by macro name."""
    outputs = {}
    for path in lef_files:
        macro = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return outputs


def liberty_functions(paths):
    """Boolean function of each output pin of every combinational cell, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[\w\s()~&|^]*", text):
                        fail(f"{path}: unread function '{match.group(1)}' of {cell}/{pin}")
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


BIT = re.compile(r"^(.*)\[(\d+)\](\$.*)?$")
BLOCKS = 12


def source_pattern(key, width):
    """Values of one register output, macro output or input port over `width` patterns, in twelve
    blocks: uniform; the low six bits of a vector random with the rest 0, and with the rest 1;
    sparse and dense ones; uniform; the low four and nine bits random with the rest 0; ones at a
    quarter, three quarters and a sixteenth; uniform. The narrow and sparse blocks reach the
    decodes of small addresses and counts, which uniform values almost never hit."""
    block = width // BLOCKS
    name, pin = key
    match = BIT.match(name if name != "port" else pin)
    index = int(match.group(2)) if match else 0

    def draw():
        return random.getrandbits(block)

    ones = (1 << block) - 1
    parts = [draw(),
             draw() if index < 6 else 0,
             draw() if index < 6 else ones,
             draw() & draw() & draw(),
             draw() | draw() | draw(),
             draw(),
             draw() if index < 4 else 0,
             draw() if index < 9 else 0,
             draw() & draw(),
             draw() | draw(),
             draw() & draw() & draw() & draw(),
             draw()]
    value = 0
    for position, part in enumerate(parts):
        value |= part << (position * block)
    # A register's output pin QN holds the complement of the value stored
    return value ^ ((1 << width) - 1) if pin == "QN" else value


def signatures(instances, outputs, functions, sources, ports, width):
    """Value of every net over `width` random patterns. Registers, macros and input ports are the
    sources, each from `sources` under its own key; every other cell is evaluated."""
    mask = (1 << width) - 1
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if base_pin(pin) in outputs[master]:
                driver[net] = (name, pin)
    values = {}

    def source(key):
        if key not in sources:
            sources[key] = source_pattern(key, width)
        return sources[key]

    for net in list(driver) + sorted(ports):
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in driver:
                values[current] = source(("port", current)) if current in ports else source(("open", current))
                stack.pop()
                continue
            name, pin = driver[current]
            master, pins = instances[name]
            if SEQUENTIAL.match(master) or master not in functions:
                values[current] = source((name, pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if base_pin(p) not in outputs[master]}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: values[n] for p, n in inputs.items()}
            for out_pin, out_net in pins.items():
                if base_pin(out_pin) in outputs[master]:
                    values[out_net] = eval(functions[master][out_pin], {}, scope) & mask
            stack.pop()
    return values


class Support:
    """Registers, macros and input ports that a net depends on, through combinational cells."""

    def __init__(self, instances, outputs):
        self.instances = instances
        self.outputs = outputs
        self.driver = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if base_pin(pin) in outputs[master]:
                    self.driver[net] = (name, pin)
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current not in self.driver:
                self.memo[current] = frozenset([("port", current)])
                stack.pop()
                continue
            name, _ = self.driver[current]
            master, pins = self.instances[name]
            if SEQUENTIAL.match(master):
                self.memo[current] = frozenset([name])
                stack.pop()
                continue
            inputs = [n for p, n in pins.items() if base_pin(p) not in self.outputs[master]]
            missing = [n for n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            self.memo[current] = frozenset().union(*[self.memo[n] for n in inputs]) if inputs else frozenset()
            stack.pop()
        return self.memo[net]


def read_netlist(path):
    """Instances (name -> (master, {pin: net})), input ports and assigns of a flat netlist."""
    text = pathlib.Path(path).read_text()
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    instances = {}
    inputs = set()
    aliases = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("wire", "output"):
            continue
        if words[0] == "input":
            inputs.update(plain(n) for n in re.split(r"[\s,]+", re.sub(r"\[[^\]]*\]", "", words[1])) if n)
            continue
        if words[0] == "assign":
            match = ASSIGN.match(statement + ";")
            if not match:
                fail(f"{path}: unparsed assign '{statement[:80]}'")
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            fail(f"{path}: unparsed statement '{statement[:80]}'")
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3) + " "):
            if net.startswith("{"):
                bits = [plain(bit) for bit in re.findall(r"\\\S+\s|[^\s,{}]+", net[1:-1])]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = plain(net)
        instances[plain(match.group(2))] = (match.group(1), pins)
    return instances, inputs, aliases


def bus_inputs(path):
    """Every bit of the input ports, by their declared ranges."""
    bits = set()
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", pathlib.Path(path).read_text(), re.M):
        if match.group(1) is None:
            bits.add(match.group(3))
        else:
            high, low = int(match.group(1)), int(match.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                bits.add(f"{match.group(3)}[{bit}]")
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the new release")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--changed", required=True, help="file of register name expressions whose next state changed")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' pin directions")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty with the cells' functions")
    parser.add_argument("--prefix", default="eco51", help="prefix of new cell and net names")
    parser.add_argument("--out", required=True, help="ECO plan to write")
    parser.add_argument("--trace", help="file that pairs each new cell with its instance in the new netlist")
    args = parser.parse_args()

    outputs = output_pins(args.lef)
    new, _, new_aliases = read_netlist(args.new)
    old, _, old_aliases = read_netlist(args.old)
    new_ports = bus_inputs(args.new)
    if new_aliases:
        fail(f"{args.new} has assigns, which the planner does not follow")

    patterns = []
    for line in pathlib.Path(args.changed).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            patterns.append(re.compile(line))
    if not patterns:
        fail(f"{args.changed} lists no register")

    def is_sequential(master):
        return bool(SEQUENTIAL.match(master))

    # Drivers of the new netlist
    driver = {}
    for name, (master, pins) in new.items():
        if master not in outputs:
            fail(f"no LEF for {master} ({name})")
        for pin, net in pins.items():
            if base_pin(pin) in outputs[master]:
                if net in driver:
                    fail(f"net {net} of {args.new} has two drivers")
                driver[net] = (name, pin)

    # Registers whose next state changed: every new register, and the listed ones
    registers = sorted(name for name, (master, _) in new.items() if master.startswith("DFF"))
    added = [name for name in registers if name not in old]
    listed = [name for name in registers if name in old and any(p.fullmatch(name) for p in patterns)]
    for pattern in patterns:
        if not any(pattern.fullmatch(name) for name in registers):
            fail(f"expression {pattern.pattern} matches no register of {args.new}")
    for name in added:
        if name in old:
            fail(f"{name} is both new and in the database")
    stray = [name for name in old if name not in new and old[name][0].startswith(("DFF", "SDF"))]
    if stray:
        fail(f"{len(stray)} registers of the database are not in the new netlist: {stray[:5]}")

    # Nets of the database that the new netlist already has
    # Both netlists are evaluated over the same values of every register, macro output and input
    # port (source_pattern). A new net whose values equal those of a database net, and that depends
    # on the same sources, is taken from the database, so the cones stop there. Constant nets are left out, and the equivalence proof of
    # the final netlist stands behind every match. With 256 uniform values alone, a net of the
    # new read mux matched one that lacked the ID word's bit 14, which the scan exit's ID read
    # caught (reg_rdata 0x50430431).
    functions = liberty_functions(args.liberty)
    random.seed(51)
    width = BLOCKS * 1024
    sources = {}
    old_ports = bus_inputs(args.old)
    old_values = signatures(old, outputs, functions, sources, old_ports, width)
    new_values = signatures(new, outputs, functions, sources, new_ports, width)
    constants = {0, (1 << width) - 1}
    known = {}
    old_driver = {}
    for name, (master, pins) in old.items():
        for pin, net in pins.items():
            if base_pin(pin) in outputs[master]:
                old_driver[net] = name
    # Of several equal nets, one that feeds no macro takes the new loads, since a macro's inputs
    # carry the block's thinnest hold paths, and of those the one with the fewest loads.
    loads = {}
    feeds_macro = set()
    for name, (master, pins) in old.items():
        for pin, net in pins.items():
            if base_pin(pin) not in outputs[master]:
                loads[net] = loads.get(net, 0) + 1
                if master.startswith("fakeram"):
                    feeds_macro.add(net)
    for net, value in sorted(old_values.items(),
                             key=lambda item: (item[0] in feeds_macro, loads.get(item[0], 0), item[0])):
        if value not in constants and net in old_driver and value not in known:
            known[value] = net

    # Nets of the new netlist that depend on a new register can have no equal in the database,
    # however their sampled values fall, so they are never matched. Sampled values alone once
    # took a read-mux net for one without MIN_PEAK's term, which reaches its output only when
    # word 7 is read, on too few of the samples to tell (equivalence failed on reg_rdata[8]).
    added_set = set(added)
    depends_new = {}

    def on_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depends_new:
                stack.pop()
                continue
            if current not in driver:
                depends_new[current] = False
                stack.pop()
                continue
            name, _ = driver[current]
            master, pins = new[name]
            if SEQUENTIAL.match(master):
                depends_new[current] = name in added_set
                stack.pop()
                continue
            inputs = [n for p, n in pins.items() if base_pin(p) not in outputs[master]]
            missing = [n for n in inputs if n not in depends_new]
            if missing:
                stack.extend(missing)
                continue
            depends_new[current] = any(depends_new[n] for n in inputs)
            stack.pop()
        return depends_new[net]

    # A match must also depend on the same registers, macros and ports: equal sampled values
    # once hid a difference that only a rare combination of the register port's state shows
    # (equivalence failed on reg_rdata[8] with both rules above in place).
    new_support = Support(new, outputs)
    old_support = Support(old, outputs)

    # Cones, back to registers, macros, input ports and the database's own nets
    cone = set()
    matched = {}
    boundary = set()
    stack = []
    for name in added + listed:
        stack.append(new[name][1]["D"])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            if net in new_ports:
                boundary.add(net)
                continue
            fail(f"net {net} of {args.new} has no driver")
        value = new_values.get(net)
        if value in known and net not in [new[name][1]["D"] for name in listed] and not on_new(net) \
                and new_support.of(net) == old_support.of(known[value]):
            matched[net] = known[value]
            continue
        name, _ = driver[net]
        master, pins = new[name]
        if is_sequential(master):
            boundary.add(net)
            continue
        cone.add(name)
        for pin, input_net in pins.items():
            if base_pin(pin) not in outputs[master]:
                stack.append(input_net)

    # Every match again over two other draws of values. A net that differs there fails the plan,
    # since a match on samples is no proof.
    for seed in (52, 53):
        random.seed(seed)
        sources = {}
        old_check = signatures(old, outputs, functions, sources, old_ports, width)
        new_check = signatures(new, outputs, functions, sources, new_ports, width)
        wrong = [net for net, found in matched.items() if new_check.get(net) != old_check.get(found)]
        if wrong:
            fail(f"{len(wrong)} matched nets differ over the values of seed {seed}: "
                 f"{[(net, matched[net]) for net in wrong[:5]]}")

    # Boundary nets in the database
    # An input port reaches the database's logic through its own buffer, whose output the new
    # cells take, so that the port keeps one load.
    old_sinks = {}
    for name, (master, pins) in old.items():
        for pin, net in pins.items():
            if base_pin(pin) not in outputs.get(master, ()):
                old_sinks.setdefault(net, []).append((name, master))

    def old_net(net):
        if net in new_ports:
            port_net = old_aliases.get(net, net)
            sinks = old_sinks.get(port_net, [])
            if len(sinks) != 1 or not sinks[0][1].startswith("BUF"):
                fail(f"input {net} does not drive one buffer alone in the database: {sinks[:4]}")
            return old[sinks[0][0]][1]["Y"]
        name, pin = driver[net]
        if name in added:
            return None
        if name not in old:
            fail(f"{name} drives {net} in {args.new} but is not in the database")
        pins = old[name][1]
        if pin not in pins:
            fail(f"{name} has no pin {pin} in the database")
        return pins[pin]

    names = {}

    def reference(net):
        if net in matched:
            return f"d:{matched[net]}"
        if net in boundary:
            found = old_net(net)
            if found is not None:
                return f"d:{found}"
        if net not in names:
            names[net] = f"{args.prefix}_n{len(names) + 1}"
        return f"n:{names[net]}"

    # Clock references: registers of the database on the same clock net in the new netlist
    clock_users = {}
    for name in registers:
        clock_users.setdefault(new[name][1]["CLK"], []).append(name)

    lines = [f"# ECO plan: {len(added)} new registers, {len(listed)} changed registers, {len(cone)} cone cells, "
             f"{len(matched)} nets taken from the database"]
    for name in added:
        master, pins = new[name]
        peers = [peer for peer in clock_users[pins["CLK"]] if peer in old]
        if not peers:
            fail(f"no register of the database shares the clock of {name}")
        lines.append(f"flop {name} {master} D={reference(pins['D'])} QN={reference(pins['QN'])} "
                     f"clock={','.join(peers)}")
    trace = []
    for index, name in enumerate(sorted(cone)):
        master, pins = new[name]
        connections = " ".join(f"{pin}={reference(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"cell {args.prefix}_c{index + 1} {master} {connections}")
        trace.append(f"{args.prefix}_c{index + 1} {name}")
    if args.trace:
        pathlib.Path(args.trace).write_text("\n".join(trace) + "\n")
    for name in listed:
        lines.append(f"redirect {name} D {reference(new[name][1]['D'])}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco_cones: {len(added)} new registers, {len(listed)} changed registers, {len(cone)} cone cells, "
          f"{len(boundary)} boundary nets, {len(matched)} nets taken from the database, plan {args.out}")


if __name__ == "__main__":
    main()
