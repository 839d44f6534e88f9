#!/usr/bin/env python3
"""Carries the block's on-chip variation derate into the delay arcs of a written Liberty model."""

# The model writer applies the derates of the constraints to the setup, hold, least period and
# pulse width checks, but writes clock-to-output and clock tree delays as if no derate were set.
# We scale each of those tables by the ratio of the block's own derated figure to the table's
# figure at the constraints' slew and load, so that every arc carries the variation that sign-off
# applies and the chip puts no derate on the block. The ratio must stay within a tolerance of the
# block's early or late derate; where it does not, the arc and the block disagree on more than the
# derate and the step stops.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_vs_block as compare  # noqa: E402

# Arcs whose tables the writer leaves underated, and arcs that it derates itself
DELAY_TYPES = {"rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path"}
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
               "recovery_falling", "removal_rising", "removal_falling", "min_pulse_width", "minimum_period"}
DELAY_TABLES = {"cell_rise", "cell_fall"}

DERATE = re.compile(r"^\s*set_timing_derate\s+(.*?)\s*(#.*)?$")
NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?")


def fail(message):
    print(f"liberty_derate: {message}", file=sys.stderr)
    sys.exit(1)


def block_derates(sdc_path):
    """The design-wide early and late factors of cell and net delays in the constraints."""
    factors = {}
    try:
        lines = open(sdc_path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {sdc_path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        match = DERATE.match(line)
        if not match:
            continue
        words = match.group(1).split()
        options = [word for word in words if word.startswith("-")]
        values = [word for word in words if not word.startswith("-")]
        if not values:
            fail(f"{sdc_path}:{number}: no factor in '{line.strip()}'")
        if len(values) > 1:
            continue
        side = {"-early": "early", "-late": "late"}.get(next((o for o in options if o in ("-early", "-late")), ""))
        if side is None or sorted(set(options) - {"-early", "-late"}) != ["-cell_delay", "-net_delay"]:
            fail(f"{sdc_path}:{number}: cannot read the design-wide derate '{line.strip()}'")
        if side in factors:
            fail(f"{sdc_path}:{number}: a second design-wide {side} derate")
        factors[side] = float(values[0])
    for side in ("early", "late"):
        if side not in factors:
            fail(f"{sdc_path}: no design-wide {side} derate of cell and net delays")
    if not factors["early"] <= 1.0 <= factors["late"]:
        fail(f"{sdc_path}: early derate {factors['early']} and late derate {factors['late']} are the wrong way round")
    return factors


def group_end(lines, start):
    """Index of the line that closes the group opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    fail(f"group at line {start + 1} is not closed")


def attribute(group_lines, name):
    for line in group_lines:
        match = re.match(rf'\s*{name}\s*:\s*"?([^";]*)"?\s*;', line)
        if match:
            return match.group(1)
    return None


def scale_number(match, factor):
    return f"{float(match.group(0)) * factor:.4f}".rstrip("0").rstrip(".")


def scale_tables(group_lines, factors):
    """The group's lines with every number of each delay table's values multiplied by its factor."""
    scaled = []
    table = None
    in_values = False
    tables = 0
    scaled.append(group_lines[0])
    for line in group_lines[1:-1]:
        head = re.match(r"\s*(\w+)\s*\(", line)
        if table is None and head and line.rstrip().endswith("{"):
            table = head.group(1)
            tables += table in DELAY_TABLES
        elif table is not None and line.strip() == "}":
            table = None
        elif table in DELAY_TABLES and (in_values or re.match(r"\s*values\s*\(", line)):
            in_values = not line.rstrip().endswith(");")
            line = re.sub(r'"([^"]*)"', lambda quoted: '"' + NUMBER.sub(
                lambda value: scale_number(value, factors[table]), quoted.group(1)) + '"', line)
        scaled.append(line)
    scaled.append(group_lines[-1])
    if tables == 0:
        fail("a delay arc without cell_rise or cell_fall table")
    return scaled


def arc_side(timing_type, group_attrs_sdf_cond):
    if timing_type == "min_clock_tree_path":
        return "early"
    if timing_type == "max_clock_tree_path":
        return "late"
    return "early" if group_attrs_sdf_cond is not None else "late"


def arc_factors(model_path, timing_path, derates, tolerance):
    """The factor of each delay table, by pin, related pin, timing type, side and table."""
    corner, mode, clocks, ports = compare.read_block(timing_path)
    library = compare.parse_liberty(model_path)
    templates, pins = compare.model_pins(library, compare_cell(library))
    clock_of_port = {clock["port"]: name for name, clock in clocks.items()}
    factors = {}
    strays = []
    for pin_name, pin in pins.items():
        for arc in compare.subgroups(pin, "timing"):
            timing_type = arc["attrs"].get("timing_type")
            if timing_type not in DELAY_TYPES:
                continue
            related = arc["attrs"].get("related_pin")
            side = arc_side(timing_type, arc["attrs"].get("sdf_cond"))
            where = f"{model_path}: pin {pin_name}, {timing_type} ({side})"
            if timing_type.endswith("clock_tree_path"):
                if pin_name not in clock_of_port:
                    fail(f"{where}: the block times no clock at this port")
                block = compare.block_clock_figures(clocks[clock_of_port[pin_name]])
                check = "insertion max" if side == "late" else "insertion min"
                slew = ports[pin_name]["slew_max_rise"]
                point = {"input_net_transition": slew, "related_pin_transition": slew}
            else:
                port = ports.get(pin_name)
                if port is None or related not in clock_of_port or clock_of_port[related] not in port["clocks"]:
                    fail(f"{where}: the block gives this port no clock-to-output from {related}")
                clock = clocks[clock_of_port[related]]
                block = compare.block_figures(port, clock, ports[related])
                check = "clk-to-out max" if side == "late" else "clk-to-out min"
                slew = ports[related]["slew_max_rise"]
                point = {"input_net_transition": slew, "related_pin_transition": slew}
            tables = compare.arc_tables(arc, ["cell_rise", "cell_fall"], where)
            for edge in compare.EDGES:
                if not timing_type.endswith("clock_tree_path"):
                    point["total_output_net_capacitance"] = compare.output_load(pin, port, edge, where)
                model_value = compare.Table(tables[f"cell_{edge}"], templates, where).lookup(point)
                block_value = block.get((check, edge))
                if block_value is None or model_value <= 0:
                    fail(f"{where}: no block figure or a table figure of {model_value:.2f} ps for the {edge} edge")
                factor = block_value / model_value
                if abs(factor - derates[side]) > tolerance:
                    strays.append(f"{where}, {edge}: block {block_value:.2f} ps over table {model_value:.2f} ps "
                                  f"is {factor:.4f}, not {derates[side]} within {tolerance}")
                factors[(pin_name, related, timing_type, side, f"cell_{edge}")] = factor
    if strays:
        fail(f"{len(strays)} delay tables stray from the block's derate, such as {strays[0]}")
    if not factors:
        fail(f"{model_path}: the model has no delay arc")
    return factors, (corner, mode)


def compare_cell(library):
    cells = compare.subgroups(library, "cell")
    if len(cells) != 1:
        fail(f"{library['path']}: {len(cells)} cells, not one")
    return cells[0]["args"][0]


def derate_model(text, factors, early_marker):
    if early_marker not in text:
        fail(f"the model lacks the line '{early_marker}' that says which delay arcs hold the early times")
    lines = text.splitlines()
    out = []
    pin = None
    counts = {"early": 0, "late": 0}
    arcs = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        pin_match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if pin_match:
            pin = pin_match.group(1)
        if not re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            out.append(line)
            index += 1
            continue
        end = group_end(lines, index)
        group = lines[index:end + 1]
        timing_type = attribute(group, "timing_type")
        related = attribute(group, "related_pin")
        if timing_type in CHECK_TYPES:
            out += group
        elif timing_type in DELAY_TYPES:
            side = arc_side(timing_type, attribute(group, "sdf_cond"))
            key = (pin, related, timing_type, side)
            if key in arcs:
                fail(f"pin {pin}: two {side} {timing_type} arcs from {related}")
            arcs[key] = True
            tables = {table: factors.get(key + (table,)) for table in DELAY_TABLES}
            if None in tables.values():
                fail(f"pin {pin}: no factor for the {side} {timing_type} arc from {related}")
            out += scale_tables(group, tables)
            counts[side] += 1
        else:
            fail(f"pin {pin}: no derate rule for timing type {timing_type}")
        index = end + 1

    # The writer gives every output an early and a late arc; one alone would carry one derate
    # for both min and max timing.
    for pin, related, timing_type, side in arcs:
        other = "late" if side == "early" else "early"
        if timing_type in ("rising_edge", "falling_edge") and (pin, related, timing_type, other) not in arcs:
            fail(f"pin {pin}: a {side} {timing_type} arc from {related} without its {other} twin")
    if len(arcs) * 2 != len(factors):
        fail(f"{len(arcs)} delay arcs in the text, {len(factors) // 2} in the parsed model")
    return out, counts


# Alignment with the block under the mode's own port drivers and loads
# The timer puts an input pin's whole capacitance on the chip's driver, where in the block the
# resistance of a long wire from the pin to its first buffer shields part of it. At such inputs the
# model's data then arrives too late, which makes hold optimistic and setup pessimistic. The
# reset inputs have a bound from the pin that ignores clock latency, which the model's setup arc
# cannot hold. Each check or delay arc is therefore moved by the difference between the model's
# slack and the block's, with the mode's own drivers, loads and port delays on both.

SLACK_ARCS = {("input", "max"): ({"setup_rising", "setup_falling", "recovery_rising", "recovery_falling"},
                                 "{edge}_constraint", 1.0),
              ("input", "min"): ({"hold_rising", "hold_falling", "removal_rising", "removal_falling"},
                                 "{edge}_constraint", 1.0),
              ("output", "max"): ({"rising_edge", "falling_edge"}, "cell_{edge}", 1.0),
              ("output", "min"): ({"rising_edge", "falling_edge"}, "cell_{edge}", -1.0)}
UNALIGNED = re.compile(r"clk_smp|clk_reg|scan_clk|VDD|VSS")


def slack_shifts(block_path, model_path, threshold):
    """The shift of each arc kind and edge at each port, in ps, that gives the model the block's slack."""
    block_header, block = compare.read_slack(block_path, "block")
    model_header, model = compare.read_slack(model_path, "model")
    if (block_header["corner"], block_header["mode"]) != (model_header["corner"], model_header["mode"]):
        fail(f"{block_path} and {model_path} are not of the same mode and corner")
    shifts = {}
    for name, port in block.items():
        if UNALIGNED.fullmatch(name) or port["direction"] not in ("input", "output"):
            continue
        if name not in model:
            fail(f"{model_path}: no port {name}")
        for side in ("max", "min"):
            for edge in ("rise", "fall"):
                key = f"slack_{side}_{edge}"
                block_slack, model_slack = port.get(key), model[name].get(key)
                if block_slack is None or model_slack is None:
                    fail(f"no {key} for {name}")
                block_timed, model_timed = abs(block_slack) < 1e29, abs(model_slack) < 1e29
                if block_timed != model_timed:
                    fail(f"{name} {key}: the {'block' if block_timed else 'model'} times it and the other does not")
                if block_timed and abs(model_slack - block_slack) >= threshold:
                    shifts[(name, port["direction"], side, edge)] = model_slack - block_slack
    return shifts, block_header


def shift_group(group_lines, table_names, shift):
    """The group's lines with shift added to every value of the named tables."""
    out = [group_lines[0]]
    table = None
    in_values = False
    found = set()
    for line in group_lines[1:-1]:
        head = re.match(r"\s*(\w+)\s*\(", line)
        if table is None and head and line.rstrip().endswith("{"):
            table = head.group(1)
        elif table is not None and line.strip() == "}":
            table = None
        elif table in table_names and (in_values or re.match(r"\s*values\s*\(", line)):
            found.add(table)
            in_values = not line.rstrip().endswith(");")
            line = re.sub(r'"([^"]*)"', lambda quoted: '"' + NUMBER.sub(
                lambda value: f"{float(value.group(0)) + shift[table]:.4f}".rstrip("0").rstrip("."),
                quoted.group(1)) + '"', line)
        out.append(line)
    out.append(group_lines[-1])
    return out, found


def align_model(text, shifts, die_area):
    lines = text.splitlines()
    out = []
    pin = None
    applied = []
    wanted = {}
    for (name, direction, side, edge), shift in shifts.items():
        wanted.setdefault((name, direction, side), {})[edge] = shift
    done = set()
    areas = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        pin_match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if pin_match:
            pin = pin_match.group(1)
        area = re.match(r"(\s*)area\s*:\s*[-0-9.eE]+\s*;", line)
        if area and pin is None:
            line = f"{area.group(1)}area : {die_area:.3f};"
            areas += 1
        if not re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            out.append(line)
            index += 1
            continue
        end = group_end(lines, index)
        group = lines[index:end + 1]
        timing_type = attribute(group, "timing_type")
        matched = False
        for (direction, side), (types, table_kind, sign) in SLACK_ARCS.items():
            key = (pin, direction, side)
            if timing_type not in types or key not in wanted:
                continue
            if direction == "output" and arc_side(timing_type, attribute(group, "sdf_cond")) != \
                    ("late" if side == "max" else "early"):
                continue
            tables = {table_kind.format(edge=edge): sign * shift for edge, shift in wanted[key].items()}
            group, found = shift_group(group, tables, tables)
            if found != set(tables):
                fail(f"pin {pin}: {timing_type} arc lacks {', '.join(sorted(set(tables) - found))}")
            if key in done:
                fail(f"pin {pin}: more than one {timing_type} arc to move for {side} slack")
            done.add(key)
            applied += [(pin, timing_type, edge, shift) for edge, shift in wanted[key].items()]
            matched = True
        out += group
        index = end + 1
    missing = sorted(set(wanted) - done)
    if missing:
        fail(f"no arc to move at port {missing[0][0]} for its {missing[0][2]} slack")
    if areas != 1:
        fail(f"found {areas} cell areas, not one")
    return out, applied


def die_area(def_path):
    try:
        text = open(def_path).read(200000)
    except OSError as error:
        fail(f"cannot read {def_path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    box = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not box:
        fail(f"{def_path}: no UNITS or rectangular DIEAREA")
    x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in box.groups())
    return (x1 - x0) * (y1 - y0)


def main_align(argv):
    parser = argparse.ArgumentParser(description="Moves the arcs of a derated model to the block's slack.")
    parser.add_argument("--model", required=True, help="model with its delay arcs derated")
    parser.add_argument("--block-slack", required=True)
    parser.add_argument("--model-slack", required=True, help="slack of that model in the wrapper")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the die area")
    parser.add_argument("--out", required=True)
    parser.add_argument("--moves", required=True, help="list of the arcs moved")
    parser.add_argument("--threshold", type=float, required=True, help="least difference in slack that moves an arc")
    args = parser.parse_args(argv)

    shifts, header = slack_shifts(args.block_slack, args.model_slack, args.threshold)
    area = die_area(args.def_path)
    try:
        text = open(args.model).read()
    except OSError as error:
        fail(f"cannot read {args.model}: {error.strerror}")
    lines, applied = align_model(text, shifts, area)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    report = [f"# Arcs moved to the block's slack, {header['mode']} mode at {header['corner']}, in ps "
              f"(positive: the model was optimistic)", f"area {area:.3f}"]
    report += [f"moved {pin} {timing_type} {edge} {shift:+.2f}" for pin, timing_type, edge, shift in sorted(applied)]
    with open(args.moves, "w") as out:
        out.write("\n".join(report) + "\n")
    worst = max(applied, key=lambda item: abs(item[3]), default=None)
    print(f"liberty_derate: {len(applied)} arcs moved to the block's slack"
          + (f", the most {worst[3]:+.2f} ps at {worst[0]} ({worst[1]}, {worst[2]})" if worst else "")
          + f"; area {area:.3f}; written to {args.out}")


def main():
    if sys.argv[1:2] == ["align"]:
        main_align(sys.argv[2:])
        return
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="Liberty model as the writer wrote it")
    parser.add_argument("--timing", required=True, help="the block's port timing under the model's constraints")
    parser.add_argument("--sdc", required=True, help="constraints that hold the block's derates")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="most by which a table's factor may differ from the block's derate")
    parser.add_argument("--early-marker", required=True,
                        help="the writer's line saying that the delay groups with an sdf_cond hold the early times")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    derates = block_derates(args.sdc)
    factors, (corner, mode) = arc_factors(args.model, args.timing, derates, args.tolerance)
    try:
        text = open(args.model).read()
    except OSError as error:
        fail(f"cannot read {args.model}: {error.strerror}")
    lines, counts = derate_model(text, factors, args.early_marker)
    note = (f"/* {mode} mode at {corner}. Clock-to-output and clock tree delays carry the block's derates "
            f"({derates['late']} late, {derates['early']} early) as its sign-off applies them, and the checks "
            f"carry them from the model writer. Put no further derate on this cell. */")
    library = next((number for number, line in enumerate(lines) if line.startswith("library")), None)
    if library is None:
        fail(f"{args.model}: no library group")
    lines.insert(library, note)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    spread = {side: [factor for key, factor in factors.items() if key[3] == side] for side in ("late", "early")}
    print(f"liberty_derate: {counts['late']} late arcs, factors {min(spread['late']):.4f} to {max(spread['late']):.4f}; "
          f"{counts['early']} early arcs, factors {min(spread['early']):.4f} to {max(spread['early']):.4f}; "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
