#!/usr/bin/env python3
# ============================================================================
# ir_report.py : power groups and static IR figures of a sign-off run
# ============================================================================

import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

import numpy as np

from ir_map import SRAM, SRAM_SIZE, InputError, draw, read_floorplan, read_voltages

RAILS = ("VDD", "VSS")
SUPPLY_PAD = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
PAD_RING = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)")
REGISTER = re.compile(r"^sg13g2_(sdf|df|dll|dlh)")
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N"}
HISTOGRAM = re.compile(r"^g_hist\[(\d+)\]\.")
TRUNK_NETS = "trunk_clock_"
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def need(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

def read_run_report(run, def_path):
    path = need(run / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    for check in ("power", "ir"):
        if check not in report.get("checks", {}):
            raise InputError(f"{path}: no '{check}' check")

    # The DEF must be the layout that the run judged, or names and places drift.
    layouts = {key: value for key, value in report.get("inputs", {}).items() if key.endswith(".def")}
    if not layouts:
        raise InputError(f"{path}: no DEF among the inputs")
    digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
    if digest not in layouts.values():
        raise InputError(f"{def_path} is not the layout of the run ({', '.join(layouts)})")
    return report


def read_instance_power(run):
    path = need(run / "power" / "instances.tsv")
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise InputError(f"{path}: header is not {' '.join(INSTANCE_COLUMNS)}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(INSTANCE_COLUMNS):
                    raise ValueError(f"{len(fields)} fields")
                power[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError as error:
                raise InputError(f"{path}:{number}: unparsed line ({error})") from None
    if not power:
        raise InputError(f"{path}: no instances")
    return power


def read_ir_log(path):
    path = need(path)
    text = path.read_text()
    values = {}
    for key in ("Total power", "Supply voltage", "Worstcase IR drop"):
        match = re.search(rf"^{key}\s*:\s*(\S+)", text, re.M)
        if not match:
            raise InputError(f"{path}: no '{key}' line")
        values[key] = float(match.group(1))
    return values


def read_currents(path):
    """Both node places and the current of every grid resistor."""
    path = need(path)
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        if next(reader, None) != CURRENT_COLUMNS:
            raise InputError(f"{path}: header is not {','.join(CURRENT_COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(CURRENT_COLUMNS):
                    raise ValueError(f"{len(row)} fields")
                rows.append((float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])))
            except ValueError as error:
                raise InputError(f"{path}:{number}: unparsed line ({error})") from None
    if not rows:
        raise InputError(f"{path}: no resistors")
    return np.array(rows)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def statements(stream, section, path):
    """Statements of one DEF section, each joined into one string up to its routing."""
    start, end = f"{section} ", f"END {section}"
    for line in stream:
        if line.startswith(start):
            break
    else:
        raise InputError(f"{path}: no {section} section")
    current = None
    for line in stream:
        if line.startswith(end):
            return
        stripped = line.strip()
        if stripped.startswith("- "):
            current = [stripped]
        elif current is not None and not current[-1].startswith("+ ROUTED"):
            current.append(stripped)
        if current is not None and stripped.endswith(";"):
            yield " ".join(current).split("+ ROUTED")[0]
            current = None
    raise InputError(f"{path}: no END {section}")


def transform(dx, dy, orient):
    return {"N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
            "FN": (-dx, dy), "FS": (dx, -dy), "FW": (dy, dx), "FE": (-dy, -dx)}[orient]


def read_layout(path):
    scale = None
    components, ports, nets = {}, {}, {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
                break
        if scale is None:
            raise InputError(f"{path}: no UNITS")

        for text in statements(stream, "COMPONENTS", path):
            match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if not match:
                raise InputError(f"{path}: unparsed component: {text[:80]}")
            name, master, x, y, orient = match.groups()
            components[plain(name)] = (master, float(x) / scale, float(y) / scale, orient)

        for text in statements(stream, "PINS", path):
            match = re.match(r"- \S+ \+ NET (\S+)", text)
            if not match or match.group(1) not in RAILS:
                continue
            for port in text.split("+ PORT")[1:]:
                shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", port)
                if not shape or not place:
                    raise InputError(f"{path}: unparsed {match.group(1)} port")
                corners = [transform(float(shape.group(i)), float(shape.group(j)), place.group(3))
                           for i, j in ((2, 3), (4, 5))]
                x, y = float(place.group(1)), float(place.group(2))
                box = (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                       max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)
                ports.setdefault(match.group(1), []).append(tuple(v / scale for v in box))

        for text in statements(stream, "NETS", path):
            match = re.match(r"- (\S+)", text)
            if not match:
                raise InputError(f"{path}: unparsed net: {text[:80]}")
            head = text.split(" + ")[0]
            use = re.search(r"\+ USE (\w+)", text)
            pins = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            nets[plain(match.group(1))] = (use.group(1) if use else "SIGNAL", pins)

    for rail in RAILS:
        if rail not in ports:
            raise InputError(f"{path}: no {rail} pin shapes")
    return components, ports, nets


# ----------------------------------------------------------------------------
# Power groups
# ----------------------------------------------------------------------------

def clock_tree(components, nets):
    """Cells that drive a net marked USE CLOCK."""
    members = set()
    for name, (use, pins) in nets.items():
        if use != "CLOCK":
            continue
        drivers = [inst for inst, pin in pins if pin in OUTPUT_PINS and inst in components]
        if len(drivers) != 1:
            raise InputError(f"clock net {name} has {len(drivers)} drivers among {sorted(OUTPUT_PINS)}")
        members.add(drivers[0])
    return members


def power_groups(power, components, clock_cells):
    missing = set(power) ^ set(components)
    if missing:
        raise InputError(f"{len(missing)} instances differ between the power check and the DEF, "
                         f"for example {sorted(missing)[0]}")
    groups = {}
    for name, (master, *watts) in power.items():
        if master == SRAM:
            group = "SRAM, histogram" if HISTOGRAM.match(name) else "SRAM, derandomizer"
        elif PAD_RING.match(master):
            group = "Pads"
        elif name in clock_cells:
            group = "Clock tree"
        elif REGISTER.match(master):
            group = "Logic, registers"
        else:
            group = "Logic, other cells"
        row = groups.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        row[0] += 1
        for index, value in enumerate(watts):
            row[index + 1] += value * 1e3
    return groups


# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

def macro_box(components, name):
    _, x, y, orient = components[name]
    width, height = SRAM_SIZE
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def histogram_rows(components):
    macros = [name for name, (master, *_) in components.items() if master == SRAM and HISTOGRAM.match(name)]
    rows = {}
    for name in macros:
        rows.setdefault(round(components[name][2], 1), []).append(name)
    if len(rows) != 6 or any(len(pair) != 2 for pair in rows.values()):
        raise InputError(f"histogram macros do not form 6 rows of 2 ({len(macros)} macros)")
    return [sorted(rows[y], key=lambda name: components[name][1]) for y in sorted(rows)]


def region(x, y, rows, components):
    boxes = [[macro_box(components, name) for name in pair] for pair in rows]
    for number, pair in enumerate(boxes, start=1):
        for side, box in zip(("west", "east"), pair):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return f"over the {side} macro of row {number}"
    left, right = boxes[0][0][0], boxes[0][1][2]
    bottom, top = boxes[0][0][1], boxes[-1][0][3]
    if left <= x <= right and bottom <= y <= top:
        if boxes[0][0][2] < x < boxes[0][1][0]:
            return "in the gap between the macro columns"
        side = "west" if x < boxes[0][0][2] else "east"
        for number in range(1, 6):
            if boxes[number - 1][0][3] <= y <= boxes[number][0][1]:
                return f"in the {side} column between rows {number} and {number + 1}"
        return f"in the {side} column beside a macro"
    compass = ("south" if y < bottom else "north" if y > top else "") + \
              ("-west" if x < left else "-east" if x > right else "")
    return f"outside the array, {compass.strip('-')}"


def side_of(x, y, die):
    distances = {"west": x, "south": y, "east": die[0] - x, "north": die[1] - y}
    return min(distances, key=distances.get)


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


def main():
    parser = argparse.ArgumentParser(description="Power groups, pad currents and static IR drop of a sign-off run.")
    parser.add_argument("run", type=Path, help="sign-off run folder, for example build/signoff/full5")
    parser.add_argument("def_file", type=Path, help="the final DEF that the run judged")
    parser.add_argument("--png", help="draw both rails' maps into this file")
    parser.add_argument("--full-scale", type=float, default=0.0, help="map's drop in mV at full red")
    parser.add_argument("--factor", type=float, default=1.25, help="power factor of the budget")
    parser.add_argument("--budget", type=float, default=2.0, help="drop budget in %% at that factor")
    options = parser.parse_args()
    try:
        return report(options)
    except InputError as error:
        print(f"ir_report.py: error: {error}", file=sys.stderr)
        return 2


def report(options):
    run, def_path = options.run, need(options.def_file)
    if not run.is_dir():
        raise InputError(f"{run}: no such run folder")
    run_report = read_run_report(run, def_path)
    power = read_instance_power(run)
    logs = {rail: read_ir_log(run / "ir" / f"{rail}.log") for rail in RAILS}
    voltages = {rail: read_voltages(need(run / "ir" / f"{rail}.voltage.csv")) for rail in RAILS}
    currents = {rail: read_currents(run / "ir" / f"{rail}.current.csv") for rail in RAILS}
    components, ports, nets = read_layout(def_path)
    floorplan = read_floorplan(def_path)
    die = floorplan[0]
    supply = logs["VDD"]["Supply voltage"]

    print(f"Sign-off run {run.name} ({run}), layout {def_path}")

    # Power by group
    groups = power_groups(power, components, clock_tree(components, nets))
    total = sum(row[4] for row in groups.values())
    core = total - groups.get("Pads", [0] * 5)[4]
    order = ["SRAM, histogram", "SRAM, derandomizer", "Logic, registers", "Logic, other cells",
             "Clock tree", "Pads"]
    table("Power by group (mW)",
          ["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"],
          [[group, groups[group][0], *(f"{value:.2f}" for value in groups[group][1:4]),
            f"{groups[group][4]:.2f}", f"{100 * groups[group][4] / total:.1f}%"]
           for group in order if group in groups] +
          [["Total", sum(row[0] for row in groups.values()), "", "", "", f"{total:.2f}", ""],
           ["Core rails (without pads)", "", "", "", "", f"{core:.2f}", ""]])
    figures = run_report.get("figures", {})
    for key, group in (("macro_power_mw", ("SRAM, histogram", "SRAM, derandomizer")),
                       ("clock_power_mw", ("Clock tree",)), ("pad_power_mw", ("Pads",))):
        if key in figures:
            mine = sum(groups.get(name, [0] * 5)[4] for name in group)
            print(f"  {key} of the power check {figures[key]:.2f}, groups above {mine:.2f}")

    # The ir check's own power must be that of the core groups, or the pad group is wrong.
    for rail in RAILS:
        logged = logs[rail]["Total power"] * 1e3
        if abs(logged - core) > 0.006 * core:
            raise InputError(f"{rail}.log gives {logged:.1f} mW, the core groups {core:.1f} mW")
    current = core / supply
    print(f"  core current per rail {current:.1f} mA at {supply:g} V")

    # Pad currents
    pad_rows, pad_currents = [], {}
    sides = ("west", "south", "east", "north")
    for rail in RAILS:
        pads = {name: component for name, component in components.items()
                if component[0] == SUPPLY_PAD[rail]}
        if len(pads) != len(ports[rail]):
            raise InputError(f"{len(pads)} {rail} pads against {len(ports[rail])} {rail} pin shapes")
        resistors = currents[rail]
        boxes = sorted(ports[rail], key=lambda box: (sides.index(side_of(box[0], box[1], die)), box[0] + box[1]))
        for box in boxes:
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            pad = min(pads, key=lambda name: np.hypot(pads[name][1] - centre[0], pads[name][2] - centre[1]))
            if pad in pad_currents:
                raise InputError(f"two {rail} pin shapes lie nearest to {pad}")
            inside = [(resistors[:, 2 * k] >= box[0] - 1e-3) & (resistors[:, 2 * k] <= box[2] + 1e-3) &
                      (resistors[:, 2 * k + 1] >= box[1] - 1e-3) & (resistors[:, 2 * k + 1] <= box[3] + 1e-3)
                      for k in (0, 1)]
            crossing = inside[0] ^ inside[1]
            if not crossing.any():
                raise InputError(f"no grid resistor leaves the {rail} pin shape of {pad}")
            pad_currents[pad] = resistors[crossing, 4].sum() * 1e3
            pad_rows.append([rail, pad.split(".")[0], side_of(*centre, die),
                             f"({centre[0]:.0f}, {centre[1]:.0f})", f"{pad_currents[pad]:.1f}",
                             f"{pad_currents[pad] * options.factor:.1f}"])
        summed = sum(value for name, value in pad_currents.items() if name in pads)
        if abs(summed - current) > 0.01 * current:
            raise InputError(f"{rail} pads carry {summed:.1f} mA, the core draws {current:.1f} mA")
        pad_rows.append([rail, "all pads", "", "", f"{summed:.1f}", f"{summed * options.factor:.1f}"])
    table("Core supply pads (mA)",
          ["Rail", "Pad", "Side", "Bond pad (um)", "Current", f"At {options.factor:g}x"], pad_rows)

    # Drops
    drops, places = {}, {}
    for rail in RAILS:
        names, xs, ys, volts = voltages[rail]
        drop = np.abs(volts - logs[rail]["Supply voltage"]) * 1e3
        logged = logs[rail]["Worstcase IR drop"] * 1e3
        if abs(drop.max() - logged) > 0.006 * logged:
            raise InputError(f"{rail} worst drop {drop.max():.2f} mV, its log {logged:.2f} mV")
        drops[rail] = drop

        # Macro pins come as nodes NAME_1, NAME_2 and so on
        places[rail] = {}
        for index, name in enumerate(names):
            owner = name if name in components else re.sub(r"_\d+$", "", name)
            places[rail].setdefault(owner, []).append(index)

    def instance_drop(rail, name):
        found = places[rail].get(name)
        if not found:
            raise InputError(f"{name} has no node on {rail}")
        return drops[rail][found].max()

    # A filler or tap cell can hold the worst node, so the worst cell that draws current is named too.
    rows = histogram_rows(components)
    worst_rows = []
    for rail in RAILS:
        names, xs, ys, _ = voltages[rail]
        worst = int(np.argmax(drops[rail]))
        owner = names[worst] if names[worst] in components else re.sub(r"_\d+$", "", names[worst])
        drawing = np.zeros(len(names), dtype=bool)
        for name, found in places[rail].items():
            if power.get(name, (None, 0, 0, 0, 0))[4] > 0:
                drawing[found] = True
        nearest = int(np.argmax(np.where(drawing, drops[rail], -1.0)))
        neighbour = names[nearest] if names[nearest] in components else re.sub(r"_\d+$", "", names[nearest])
        worst_rows.append([rail, f"{drops[rail][worst]:.2f}", f"{100 * drops[rail][worst] / (supply * 1e3):.3f}%",
                           f"({xs[worst]:.1f}, {ys[worst]:.1f})", f"{owner} ({components[owner][0]})",
                           f"{neighbour} ({components[neighbour][0]}) {drops[rail][nearest]:.2f} mV at "
                           f"({xs[nearest]:.1f}, {ys[nearest]:.1f})",
                           region(xs[worst], ys[worst], rows, components)])
    table("Worst drop", ["Rail", "mV", "Share", "Place (um)", "Node of", "Worst cell with power", "Region"],
          worst_rows)

    # Histogram rows
    row_lines = []
    for number, pair in enumerate(rows, start=1):
        line = [number, " ".join(f"{HISTOGRAM.match(name).group(0)[:-1]}" for name in pair),
                f"{components[pair[0]][2]:.0f}"]
        for rail in RAILS:
            worst = []
            for name in pair:
                if name not in places[rail]:
                    raise InputError(f"{name} has no node on {rail}")
                worst.append(drops[rail][places[rail][name]].max())
            nodes = places[rail][pair[0]] + places[rail][pair[1]]
            line += [f"{max(worst):.2f} {'west' if worst[0] >= worst[1] else 'east'}",
                     f"{drops[rail][nodes].mean():.2f}"]
        row_lines.append(line)
    table("Histogram macro rows, from the south (mV)",
          ["Row", "Macros (west east)", "y (um)", "VDD worst", "VDD mean", "VSS worst", "VSS mean"], row_lines)

    # Clock root
    pad = [inst for inst, _ in nets.get("clk", ("", []))[1]
           if inst in components and components[inst][0].startswith("sg13g2_IOPad")]
    if len(pad) != 1:
        raise InputError(f"no single clk pad cell on net clk ({len(pad)})")
    outputs = [net for net, (_, pins) in nets.items() if net != "clk" and any(inst == pad[0] for inst, _ in pins)]
    starts = [inst for net in outputs for inst, _ in nets[net][1] if inst != pad[0] and inst in components]
    if len(starts) != 1:
        raise InputError(f"the clk pad feeds {len(starts)} cells, not one trunk start")
    trunk = [inst for net, (use, pins) in nets.items() if net.startswith(TRUNK_NETS) and use == "CLOCK"
             for inst, pin in pins if pin in OUTPUT_PINS]
    if starts[0] not in trunk:
        raise InputError(f"trunk start {starts[0]} drives no net {TRUNK_NETS}*")
    root = [pad[0], starts[0]] + sorted(set(trunk) - {starts[0]}, key=lambda inst: (components[inst][2], inst))
    root_lines = []
    for inst in root:
        master, x, y, _ = components[inst]
        role = "clk pad" if inst == pad[0] else "trunk start" if inst == starts[0] else "trunk buffer"
        root_lines.append([inst, master, role, f"({x:.0f}, {y:.0f})",
                           *(f"{instance_drop(rail, inst):.2f}" for rail in RAILS)])
    table("Clock root (mV)", ["Instance", "Cell", "Role", "Origin (um)", "VDD", "VSS"], root_lines)
    buffers = [instance_drop(rail, inst) for inst in root[2:] for rail in RAILS]
    print(f"  trunk buffers: worst {max(buffers):.2f} mV, mean {np.mean(buffers):.2f} mV over both rails")

    # Scaled to the budget's power
    budget = options.budget * supply * 10
    scaled, verdict = [], 0
    for rail in RAILS:
        worst = drops[rail].max() * options.factor
        within = worst <= budget
        verdict |= not within
        scaled.append([rail, f"{drops[rail].max():.2f}", f"{worst:.2f}", f"{100 * worst / (supply * 1e3):.3f}%",
                       f"{options.budget:g}% ({budget:.1f} mV)", "within" if within else "OVER"])
    table(f"At {options.factor:g} times the power (drop scales with current)",
          ["Rail", "Worst (mV)", "Scaled (mV)", "Share", "Budget", "Verdict"], scaled)
    print(f"  core current per rail at {options.factor:g}x: {current * options.factor:.1f} mA")

    if options.png:
        rails = {}
        for rail in RAILS:
            _, xs, ys, _ = voltages[rail]
            rails[rail] = (xs, ys, drops[rail])
        start = components[starts[0]]
        draw(rails, options.png, floorplan, full_scale=options.full_scale,
             marks=[(start[1], start[2], (0, 255, 255))],
             note=f"Generated by scripts/ir_report.py from sign-off run {run.name} on {def_path}")
        print(f"\nMap in {options.png}: worst node in white, trunk start in cyan")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
