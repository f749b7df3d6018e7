#!/usr/bin/env python3
# =============================================================================
# top_grid_ir.py : static IR drop of the top's routed grid
# =============================================================================

import argparse
import bisect
import csv
import os
import re
import resource
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

# The machine is shared, so the linear algebra gets four threads at most.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = min(os.environ.get(variable, "4"), "4", key=int)

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.csgraph as csgraph
import scipy.sparse.linalg as linalg

ROOT = Path(__file__).resolve().parent.parent

# ASAP7 extraction values that the sign-off IR check applies (ohm/sq, ohm/cut)
OHMS = {
    "M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
    "M6": 0.38,  "M7": 0.401, "M8": 0.401, "M9": 0.401,
    "V0": 0.0,   "V1": 17.2,  "V2": 17.2,  "V3": 17.2,  "V4": 11.8,
    "V5": 11.8,  "V6": 8.2,   "V7": 8.2,   "V8": 6.3,   "V9": 6.3,
}
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
RAIL_LAYER = "M1"

SUPPLY_V     = 0.7
LIMIT_PCT    = 1.5
PITCH_UM     = 1.0
LONG_VIA_UM  = 2.0
RESIDUAL_MAX = 1e-9

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Net attributes that do not change the grid's resistance
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP",
                  "PROPERTY", "SHIELDNET"}


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def orient_point(orient, x, y):
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x)}[orient]


def place_rect(rect, orient, bounds, origin):
    """Master rectangle to die coordinates for a placement at origin."""
    corners = [orient_point(orient, x, y) for x in (rect[0], rect[2]) for y in (rect[1], rect[3])]
    frame = [orient_point(orient, x, y) for x in (bounds[0], bounds[2]) for y in (bounds[1], bounds[3])]
    shift_x = origin[0] - min(x for x, _ in frame)
    shift_y = origin[1] - min(y for _, y in frame)
    return (min(x for x, _ in corners) + shift_x, min(y for _, y in corners) + shift_y,
            max(x for x, _ in corners) + shift_x, max(y for _, y in corners) + shift_y)


# =============================================================================
# LEF
# =============================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.size = (0.0, 0.0)
        self.origin = (0.0, 0.0)
        self.supply = defaultdict(list)


class ViaDefinition:
    def __init__(self, name, bottom, cut, top, cuts, box):
        self.name = name
        self.bottom = bottom
        self.cut = cut
        self.top = top
        self.cuts = cuts
        self.box = box


def lef_tokens(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path} can't be read ({error.strerror})") from None
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def skip_statement(tokens, i):
    while tokens[i] != ";":
        i += 1
    return i + 1


def skip_block(tokens, i, name):
    while not (tokens[i] == "END" and tokens[i + 1] == name):
        i += 1
    return i + 2


def read_lef_port(tokens, i):
    """Layer rectangles of one PORT in microns, and any shape not read."""
    rects = []
    unread = None
    layer = None
    while tokens[i] != "END":
        keyword = tokens[i]
        if keyword == "LAYER":
            layer = tokens[i + 1]
        elif keyword == "RECT":
            values = tokens[i + 1:tokens.index(";", i)]
            if values[0] == "MASK":
                values = values[2:]
            x0, y0, x1, y1 = (float(value) for value in values[-4:])
            rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in ("POLYGON", "VIA"):
            unread = keyword
        i = skip_statement(tokens, i)
    return rects, unread, i + 1


def read_lef(path, masters, vias, dbu):
    tokens = lef_tokens(path) + ["END", "LIBRARY"]
    try:
        read_lef_tokens(tokens, path, masters, vias, dbu)
    except (IndexError, ValueError) as error:
        raise Unreadable(f"{path} can't be parsed ({type(error).__name__}: {error})") from None


def read_lef_tokens(tokens, path, masters, vias, dbu):
    i = 0
    while i < len(tokens):
        keyword = tokens[i]
        if keyword == "END" and tokens[i + 1] == "LIBRARY":
            break
        if keyword == "MACRO":
            i = read_lef_macro(tokens, i + 1, path, masters)
        elif keyword == "VIA":
            i = read_lef_via(tokens, i + 1, path, vias, dbu)
        elif keyword in ("LAYER", "VIARULE", "SITE", "NONDEFAULTRULE"):
            i = skip_block(tokens, i + 2, tokens[i + 1])
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            i = skip_block(tokens, i + 1, keyword)
        else:
            i = skip_statement(tokens, i)


def read_lef_macro(tokens, i, path, masters):
    master = Master(tokens[i])
    i += 1
    while not (tokens[i] == "END" and tokens[i + 1] == master.name):
        keyword = tokens[i]
        if keyword == "CLASS":
            master.block = tokens[i + 1] == "BLOCK"
            i = skip_statement(tokens, i)
        elif keyword == "SIZE":
            master.size = (float(tokens[i + 1]), float(tokens[i + 3]))
            i = skip_statement(tokens, i)
        elif keyword == "ORIGIN":
            master.origin = (float(tokens[i + 1]), float(tokens[i + 2]))
            i = skip_statement(tokens, i)
        elif keyword == "PIN":
            i = read_lef_pin(tokens, i + 1, path, master)
        elif keyword == "OBS":
            i += 1
            while tokens[i] != "END":
                i = skip_statement(tokens, i)
            i += 1
        else:
            i = skip_statement(tokens, i)
    masters[master.name] = master
    return i + 2


def read_lef_pin(tokens, i, path, master):
    name = tokens[i]
    use = None
    ports = []
    unread = None
    i += 1
    while not (tokens[i] == "END" and tokens[i + 1] == name):
        if tokens[i] == "USE":
            use = tokens[i + 1]
            i = skip_statement(tokens, i)
        elif tokens[i] == "PORT":
            rects, shape, i = read_lef_port(tokens, i + 1)
            ports.extend(rects)
            unread = unread or shape
        else:
            i = skip_statement(tokens, i)
    if use in ("POWER", "GROUND"):
        if unread:
            raise Unreadable(f"{path}: {unread} in supply pin {name} of {master.name} is not read")
        master.supply[name].extend(ports)
    return i + 2


def read_lef_via(tokens, i, path, vias, dbu):
    name = tokens[i]
    i += 1
    while tokens[i].upper() in ("DEFAULT", "GENERATED", ";"):
        i += 1
    shapes = []
    layer = None
    while not (tokens[i] == "END" and tokens[i + 1] == name):
        if tokens[i] == "LAYER":
            layer = tokens[i + 1]
        elif tokens[i] == "RECT":
            values = [float(value) for value in tokens[i + 1:tokens.index(";", i)] if value != "MASK"]
            shapes.append((layer, *(round(value * dbu) for value in values[-4:])))
        i = skip_statement(tokens, i)
    if shapes:
        try:
            vias.setdefault(name, via_from_rects(name, shapes))
        except Unreadable:
            pass
    return i + 2


def via_from_rects(name, shapes):
    layers = {shape[0] for shape in shapes}
    cuts = [shape for shape in shapes if shape[0] not in METALS]
    metals = sorted((layer for layer in layers if layer in METALS), key=METALS.index)
    if len(metals) != 2 or len({shape[0] for shape in cuts}) != 1 or cuts[0][0] not in OHMS:
        raise Unreadable(f"via {name}: layers {sorted(map(str, layers))} are not two metals and one cut")
    box = (min(c[1] for c in cuts), min(c[2] for c in cuts), max(c[3] for c in cuts), max(c[4] for c in cuts))
    return ViaDefinition(name, metals[0], cuts[0][0], metals[1], len(cuts), box)


# =============================================================================
# DEF
# =============================================================================

class Wire:
    __slots__ = ("layer", "horizontal", "centre", "low", "high", "width", "positions")

    def __init__(self, layer, horizontal, centre, low, high, width):
        self.layer = layer
        self.horizontal = horizontal
        self.centre = centre
        self.low = low
        self.high = high
        self.width = width
        self.positions = set()


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.die = None
        self.vias = {}
        self.components = {}
        self.wires = defaultdict(list)
        self.via_uses = defaultdict(list)
        self.connections = defaultdict(set)
        self.pin_shapes = defaultdict(list)
        self.lef_vias = {}


def numbers_in(tokens):
    return [int(round(float(token))) for token in tokens if re.fullmatch(r"-?\d+(\.\d*)?", token)]


def def_via(tokens):
    name = tokens[1]
    fields = {}
    shapes = []
    i = 2
    while tokens[i] != ";":
        if tokens[i] != "+":
            raise Unreadable(f"via {name}: unexpected {tokens[i]!r}")
        j = i + 2
        while tokens[j] not in ("+", ";"):
            j += 1
        key, values = tokens[i + 1], tokens[i + 2:j]
        if key == "RECT":
            shapes.append((values[0], *numbers_in(values[1:])))
        elif key == "POLYGON":
            points = numbers_in(values[1:])
            xs, ys = points[0::2], points[1::2]
            shapes.append((values[0], min(xs), min(ys), max(xs), max(ys)))
        elif key == "PATTERN":
            raise Unreadable(f"via {name}: cut PATTERN is not read")
        elif key != "MASK":
            fields[key] = values
        i = j
    if shapes:
        return via_from_rects(name, shapes)
    if not {"CUTSIZE", "LAYERS", "CUTSPACING"} <= set(fields):
        raise Unreadable(f"via {name}: neither RECTs nor CUTSIZE, LAYERS and CUTSPACING")
    bottom, cut, top = fields["LAYERS"]
    if cut not in OHMS or bottom not in METALS or top not in METALS:
        raise Unreadable(f"via {name}: layers {bottom} {cut} {top} are not in the resistance table")
    width, height = (int(value) for value in fields["CUTSIZE"])
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
    span_x = columns * width + (columns - 1) * space_x
    span_y = rows * height + (rows - 1) * space_y
    box = (origin_x - span_x // 2, origin_y - span_y // 2, origin_x + span_x // 2, origin_y + span_y // 2)
    if METALS.index(bottom) > METALS.index(top):
        bottom, top = top, bottom
    return ViaDefinition(name, bottom, cut, top, rows * columns, box)


def def_component(tokens, design):
    name, master = plain(tokens[1]), tokens[2]
    for i, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[i - 1] == "+":
            design.components[name] = (master, int(tokens[i + 2]), int(tokens[i + 3]), tokens[i + 5])
            return
    design.components[name] = (master, None, None, None)


def def_pin(tokens, design, nets):
    net = None
    ports = [[]]
    places = [None]
    i = 2
    while tokens[i] != ";":
        if tokens[i] != "+":
            i += 1
            continue
        key = tokens[i + 1]
        if key == "NET":
            net = tokens[i + 2]
        elif key == "PORT":
            if ports[-1] or places[-1]:
                ports.append([])
                places.append(None)
        elif key == "LAYER":
            j = tokens.index(")", tokens.index(")", i) + 1)
            x0, y0, x1, y1 = numbers_in(tokens[i + 3:j])[-4:]
            ports[-1].append((tokens[i + 2], x0, y0, x1, y1))
        elif key in ("POLYGON", "VIA") and net in nets:
            raise Unreadable(f"pin {tokens[1]} of {net}: {key} shapes are not read")
        elif key in ("PLACED", "FIXED", "COVER"):
            places[-1] = (int(tokens[i + 3]), int(tokens[i + 4]), tokens[i + 6])
        i += 2
    if net not in nets:
        return
    for shapes, place in zip(ports, places):
        if place is None:
            continue
        x, y, orient = place
        for layer, x0, y0, x1, y1 in shapes:
            corners = [orient_point(orient, px, py) for px in (x0, x1) for py in (y0, y1)]
            design.pin_shapes[net].append((layer, min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                                           max(c[0] for c in corners) + x, max(c[1] for c in corners) + y))


def segment(layer, width, start, end):
    if start[1] == end[1]:
        return (layer, True, start[1], min(start[0], end[0]), max(start[0], end[0]), width)
    if start[0] == end[0]:
        return (layer, False, start[0], min(start[1], end[1]), max(start[1], end[1]), width)
    raise Unreadable(f"diagonal {layer} wire from {start} to {end}")


def rect_segment(layer, x0, y0, x1, y1):
    if x1 - x0 >= y1 - y0:
        return segment(layer, y1 - y0, (x0, (y0 + y1) // 2), (x1, (y0 + y1) // 2))
    return segment(layer, x1 - x0, ((x0 + x1) // 2, y0), ((x0 + x1) // 2, y1))


def add_segment(design, net, layer, width, start, end):
    if start != end and width > 0:
        design.wires[net].append(segment(layer, width, start, end))


def def_wiring(tokens, i, design, net):
    """One ROUTED (or FIXED, COVER, SHIELD) wiring with its NEW parts."""
    while True:
        layer, width = tokens[i], int(tokens[i + 1])
        i += 2
        while tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
            i += 3
        point = None
        while tokens[i] not in ("NEW", "+", ";"):
            token = tokens[i]
            if token == "(":
                end = tokens.index(")", i)
                if end - i not in (3, 4):
                    raise Unreadable(f"net {net}: bad point {' '.join(tokens[i:end + 1])}")
                x = point[0] if tokens[i + 1] == "*" else int(tokens[i + 1])
                y = point[1] if tokens[i + 2] == "*" else int(tokens[i + 2])
                if point is not None:
                    add_segment(design, net, layer, width, point, (x, y))
                point = (x, y)
                i = end + 1
            elif token == "MASK":
                i += 2
            else:
                via = design.vias.get(token) or design.lef_vias.get(token)
                if via is None:
                    raise Unreadable(f"net {net}: via {token} is not defined")
                if point is None:
                    raise Unreadable(f"net {net}: via {token} before any point")
                i += 1
                orient = "N"
                if tokens[i] in ORIENTS:
                    orient = tokens[i]
                    i += 1
                count_x = count_y = 1
                step_x = step_y = 0
                if tokens[i] == "DO":
                    count_x, count_y = int(tokens[i + 1]), int(tokens[i + 3])
                    step_x, step_y = int(tokens[i + 5]), int(tokens[i + 6])
                    i += 7
                for column in range(count_x):
                    for row in range(count_y):
                        design.via_uses[net].append((via, point[0] + column * step_x, point[1] + row * step_y, orient))
                layer = via.top if layer == via.bottom else via.bottom
        if tokens[i] != "NEW":
            return i
        i += 1


def def_special_net(tokens, design, nets):
    net = tokens[1]
    if net not in nets:
        return
    i = 2
    while tokens[i] == "(":
        design.connections[net].add((plain(tokens[i + 1]), tokens[i + 2]))
        i = tokens.index(")", i) + 1
    while tokens[i] != ";":
        if tokens[i] != "+":
            raise Unreadable(f"net {net}: unexpected {tokens[i]!r} in SPECIALNETS")
        key = tokens[i + 1]
        if key in ("ROUTED", "FIXED", "COVER"):
            i = def_wiring(tokens, i + 2, design, net)
        elif key == "SHIELD":
            i = def_wiring(tokens, i + 3, design, net)
        elif key == "RECT":
            values = numbers_in(tokens[i + 3:tokens.index(")", tokens.index(")", i) + 1)])
            design.wires[net].append(rect_segment(tokens[i + 2], *values[-4:]))
            i = tokens.index(")", tokens.index(")", i) + 1) + 1
        elif key in NET_ATTRIBUTES:
            i += 2
            while tokens[i] not in ("+", ";"):
                i += 1
        else:
            raise Unreadable(f"net {net}: + {key} in SPECIALNETS is not read")


def def_units(path):
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    return int(words[3])
                if words and words[0] in ("COMPONENTS", "SPECIALNETS"):
                    break
    except OSError as error:
        raise Unreadable(f"{path} can't be read ({error.strerror})") from None
    raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")


def read_def(path, nets, lef_vias):
    design = Design()
    design.lef_vias = lef_vias
    sections = {"VIAS": def_via, "COMPONENTS": def_component, "PINS": def_pin, "SPECIALNETS": def_special_net}
    section = None
    statement = []
    seen = set()
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"{path} can't be read ({error.strerror})") from None
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section == "PROPERTYDEFINITIONS":
                section = None if words[:2] == ["END", "PROPERTYDEFINITIONS"] else section
                continue
            if section is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    section = words[0]
                elif words[0] == "DESIGN":
                    design.name = words[1]
                elif words[0] == "UNITS":
                    design.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    values = numbers_in(words)
                    design.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[0] in sections:
                    section = words[0]
                    seen.add(section)
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section and not statement:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            try:
                if section == "VIAS":
                    design.vias[statement[1]] = def_via(statement)
                elif section == "COMPONENTS":
                    def_component(statement, design)
                elif section == "PINS":
                    def_pin(statement, design, nets)
                else:
                    def_special_net(statement, design, nets)
            except (IndexError, ValueError) as error:
                raise Unreadable(f"{path}: {section} statement {' '.join(statement[:4])} ... "
                                 f"can't be parsed ({error})") from None
            statement = []
    if section is not None:
        raise Unreadable(f"{path}: {section} has no END")
    for missing in ("UNITS", "DIEAREA", "DESIGN"):
        if {"UNITS": design.dbu, "DIEAREA": design.die, "DESIGN": design.name}[missing] is None:
            raise Unreadable(f"{path}: no {missing}")
    for missing in ("COMPONENTS", "SPECIALNETS"):
        if missing not in seen:
            raise Unreadable(f"{path}: no {missing} section")
    for net in nets:
        if not design.wires[net]:
            raise Unreadable(f"{path}: special net {net} has no wires")
    for net, shapes in design.pin_shapes.items():
        design.wires[net].extend(rect_segment(*shape) for shape in shapes)
    return design


# =============================================================================
# Power
# =============================================================================

def read_power_table(path):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"{path} can't be read ({error.strerror})") from None
    with stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not reader.fieldnames or not {"instance", "total_w"} <= set(reader.fieldnames):
            raise Unreadable(f"{path}: no instance and total_w columns")
        try:
            return {plain(row["instance"]): float(row["total_w"]) for row in reader}
        except (TypeError, ValueError):
            raise Unreadable(f"{path}: unreadable total_w on line {reader.line_num}") from None


def read_watts_list(path):
    """Instance powers of the sign-off IR run's script, or None without one."""
    if not path.exists():
        return None
    match = re.search(r"set ::so::watts \[list (.*?)\]\n", path.read_text())
    if not match:
        raise Unreadable(f"{path}: no watts list")
    items = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
    return {plain(name): float(value) for name, value in zip(items[0::2], items[1::2])}


def read_sources(path, nets):
    try:
        table = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path} can't be read ({error})") from None
    sources = table.get("power", {}).get("sources", {})
    points = {}
    for net in nets:
        entries = sources.get(net)
        if not entries:
            raise Unreadable(f"{path}: no power.sources.{net}")
        for entry in entries:
            if len(entry) not in (3, 5) or not isinstance(entry[0], str):
                raise Unreadable(f"{path}: source {entry} is neither [layer, x, y] nor [layer, x0, y0, x1, y1]")
        points[net] = entries
    return points


# =============================================================================
# Network
# =============================================================================

class WireIndex:
    """Wires of one net by layer and direction, sorted by centre line."""

    def __init__(self, wires):
        self.wires = wires
        self.groups = {}
        buckets = defaultdict(list)
        for number, wire in enumerate(wires):
            buckets[(wire.layer, wire.horizontal)].append(number)
        for key, numbers in buckets.items():
            numbers.sort(key=lambda number: wires[number].centre)
            centres = [wires[number].centre for number in numbers]
            widest = max(wires[number].width for number in numbers)
            self.groups[key] = (numbers, centres, widest)

    def near(self, layer, horizontal, low, high):
        group = self.groups.get((layer, horizontal))
        if group is None:
            return []
        numbers, centres, widest = group
        first = bisect.bisect_left(centres, low - widest // 2 - 1)
        last = bisect.bisect_right(centres, high + widest // 2 + 1)
        return numbers[first:last]

    def at_box(self, layer, x0, y0, x1, y1):
        found = []
        for horizontal in (True, False):
            across_low, across_high = (y0, y1) if horizontal else (x0, x1)
            along_low, along_high = (x0, x1) if horizontal else (y0, y1)
            for number in self.near(layer, horizontal, across_low, across_high):
                wire = self.wires[number]
                half = wire.width / 2
                if (wire.centre + half >= across_low and wire.centre - half <= across_high
                        and wire.high + half >= along_low and wire.low - half <= along_high):
                    found.append(number)
        return found

    def at(self, layer, x, y):
        return self.at_box(layer, x, y, x, y)


def merge_wires(raw):
    """Collinear overlapping wires of equal width become one."""
    groups = defaultdict(list)
    for layer, horizontal, centre, low, high, width in raw:
        groups[(layer, horizontal, centre, width)].append((low, high))
    wires = []
    for (layer, horizontal, centre, width), spans in groups.items():
        spans.sort()
        low, high = spans[0]
        for next_low, next_high in spans[1:]:
            if next_low <= high:
                high = max(high, next_high)
            else:
                wires.append(Wire(layer, horizontal, centre, low, high, width))
                low, high = next_low, next_high
        wires.append(Wire(layer, horizontal, centre, low, high, width))
    return wires


class Network:
    def __init__(self, design, net, pitch, blocks, pin_metal):
        self.design = design
        self.net = net
        self.pitch = max(1, round(pitch * design.dbu))
        raw = list(design.wires[net])

        # The blocks' supply pins join the vias that land on them, as in sign-off
        if pin_metal:
            for block in blocks:
                for (pin_net, layer), rects in block.rects.items():
                    if pin_net == net:
                        raw.extend(rect_segment(layer, *rect) for rect in rects)
        self.wires = merge_wires(raw)
        self.index = WireIndex(self.wires)
        self.free = {}
        self.joins = []
        self.vias = []
        self.spreads = []
        self.injections = []
        self.sources = []
        self.block_nodes = defaultdict(list)

    # -------------------------------------------------------------------------
    # Attachments
    # -------------------------------------------------------------------------

    def on_wire(self, number, x, y):
        wire = self.wires[number]
        along = x if wire.horizontal else y
        position = min(max(along, wire.low), wire.high)
        wire.positions.add(position)
        return ("wire", number, position)

    def node_at(self, layer, x, y, numbers=None):
        """Handle of the point, joined to every wire that covers it."""
        if numbers is None:
            numbers = self.index.at(layer, x, y)
        if not numbers:
            return self.free.setdefault((layer, x, y), ("free", layer, x, y))
        handles = [self.on_wire(number, x, y) for number in numbers]
        for other in handles[1:]:
            self.joins.append((handles[0], other))
        return handles[0]

    def same_layer_contacts(self):
        """Joins where wires of one layer overlap, along or across."""
        count = 0
        for number, wire in enumerate(self.wires):
            half = wire.width // 2
            for other_number in self.index.near(wire.layer, wire.horizontal, wire.centre - half, wire.centre + half):
                other = self.wires[other_number]
                if other_number <= number or abs(other.centre - wire.centre) > half + other.width // 2:
                    continue
                low, high = max(wire.low, other.low), min(wire.high, other.high)
                if low <= high:
                    for along in {low, high}:
                        self.join_positions(number, along, other_number, along)
                    count += 1
            if wire.horizontal:
                continue
            for other_number in self.index.near(wire.layer, True, wire.low - half, wire.high + half):
                other = self.wires[other_number]
                other_half = other.width // 2
                if (other.centre + other_half >= wire.low - half and other.centre - other_half <= wire.high + half
                        and other.low - other_half <= wire.centre + half
                        and other.high + other_half >= wire.centre - half):
                    self.join_positions(number, other.centre, other_number, wire.centre)
                    count += 1
        return count

    def join_positions(self, first, first_along, second, second_along):
        handles = []
        for number, along in ((first, first_along), (second, second_along)):
            wire = self.wires[number]
            position = min(max(along, wire.low), wire.high)
            wire.positions.add(position)
            handles.append(("wire", number, position))
        self.joins.append(tuple(handles))

    # -------------------------------------------------------------------------
    # Vias
    # -------------------------------------------------------------------------

    def add_vias(self, blocks):
        long_via = LONG_VIA_UM * self.design.dbu
        for via, x, y, orient in self.design.via_uses[self.net]:
            box = via.box
            if orient in ("E", "W", "FE", "FW"):
                box = (box[1], box[0], box[3], box[2])
            span_x, span_y = box[2] - box[0], box[3] - box[1]
            resistance = OHMS[via.cut] / via.cuts
            centre_x, centre_y = x + (box[0] + box[2]) // 2, y + (box[1] + box[3]) // 2
            if max(span_x, span_y) >= long_via and self.spread_via(via, centre_x, centre_y, span_x, span_y):
                continue
            bottom = self.node_at(via.bottom, centre_x, centre_y)
            top = self.node_at(via.top, centre_x, centre_y)
            if resistance == 0:
                self.joins.append((bottom, top))
            else:
                self.vias.append((bottom, top, 1.0 / resistance))
            for block in blocks:
                for layer, handle in ((via.bottom, bottom), (via.top, top)):
                    if block.lands(self.net, layer, centre_x, centre_y):
                        self.block_nodes[block.name].append((handle, via.cuts))

    def spread_via(self, via, x, y, span_x, span_y):
        """A via array along a rail: cuts shared out over the rail's nodes."""
        horizontal = span_x >= span_y
        half = (span_x if horizontal else span_y) // 2
        ends = []
        for layer in (via.bottom, via.top):
            numbers = [number for number in self.index.at(layer, x, y)
                       if self.wires[number].horizontal == horizontal]
            if not numbers:
                return False
            ends.append(numbers[0])
        along = x if horizontal else y
        low = max(along - half, *(self.wires[number].low for number in ends))
        high = min(along + half, *(self.wires[number].high for number in ends))
        if low >= high:
            return False
        conductance = via.cuts / OHMS[via.cut] if OHMS[via.cut] > 0 else None
        self.spreads.append((ends[0], ends[1], low, high, conductance))
        return True

    def finish_spreads(self):
        """Rungs at matching positions of both rails of every via array."""
        for bottom, top, low, high, conductance in self.spreads:
            lower, upper = self.wires[bottom], self.wires[top]
            grid = range((low // self.pitch + 1) * self.pitch, high, self.pitch)
            positions = {low, high, *grid}
            positions.update(p for p in lower.positions if low <= p <= high)
            positions.update(p for p in upper.positions if low <= p <= high)
            lower.positions.update(positions)
            upper.positions.update(positions)
            ordered = sorted(positions)
            for k, position in enumerate(ordered):
                left = ordered[k - 1] if k > 0 else position
                right = ordered[k + 1] if k + 1 < len(ordered) else position
                share = (right - left) / 2 / (high - low)
                handles = (("wire", bottom, position), ("wire", top, position))
                if conductance is None:
                    self.joins.append(handles)
                elif share > 0:
                    self.vias.append((*handles, conductance * share))

    # -------------------------------------------------------------------------
    # Currents and sources
    # -------------------------------------------------------------------------

    def add_cell(self, name, x0, y0, x1, y1, amps):
        centre = (x0 + x1) // 2
        for y in (y0, y1):
            numbers = [number for number in self.index.at(RAIL_LAYER, centre, y) if self.wires[number].horizontal]
            if numbers:
                self.injections.append((self.node_at(RAIL_LAYER, centre, y, numbers), amps, name))
                return True
        return False

    def add_source(self, entry):
        layer = entry[0]
        box = [round(value * self.design.dbu) for value in entry[1:]]
        if len(box) == 2:
            box = box * 2
        numbers = self.index.at_box(layer, *box)
        if not numbers:
            return False
        centre_x, centre_y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        handles = [self.on_wire(number, centre_x, centre_y) for number in numbers]
        self.sources.extend(handles)
        return True

    # -------------------------------------------------------------------------
    # Matrix
    # -------------------------------------------------------------------------

    def build(self):
        """Node numbers, coordinates and the branch list."""
        ids = {}
        layers, xs, ys = [], [], []
        from_nodes, to_nodes, conductances = [], [], []
        segments = 0
        for number, wire in enumerate(self.wires):
            ordered = sorted(wire.positions)
            previous = None
            for position in ordered:
                node = len(layers)
                ids[("wire", number, position)] = node
                layers.append(wire.layer)
                xs.append(position if wire.horizontal else wire.centre)
                ys.append(wire.centre if wire.horizontal else position)
                if previous is not None:
                    from_nodes.append(node - 1)
                    to_nodes.append(node)
                    conductances.append(wire.width / (OHMS[wire.layer] * (position - previous)))
                    segments += 1
                previous = position
        for handle in self.free.values():
            ids[handle] = len(layers)
            layers.append(handle[1])
            xs.append(handle[2])
            ys.append(handle[3])
        for first, second, conductance in self.vias:
            from_nodes.append(ids[first])
            to_nodes.append(ids[second])
            conductances.append(conductance)
        self.ids = ids
        self.layers = np.array(layers)
        self.xs = np.array(xs, dtype=np.int64)
        self.ys = np.array(ys, dtype=np.int64)
        self.branches = (np.array(from_nodes, dtype=np.int64), np.array(to_nodes, dtype=np.int64),
                         np.array(conductances))
        self.segments = segments


class Block:
    def __init__(self, name, master, x, y, orient, connections, dbu):
        self.name = name
        self.master = master.name
        self.rects = defaultdict(list)
        bounds = (0, 0, round(master.size[0] * dbu), round(master.size[1] * dbu))
        self.bounds = place_rect(bounds, orient, bounds, (x, y))
        shift = (round(master.origin[0] * dbu), round(master.origin[1] * dbu))
        for pin, shapes in master.supply.items():
            for net, pins in connections.items():
                if ("*", pin) not in pins and (name, pin) not in pins:
                    continue
                for layer, x0, y0, x1, y1 in shapes:
                    rect = tuple(round(value * dbu) + shift[k % 2] for k, value in enumerate((x0, y0, x1, y1)))
                    self.rects[(net, layer)].append(place_rect(rect, orient, bounds, (x, y)))

    def lands(self, net, layer, x, y):
        x0, y0, x1, y1 = self.bounds
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            return False
        return any(a <= x <= c and b <= y <= d for a, b, c, d in self.rects.get((net, layer), ()))


# =============================================================================
# Solve
# =============================================================================

def solve(network, blocks, block_amps, report):
    """Drop at every node, or a failure text."""
    network.build()
    ids = network.ids
    count = len(network.layers)
    from_nodes, to_nodes, conductances = network.branches

    # Joined nodes
    if network.joins:
        pairs = np.array([(ids[a], ids[b]) for a, b in network.joins], dtype=np.int64)
        links = sparse.coo_matrix((np.ones(len(pairs)), (pairs[:, 0], pairs[:, 1])), shape=(count, count))
        _, label = csgraph.connected_components(links, directed=False)
    else:
        label = np.arange(count)
    _, label = np.unique(label, return_inverse=True)
    nodes = label.max() + 1
    representative = np.zeros(nodes, dtype=np.int64)
    representative[label] = np.arange(count)
    from_nodes, to_nodes = label[from_nodes], label[to_nodes]
    keep = from_nodes != to_nodes
    from_nodes, to_nodes, conductances = from_nodes[keep], to_nodes[keep], conductances[keep]

    # Currents and sources
    amps = np.zeros(nodes)
    for handle, current, _ in network.injections:
        amps[label[ids[handle]]] += current
    for block in blocks:
        landings = network.block_nodes.get(block.name, [])
        total_cuts = sum(cuts for _, cuts in landings)
        for handle, cuts in landings:
            amps[label[ids[handle]]] += block_amps[block.name] * cuts / total_cuts
    source = np.zeros(nodes, dtype=bool)
    source[[label[ids[handle]] for handle in network.sources]] = True

    # Floating parts
    graph = sparse.coo_matrix((np.ones(len(from_nodes)), (from_nodes, to_nodes)), shape=(nodes, nodes))
    parts, part = csgraph.connected_components(graph, directed=False)
    fed = np.zeros(parts, dtype=bool)
    fed[part[source]] = True
    load = np.bincount(part, weights=amps, minlength=parts)
    floating = (~fed) & (load > 0)
    if floating.any():
        worst_part = np.argmax(np.where(floating, load, 0))
        where = representative[np.argmax(np.where(part == worst_part, amps, -1))]
        return (f"{floating.sum()} floating parts carry {load[floating].sum() * 1e3:.3f} mA, "
                f"the largest {load[worst_part] * 1e3:.3f} mA near {network.layers[where]} "
                f"({network.xs[where] / network.design.dbu:.3f}, {network.ys[where] / network.design.dbu:.3f})")
    active = fed[part]

    # Nodal equations
    unknown = active & ~source
    order = np.cumsum(unknown) - 1
    diagonal = np.bincount(from_nodes, weights=conductances, minlength=nodes) + \
        np.bincount(to_nodes, weights=conductances, minlength=nodes)
    inner = unknown[from_nodes] & unknown[to_nodes]
    rows = np.concatenate([order[from_nodes[inner]], order[to_nodes[inner]], order[unknown]])
    columns = np.concatenate([order[to_nodes[inner]], order[from_nodes[inner]], order[unknown]])
    values = np.concatenate([-conductances[inner], -conductances[inner], diagonal[unknown]])
    size = int(unknown.sum())
    matrix = sparse.csc_matrix((values, (rows, columns)), shape=(size, size))
    right = amps[unknown]
    try:
        solution = linalg.spsolve(matrix, right, permc_spec="MMD_AT_PLUS_A")
    except RuntimeError as error:
        return f"the nodal matrix can't be solved ({error})"
    if not np.all(np.isfinite(solution)):
        return "the nodal matrix is singular"
    residual = np.linalg.norm(matrix @ solution - right) / max(np.linalg.norm(right), 1e-30)
    if residual > RESIDUAL_MAX:
        return f"the solution's relative residual is {residual:.2e}, above {RESIDUAL_MAX:.0e}"
    drop = np.zeros(nodes)
    drop[unknown] = solution

    # Current balance at the sources
    fed_from = source[from_nodes] & ~source[to_nodes]
    fed_to = source[to_nodes] & ~source[from_nodes]
    delivered = (conductances[fed_from] * drop[to_nodes[fed_from]]).sum() + \
        (conductances[fed_to] * drop[from_nodes[fed_to]]).sum()
    total = amps[active].sum()
    if abs(delivered - total) > 1e-6 * max(total, 1e-12):
        return f"the sources deliver {delivered * 1e3:.6f} mA for a load of {total * 1e3:.6f} mA"

    report.update(drop=drop, label=label, representative=representative, nodes=int(active.sum()),
                  resistors=int((active[from_nodes]).sum()), segments=network.segments, total=total,
                  sources=int(source.sum()), unfed=int((~active).sum()))
    return None


# =============================================================================
# Main
# =============================================================================

def kit_lefs(explicit):
    if explicit:
        return [Path(lef) for lef in explicit]
    platform = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "lef"
    lefs = sorted(platform.glob("*tech*.lef")) + sorted(platform.glob("asap7sc7p5t_*.lef"))
    if not lefs:
        raise Unreadable(f"no ASAP7 LEFs in {platform} (FLOW_HOME)")
    return lefs


def block_lefs(design, masters, vias, explicit):
    """LEFs of the masters that the kit's LEFs leave out."""
    if explicit:
        return
    platform = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "lef"
    for name in sorted({master for master, *_ in design.components.values()} - set(masters)):
        for candidate in (ROOT / "build" / name / f"{name}.lef", platform / f"{name}.lef"):
            if candidate.exists():
                read_lef(candidate, masters, vias, design.dbu)
                break


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default=str(ROOT / "build/zsc_top/final.def"))
    parser.add_argument("--power", default=str(ROOT / "build/signoff/zsc_top/power/instances.tsv"),
                        help="sign-off power table (instance, ..., total_w)")
    parser.add_argument("--ir-run", help="sign-off IR folder whose NET.tcl lists the block powers "
                                         "(default: the ir folder of the power table's run)")
    parser.add_argument("--bumps", default=str(ROOT / "signoff/zsc_top_bumps.toml"))
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF to read instead of the kit's and the partitions' (repeatable)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=SUPPLY_V)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="drop limit in percent of the supply")
    parser.add_argument("--pitch", type=float, default=PITCH_UM, help="node pitch under via arrays, um")
    parser.add_argument("--no-blocks", action="store_true", help="hard blocks draw no current")
    parser.add_argument("--no-pin-metal", action="store_true",
                        help="leave the hard blocks' supply pin shapes out of the grid")
    parser.add_argument("--voltages", help="CSV of the drop at every loaded node")
    args = parser.parse_args()
    if args.ir_run is None:
        args.ir_run = str(Path(args.power).resolve().parent.parent / "ir")

    started = time.time()
    failures = 0
    title = "zsc_top"

    def judge(name, passed, detail):
        nonlocal failures
        failures += not passed
        print(f"IR {'PASS' if passed else 'FAIL'} {name} {detail}", flush=True)

    try:
        dbu = def_units(args.def_file)
        masters, lef_vias = {}, {}
        for lef in kit_lefs(args.lef):
            read_lef(lef, masters, lef_vias, dbu)
        design = read_def(args.def_file, set(args.nets), lef_vias)
        title = design.name
        block_lefs(design, masters, lef_vias, args.lef)
        print(f"{args.def_file}: {design.name}, {len(design.components):,} components, "
              f"{len(design.vias)} via definitions, {time.time() - started:.1f} s", flush=True)
        power = read_power_table(args.power)
        sources = read_sources(args.bumps, args.nets)
    except Unreadable as error:
        judge(title, False, str(error))
        return 1

    dbu = design.dbu
    blocks = []
    cells = []
    problems = []
    unplaced = 0
    for name, (master_name, x, y, orient) in design.components.items():
        master = masters.get(master_name)
        watts = power.get(name, 0.0)
        if master is None:
            if watts > 0:
                problems.append(f"{name}: no LEF for {master_name}")
            continue
        if x is None:
            unplaced += watts > 0
            continue
        if master.block:
            blocks.append(Block(name, master, x, y, orient, design.connections, dbu))
        elif watts > 0:
            width, height = round(master.size[0] * dbu), round(master.size[1] * dbu)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cells.append((name, x, y, x + width, y + height, watts / args.supply))
    missing = [name for name, watts in power.items() if watts > 0 and name not in design.components]
    if missing:
        problems.append(f"{len(missing)} powered instances of the table are not in the DEF (first {missing[0]})")
    if unplaced:
        problems.append(f"{unplaced} powered instances are not placed")
    if problems:
        judge(title, False, "; ".join(problems[:5]))
        return 1
    cell_watts = sum(cell[5] for cell in cells) * args.supply
    print(f"standard cells: {len(cells):,} with power, {cell_watts * 1e3:.3f} mW", flush=True)

    dump = open(args.voltages, "w", newline="") if args.voltages else None
    if dump:
        dump.write("instance,net,layer,x,y,drop_mv\n")
    for net in args.nets:
        net_started = time.time()
        name = f"{title}/{net}"

        # Block powers
        # The sign-off IR run's list wins over the power table, because it
        # already holds the SRAMs' allowance and the partitions' own totals.
        try:
            watts_list = read_watts_list(Path(args.ir_run) / f"{net}.tcl")
        except Unreadable as error:
            judge(name, False, str(error))
            continue
        block_amps = {}
        origins = []
        for block in blocks:
            if args.no_blocks:
                watts, origin = 0.0, "set to zero"
            elif watts_list and watts_list.get(block.name, 0) > 0:
                watts, origin = watts_list[block.name], "sign-off IR watts list"
            elif power.get(block.name, 0) > 0:
                watts, origin = power[block.name], "power table"
            else:
                watts, origin = 0.0, None
            if origin is None:
                origins.append(f"{block.name} has no power in the table or the watts list")
            block_amps[block.name] = watts / args.supply
            print(f"  {block.name:<14} {block.master:<18} {watts * 1e3:8.3f} mW  ({origin})")
        if any("has no power" in text for text in origins):
            judge(name, False, "; ".join(origins))
            continue

        # Grid
        network = Network(design, net, args.pitch, blocks, not args.no_pin_metal)
        contacts = network.same_layer_contacts()
        network.add_vias(blocks)
        unconnected = [block.name for block in blocks if not network.block_nodes.get(block.name)]
        if unconnected:
            judge(name, False, f"no via of {net} lands on the supply pins of {', '.join(unconnected)}")
            continue
        missed = [entry for entry in sources[net] if not network.add_source(entry)]
        if missed:
            judge(name, False, f"{len(missed)} of {len(sources[net])} source points of {args.bumps} "
                               f"land on no {net} wire (first {missed[0]})")
            continue
        railless = [cell[0] for cell in cells if not network.add_cell(*cell)]
        if railless:
            judge(name, False, f"{len(railless)} powered cells sit on no {RAIL_LAYER} rail of {net} "
                               f"(first {railless[0]})")
            continue
        network.finish_spreads()

        report = {}
        failure = solve(network, blocks, block_amps, report)
        if failure:
            judge(name, False, failure)
            continue

        # Results
        drop, label, representative = report["drop"], report["label"], report["representative"]
        worst = int(np.argmax(drop))
        where_node = representative[worst]

        def place(node):
            return f"{network.layers[node]} ({network.xs[node] / dbu:.3f}, {network.ys[node] / dbu:.3f})"

        millivolts = drop[worst] * 1e3
        percent = 100 * drop[worst] / args.supply
        print(f"  grid: {len(network.wires):,} wires after merging, {contacts:,} same-layer contacts, "
              f"{len(design.via_uses[net]):,} vias ({len(network.spreads):,} spread along rails)")
        print(f"  network: {report['nodes']:,} nodes, {report['resistors']:,} resistors "
              f"({report['segments']:,} wire segments), {report['sources']:,} source nodes, "
              f"{report['unfed']:,} unloaded nodes off the fed grid")
        print(f"  current: {report['total'] * 1e3:.3f} mA ({cell_watts / args.supply * 1e3:.3f} mA in cells)")
        print(f"  solver: sparse LU (SuperLU, minimum degree on A'+A), {time.time() - net_started:.1f} s")
        print(f"  worst: {millivolts:.3f} mV ({percent:.3f} %) at {place(where_node)}")
        for block in blocks:
            landings = network.block_nodes[block.name]
            block_nodes = np.array([label[network.ids[handle]] for handle, _ in landings])
            drops = drop[block_nodes]
            highest = block_nodes[int(np.argmax(drops))]
            print(f"  {block.name:<14} {len(landings):5d} vias, {sum(c for _, c in landings):6d} cuts, "
                  f"{block_amps[block.name] * 1e3:8.3f} mA, worst {drops.max() * 1e3:7.3f} mV "
                  f"({100 * drops.max() / args.supply:.3f} %) at {place(representative[highest])}, "
                  f"mean {drops.mean() * 1e3:7.3f} mV")
            if dump:
                for handle, _ in landings:
                    node = label[network.ids[handle]]
                    original = representative[node]
                    dump.write(f"{block.name},{net},{network.layers[original]},{network.xs[original] / dbu:.4f},"
                               f"{network.ys[original] / dbu:.4f},{drop[node] * 1e3:.6f}\n")
        if dump:
            for handle, _, cell in network.injections:
                node = label[network.ids[handle]]
                original = representative[node]
                dump.write(f"{cell},{net},{network.layers[original]},{network.xs[original] / dbu:.4f},"
                           f"{network.ys[original] / dbu:.4f},{drop[node] * 1e3:.6f}\n")
        judge(name, percent <= args.limit + 1e-9,
              f"{percent:.3f} % (at most {args.limit:g}), {millivolts:.3f} mV at {place(where_node)}")
        del network, report

    if dump:
        dump.close()
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"run: {time.time() - started:.1f} s, peak memory {peak:,.0f} MB")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        print(f"IR FAIL zsc_top {error}")
        sys.exit(1)
    except Exception as error:
        print(f"IR FAIL zsc_top the check stopped ({type(error).__name__}: {error})")
        sys.exit(1)
