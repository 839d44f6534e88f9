#!/usr/bin/env python3
"""Floorplan and scan targets, held against the placed layout and the flow settings."""

import argparse
import glob
import os
import re
import sys

from def_netlist import sram_macros

UTILIZATION_TOLERANCE = 1.0
CORE_HEIGHT_MIN = 84.24
TOP_LAYER = "M7"
CHAINS = 16

# Outline targets of the analyzer's two strips: release 1.0's slot (exactly 4:1), the same slot
# with the 64-lane netlist, and the compact derivative's shorter strip (die in um)
STRIPS = {
    "slot": {"utilization": 53.0, "aspect": 4, "die": None},
    "slot64": {"utilization": 58.0, "aspect": 4, "die": None},
    "compact": {"utilization": 65.0, "aspect": None, "die": (292.032, 88.560)},
}
STRIP = STRIPS["slot"]

NORTH = [r"s_axis_tvalid", r"s_axis_tlast", r"s_axis_tdata\[\d+\]", r"pulse_present"]
SOUTH = [r"clk_smp", r"rpt_valid", r"rpt_ready", r"rpt_data\[\d+\]"]
EAST = [r"clk_reg", r"rst_reg_n", r"rst_smp_n", r"reg_\w+(\[\d+\])?", r"scan_clk", r"scan_mode",
        r"scan_en", r"scan_in\[\d+\]", r"scan_out\[\d+\]"]
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Macro plans by the build's SRAM masters: the ten narrow SRAMs of releases 1.0 to 3.0 in capture
# columns and a library pair, or release 4.1's three 256x256, one per slot and one for the library
PLANS = {
    ("fakeram_256x128", "fakeram_256x64"): {
        "name": "columns", "count": 10, "capture": r"u_buf_s[01]_p[01]_h[01]",
        "settings": ("REGION_EDGES", "PIN_CHANNEL", "MACRO_HALO", "MACRO_STRIP_MIN")},
    ("fakeram7_256x256",): {
        "name": "wide", "count": 3, "capture": r"u_buf_s[01][./]u_ram$",
        "settings": ("REGION_EDGES", "PIN_CHANNEL", "MACRO_HALO")},
}
PLAN = PLANS[("fakeram_256x128", "fakeram_256x64")]


class Unreadable(Exception):
    pass


results = []


def item(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_config(paths):
    settings = {}
    text = ""
    for path in paths:
        if not os.path.exists(path):
            raise Unreadable(f"settings file {path} not found")
        text += open(path).read().replace("\\\n", " ") + "\n"
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^([A-Z_]+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(platform, macros):
    sizes = {}
    classes = {}
    pin_centre = {}
    files = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    files += [os.path.join(platform, "lef", f"{m}.lef") for m in macros]
    for path in files:
        if not os.path.exists(path):
            raise Unreadable(f"LEF {path} not found")
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro and macro in macros:
                pin = words[1]
            elif words[0] == "RECT" and pin and macro not in pin_centre:
                pin_centre[macro] = (float(words[2]) + float(words[4])) / 2
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    if not sizes:
        raise Unreadable("no cell sizes read from the platform LEFs")
    return sizes, classes, pin_centre


def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no {section} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} not found")
    text = open(path).read()
    layout = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    layout["dbu"] = int(units.group(1))
    layout["die"] = tuple(int(v) for v in die.groups())

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    if not rows:
        raise Unreadable(f"{path}: no ROW")
    layout["rows"] = [(int(x), int(y), int(n), int(step)) for x, y, o, n, step in rows]

    layout["tracks"] = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        layout["tracks"][(axis, layer)] = (int(start), int(step))

    layout["components"] = {}
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            layout["components"][unescape(name)] = (master, status, int(x), int(y), orient)
        elif re.match(r"-\s+\S+\s+\S+", statement):
            layout["components"][unescape(statement.split()[1])] = (statement.split()[2], "UNPLACED", 0, 0, "N")

    layout["pins"] = {}
    for statement in def_statements(text, "PINS"):
        name = re.match(r"-\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not name:
            raise Unreadable(f"{path}: unparsed pin statement {statement[:60]}")
        layout["pins"][unescape(name.group(1))] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "rect": tuple(int(v) for v in layer.groups()[1:]) if layer else None,
            "at": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }

    layout["blockages"] = []
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for kind, body in re.findall(r"-\s+(PLACEMENT|LAYER)(.*?);", blockages.group(1), re.S):
            if kind == "PLACEMENT":
                for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
                    layout["blockages"].append(tuple(int(v) for v in rect))

    wired = set()
    for section in ("SPECIALNETS", "NETS"):
        found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
        if found:
            wired.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d|Pad)\b", found.group(1)))
    layout["wired_layers"] = wired
    return layout


def box_of(component, sizes, dbu):
    master, status, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def core_of(layout):
    # Rows are cut around the SRAMs, and a column flush with a core edge takes the rows' ends
    # with it, so the core is the box around the rows and the SRAMs together.
    if "core" in layout:
        return layout["core"]
    height = 270 * layout["dbu"] // 1000
    boxes = [(x, y, x + n * step, y + height) for x, y, n, step in layout["rows"]]
    boxes += [box for box in layout.get("macro_boxes", [])]
    layout["core"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                      max(b[2] for b in boxes), max(b[3] for b in boxes))
    return layout["core"]


def check_settings(config):
    wanted = {"CORE_UTILIZATION": str(int(STRIP["utilization"])),
              "MAX_ROUTING_LAYER": TOP_LAYER, "SCAN_CHAINS": str(CHAINS)}
    if STRIP["aspect"]:
        wanted["DIE_ASPECT"] = str(STRIP["aspect"])
        wanted["DIE_WIDTH"] = ""
    else:
        wanted["DIE_WIDTH"] = f"{STRIP['die'][0]:g}"
    for key, value in wanted.items():
        item(f"setting {key}", config.get(key) == value, f"{config.get(key)!r}, target {value}")
    low = config.get("MIN_ROUTING_LAYER")
    item("setting MIN_ROUTING_LAYER", low in METALS[:7], f"{low!r}, within M1 to M7")
    height = float(config.get("CORE_HEIGHT_MIN", "0"))
    item("setting CORE_HEIGHT_MIN", height >= CORE_HEIGHT_MIN, f"{height} um, at least {CORE_HEIGHT_MIN}")


def check_outline(layout, label):
    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    size = f"{width / layout['dbu']:.3f} x {height / layout['dbu']:.3f} um"
    if STRIP["aspect"]:
        item(f"{label} die aspect", width == STRIP["aspect"] * height,
             f"{size}, target exactly {STRIP['aspect']}:1")
    else:
        target = tuple(round(v * layout["dbu"]) for v in STRIP["die"])
        item(f"{label} die size", (width, height) == target,
             f"{size}, target exactly {STRIP['die'][0]:.3f} x {STRIP['die'][1]:.3f} um")
    cx0, cy0, cx1, cy1 = core_of(layout)
    margins = (cx0 - x0, cy0 - y0, x1 - cx1, y1 - cy1)
    item(f"{label} core margins", len(set(margins)) == 1,
         "west, south, east, north " + " ".join(f"{m / layout['dbu']:.3f}" for m in margins) + " um")
    core_height = (cy1 - cy0) / layout["dbu"]
    item(f"{label} core height", core_height >= CORE_HEIGHT_MIN, f"{core_height:.3f} um")


def check_utilization(layout, sizes, classes):
    dbu = layout["dbu"]
    cx0, cy0, cx1, cy1 = core_of(layout)
    core_area = (cx1 - cx0) * (cy1 - cy0) / dbu / dbu
    cells = macros = taps = 0.0
    for name, component in layout["components"].items():
        master = component[0]
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        area = sizes[master][0] * sizes[master][1]
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            macros += area
        elif "WELLTAP" in kind or master.startswith("TAPCELL"):
            taps += area
        else:
            cells += area
    utilization = 100 * (cells + macros) / core_area
    detail = (f"{utilization:.2f}% (cells {cells:.0f} + macros {macros:.0f} um2 over core {core_area:.0f} um2;"
              f" taps {taps:.0f} um2 more), target {STRIP['utilization']:.0f} +- {UTILIZATION_TOLERANCE:.0f}")

    item("floorplan utilization", abs(utilization - STRIP["utilization"]) <= UTILIZATION_TOLERANCE, detail)


def macros_of(layout, sizes, classes):
    return {name: c for name, c in layout["components"].items() if classes.get(c[0], "").startswith("BLOCK")}


def check_macros(layout, sizes, classes, pin_centre, config, label):
    dbu = layout["dbu"]
    cx0, cy0, cx1, cy1 = core_of(layout)
    macros = macros_of(layout, sizes, classes)
    item(f"{label} macro count", len(macros) == PLAN["count"], f"{len(macros)} SRAMs, target {PLAN['count']}")
    track = layout["tracks"].get(("Y", "M4"))
    if track is None:
        raise Unreadable("no M4 tracks in the DEF")
    boxes = {}
    for name, component in sorted(macros.items()):
        master, status, x, y, orient = component
        box = box_of(component, sizes, dbu)
        boxes[name] = box
        faults = []
        if orient not in ("N", "FN"):
            faults.append(f"orientation {orient}")
        if status not in ("FIXED", "FIRM"):
            faults.append(f"status {status}")
        if box[0] < cx0 or box[1] < cy0 or box[2] > cx1 or box[3] > cy1:
            faults.append("outside the core")
        if box[1] != cy0 and box[3] != cy1:
            faults.append("flush with neither long edge")
        if (box[0] - cx0) % round(0.054 * dbu):
            faults.append("off the site grid")
        if (y + round(pin_centre[master] * dbu) - track[0]) % track[1]:
            faults.append("pins off the M4 tracks")
        item(f"{label} macro {name}", not faults,
             f"{master} {'R0' if orient == 'N' else 'MY' if orient == 'FN' else orient} at "
             f"{x / dbu:.3f} {y / dbu:.3f}" + ("; " + ", ".join(faults) if faults else ""))
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    item(f"{label} macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs")
    if PLAN["name"] == "wide":
        check_wide_macros(layout, macros, boxes, config, label)
        return boxes

    # Capture pairs face each other across the pin channel, with a placeable strip between the
    # pairs and every capture SRAM west of the timing recovery region
    edges = [float(v) for v in config["REGION_EDGES"].split()]
    scale = (cx1 - cx0) / dbu / edges[-1]
    channel = round(float(config["PIN_CHANNEL"]) * dbu)
    strip_min = float(config["MACRO_STRIP_MIN"])
    capture = [n for n in names if re.search(r"u_buf_s[01]_p[01]_h[01]", n)]
    library = [n for n in names if re.search(r"u_lib_(lo|hi)", n)]
    trec_start = cx0 + edges[2] * scale * dbu
    facing = []
    for name in capture:
        if macros[name][4] == "FN":
            partner = [m for m in capture if macros[m][4] == "N" and boxes[m][0] == boxes[name][2] + channel
                       and boxes[m][1] == boxes[name][1]]
            if not partner:
                facing.append(name)
    inside = all(boxes[n][2] <= trec_start for n in capture)
    item(f"{label} capture columns", len(capture) == 8 and not facing and inside,
         f"{len(capture)} SRAMs west of the timing recovery region at {edges[2] * scale:.1f} um: {inside}, "
         f"MY columns without an R0 partner across the {channel / dbu:.0f} um channel: {len(facing)}")
    pair_x = sorted({boxes[n][0] for n in capture if macros[n][4] == "FN"})
    pair_end = sorted({boxes[n][2] for n in capture if macros[n][4] == "N"})
    strip = (pair_x[1] - pair_end[0]) / dbu if len(pair_x) == 2 and len(pair_end) == 2 else 0.0
    item(f"{label} strip between the capture pairs", strip >= strip_min,
         f"{strip:.3f} um, at least {strip_min:.1f}")
    lo = [n for n in library if "u_lib_lo" in n]
    hi = [n for n in library if "u_lib_hi" in n]
    back_to_back = False
    if len(lo) == 1 and len(hi) == 1:
        gap = boxes[hi[0]][0] - boxes[lo[0]][2]
        back_to_back = (macros[lo[0]][4] == "N" and macros[hi[0]][4] == "FN" and 0 <= gap < 0.1 * dbu
                        and cx0 + edges[3] * scale * dbu <= boxes[lo[0]][0]
                        and boxes[hi[0]][2] <= cx0 + edges[4] * scale * dbu)
    item(f"{label} code library", back_to_back,
         "u_lib_lo R0 west of u_lib_hi MY, back to back inside the correlator region" if back_to_back
         else "not a back-to-back R0 (u_lib_lo), MY (u_lib_hi) pair inside the correlator region")
    return boxes


def check_wide_macros(layout, macros, boxes, config, label):
    dbu = layout["dbu"]
    cx0, cy0, cx1, cy1 = core_of(layout)
    edges = [float(v) for v in config["REGION_EDGES"].split()]
    scale = (cx1 - cx0) / dbu / edges[-1]
    site = round(0.054 * dbu)

    def orientation(name):
        orient = macros[name][4]
        return "R0" if orient == "N" else "MY" if orient == "FN" else orient

    def find(pattern):
        found = [n for n in boxes if re.search(pattern, n)]
        return found[0] if len(found) == 1 else None

    # Slot 0 against the west edge and slot 1 facing it across the pin channel, both west of
    # the timing recovery region's east edge
    first = find(r"u_buf_s0[./]u_ram$")
    second = find(r"u_buf_s1[./]u_ram$")
    channel = round(float(config["PIN_CHANNEL"]) * dbu)
    trec_end = cx0 + edges[2] * scale * dbu
    if first and second:
        gap = boxes[second][0] - boxes[first][2]
        east_end = max(boxes[first][2], boxes[second][2])
        paired = (orientation(first) == "MY" and boxes[first][0] == cx0 and orientation(second) == "R0"
                  and abs(gap - channel) < site and east_end <= trec_end)
        item(f"{label} capture pair", paired,
             f"u_buf_s0 {orientation(first)} {(boxes[first][0] - cx0) / dbu:.3f} um from the west edge, u_buf_s1 "
             f"{orientation(second)} across a {gap / dbu:.3f} um channel, east end {east_end / dbu:.3f} um; target "
             f"MY flush west, R0 across PIN_CHANNEL {channel / dbu:g} um, west of {trec_end / dbu:.3f} um")
    else:
        item(f"{label} capture pair", False, "no single u_buf_s0 and u_buf_s1 SRAM")

    # The library faces east toward the lanes from the correlator region's west end
    library = find(r"u_lib[./]u_ram$")
    cor_start = cx0 + edges[3] * scale * dbu
    cor_end = cx0 + edges[4] * scale * dbu
    if library:
        box = boxes[library]
        west_end = cor_start <= box[0] and box[2] <= cor_end and box[0] - cor_start <= cor_end - box[2]
        item(f"{label} code library", orientation(library) == "MY" and west_end,
             f"u_lib {orientation(library)} at {box[0] / dbu:.3f} to {box[2] / dbu:.3f} um, correlator region "
             f"{cor_start / dbu:.3f} to {cor_end / dbu:.3f} um; target MY at the region's west end")
    else:
        item(f"{label} code library", False, "no single u_lib SRAM")


def check_keepouts(layout, boxes, sizes, classes, config):
    dbu = layout["dbu"]
    halo = round(float(config["MACRO_HALO"]) * dbu)
    cx0, cy0, cx1, cy1 = core_of(layout)
    # Points in a ring of the halo's width around each SRAM, inside the core and off every SRAM,
    # must all lie in a placement blockage.
    step = dbu // 2

    def inside(point, box):
        return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]

    uncovered = []
    for name, box in boxes.items():
        points = []
        for depth in (halo // 4, halo // 2, halo - 1):
            for x in range(box[0] - depth, box[2] + depth + 1, step):
                points += [(x, box[1] - depth), (x, box[3] + depth)]
            for y in range(box[1] - depth, box[3] + depth + 1, step):
                points += [(box[0] - depth, y), (box[2] + depth, y)]
        for point in points:
            if not inside(point, (cx0, cy0, cx1, cy1)) or any(inside(point, b) for b in boxes.values()):
                continue
            if not any(inside(point, b) for b in layout["blockages"]):
                uncovered.append(name)
                break
    item("keep-outs around macros", not uncovered and bool(layout["blockages"]),
         f"{len(layout['blockages'])} placement blockages, {len(uncovered)} SRAMs without a full "
         f"{halo / dbu:.2f} um keep-out" + (f", such as {uncovered[0]}" if uncovered else ""))

    intruders = []
    for name, component in layout["components"].items():
        master = component[0]
        kind = classes.get(master, "")
        if kind.startswith("BLOCK") or "WELLTAP" in kind or master.startswith("TAPCELL"):
            continue
        cell = box_of(component, sizes, dbu)
        for block in layout["blockages"]:
            if cell[0] < block[2] and block[0] < cell[2] and cell[1] < block[3] and block[1] < cell[3]:
                intruders.append(name)
                break
    item("cells outside keep-outs", not intruders,
         f"{len(intruders)} placed cells inside a keep-out" + (f", such as {intruders[0]}" if intruders else ""))


def pin_side(pin, die, dbu):
    x, y, orient = pin["at"]
    rx0, ry0, rx1, ry1 = pin["rect"]
    box = (x + rx0, y + ry0, x + rx1, y + ry1)
    distance = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
    side = min(distance, key=distance.get)
    return side if distance[side] <= dbu else "inside", ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_pins(layout, config, sizes):
    dbu = layout["dbu"]
    die = layout["die"]
    cx0, cy0, cx1, cy1 = core_of(layout)
    edges = [float(v) for v in config["REGION_EDGES"].split()]
    scale = (cx1 - cx0) / dbu / edges[-1]
    capture_rams = [c for n, c in layout["components"].items() if re.search(PLAN["capture"], n)]
    if not capture_rams:
        raise Unreadable("no capture SRAMs in the placed DEF")
    capture_end = max(box_of(c, sizes, dbu)[2] for c in capture_rams)
    wrong = []
    counts = {"north": 0, "south": 0, "east": 0}
    signal_pins = {n: p for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    for name, pin in sorted(signal_pins.items()):
        if pin["at"] is None or pin["rect"] is None:
            wrong.append(f"{name} unplaced")
            continue
        side, (x, y) = pin_side(pin, die, dbu)
        wanted = ("north" if any(re.fullmatch(p, name) for p in NORTH) else
                  "south" if any(re.fullmatch(p, name) for p in SOUTH) else
                  "east" if any(re.fullmatch(p, name) for p in EAST) else None)
        if wanted is None:
            wrong.append(f"{name} is no port of the plan")
        elif side != wanted:
            wrong.append(f"{name} on the {side} side, not {wanted}")
        else:
            counts[side] += 1
            # Release 4.1 keeps release 3.0's pins, and its narrower capture region leaves the
            # upper data pins to the east. The sign-off holds them to release 3.0's places instead.
            if side == "north" and name != "pulse_present" and PLAN["name"] != "wide" \
                    and not (cx0 <= x <= capture_end):
                wrong.append(f"{name} not over the capture region")
            layer = "M4" if side == "east" else "M5"
            if pin["layer"] != layer:
                wrong.append(f"{name} on {pin['layer']}, not {layer}")
            if name.startswith("rpt_") and not (cx0 + edges[4] * scale * dbu <= x <= cx1):
                wrong.append(f"{name} not under the report unit")
    item("pin sides and layers", not wrong,
         f"north {counts['north']}, south {counts['south']}, east {counts['east']}"
         + (f"; {len(wrong)} misplaced, such as {wrong[0]}" if wrong else ""))

    clock = signal_pins.get("clk_smp")
    if clock and clock["at"]:
        side, (x, y) = pin_side(clock, die, dbu)
        middle = (die[0] + die[2]) / 2
        item("clk_smp at the south midpoint", side == "south" and abs(x - middle) <= dbu,
             f"{side} side, {(x - middle) / dbu:+.3f} um from the midpoint")
    else:
        item("clk_smp at the south midpoint", False, "no clk_smp pin")

    gate = [c for n, c in layout["components"].items() if "u_gate_cap" in n and c[0].startswith("ICG")]
    pulse = signal_pins.get("pulse_present")
    if gate and pulse and pulse["at"]:
        side, (x, y) = pin_side(pulse, die, dbu)
        offset = (x - gate[0][2]) / dbu
        item("pulse_present above the capture gate", side == "north" and abs(offset) <= 5,
             f"{side} side, {offset:+.2f} um from the gate")
    else:
        item("pulse_present above the capture gate", False, "no capture gate or no pulse_present pin")


def check_layers(layout, label):
    pins = {p["layer"] for p in layout["pins"].values() if p["layer"]}
    used = pins | layout["wired_layers"]
    high = sorted(layer for layer in used if layer in METALS and METALS.index(layer) > METALS.index(TOP_LAYER))
    item(f"{label} layers", not high, f"pins and wires on {', '.join(sorted(used))}; above M7: {high or 'none'}")


def check_chains(path, layout):
    if not os.path.exists(path):
        raise Unreadable(f"{path} not found")
    chains = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        header = re.match(r"chain (\d+) trunk (\S+) length (\d+) in (\S+) out (\S+)$", line.strip())
        if header:
            chains.append({"index": int(header.group(1)), "trunk": header.group(2), "length": int(header.group(3)),
                           "in": header.group(4), "out": header.group(5), "flops": []})
        elif line.startswith("  ") and chains:
            words = line.split()
            chains[-1]["flops"].append((words[0], len(words) > 1 and words[1] == "sync_first"))
        else:
            raise Unreadable(f"{path}: unparsed line {line.strip()[:60]}")
    item("scan chain count", len(chains) == CHAINS and sorted(c["index"] for c in chains) == list(range(CHAINS)),
         f"{len(chains)} chains, target {CHAINS}")

    faults = []
    for chain in chains:
        i = chain["index"]
        if chain["in"] != f"scan_in[{i}]" or chain["out"] != f"scan_out[{i}]":
            faults.append(f"chain {i} runs {chain['in']} to {chain['out']}")
        if chain["length"] != len(chain["flops"]) or not chain["flops"]:
            faults.append(f"chain {i} lists {len(chain['flops'])} flops for length {chain['length']}")
        if chain["flops"] and chain["flops"][-1][1]:
            faults.append(f"chain {i} ends on synchronizer {chain['flops'][-1][0]}")
        for port in (chain["in"], chain["out"]):
            if port not in layout["pins"]:
                faults.append(f"no pin {port}")
    item("scan chain ports and ends", not faults, faults[0] if faults else "scan_in[i] to scan_out[i], none "
         "ending on a synchronizer's first stage")

    trunks = sorted(c["trunk"] for c in chains)
    item("scan chain trunks", trunks == ["clk_reg"] + ["clk_smp"] * (CHAINS - 1),
         f"{trunks.count('clk_smp')} on clk_smp, {trunks.count('clk_reg')} on clk_reg")
    lengths = [c["length"] for c in chains if c["trunk"] == "clk_smp"]
    spread = max(lengths) - min(lengths) if lengths else -1
    item("scan chain balance", 0 <= spread <= 2,
         f"clk_smp chains {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
         f"clk_reg chain {sum(c['length'] for c in chains if c['trunk'] == 'clk_reg')}")

    listed = [name for c in chains for name, sync in c["flops"]]
    components = layout["components"]
    missing = [n for n in listed if n not in components or not components[n][0].startswith("SDF")]
    flops = {n for n, c in components.items() if re.match(r"(SDF|DFF|DHL|DLL)", c[0])}
    unchained = sorted(flops - set(listed))
    item("scan chain cover", not missing and not unchained and len(listed) == len(set(listed)),
         f"{len(listed)} flops listed, {len(missing)} not scan flops of the layout, {len(unchained)} flops on "
         f"no chain, {len(listed) - len(set(listed))} listed twice")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, action="append",
                        help="flow settings; later files override earlier ones")
    parser.add_argument("--strip", choices=sorted(STRIPS), default="slot", help="outline targets")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF written by the placement stage")
    parser.add_argument("--chains", required=True, help="scan chain list of the placement stage")
    parser.add_argument("--macros", help="SRAM masters, by default SRAM_MACROS")
    args = parser.parse_args()

    global STRIP, PLAN
    STRIP = STRIPS[args.strip]
    try:
        macros = sram_macros(args.macros)
        if tuple(sorted(macros)) not in PLANS:
            raise Unreadable(f"no macro plan for SRAMs {' '.join(macros)}")
        PLAN = PLANS[tuple(sorted(macros))]
        config = read_config(args.config)
        for key in PLAN["settings"]:
            if key not in config:
                raise Unreadable(f"{args.config} has no {key}")
        sizes, classes, pin_centre = read_lef_sizes(args.platform, macros)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        for layout in (floorplan, placed):
            layout["macro_boxes"] = [box_of(c, sizes, layout["dbu"])
                                     for c in macros_of(layout, sizes, classes).values()]

        check_settings(config)
        check_outline(floorplan, "floorplan")
        check_utilization(floorplan, sizes, classes)
        check_outline(placed, "placed")
        boxes = check_macros(placed, sizes, classes, pin_centre, config, "placed")
        check_keepouts(placed, boxes, sizes, classes, config)
        check_pins(placed, config, sizes)
        check_layers(placed, "placed")
        check_chains(args.chains, placed)
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        item("input", False, f"cannot check: {error}")

    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
