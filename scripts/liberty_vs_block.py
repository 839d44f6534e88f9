#!/usr/bin/env python3
"""Port timing of the block's Liberty model beside the routed block's own, by port group, for one mode."""

import argparse
import bisect
import math
import os
import re
import sys

GROUPS = [
    ("s_axis_tdata", "input", r"s_axis_tdata\[\d+\]"),
    ("s_axis_tvalid, s_axis_tlast", "input", r"s_axis_t(valid|last)"),
    ("pulse_present", "input", r"pulse_present"),
    ("rpt_ready", "input", r"rpt_ready"),
    ("reg_* inputs", "input", r"reg_(req|we|addr\[\d+\]|wdata\[\d+\])"),
    ("scan_in", "input", r"scan_in\[\d+\]"),
    ("scan_en", "input", r"scan_en"),
    ("rst_smp_n, rst_reg_n", "input", r"rst_(smp|reg)_n"),
    ("rpt_* outputs", "output", r"rpt_(valid|data\[\d+\])"),
    ("reg_* outputs", "output", r"reg_(ack|rdata\[\d+\])"),
    ("scan_out", "output", r"scan_out\[\d+\]"),
]
# Clocks, the test mode held by case analysis, and supplies
UNTIMED = re.compile(r"clk_smp|clk_reg|scan_clk|scan_mode|VDD|VSS")
CHECKS = {"input": ("setup", "hold"), "output": ("clk-to-out max", "clk-to-out min")}
SLACK_CHECKS = ("setup slack", "hold slack")
CLOCK_CHECKS = ("insertion max", "insertion min", "least period", "pulse high", "pulse low")
# Checks where the model promises more when its figure is larger
LOWER_BOUNDS = ("clk-to-out min", "insertion min")
EDGES = ("rise", "fall")
# Arrival at each clock's reference pin, by clock and corner
REFERENCES = {}
FIELDS = [f"{quantity}_{side}_{edge}" for side in ("max", "min") for quantity in ("arrival", "required", "slew")
          for edge in EDGES]


def fail(message):
    print(f"liberty_vs_block: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([^\s(){}:;,"]+)|(.)', re.S)


def liberty_tokens(text):
    for match in TOKEN.finditer(text):
        string, word, other = match.groups()
        if string is not None:
            yield ("string", string.replace("\\\n", ""))
        elif word is not None:
            yield ("word", word)
        elif other is not None:
            yield ("punct", other)


def parse_liberty(path):
    """The library group: {'type', 'args', 'attrs', 'complex', 'groups'}."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    tokens = list(liberty_tokens(text))
    position = 0

    def peek():
        if position >= len(tokens):
            fail(f"{path}: ends early")
        return tokens[position][1]

    def take(expected=None):
        nonlocal position
        peek()
        token = tokens[position]
        if expected is not None and token[1] != expected:
            fail(f"{path}: expected '{expected}', found '{token[1]}' at token {position}")
        position += 1
        return token

    def group_body(group):
        while True:
            kind, name = take()
            if name == "}":
                return group
            if kind == "punct":
                fail(f"{path}: unexpected '{name}' at token {position}")
            kind, mark = take()
            if mark == ":":
                value = []
                while peek() != ";":
                    value.append(take()[1])
                take(";")
                group["attrs"][name] = " ".join(value)
            elif mark == "(":
                args = []
                while peek() != ")":
                    kind, value = take()
                    if value != ",":
                        args.append(value)
                take(")")
                if peek() == "{":
                    take("{")
                    group["groups"].append(group_body(new_group(name, args)))
                else:
                    if peek() == ";":
                        take(";")
                    group["complex"].setdefault(name, []).append(args)
            else:
                fail(f"{path}: cannot read '{name} {mark}' at token {position}")

    def new_group(kind, args):
        return {"type": kind, "args": args, "attrs": {}, "complex": {}, "groups": []}

    kind, name = take()
    if name != "library":
        fail(f"{path}: does not start with a library group")
    take("(")
    library_name = take()[1]
    take(")")
    take("{")
    library = group_body(new_group("library", [library_name]))
    library["path"] = path
    return library


def subgroups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


class Table:
    """A lookup table with its variables, read bilinearly as NLDM tables are."""

    def __init__(self, group, templates, where):
        name = group["args"][0] if group["args"] else "scalar"
        template = templates.get(name, {"attrs": {}, "complex": {}})
        self.variables = [template["attrs"].get(f"variable_{n}") for n in (1, 2)]
        self.indices = []
        for n in (1, 2):
            index = group["complex"].get(f"index_{n}") or template["complex"].get(f"index_{n}")
            if index:
                self.indices.append(numbers(index[0]))
        rows = group["complex"].get("values")
        if not rows:
            fail(f"{where}: table without values")
        self.values = [numbers([row]) for row in rows[0]]
        if name == "scalar" or not self.indices:
            self.variables = []
        shape = [len(index) for index in self.indices]
        if len(shape) == 1 and len(self.values) == 1:
            self.values = [[value] for value in self.values[0]]
        if len(shape) == 2 and (len(self.values) != shape[0] or any(len(row) != shape[1] for row in self.values)):
            fail(f"{where}: table of {len(self.values)} rows does not match its indices {shape}")

    def lookup(self, point):
        if not self.indices:
            return self.values[0][0]
        coordinates = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                fail(f"table variable {variable} has no value to look up")
            coordinates.append(self.bracket(index, point[variable]))
        if len(coordinates) == 1:
            (low, high, weight), = coordinates
            return self.values[low][0] * (1 - weight) + self.values[high][0] * weight
        (row_low, row_high, row_weight), (column_low, column_high, column_weight) = coordinates
        top = self.values[row_low][column_low] * (1 - column_weight) + self.values[row_low][column_high] * column_weight
        bottom = self.values[row_high][column_low] * (1 - column_weight) + self.values[row_high][column_high] * column_weight
        return top * (1 - row_weight) + bottom * row_weight

    @staticmethod
    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        high = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
        low = high - 1
        return low, high, (value - index[low]) / (index[high] - index[low])


def model_pins(library, cell_name):
    templates = {group["args"][0]: group for group in subgroups(library, "lu_table_template")}
    cells = [cell for cell in subgroups(library, "cell") if cell["args"] == [cell_name]]
    if len(cells) != 1:
        fail(f"{library['path']}: {len(cells)} cells named {cell_name}")
    pins = {}
    pending = list(cells[0]["groups"])
    while pending:
        group = pending.pop()
        if group["type"] == "bus":
            pending += group["groups"]
        elif group["type"] == "pin":
            pins[group["args"][0]] = group
    if not pins:
        fail(f"{library['path']}: cell {cell_name} has no pins")
    return templates, pins


def arc_tables(arc, names, where):
    found = {}
    for name in names:
        tables = [group for group in arc["groups"] if group["type"] == name]
        if len(tables) != 1:
            fail(f"{where}: {arc['attrs'].get('timing_type')} arc has {len(tables)} {name} tables")
        found[name] = tables[0]
    return found


def output_load(pin, block_port, edge, where):
    """The load that a timer puts on an output of the model: the external load and the pin's own
    capacitance, which stands for the block's wire from its output buffer to the pin."""
    if "load" not in block_port:
        return 0.0
    own = pin["attrs"].get(f"{edge}_capacitance", pin["attrs"].get("capacitance"))
    if own is None:
        fail(f"{where}: output without capacitance")
    return block_port["load"] + float(own)


def model_figures(templates, pin, clock_port, block_port, clock_slew, where):
    """The model's figure for each check and edge at the block's slews and load, worst over
    the arcs that the model has; a check without an arc is left out."""
    arcs = [group for group in subgroups(pin, "timing") if group["attrs"].get("related_pin") == clock_port]
    figures = {}
    kinds = {"setup_rising": ("setup", "{edge}_constraint", max), "hold_rising": ("hold", "{edge}_constraint", max),
             "rising_edge": (None, "cell_{edge}", None)}
    for arc in arcs:
        timing_type = arc["attrs"].get("timing_type")
        if timing_type not in kinds:
            continue
        check, table_kind, pick = kinds[timing_type]
        for edge in EDGES:
            table_name = table_kind.format(edge=edge)
            table = Table(arc_tables(arc, [table_name], where)[table_name], templates, where)
            point = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew,
                     "constrained_pin_transition": block_port.get(f"slew_max_{edge}", 0.0),
                     "total_output_net_capacitance": output_load(pin, block_port, edge, where)}
            value = table.lookup(point)
            keys = [(check, edge, pick)] if check else [("clk-to-out max", edge, max), ("clk-to-out min", edge, min)]
            for name, key_edge, choose in keys:
                old = figures.get((name, key_edge))
                figures[(name, key_edge)] = value if old is None else choose(old, value)
    return figures


def model_clock_figures(templates, pin, clock_port, clock_slew, where):
    """Insertion delay, least period and pulse widths of the model's clock pin."""
    figures = {}
    point = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew}
    for arc in subgroups(pin, "timing"):
        timing_type = arc["attrs"].get("timing_type")
        if timing_type in ("max_clock_tree_path", "min_clock_tree_path"):
            check = "insertion max" if timing_type.startswith("max") else "insertion min"
            tables = arc_tables(arc, ["cell_rise", "cell_fall"], where)
            for edge in EDGES:
                figures[(check, edge)] = Table(tables[f"cell_{edge}"], templates, where).lookup(point)
        elif timing_type == "minimum_period" and arc["attrs"].get("related_pin") == clock_port:
            tables = arc_tables(arc, ["rise_constraint", "fall_constraint"], where)
            figures[("least period", "rise")] = max(Table(table, templates, where).lookup(point)
                                                   for table in tables.values())
        elif timing_type == "min_pulse_width" and arc["attrs"].get("related_pin") == clock_port:
            tables = arc_tables(arc, ["rise_constraint", "fall_constraint"], where)
            figures[("pulse high", "rise")] = Table(tables["rise_constraint"], templates, where).lookup(point)
            figures[("pulse low", "fall")] = Table(tables["fall_constraint"], templates, where).lookup(point)
    return figures


# Block

def read_block(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    header = {}
    clocks = {}
    ports = {}

    def clock_entry(name, number):
        if name not in clocks:
            fail(f"{path}:{number}: clock {name} before its clock line")
        return clocks[name]

    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] in ("corner", "mode") and len(words) == 2:
                header[words[0]] = words[1]
            elif words[0] == "clock" and len(words) == 6 and words[2] == "period" and words[4] == "port":
                clocks[words[1]] = {"period": float(words[3]), "port": words[5]}
            elif words[0] == "latency" and len(words) == 10:
                clock_entry(words[1], number)["latency"] = {key: float(value) for key, value in
                                                             zip(words[2::2], words[3::2])}
            elif words[0] == "min_period" and len(words) == 3:
                clock_entry(words[1], number)["min_period"] = float(words[2])
            elif words[0] == "pulse_width" and len(words) == 6 and words[2] == "high" and words[4] == "low":
                clock_entry(words[1], number)["pulse"] = {"high": float(words[3]), "low": float(words[5])}
            elif words[0] == "port" and len(words) >= 5 and len(words) % 2 == 1:
                port = {"direction": words[2]}
                fields = dict(zip(words[3::2], words[4::2]))
                clocks_field = fields.pop("clocks", "-")
                port["clocks"] = [] if clocks_field == "-" else clocks_field.split(",")
                for key, value in fields.items():
                    port[key] = float(value)
                missing = [key for key in FIELDS + (["load"] if port["direction"] == "output" else [])
                           if key not in port]
                if missing:
                    fail(f"{path}:{number}: no {missing[0]} for port {words[1]}")
                ports[words[1]] = port
            else:
                fail(f"{path}:{number}: cannot parse '{line}'")
        except ValueError:
            fail(f"{path}:{number}: a figure is not a number in '{line}'")
    if "corner" not in header or "mode" not in header or not clocks or not ports:
        fail(f"{path}: no corner, mode, clock or port section")
    for name, clock in clocks.items():
        missing = [key for key in ("latency", "min_period", "pulse") if key not in clock]
        if missing:
            fail(f"{path}: no {missing[0]} line for clock {name}")
        wanted = {f"arrival_{side}_{edge}" for side in ("min", "max") for edge in EDGES}
        if set(clock["latency"]) != wanted:
            fail(f"{path}: latency of {name} does not give {', '.join(sorted(wanted))}")
    return header["corner"], header["mode"], clocks, ports


def block_figures(port, clock, clock_port):
    """The block's requirement or delay for each check and edge, against the rising clock at its
    port; None where the block has no check."""
    figures = {}
    for edge in EDGES:
        if port["direction"] == "input":
            values = {"setup": clock["period"] + clock_port["arrival_min_rise"] - port[f"required_max_{edge}"],
                      "hold": port[f"required_min_{edge}"] - clock_port["arrival_max_rise"]}
        else:
            values = {"clk-to-out max": port[f"arrival_max_{edge}"] - clock_port["arrival_max_rise"],
                      "clk-to-out min": port[f"arrival_min_{edge}"] - clock_port["arrival_min_rise"]}
        for check, value in values.items():
            figures[(check, edge)] = value if math.isfinite(value) else None
    return figures


def block_clock_figures(clock):
    latency = clock["latency"]
    figures = {("least period", "rise"): clock["min_period"], ("pulse high", "rise"): clock["pulse"]["high"],
               ("pulse low", "fall"): clock["pulse"]["low"]}
    for edge in EDGES:
        figures[("insertion max", edge)] = latency[f"arrival_max_{edge}"]
        figures[("insertion min", edge)] = latency[f"arrival_min_{edge}"]
    return figures


def port_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def bus_ranges(names):
    """Port names with the bits of each bus run together, as in scan_out[15:0]."""
    buses = {}
    for name in names:
        base, bit = port_order(name)
        buses.setdefault(base, []).append(bit)
    text = []
    for base, bits in buses.items():
        if bits == [-1]:
            text.append(base)
        elif sorted(bits) == list(range(min(bits), max(bits) + 1)):
            text.append(f"{base}[{max(bits)}:{min(bits)}]")
        else:
            text += [f"{base}[{bit}]" for bit in sorted(bits)]
    return text


def optimism(check, model, block):
    """How much the model promises more than the block gives; negative where it is pessimistic."""
    return model - block if check in LOWER_BOUNDS or check in SLACK_CHECKS else block - model


def worst(check, values):
    return min(values) if check in LOWER_BOUNDS or check in SLACK_CHECKS else max(values)


def add_figures(results, label, checks, corner, members, clock_name, model, block, name):
    for check in checks:
        entry = results.setdefault((label, check), {}).setdefault(corner, {
            "ports": members, "clocks": set(), "model": [], "block": [], "optimism": [],
            "model only": [], "block only": []})
        if clock_name:
            entry["clocks"].add(clock_name)
        for edge in EDGES:
            model_value = model.get((check, edge))
            block_value = block.get((check, edge))
            if model_value is not None:
                entry["model"].append(model_value)
            if block_value is not None:
                entry["block"].append(block_value)
            if model_value is not None and block_value is not None:
                entry["optimism"].append((optimism(check, model_value, block_value), name, edge))
            elif model_value is not None:
                entry["model only"].append(name)
            elif block_value is not None:
                entry["block only"].append(name)


def read_slack(path, source):
    ports = {}
    header = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("corner", "mode", "source") and len(words) == 2:
            header[words[0]] = words[1]
        elif words[0] == "reference" and len(words) == 7 and words[3] == "early" and words[5] == "late":
            try:
                header.setdefault("references", {})[words[1]] = {"pin": words[2], "early": float(words[4]),
                                                                 "late": float(words[6])}
            except ValueError:
                fail(f"{path}:{number}: a figure is not a number")
        elif words[0] == "port" and len(words) % 2 == 1 and len(words) >= 5:
            fields = dict(zip(words[3::2], words[4::2]))
            port = {"direction": words[2], "clocks": fields.pop("clocks")}
            try:
                port.update({key: float(value) for key, value in fields.items()})
            except ValueError:
                fail(f"{path}:{number}: a figure is not a number")
            ports[words[1]] = port
        else:
            fail(f"{path}:{number}: cannot parse '{line}'")
    if header.get("source") != source or "corner" not in header or "mode" not in header or not ports:
        fail(f"{path}: not a {source} slack record with its corner, mode and ports")
    return header, ports


def compare_corner(mode, corner, lib_path, timing_path, block_slack_path, model_slack_path, design, results,
                   other_arcs):
    """Add one corner's model and block figures to results, by group and check."""
    block_corner, block_mode, clocks, ports = read_block(timing_path)
    if (block_corner, block_mode) != (corner, mode):
        fail(f"{timing_path} is timed in {block_mode} mode at {block_corner}, not in {mode} mode at {corner}")
    library = parse_liberty(lib_path)
    if not library["args"][0].endswith(f"_{mode}_{corner}"):
        fail(f"{lib_path}: library {library['args'][0]} is not of {mode} mode at {corner}")
    templates, pins = model_pins(library, design)
    signal_ports = {name for name, port in ports.items() if port["direction"] in ("input", "output")}
    if set(pins) != signal_ports:
        differ = sorted(set(pins) ^ signal_ports)
        fail(f"{lib_path} and {timing_path} differ in their ports, such as {differ[0]}")

    for clock_name in sorted(clocks):
        clock = clocks[clock_name]
        if clock["port"] not in pins:
            fail(f"{lib_path}: no pin for the clock port {clock['port']}")
        where = f"{lib_path}: pin {clock['port']}"
        model = model_clock_figures(templates, pins[clock["port"]], clock["port"],
                                    ports[clock["port"]]["slew_max_rise"], where)
        add_figures(results, f"{clock['port']} clock", CLOCK_CHECKS, corner, 1, clock_name, model,
                    block_clock_figures(clock), clock["port"])

    block_header, block_slack = read_slack(block_slack_path, "block")
    model_header, model_slack = read_slack(model_slack_path, "model")
    references = block_header.get("references", {})
    if set(references) != set(clocks):
        fail(f"{block_slack_path}: reference pins for {', '.join(sorted(references)) or 'no clock'}, "
             f"not for every clock of {timing_path}")
    for clock_name, reference in references.items():
        REFERENCES.setdefault(clock_name, {})[corner] = reference
    for header, path in ((block_header, block_slack_path), (model_header, model_slack_path)):
        if (header["corner"], header["mode"]) != (corner, mode):
            fail(f"{path} is not of {mode} mode at {corner}")
    grouped = set()
    for label, direction, pattern in GROUPS:
        members = sorted((name for name in ports if re.fullmatch(pattern, name)), key=port_order)
        if not members:
            fail(f"{timing_path}: no port in group {label}")
        grouped.update(members)
        for name in members:
            if ports[name]["direction"] != direction:
                fail(f"{name} is an {ports[name]['direction']}, group {label} holds {direction}s")
            if name not in block_slack or name not in model_slack:
                fail(f"no slack for {name} in {block_slack_path} or {model_slack_path}")
            clocks_field = block_slack[name]["clocks"]
            clock_name = None if clocks_field == "-" else clocks_field
            block, model = {}, {}
            for check, side in (("setup slack", "max"), ("hold slack", "min")):
                for edge in EDGES:
                    for figures, record in ((block, block_slack), (model, model_slack)):
                        value = record[name].get(f"slack_{side}_{edge}")
                        if value is None:
                            fail(f"no slack_{side}_{edge} for {name}")
                        if abs(value) < 1e29:
                            figures[(check, edge)] = value
            add_figures(results, label, SLACK_CHECKS, corner, len(members), clock_name, model, block, name)

    for (label, check), entries in results.items():
        lacking = entries.get(corner, {}).get("block only")
        if lacking:
            fail(f"{lib_path}: no {check} arc at {len(set(lacking))} ports of {label} that the block checks, "
                 f"such as {lacking[0]}")
    loose = sorted(name for name in ports if name not in grouped and not UNTIMED.fullmatch(name))
    if loose:
        fail(f"{timing_path}: {len(loose)} ports belong to no group, such as {loose[0]}")
    clock_ports = {clock["port"] for clock in clocks.values()}
    for name in sorted(pins, key=port_order):
        arcs = subgroups(pins[name], "timing")
        if not arcs:
            other_arcs.setdefault(name, [])
        elif name not in grouped and name not in clock_ports:
            for arc in arcs:
                kind = arc["attrs"].get("timing_type")
                related = arc["attrs"].get("related_pin")
                text = f"{kind} from {related}" if related else kind
                if text not in other_arcs.setdefault(name, []):
                    other_arcs[name].append(text)


def table_lines(design, mode, corners, results, other_arcs, limits):
    lines = [
        f"Liberty model of {design} beside the routed block, {mode} mode, times in ps",
        "",
        "Model: the Liberty view of make views. Block: the final database and SPEF. Clock rows compare",
        "the model's clock pin with the block timed without port drivers and without clock uncertainty,",
        "as the model is written: insertion delay to the register and SRAM clock pins, least period and",
        "the pulse widths that the clock port must give. Port rows compare the worst setup and hold",
        f"slack of each group, with the {mode} constraints' own port drivers, loads and uncertainty on",
        "the block and on the model in a wrapper, every port delay counted from the clock at its port",
        "(so hold slack at the inputs reads low by the clock's insertion delay). Optimism is the most by",
        "which the model promises any port of the group more than the block gives, and a negative",
        "figure means that the model is pessimistic",
        f"on every port. Limits: optimism {limits['optimism']:.1f} ps, pessimism {limits['pessimism']:.1f} ps, "
        f"pessimism of a pulse width {limits['pulse_share']:.4f} of the clock's latest insertion.",
        "",
    ]
    header = f"{'group':28s} {'ports':>5s} {'clock':15s} {'check':15s}"
    for corner in corners:
        header += f" | {corner + ' model':>9s} {'block':>8s} {'optimism':>9s}"
    lines += [header, "-" * len(header)]
    notes = []
    failures = []
    clock_labels = sorted({label for label, _ in results if label.endswith(" clock")})
    rows = [(label, CLOCK_CHECKS) for label in clock_labels] + [(label, SLACK_CHECKS) for label, _, _ in GROUPS]
    for label, checks in rows:
        timed = False
        for number, check in enumerate(checks):
            entries = results.get((label, check), {})
            if not any(entries.get(corner) for corner in corners):
                continue
            optimistic = []
            clocks = sorted(set().union(*(entries[corner]["clocks"] for corner in corners)))
            first = entries[corners[0]]
            row = f"{label if number == 0 else '':28s} {str(first['ports']) if number == 0 else '':>5s} "
            row += f"{','.join(clocks) or '-':15s} {check:15s}"
            for corner in corners:
                entry = entries[corner]
                timed = timed or bool(entry["model"] or entry["block"])
                model = f"{worst(check, entry['model']):9.1f}" if entry["model"] else f"{'none':>9s}"
                block = f"{worst(check, entry['block']):8.1f}" if entry["block"] else f"{'none':>8s}"
                most = f"{round(max(entry['optimism'])[0], 1) + 0.0:+9.1f}" if entry["optimism"] else f"{'-':>9s}"
                row += f" | {model} {block} {most}"
                if entry["model only"]:
                    notes.append(f"{corner} {label} {check}: the model has an arc at {len(set(entry['model only']))} "
                                 f"ports that the block does not check, such as {entry['model only'][0]}.")
                if entry["optimism"]:
                    value, name, edge = max(entry["optimism"])
                    if value >= 0.05:
                        optimistic.append(f"{value:.1f} ps at {corner} ({name}, {edge})")
                    if value > limits["optimism"]:
                        failures.append(f"{mode} {corner} {label} {check}: the model is optimistic by {value:.1f} ps "
                                        f"at {name} ({edge}), over the limit of {limits['optimism']:.1f} ps")
                    bound = limits["pessimism"]
                    if check.startswith("pulse"):
                        latest = results.get((label, "insertion max"), {}).get(corner, {}).get("block")
                        if not latest:
                            fail(f"{mode} {corner} {label}: no insertion delay to bound the pulse width by")
                        bound = limits["pulse_share"] * max(latest)
                    value, name, edge = min(entry["optimism"])
                    if -value > bound:
                        failures.append(f"{mode} {corner} {label} {check}: the model is pessimistic by {-value:.1f} ps "
                                        f"at {name} ({edge}), over the bound of {bound:.1f} ps")
            lines.append(row)
            if optimistic:
                notes.append(f"{label}, {check}: the model is optimistic by up to {' and '.join(optimistic)}.")
        if not timed:
            notes.append(f"{label}: neither the model nor the block times these ports in {mode} mode.")
    bare = [name for name, arcs in other_arcs.items() if not arcs]
    if bare:
        notes.append(f"The model has no arc at {len(bare)} ports: {', '.join(bus_ranges(bare))}.")
    for name, arcs in other_arcs.items():
        if arcs:
            notes.append(f"{name} has {', '.join(arcs)} in the model, which the table does not compare.")
    for clock_name, by_corner in sorted(REFERENCES.items()):
        arrivals = ", ".join(f"{corner} {by_corner[corner]['early']:.1f} to {by_corner[corner]['late']:.1f}"
                             for corner in corners if corner in by_corner)
        pins = sorted({entry["pin"] for entry in by_corner.values()})
        notes.append(f"Port budgets on {clock_name} count from the SDC view's reference pin {' and '.join(pins)}, "
                     f"which the clock reaches from its port, with the mode's port driver, in {arrivals} ps early "
                     f"to late.")
    lines += ["", "Notes:"] + [f"- {note}" for note in notes]
    lines += ["", f"Result: {'FAIL' if failures else 'PASS'}"] + [f"- {failure}" for failure in failures]
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", nargs=5, action="append", required=True,
                        metavar=("NAME", "LIB", "TIMING", "BLOCK_SLACK", "MODEL_SLACK"),
                        help="a corner, its Liberty model, the block's port timing without drivers, and the port "
                             "slack of the block and of the model with the mode's drivers and loads")
    parser.add_argument("--design", default="conchos_pcd")
    parser.add_argument("--optimism", type=float, required=True, help="most optimism allowed at any port (ps)")
    parser.add_argument("--pessimism", type=float, required=True, help="most pessimism allowed at any port (ps)")
    parser.add_argument("--pulse-share", type=float, required=True,
                        help="most pessimism allowed in a clock port's pulse widths, as a share of its latest insertion")
    parser.add_argument("--out", required=True)
    parser.add_argument("--ports-out", help="every port's figures, one line a port, check, corner and edge")
    args = parser.parse_args()

    results = {}
    other_arcs = {}
    for corner, lib_path, timing_path, block_slack_path, model_slack_path in args.corner:
        compare_corner(args.mode, corner, lib_path, timing_path, block_slack_path, model_slack_path, args.design,
                       results, other_arcs)
    limits = {"optimism": args.optimism, "pessimism": args.pessimism, "pulse_share": args.pulse_share}
    lines, failures = table_lines(args.design, args.mode, [corner for corner, *_ in args.corner], results,
                                  other_arcs, limits)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    if args.ports_out:
        with open(args.ports_out, "w") as out:
            out.write(f"# {args.mode} mode: corner, group, check, port, edge, optimism of the model in ps\n")
            for (label, check), entries in results.items():
                for corner, entry in entries.items():
                    for value, name, edge in sorted(entry["optimism"], key=lambda item: (port_order(item[1]), item[2])):
                        out.write(f"{corner} {label.replace(' ', '_')} {check.replace(' ', '_')} {name} {edge} "
                                  f"{value:+.2f}\n")
    print("\n".join(lines))
    if failures:
        print(f"liberty_vs_block: {len(failures)} rows over their limits, see {args.out}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
