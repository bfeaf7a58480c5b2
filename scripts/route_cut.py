#!/usr/bin/env python3
# ============================================================================
# route_cut.py : global routes that cross a horizontal line, by area and net
# ============================================================================
#
# Reads the global router's guides (route.guide) and the clock-tree DEF of
# the same run, and counts the nets whose guides cross the line y = Y on the
# vertical layers (Metal2, Metal4, TopMetal1):
#   - by area: the front-end strip, the band between it and the west macro
#     column, the two columns, the gap between them and the east margin,
#     as tracks used per layer and per micron;
#   - by what each crossing net serves, between X0 and X1: its endpoints
#     are found through buffers, inverters and delay cells, and each net is
#     put in the first class that one of its endpoints belongs to; nets that
#     repairs added after the DEF was written are counted apart.
# Usage: route_cut.py --guide G --def D --y Y [--x0 X0 --x1 X1]

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

GCELL = 7200                                  # database units (7.2 um)
VERTICAL = ("Metal2", "Metal4", "TopMetal1")
AREAS = (("front-end strip", 370.08, 543.7), ("band", 543.7, 709.92),
         ("west column", 709.92, 1412.75), ("gap", 1412.75, 1522.56),
         ("east column", 1522.56, 2225.39), ("east margin", 2225.39, 2352.96))
# Nets that are trees of their own, or too wide to follow.
TREE = re.compile(r"^(clk|clock|trunk|reset_buf|scan_en_buf|VDD|VSS)")
PASS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
WIDE = 40


def fail(message):
    sys.exit(f"route_cut.py: {message}")


def read_guides(path, ycut):
    """Nets whose vertical guides cross ycut, with the gcell column of each."""
    crossing = defaultdict(set)
    net = None
    lines = 0
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5:
            x0, y0, x1, y1 = (int(v) for v in fields[:4])
            lines += 1
            if fields[4] in VERTICAL and y0 < ycut < y1 and y1 - y0 > GCELL:
                crossing[net].add((x0, fields[4]))
        elif fields[0] not in "()":
            fail(f"{path}: line not understood: {line!r}")
    if lines == 0:
        fail(f"{path}: no guides")
    return crossing


def read_def(path):
    text = Path(path).read_text()
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("END NETS")]
    except ValueError:
        fail(f"{path}: no COMPONENTS or NETS section")
    master = dict(re.findall(r"^\s*- (\S+) (\S+) ", components, re.M))
    pins = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", nets, re.M):
        pins[match.group(1)] = [inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", match.group(2))
                                if inst != "PIN"]
    if not master or not pins:
        fail(f"{path}: no components or nets read")
    return master, pins


def endpoints(net, pins, master, inst_nets):
    """Cells that a net reaches through buffers, inverters and delay cells."""
    found, seen, stack = set(), set(), [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if len(pins.get(current, ())) > WIDE:
            found.add("wide net")
            continue
        for inst in pins.get(current, ()):
            if PASS.match(master.get(inst, "")) and not TREE.match(inst):
                stack.extend(inst_nets[inst])
            else:
                found.add(inst)
    return found


def side(index, limit):
    return "north" if index >= limit else "west"


def classify(cells):
    """What a net serves: north channels or east engines first, then the
    west ones, the control logic, and local wiring."""
    labels = set()
    for cell in cells:
        name = cell.replace("\\", "")
        match = re.match(r"u_fe\.(record_fine|record_hit)\[(\d+)\]", name)
        if match:
            channel = int(match.group(2)) // (3 if match.group(1) == "record_fine" else 1)
            labels.add(side(channel, 24))
            continue
        match = re.match(r"u_fe\.(engine_hit_fine|engine_hit_valid)\[(\d+)\]", name)
        if match:
            engine = int(match.group(2)) // (3 if match.group(1) == "engine_hit_fine" else 1)
            labels.add(side(engine, 6))
            continue
        match = re.match(r"(u_fe\.g_chan|u_regs\.g_channel)\[(\d+)\]", name)
        if match:
            labels.add(side(int(match.group(2)), 24))
            continue
        match = re.match(r"g_hist\[(\d+)\]", name)
        if match:
            labels.add(side(int(match.group(1)), 6))
            continue
        if re.match(r"u_(regs|spi|mbist|rst_sync)", name):
            labels.add("control")
    for label in ("north", "west", "control"):
        if label in labels:
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Global routes that cross a horizontal line.")
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="deffile", required=True)
    parser.add_argument("--y", type=float, required=True)
    parser.add_argument("--x0", type=float, default=370.08)
    parser.add_argument("--x1", type=float, default=709.92)
    args = parser.parse_args()

    ycut = int(round(args.y * 1000))
    crossing = read_guides(args.guide, ycut)
    master, pins = read_def(args.deffile)

    print(f"Vertical guides crossing y = {args.y:.1f} um (tracks: Metal2/Metal4/TopMetal1)")
    for name, lo, hi in AREAS:
        used = Counter()
        for columns in crossing.values():
            for x, layer in columns:
                if lo * 1000 <= x + GCELL / 2 < hi * 1000:
                    used[layer] += 1
        total = sum(used.values())
        print(f"  {name:16s} {used['Metal2']:5d} / {used['Metal4']:5d} / {used['TopMetal1']:4d}"
              f"   {total / (hi - lo):.1f} a um")

    inst_nets = defaultdict(list)
    for net, cells in pins.items():
        for inst in cells:
            inst_nets[inst].append(net)
    classes = Counter()
    for net, columns in crossing.items():
        if not any(args.x0 * 1000 <= x + GCELL / 2 < args.x1 * 1000 for x, _ in columns):
            continue
        if net not in pins:
            classes["added"] += 1
            continue
        classes[classify(endpoints(net, pins, master, inst_nets))] += 1
    total = sum(classes.values())
    print(f"Nets crossing between x {args.x0:.1f} and {args.x1:.1f} um: {total}")
    names = {"north": "north channels or east engines", "west": "west channels or west engines",
             "control": "control logic", "other": "other, local wiring included",
             "added": "added after the DEF was written"}
    for label in ("north", "west", "control", "other", "added"):
        print(f"  {names[label]:32s} {classes[label]:5d}")


if __name__ == "__main__":
    main()
