"""Components and net connections of a placed or routed DEF, and pin directions from LEF."""

import gzip
import os
import re


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_components(path, places=None):
    """Instance name -> master name, from the COMPONENTS section; places, if given, gets
    instance name -> (x, y) of the placed origin in database units."""
    components = {}
    section = False
    with open_text(path) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if section:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[unescape(match.group(1))] = match.group(2)
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if place and places is not None and match:
                    places[unescape(match.group(1))] = (int(place.group(1)), int(place.group(2)))
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    return components


def read_nets(path):
    """Net name -> list of (instance or PIN, pin), from the NETS section."""
    nets = {}
    section = False
    statement = []
    with open_text(path) as text:
        for line in text:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            head = re.match(r"\s*-\s+(\S+)", body)
            if not head:
                continue
            # Routing starts at the first '+', and connections all stand before it
            connections = body.split("+", 1)[0]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
            nets[unescape(head.group(1))] = [(unescape(inst), pin) for inst, pin in pins]
    if not section:
        raise ValueError(f"{path} has no NETS section")
    return nets


def read_directions(lef_paths, sizes=None):
    """Master name -> {pin: direction}, from LEF MACRO sections; sizes, if given, gets
    master name -> (width, height) in microns."""
    masters = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open_text(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    masters[macro][pin] = words[1].rstrip(";")
                elif words[0] == "SIZE" and macro and not pin and sizes is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return masters


def sram_macros(names=None):
    """SRAM masters of the build: the names given, else make's SRAM_MACROS."""
    macros = (names or os.environ.get("SRAM_MACROS", "")).split()
    if not macros:
        raise ValueError("no SRAM macros named: give --macros or set SRAM_MACROS")
    return macros


def unescape(name):
    return name.replace("\\", "")
