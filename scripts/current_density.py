#!/usr/bin/env python3
# ============================================================================
# current_density.py : DC current density of the supply grid
# ============================================================================

import argparse
import csv
import math
import os
import re
import sys
import time
import traceback
from collections import defaultdict
from pathlib import Path

RAILS = ("VDD", "VSS")
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
UNITS = 1000
BUCKET = 10 * UNITS
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
LEF_TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;"#]+')
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"


class InputError(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path


def microns(value):
    return round(float(value) * UNITS)


def um(value):
    return value / UNITS


def platform_tech():
    if not os.environ.get("FLOW_HOME"):
        raise InputError("FLOW_HOME is not set, so give --tech-lef")
    return Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef" / "sg13g2_tech.lef"


def platform_cells():
    if not os.environ.get("FLOW_HOME") or not os.environ.get("PDK_ROOT"):
        raise InputError("FLOW_HOME or PDK_ROOT is not set, so give every cell LEF with --lef")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lef"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef" / f"{SRAM}.lef"
    return [platform / "sg13g2_stdcell.lef", platform / "sg13g2_io.lef", platform / "bondpad_70x70.lef", sram]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def turn_rect(rect, orient, dx=0, dy=0):
    x0, y0 = turn(rect[0], rect[1], orient)
    x1, y1 = turn(rect[2], rect[3], orient)
    return (min(x0, x1) + dx, min(y0, y1) + dy, max(x0, x1) + dx, max(y0, y1) + dy)


def place_rect(rect, orient, x, y, size):
    """A cell's rectangle in the block: the cell's own box lands at (x, y) after turning."""
    box = turn_rect((0, 0) + size, orient)
    shape = turn_rect(rect, orient)
    return (shape[0] - box[0] + x, shape[1] - box[1] + y, shape[2] - box[0] + x, shape[3] - box[1] + y)


def buckets(rect):
    for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
        for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
            yield bx, by


def inside(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class Lef:
    def __init__(self):
        self.layers = []
        self.kind = {}
        self.limit = {}
        self.vias = {}
        self.macros = {}

    def read(self, path, tech):
        tokens = []
        with open(need(path)) as stream:
            for line in stream:
                tokens.extend(token for token in LEF_TOKEN.findall(line) if not token.startswith("#"))
        self.tokens, self.path = tokens, path
        try:
            self.walk(tech)
        except (IndexError, ValueError) as error:
            raise InputError(f"{path}: unparsed LEF ({error or 'it ends inside a block'})") from None

    def statement(self, k):
        start = k
        while self.tokens[k] != ";":
            k += 1
        return self.tokens[start:k], k + 1

    def ends(self, k, name):
        return self.tokens[k].upper() == "END" and self.tokens[k + 1] == name

    def skip_to_end(self, k, name):
        while not self.ends(k, name):
            k += 1
        return k + 2

    def walk(self, tech):
        tokens = self.tokens
        k = 0
        while k < len(tokens):
            word = tokens[k].upper()
            if word == "END" and tokens[k + 1].upper() == "LIBRARY":
                return
            if word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                k += 1
                while not (tokens[k].upper() == "END" and tokens[k + 1].upper() == word):
                    k += 1
                k += 2
            elif word == "BEGINEXT":
                k = tokens.index("ENDEXT", k) + 1
            elif word == "LAYER" and tech:
                k = self.read_layer(k + 1)
            elif word == "VIA":
                k = self.read_via(k + 1)
            elif word in ("LAYER", "VIARULE", "SITE", "NONDEFAULTRULE"):
                k = self.skip_to_end(k + 2, tokens[k + 1])
            elif word == "MACRO":
                k = self.read_macro(k + 1)
            else:
                _, k = self.statement(k)

    def read_layer(self, k):
        name = self.tokens[k]
        self.layers.append(name)
        k += 1
        while not self.ends(k, name):
            words, k = self.statement(k)
            key = words[0].upper()
            if key == "TYPE":
                self.kind[name] = words[1].upper()
            elif key == "DCCURRENTDENSITY":
                if len(words) != 3 or words[1].upper() != "AVERAGE":
                    raise InputError(f"{self.path}: {name} gives DCCURRENTDENSITY as a table, "
                                     "and only a single AVERAGE value is read")
                self.limit[name] = float(words[2])
        return k + 2

    def read_via(self, k):
        name = self.tokens[k]
        k += 1
        if self.tokens[k].upper() in ("DEFAULT", "GENERATED"):
            k += 1
        shapes, layer = [], None
        while not self.ends(k, name):
            words, k = self.statement(k)
            key = words[0].upper()
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = words[3:] if words[1].upper() == "MASK" else words[1:]
                shapes.append((layer, tuple(microns(v) for v in values[:4])))
            elif key in ("POLYGON", "VIARULE"):
                shapes = f"a {key}"
        self.vias[name] = shapes
        return k + 2

    def read_macro(self, k):
        name = self.tokens[k]
        k += 1
        macro = {"size": None, "origin": (0, 0), "pins": {}}
        while not self.ends(k, name):
            key = self.tokens[k].upper()
            if key == "PIN":
                k = self.read_pin(k + 1, macro)
            elif key == "OBS":
                k = self.tokens.index("END", k) + 1
            else:
                words, k = self.statement(k)
                if key == "SIZE":
                    macro["size"] = (microns(words[1]), microns(words[3]))
                elif key == "ORIGIN":
                    macro["origin"] = (microns(words[1]), microns(words[2]))
        if macro["size"] is None:
            raise InputError(f"{self.path}: macro {name} has no SIZE")
        self.macros[name] = macro
        return k + 2

    def read_pin(self, k, macro):
        name = self.tokens[k]
        k += 1
        shapes, trouble = [], None
        ox, oy = macro["origin"]
        while not self.ends(k, name):
            if self.tokens[k].upper() != "PORT":
                _, k = self.statement(k)
                continue
            k += 1
            layer = None
            while self.tokens[k].upper() != "END":
                words, k = self.statement(k)
                key = words[0].upper()
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    values = words[3:] if words[1].upper() == "MASK" else words[1:]
                    x0, y0, x1, y1 = (microns(v) for v in values[:4])
                    shapes.append((layer, (min(x0, x1) + ox, min(y0, y1) + oy, max(x0, x1) + ox, max(y0, y1) + oy)))
                elif key in ("POLYGON", "VIA", "PATH"):
                    trouble = key
            k += 1
        macro["pins"][name] = (shapes, trouble)
        return k + 2


def read_lefs(tech_path, cell_paths):
    lef = Lef()
    lef.read(tech_path, tech=True)
    for path in cell_paths:
        lef.read(path, tech=False)

    metals = [name for name in lef.layers if lef.kind.get(name) == "ROUTING"]
    if not metals:
        raise InputError(f"{tech_path}: no routing layers")
    level = {name: k for k, name in enumerate(metals)}

    # Cut layer between its two metals
    between = {}
    for k, name in enumerate(lef.layers):
        if lef.kind.get(name) == "CUT":
            below = [m for m in lef.layers[:k] if m in level]
            above = [m for m in lef.layers[k + 1:] if m in level]
            if below and above:
                between[(below[-1], above[0])] = name
    return lef, metals, level, between


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_statements(stream, section, path):
    for line in stream:
        if line.startswith(f"{section} "):
            break
    else:
        raise InputError(f"{path}: no {section} section")
    lines = []
    for line in stream:
        if line.startswith(f"END {section}"):
            if lines:
                raise InputError(f"{path}: {section} ends inside a statement")
            return
        lines.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(lines).replace("(", " ( ").replace(")", " ) ").split()
            lines = []
    raise InputError(f"{path}: no END {section}")


def rule_via(words, name, path):
    """Cut array and both metal boxes of a via generated from a rule."""
    options, key = {}, None
    for word in words:
        if word == "+":
            key = None
        elif key is None:
            key = word.upper()
            options[key] = []
        elif word != ";":
            options[key].append(word)
    if "PATTERN" in options:
        raise InputError(f"{path}: via {name} leaves cuts out with a PATTERN, which is not read")
    try:
        cut_x, cut_y = (int(v) for v in options["CUTSIZE"])
        bottom, cut, top = options["LAYERS"]
        space_x, space_y = (int(v) for v in options["CUTSPACING"])
        enclosure = [int(v) for v in options["ENCLOSURE"]]
        rows, cols = (int(v) for v in options.get("ROWCOL", ["1", "1"]))
        ox, oy = (int(v) for v in options.get("ORIGIN", ["0", "0"]))
        offset = [int(v) for v in options.get("OFFSET", ["0", "0", "0", "0"])]
    except (KeyError, ValueError) as error:
        raise InputError(f"{path}: via {name}: unparsed rule ({error})") from None

    span_x = cols * cut_x + (cols - 1) * space_x
    span_y = rows * cut_y + (rows - 1) * space_y
    left, low = ox - span_x // 2, oy - span_y // 2
    shapes = []
    for row in range(rows):
        for col in range(cols):
            x, y = left + col * (cut_x + space_x), low + row * (cut_y + space_y)
            shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
    for layer, ex, ey, dx, dy in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                  (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        shapes.append((layer, (left - ex + dx, low - ey + dy, left + span_x + ex + dx, low + span_y + ey + dy)))
    return shapes


def rect_at(words, k):
    """The rectangle of '( x y ) ( x y )' starting at words[k]."""
    x0, y0, x1, y1 = (int(words[k + j]) for j in (1, 2, 5, 6))
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def listed_via(words, name, path):
    shapes = []
    for k, word in enumerate(words):
        if word == "+" and words[k + 1].upper() == "RECT":
            start = words.index("(", k)
            shapes.append((words[k + 2], rect_at(words, start)))
        elif word == "+" and words[k + 1].upper() == "POLYGON":
            raise InputError(f"{path}: via {name} has a POLYGON, which is not read")
    return shapes


def read_pin(words, path):
    """Block pin shapes, each port turned and moved to its own place."""
    shapes, ports = [], []
    port, place = [], None
    k = 0
    while k < len(words):
        if words[k] == "+" and words[k + 1].upper() == "PORT":
            ports.append((port, place))
            port, place = [], None
            k += 2
        elif words[k] == "+" and words[k + 1].upper() == "LAYER":
            start = words.index("(", k)
            port.append((words[k + 2], rect_at(words, start)))
            k = start + 8
        elif words[k] == "+" and words[k + 1].upper() in ("POLYGON", "VIA"):
            raise InputError(f"{path}: pin {words[1]} has a {words[k + 1]}, which is not read")
        elif words[k] == "+" and words[k + 1].upper() in ("FIXED", "PLACED", "COVER"):
            place = (int(words[k + 3]), int(words[k + 4]), words[k + 6])
            k += 7
        else:
            k += 1
    ports.append((port, place))
    for port, place in ports:
        if port and place is None:
            raise InputError(f"{path}: pin {words[1]} has shapes and no place")
        shapes.extend((layer, turn_rect(rect, place[2], place[0], place[1])) for layer, rect in port)
    return shapes


def read_special_net(words, vias, path):
    """Connections, wire rectangles and via placements of one special net."""
    name = words[1]
    head = words.index("+") if "+" in words else len(words)
    connections = [(words[k + 1], words[k + 2]) for k in range(2, head) if words[k] == "("]

    wires, placements = [], []
    layer = width = last = None
    k = head
    while k < len(words) and words[k] != ";":
        word = words[k]
        if word == "+":
            key = words[k + 1].upper()
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                k += 3 if key == "SHIELD" else 2
                layer, width, last = words[k], int(words[k + 1]), None
                k += 2
            elif key in ("SHAPE", "STYLE", "MASK"):
                k += 3
            elif key == "RECT":
                wires.append((words[k + 2], rect_at(words, k + 3)))
                k += 11
            elif key == "POLYGON":
                raise InputError(f"{path}: {name} has a POLYGON, which is not read")
            else:
                layer = None
                k += 2
        elif word == "NEW":
            layer, width, last = words[k + 1], int(words[k + 2]), None
            k += 3
        elif layer is None:
            k += 1
        elif word == "(":
            close = words.index(")", k)
            values = words[k + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else 0
            if last is not None:
                half = width // 2
                if last[1] == y:
                    left, right = sorted((last[0], x))
                    wires.append((layer, (left - extension, y - half, right + extension, y + half)))
                elif last[0] == x:
                    low, high = sorted((last[1], y))
                    wires.append((layer, (x - half, low - extension, x + half, high + extension)))
                else:
                    raise InputError(f"{path}: {name} has a diagonal wire at ({x} {y}), which is not read")
            last = (x, y)
            k = close + 1
        elif word == "MASK":
            k += 2
        else:
            if word not in vias:
                raise InputError(f"{path}: {name} places via {word}, which no LEF or VIAS section defines")
            if isinstance(vias[word], str):
                raise InputError(f"via {word} is given with {vias[word]}, which is not read")
            k += 1
            orient = "N"
            if k < len(words) and words[k] in ORIENTS:
                orient = words[k]
                k += 1
            count_x, count_y, step_x, step_y = 1, 1, 0, 0
            if k < len(words) and words[k] == "DO":
                count_x, count_y, step_x, step_y = (int(words[k + j]) for j in (1, 3, 5, 6))
                k += 7
            for i in range(count_x):
                for j in range(count_y):
                    placements.append((word, last[0] + i * step_x, last[1] + j * step_y, orient))
    return connections, wires, placements


def read_def(path, lef):
    try:
        return read_def_sections(path, lef)
    except (IndexError, ValueError) as error:
        raise InputError(f"{path}: unparsed DEF ({error or 'a statement ends early'})") from None


def read_def_sections(path, lef):
    vias = dict(lef.vias)
    components, pins, nets = {}, defaultdict(list), {}
    with open(need(path)) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                if int(line.split()[3]) != UNITS:
                    raise InputError(f"{path}: {line.split()[3]} units per um, and only {UNITS} is read")
                break
        else:
            raise InputError(f"{path}: no UNITS")

        for words in def_statements(stream, "VIAS", path):
            if "VIARULE" in words:
                vias[words[1]] = rule_via(words[2:], words[1], path)
            else:
                vias[words[1]] = listed_via(words, words[1], path)

        for words in def_statements(stream, "COMPONENTS", path):
            for k, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[k - 1] == "+":
                    components[words[1]] = (words[2], int(words[k + 2]), int(words[k + 3]), words[k + 5])
                    break

        for words in def_statements(stream, "PINS", path):
            if "NET" in words and words[words.index("NET") + 1] in RAILS:
                pins[words[words.index("NET") + 1]].extend(read_pin(words, path))

        for words in def_statements(stream, "SPECIALNETS", path):
            if words[1] in RAILS:
                nets[words[1]] = read_special_net(words, vias, path)

    for rail in RAILS:
        if rail not in nets:
            raise InputError(f"{path}: no special net {rail}")
    return vias, components, pins, nets


# ----------------------------------------------------------------------------
# Shapes of one rail
# ----------------------------------------------------------------------------

class Grid:
    def __init__(self):
        self.rects = []
        self.index = defaultdict(list)
        self.vias = []
        self.via_index = defaultdict(list)

    def add_rect(self, layer, rect):
        for place in buckets(rect):
            self.index[(layer,) + place].append(len(self.rects))
        self.rects.append(rect)

    def add_via(self, cut_layer, box, centers):
        for place in buckets(box):
            self.via_index[(cut_layer,) + place].append(len(self.vias))
        self.vias.append((box, centers))

    def near(self, layer, box):
        found = set()
        for place in buckets(box):
            found.update(self.index.get((layer,) + place, ()))
        return [self.rects[number] for number in found]

    def vias_at(self, cut_layer, x, y):
        return {number for number in self.via_index.get((cut_layer, x // BUCKET, y // BUCKET), ())
                if inside(self.vias[number][0], x, y)}

    def vias_near(self, cut_layer, nodes, reach):
        best, found = reach + 1, set()
        for x, y in nodes:
            candidates = set()
            for place in buckets((x - reach, y - reach, x + reach, y + reach)):
                candidates.update(self.via_index.get((cut_layer,) + place, ()))
            for number in candidates:
                box = self.vias[number][0]
                distance = max(box[0] - x, x - box[2], box[1] - y, y - box[3], 0)
                if distance < best:
                    best, found = distance, {number}
                elif distance == best:
                    found.add(number)
        return found


def build_grid(rail, lef, level, vias, components, pins, net):
    """Wires, via metal, block pins and cell pins of the rail, the same set the grid model is built from."""
    grid = Grid()
    connections, wires, placements = net
    for layer, rect in wires + pins.get(rail, []):
        if layer in level:
            grid.add_rect(layer, rect)

    for name, x, y, orient in placements:
        shapes = [(layer, turn_rect(rect, orient, x, y)) for layer, rect in vias[name]]
        cuts = [(layer, rect) for layer, rect in shapes if lef.kind.get(layer) == "CUT"]
        metals = {layer for layer, _ in shapes if layer in level}
        if len({layer for layer, _ in cuts}) != 1 or len(metals) != 2:
            raise InputError(f"via {name} of {rail} is not one cut layer between two metals")
        for layer, rect in shapes:
            if layer in level:
                grid.add_rect(layer, rect)
        box = (min(r[0] for _, r in shapes), min(r[1] for _, r in shapes),
               max(r[2] for _, r in shapes), max(r[3] for _, r in shapes))
        grid.add_via(cuts[0][0], box, [((r[0] + r[2]) // 2, (r[1] + r[3]) // 2) for _, r in cuts])

    # Cell pins on the rail
    every = {pin for instance, pin in connections if instance == "*"}
    named = defaultdict(set)
    for instance, pin in connections:
        if instance not in ("*", "PIN"):
            if instance not in components:
                raise InputError(f"{rail} connects {instance}, which is no placed component")
            named[instance].add(pin)
    unknown = set()
    for instance, (master, x, y, orient) in components.items():
        macro = lef.macros.get(master)
        if macro is None:
            if every or instance in named:
                unknown.add(master)
            continue
        for pin in named.get(instance, set()) | (every & set(macro["pins"])):
            if pin not in macro["pins"]:
                raise InputError(f"{rail} connects pin {pin} of {instance}, and {master} has no such pin")
            shapes, trouble = macro["pins"][pin]
            if trouble:
                raise InputError(f"pin {pin} of {master} has a {trouble}, which is not read")
            for layer, rect in shapes:
                if layer in level:
                    grid.add_rect(layer, place_rect(rect, orient, x, y, macro["size"]))
    if unknown:
        raise InputError(f"no LEF defines {', '.join(sorted(unknown))}, so their {rail} pins are unknown")
    return grid


# ----------------------------------------------------------------------------
# Judging
# ----------------------------------------------------------------------------

class Worst:
    def __init__(self, limit):
        self.limit = limit
        self.count = self.over = 0
        self.ratio = -1.0
        self.where = None

    def add(self, ratio, where):
        self.count += 1
        if ratio > 1.0:
            self.over += 1
        if ratio > self.ratio:
            self.ratio, self.where = ratio, where


def read_rows(path):
    rows = []
    with open(need(path), newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != CURRENT_COLUMNS:
            raise InputError(f"{path}: header is not {','.join(CURRENT_COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(CURRENT_COLUMNS):
                    raise ValueError(f"{len(row)} fields")
                current = float(row[6])
                if not math.isfinite(current) or current < 0:
                    raise ValueError(f"current {row[6]}")
                rows.append((row[0], microns(row[1]), microns(row[2]),
                             row[3], microns(row[4]), microns(row[5]), current, number))
            except ValueError as error:
                raise InputError(f"{path}:{number}: unparsed line ({error})") from None
    if not rows:
        raise InputError(f"{path}: no resistors")
    return rows


def resistor_count(path):
    """The resistor count that the solver's log gives, to catch a current file cut short."""
    match = re.search(r"^Number of resistors\s*:\s*(\d+)", need(path).read_text(), re.M)
    if not match:
        raise InputError(f"{path}: no 'Number of resistors' line")
    return int(match.group(1))


def segment_width(grid, layer, x0, y0, x1, y1):
    """Narrowest conductor width along a segment, or None where it leaves the rail's shapes.

    At each place along the segment, a shape that runs the same way as the
    current gives its narrow side. A shape that the current crosses (a pad
    pin, a square bond pad) gives its extent across the current, and counts
    only where none runs along, so that a strap is never widened by the
    strap it crosses.
    """
    nearby = grid.near(layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if abs(x1 - x0) > abs(y1 - y0):
        start, stop, side0, side1 = (x0, x1, y0, y1) if x0 <= x1 else (x1, x0, y1, y0)
        shapes = [(r[0], r[2], r[1], r[3]) for r in nearby]
    else:
        start, stop, side0, side1 = (y0, y1, x0, x1) if y0 <= y1 else (y1, y0, x1, x0)
        shapes = [(r[1], r[3], r[0], r[2]) for r in nearby]

    edges = {start, stop}
    for low, high, _, _ in shapes:
        edges.update(edge for edge in (low, high) if start < edge < stop)
    edges = sorted(edges)
    places = [start] if len(edges) == 1 else [(a + b) / 2 for a, b in zip(edges, edges[1:])]

    width = None
    for place in places:
        side = side0 if stop == start else side0 + (side1 - side0) * (place - start) / (stop - start)
        running = crossing = 0
        for low, high, side_low, side_high in shapes:
            if low <= place <= high and side_low <= side <= side_high:
                if high - low >= side_high - side_low:
                    running = max(running, side_high - side_low)
                else:
                    crossing = max(crossing, side_high - side_low)
        here = running or crossing
        if not here:
            return None
        width = here if width is None else min(width, here)
    return width


def judge_segments(rail, segments, grid, limits, scale, results, errors):
    for layer, x0, y0, x1, y1, current, number in segments:
        if layer not in limits:
            errors.append(f"line {number}: {layer} has no DC limit")
            continue
        width = segment_width(grid, layer, x0, y0, x1, y1)
        if width is None:
            errors.append(f"line {number}: {layer} ({um(x0):.3f}, {um(y0):.3f}) to ({um(x1):.3f}, {um(y1):.3f}) "
                          f"lies on no {rail} shape")
            continue
        density = current * scale * 1000 / um(width)
        results.setdefault(layer, Worst(limits[layer])).add(
            density / limits[layer], (x0, y0, x1, y1, current, f"{um(width):g}", density))


def judge_vias(rail, vias, grid, limits, scale, reach, results, errors):
    """Each via resistor against the cuts it stands for.

    The grid model moves a via's nodes onto nearby nodes of its metals, so a
    resistor matches the vias whose box holds either node, or failing that,
    the nearest via within reach. The model also splits a large via into
    several resistors. All cuts of the vias that one group of resistors
    matches are then shared out, each cut to the resistor whose two nodes lie
    nearest to it, and a resistor left without a cut is given one.
    """
    matched, near = [], 0
    for cut_layer, x0, y0, x1, y1, current, number in vias:
        if cut_layer not in limits:
            errors.append(f"line {number}: {cut_layer} has no DC limit")
            continue
        found = grid.vias_at(cut_layer, x0, y0) | grid.vias_at(cut_layer, x1, y1)
        if not found:
            found = grid.vias_near(cut_layer, ((x0, y0), (x1, y1)), reach)
            near += bool(found)
        if not found:
            errors.append(f"line {number}: {cut_layer} ({um(x0):.3f}, {um(y0):.3f}) to ({um(x1):.3f}, {um(y1):.3f}) "
                          f"meets no {rail} via")
            continue
        matched.append((cut_layer, x0, y0, x1, y1, current, found))

    # Groups of resistors and vias
    parent = {}

    def root(item):
        while parent.setdefault(item, item) != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for number, row in enumerate(matched):
        for via in row[6]:
            parent[root(("row", number))] = root(("via", via))
    groups = defaultdict(lambda: ([], set()))
    for number, row in enumerate(matched):
        members, found = groups[root(("row", number))]
        members.append(number)
        found.update(row[6])

    one_cut = {}
    for members, found in groups.values():
        centers = [center for via in found for center in grid.vias[via][1]]
        shares = dict.fromkeys(members, 0)
        if len(members) == 1:
            shares[members[0]] = len(centers)
        else:
            for cx, cy in centers:
                nearest = min(members, key=lambda n: max(abs(cx - matched[n][1]), abs(cy - matched[n][2]))
                              + max(abs(cx - matched[n][3]), abs(cy - matched[n][4])))
                shares[nearest] += 1
        for number in members:
            cut_layer, x0, y0, x1, y1, current, _ = matched[number]
            cuts = max(1, shares[number])
            per_cut = current * scale * 1000 / cuts
            results.setdefault(cut_layer, Worst(limits[cut_layer])).add(
                per_cut / limits[cut_layer], (x0, y0, x1, y1, current, f"{cuts} cuts", per_cut))
            if len(members) > 1:
                one_cut[cut_layer] = max(one_cut.get(cut_layer, 0.0), current * scale * 1000 / limits[cut_layer])
    return one_cut, near


def judge(rail, rows, grid, level, between, limits, scale, reach):
    results, errors, segments, vias = {}, [], [], []
    for layer0, x0, y0, layer1, x1, y1, current, number in rows:
        if layer0 not in level or layer1 not in level:
            errors.append(f"line {number}: {layer0 if layer0 not in level else layer1} is no routing layer")
        elif layer0 == layer1:
            segments.append((layer0, x0, y0, x1, y1, current, number))
        else:
            if level[layer0] > level[layer1]:
                layer0, x0, y0, layer1, x1, y1 = layer1, x1, y1, layer0, x0, y0
            if (layer0, layer1) not in between:
                errors.append(f"line {number}: no cut layer joins {layer0} and {layer1}")
            else:
                vias.append((between[(layer0, layer1)], x0, y0, x1, y1, current, number))
    judge_segments(rail, segments, grid, limits, scale, results, errors)
    one_cut, near = judge_vias(rail, vias, grid, limits, scale, reach, results, errors)
    return results, one_cut, near, errors


def fed_currents(rows, boxes):
    """Current out of each supply pin box: the resistors with exactly one node inside it.

    Nodes on every layer count, because the model ties all layers of a bond
    pad together through its pin, with no resistor in the current file.
    """
    fed = [0.0] * len(boxes)
    for _, x0, y0, _, x1, y1, current, _ in rows:
        for k, box in enumerate(boxes):
            if inside(box, x0, y0) != inside(box, x1, y1):
                fed[k] += current
    return fed


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(title, header, rows):
    print(f"\n{title}\n{'-' * len(title)}")
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[k]) for row in cells) for k in range(len(header))]
    for row in cells:
        print("  ".join(cell.ljust(width) if k == 0 else cell.rjust(width)
                        for k, (cell, width) in enumerate(zip(row, widths))))


def place(where):
    x0, y0, x1, y1 = where[:4]
    return f"({um(x0):.2f}, {um(y0):.2f})-({um(x1):.2f}, {um(y1):.2f})"


def bond_pads(components, lef):
    boxes = {}
    for instance, (master, x, y, orient) in components.items():
        if master.startswith("bondpad") and master in lef.macros:
            size = lef.macros[master]["size"]
            boxes[place_rect((0, 0) + size, orient, x, y, size)] = instance
    return boxes


def main():
    parser = argparse.ArgumentParser(description="DC current density of the VDD and VSS grids of a sign-off run "
                                                 "against the kit's DCCURRENTDENSITY AVERAGE limits.")
    parser.add_argument("run", type=Path, help="sign-off run folder, for example build/signoff/rishikesh_sync")
    parser.add_argument("def_file", type=Path, help="the final DEF that the run judged")
    parser.add_argument("--tech-lef", type=Path, help="technology LEF (default: the platform's)")
    parser.add_argument("--lef", type=Path, action="append",
                        help="cell LEF, repeatable (default: the platform's cells, pads and bond pad, and the SRAM)")
    parser.add_argument("--current", action="append", default=[], metavar="RAIL=FILE",
                        help="read this current file for the rail instead of the run's own")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on every current (default 1.25)")
    parser.add_argument("--limit", action="append", default=[], metavar="LAYER=VALUE",
                        help="replace a layer's limit, in mA/um or mA per cut")
    parser.add_argument("--reach", type=float, default=5.0,
                        help="um from a via's box within which a moved node still matches it (default 5)")
    parser.add_argument("--show", type=int, default=5, help="unjudged resistors listed per rail (default 5)")
    options = parser.parse_args()
    try:
        return check(options)
    except InputError as error:
        print(f"current_density.py: error: {error}", file=sys.stderr)
    except Exception:
        traceback.print_exc()
    print("Current density: FAIL (the check could not run)")
    return 1


def check(options):
    started = time.time()
    run = options.run
    if not (run / "ir").is_dir():
        raise InputError(f"{run}: no ir folder")
    if options.scale <= 0 or options.reach < 0:
        raise InputError("--scale must be positive and --reach not negative")
    def_path = need(options.def_file)
    tech_path = options.tech_lef or platform_tech()
    lef, metals, level, between = read_lefs(tech_path, options.lef or platform_cells())

    limits = dict(lef.limit)
    for item in options.limit:
        match = re.fullmatch(r"(\w+)=([0-9.]+(?:[eE][-+]?\d+)?)", item)
        if not match or match.group(1) not in lef.kind:
            raise InputError(f"--limit {item}: not LAYER=VALUE for a layer of {tech_path}")
        limits[match.group(1)] = float(match.group(2))
    files = {rail: run / "ir" / f"{rail}.current.csv" for rail in RAILS}
    for item in options.current:
        rail, _, name = item.partition("=")
        if rail not in RAILS or not name:
            raise InputError(f"--current {item}: not RAIL=FILE for VDD or VSS")
        files[rail] = Path(name)

    vias, components, pins, nets = read_def(def_path, lef)

    print(f"Current density of the supply grid of {run}")
    print(f"  layout {def_path}")
    print(f"  every current times {options.scale:g}, against DCCURRENTDENSITY AVERAGE of {tech_path}")
    lines = []
    for (below, above), cut in sorted(between.items(), key=lambda item: level[item[0][0]]):
        lines.append([below, limits.get(below, "none"), "mA/um"])
        lines.append([f"{cut} ({below}-{above})", limits.get(cut, "none"), "mA per cut"])
    lines.append([metals[-1], limits.get(metals[-1], "none"), "mA/um"])
    table("Limits", ["Layer", "Limit", "Unit"], lines)

    order = {name: k for k, name in enumerate(lef.layers)}
    failed, summary = False, []
    for rail in RAILS:
        rows = read_rows(files[rail])
        expected = resistor_count(run / "ir" / f"{rail}.log")
        grid = build_grid(rail, lef, level, vias, components, pins, nets[rail])
        results, one_cut, near, errors = judge(rail, rows, grid, level, between, limits, options.scale,
                                               round(options.reach * UNITS))

        lines = []
        for layer in sorted(results, key=order.get):
            worst = results[layer]
            _, _, _, _, current, size, density = worst.where
            lines.append([layer, worst.count, worst.over, f"{worst.ratio:.3f}", f"{density:.3f}", f"{worst.limit:g}",
                          f"{current * 1000:.3f}", size, place(worst.where)])
        table(f"{rail}: {len(rows)} resistors of {files[rail]}",
              ["Layer", "Judged", "Over", "Ratio", "Density", "Limit", "I (mA)", "Width (um)", "Nodes (um)"], lines)
        print(f"  Density and limit are in mA/um on metals and mA per cut on vias, and I is the current before the "
              f"factor of {options.scale:g}.")
        if near:
            print(f"  {near} via resistors have neither node in a via's box and match the nearest via "
                  f"within {options.reach:g} um.")
        if one_cut:
            bounds = sorted(one_cut.items(), key=lambda item: order[item[0]])
            print("  Were every resistor of a split via one cut, the worst ratios would be "
                  + ", ".join(f"{layer} {value:.3f}" for layer, value in bounds) + ".")

        boxes = [rect for _, rect in pins.get(rail, [])]
        names = bond_pads(components, lef)
        fed = fed_currents(rows, boxes)
        table(f"{rail}: current out of each pin box, before the factor",
              ["Bond pad", "Box (um)", "Current (mA)"],
              [[names.get(box, "-"), f"({um(box[0]):g}, {um(box[1]):g})-({um(box[2]):g}, {um(box[3]):g})",
                f"{value * 1000:.2f}"] for box, value in zip(boxes, fed)] + [["total", "", f"{sum(fed) * 1000:.2f}"]])

        over = sum(worst.over for worst in results.values())
        if errors:
            print(f"\n{rail}: resistors not judged: {len(errors)}")
            for line in errors[:options.show]:
                print(f"  {line}")
        short = len(rows) != expected
        if short:
            print(f"\n{rail}: {files[rail]} has {len(rows)} resistors, and the solver's log gives {expected}")
        if over or errors or short or not results:
            failed = True
        if results:
            top = max(results, key=lambda name: results[name].ratio)
            summary.append(f"{rail} worst {results[top].ratio:.3f} on {top}, {over} over, {len(errors)} not judged"
                           + (", resistors missing" if short else ""))
        else:
            summary.append(f"{rail} nothing judged")

    print(f"\nRun time {time.time() - started:.0f} s")
    print(f"Current density: {'FAIL' if failed else 'PASS'} ({'; '.join(summary)})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
