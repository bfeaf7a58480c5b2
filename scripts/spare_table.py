#!/usr/bin/env python3
# ============================================================================
# spare_table.py : spare cell clusters of a layout, with their tree leaves
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

REGIONS = ("west", "north", "channel1w", "channel2w", "channel3w", "channel1e", "channel2e",
           "channel3e", "south", "readout", "east")
SPARE_CELL = re.compile(r"spare_(?P<region>[a-z]+\d?[we]?)_(?P<number>\d+)_(?P<cell>\w+)_(?P<index>\d+)")
LOW_NET = re.compile(r"spare_(?P<region>[a-z]+\d?[we]?)_(?P<number>\d+)_low_\d+")
TREE_PINS = (("CLK", "clock"), ("RESET_B", "reset"), ("SCE", "scan enable"))
FLOP_TIED_PINS = ("D", "SCD")
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna)\w*$")
ROTATED = ("E", "W", "FE", "FW")


class InputError(Exception):
    pass


def platform_file(*parts):
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", *parts)


def default_lefs():
    return [platform_file("lef", "sg13g2_stdcell.lef"), platform_file("lef", "sg13g2_io.lef")]


def plain(name):
    return name.replace("\\", "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path}: missing")
        name = macro = pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macro = masters[name] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path} line {number}: unparsed SIZE")
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = None
    if not masters:
        raise InputError("no MACRO in the LEF files")
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def statements(lines, end, head_only=False):
    # With head_only, the text of a statement stops at its first keyword, so
    # that the routing of a net is skipped rather than joined.
    text = []
    start = None
    skipping = False
    for number, line in lines:
        stripped = line.strip()
        if start is None:
            if stripped.startswith(end):
                return
            if not stripped or stripped.startswith("#"):
                continue
            if not stripped.startswith("- "):
                raise InputError(f"line {number}: not a statement: {stripped[:60]}")
            start = number
        if not skipping:
            keyword = re.search(r"(?:^|\s)\+\s", stripped + " ") if head_only else None
            if keyword:
                text.append(stripped[:keyword.start()])
                skipping = True
            else:
                text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text)
            text = []
            start = None
            skipping = False
    raise InputError(f"end of file inside a section that {end} should close")


def skip_section(lines, end):
    for _, line in lines:
        if line.strip().startswith(end):
            return
    raise InputError(f"end of file before {end}")


class Layout:
    def __init__(self, path, masters, nets=True):
        if not os.path.isfile(path):
            raise InputError(f"{path}: missing")
        self.path = path
        self.masters = masters
        self.scale = None
        self.die = None
        self.rows = []
        self.regions = {}
        self.groups = {}
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pins = defaultdict(dict)
        with open(path) as handle:
            self.read(enumerate(handle, 1), nets)
        if self.scale is None or self.die is None:
            raise InputError(f"{path}: no UNITS or DIEAREA")
        if not self.components or (nets and not self.nets):
            raise InputError(f"{path}: COMPONENTS or NETS missing or empty")

    def um(self, value):
        return int(value) / self.scale

    def read(self, lines, want_nets):
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            word = words[0]
            if word == "UNITS":
                match = re.search(r"MICRONS\s+(\d+)", line)
                if not match:
                    raise InputError(f"line {number}: unparsed UNITS")
                self.scale = float(match.group(1))
            elif word == "DIEAREA":
                values = re.findall(r"-?\d+", line)
                if len(values) != 4 or self.scale is None:
                    raise InputError(f"line {number}: unparsed DIEAREA")
                self.die = [self.um(value) for value in values]
            elif word == "ROW":
                match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                 line.strip())
                if not match:
                    raise InputError(f"line {number}: unparsed ROW")
                x, y, count, step_x = (int(match.group(index)) for index in (1, 2, 3, 5))
                self.rows.append((self.um(x), self.um(y), self.um(x + count * step_x)))
            elif word == "REGIONS":
                for at, text in statements(lines, "END REGIONS"):
                    name = text.split()[1]
                    points = [(self.um(x), self.um(y)) for x, y in
                              re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                    if not points or len(points) % 2:
                        raise InputError(f"line {at}: unparsed region {name}")
                    self.regions[plain(name)] = [
                        (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                        for a, b in zip(points[0::2], points[1::2])]
            elif word == "COMPONENTS":
                declared = int(words[1])
                for at, text in statements(lines, "END COMPONENTS"):
                    self.component(at, text)
                if len(self.components) != declared:
                    raise InputError(f"{len(self.components)} components read, {declared} declared")
            elif word == "PINS":
                declared = int(words[1])
                for at, text in statements(lines, "END PINS"):
                    self.port(at, text)
                if len(self.ports) != declared:
                    raise InputError(f"{len(self.ports)} pins read, {declared} declared")
            elif word == "NETS" and want_nets:
                declared = int(words[1])
                for at, text in statements(lines, "END NETS", head_only=True):
                    self.net(at, text)
                if len(self.nets) != declared:
                    raise InputError(f"{len(self.nets)} nets read, {declared} declared")
            elif word in ("NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES", "FILLS"):
                skip_section(lines, "END " + word)
            elif word == "GROUPS":
                for at, text in statements(lines, "END GROUPS", head_only=True):
                    names = text.rstrip(";").split()
                    self.groups[plain(names[1])] = [plain(member) for member in names[2:]]

    def component(self, at, text):
        match = re.match(r"- (\S+) (\S+)(.*)$", text)
        if not match:
            raise InputError(f"line {at}: unparsed component: {text[:80]}")
        name, master, rest = plain(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            self.components[name] = {"master": master, "status": status, "x": self.um(x),
                                     "y": self.um(y), "orient": orient}
        elif "UNPLACED" in rest or rest.strip() == ";":
            self.components[name] = {"master": master, "status": "UNPLACED"}
        else:
            raise InputError(f"line {at}: unparsed component: {text[:80]}")

    def port(self, at, text):
        match = re.match(r"- (\S+) \+ NET (\S+)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        if not match or not direction:
            raise InputError(f"line {at}: unparsed pin: {text[:80]}")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        self.ports[plain(match.group(1))] = {
            "net": plain(match.group(2)), "direction": direction.group(1),
            "x": self.um(place.group(1)) if place else None,
            "y": self.um(place.group(2)) if place else None}

    def net(self, at, text):
        match = re.match(r"- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*;?\s*$", text)
        if not match:
            raise InputError(f"line {at}: unparsed net: {text[:80]}")
        name = plain(match.group(1))
        connections = [(plain(inst), plain(pin)) for inst, pin in
                       re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        self.nets[name] = connections
        for inst, pin in connections:
            if inst != "PIN":
                self.pins[inst][pin] = name

    # Geometry
    def box(self, name):
        component = self.components.get(name)
        if component is None:
            raise InputError(f"{self.path}: no instance {name}")
        if component["status"] == "UNPLACED":
            raise InputError(f"{self.path}: {name} is not placed")
        master = self.masters.get(component["master"])
        if master is None or master["size"] is None:
            raise InputError(f"no LEF size for {component['master']} ({name})")
        width, height = master["size"]
        if component["orient"] in ROTATED:
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def center(self, name):
        x0, y0, x1, y1 = self.box(name)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    # Connectivity
    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.ports.get(pin)
            return None if port is None else {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port["direction"])
        master = self.masters.get(self.components[inst]["master"]) if inst in self.components else None
        if master is None:
            return None
        return master["pins"].get(pin)

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def net_of(self, inst, pin):
        return self.pins.get(inst, {}).get(pin)


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

def spare_cells(layout):
    cells = {}
    for name, component in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_CELL.fullmatch(name)
        if not match or match.group("region") not in REGIONS:
            raise InputError(f"spare name not understood: {name}")
        if component["master"] != "sg13g2_" + match.group("cell"):
            raise InputError(f"{name} is a {component['master']}, not sg13g2_{match.group('cell')}")
        cells[name] = {"region": match.group("region"), "number": int(match.group("number")),
                       "cell": match.group("cell"), "index": int(match.group("index")),
                       "master": component["master"]}
    if not cells:
        raise InputError(f"{layout.path}: no spare cells")
    return cells


def is_flop(layout, name):
    master = layout.masters.get(layout.components[name]["master"])
    return master is not None and "CLK" in master["pins"]


def is_tie(cell):
    return cell in ("tielo", "tiehi")


def cluster_name(region, number):
    return f"spare_{region}_{number}"


def is_free(layout, name, cluster):
    # Inputs tied low by the own cluster, outputs open
    master = layout.masters.get(layout.components[name]["master"])
    if master is None:
        raise InputError(f"no LEF for {layout.components[name]['master']} ({name})")
    flop = "CLK" in master["pins"]
    for pin, direction in master["pins"].items():
        net = layout.net_of(name, pin)
        if direction == "INPUT":
            if flop and pin not in FLOP_TIED_PINS:
                continue
            match = LOW_NET.fullmatch(net or "")
            if not match or cluster_name(match.group("region"), match.group("number")) != cluster:
                return False
        elif direction == "OUTPUT" and net is not None and len(layout.nets.get(net, [])) > 1:
            return False
    return True


def clusters_of(layout, cells):
    clusters = {}
    for name, cell in sorted(cells.items()):
        key = cluster_name(cell["region"], cell["number"])
        cluster = clusters.setdefault(key, {"name": key, "region": cell["region"],
                                            "number": cell["number"], "cells": []})
        cluster["cells"].append(name)
    for cluster in clusters.values():
        boxes = [layout.box(name) for name in cluster["cells"]]
        cluster["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                          max(b[2] for b in boxes), max(b[3] for b in boxes))
        box = cluster["box"]
        cluster["center"] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        cluster["kinds"] = Counter(cells[name]["cell"] for name in cluster["cells"])
        cluster["logic"] = [name for name in cluster["cells"] if not is_tie(cells[name]["cell"])]
        cluster["free"] = [name for name in cluster["logic"] if is_free(layout, name, cluster["name"])]
    return dict(sorted(clusters.items(), key=lambda item: (REGIONS.index(item[1]["region"]),
                                                           item[1]["number"])))


def leaves(layout, name):
    found = {}
    for pin, label in TREE_PINS:
        net = layout.net_of(name, pin)
        if net is None:
            raise InputError(f"{name}: pin {pin} is on no net")
        driver = layout.driver(net)
        if driver is None:
            raise InputError(f"{name}: no driver found on its {label} net {net}")
        found[pin] = {"net": net, "driver": driver[0] if driver[0] != "PIN" else f"port {driver[1]}"}
    return found


def region_guides(layout):
    # Engines facing each other across a channel pair up into one region, as
    # the placement of the clusters pairs them.
    if not layout.groups or not layout.regions or not layout.rows:
        return None
    guides = {"west": [f"front_end_{channel}" for channel in range(24)],
              "north": [f"front_end_{channel}" for channel in range(24, 48)],
              "south": ["control"], "readout": ["readout_packer", "derandomizer"],
              "east": ["output_port"]}
    engines = {}
    for name, boxes in layout.regions.items():
        if re.fullmatch(r"engine_\d+", name):
            engines[name] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                             max(b[2] for b in boxes), max(b[3] for b in boxes))
    middle = (min(row[0] for row in layout.rows) + max(row[2] for row in layout.rows)) / 2
    pairs = []
    for name_a, a in engines.items():
        for name_b, b in engines.items():
            if abs(a[3] - b[1]) < 2.0 and a[0] < b[2] and b[0] < a[2]:
                pairs.append((name_a, name_b, a[3], (a[0] + a[2]) / 2))
    levels = sorted({pair[2] for pair in pairs})
    for name_a, name_b, level, x in pairs:
        side = "w" if x < middle else "e"
        guides[f"channel{levels.index(level) + 1}{side}"] = [name_a, name_b]
    counts = {}
    for region in REGIONS:
        if region not in guides or any(group not in layout.groups for group in guides[region]):
            return None
        members = set()
        for group in guides[region]:
            members.update(member for member in layout.groups[group]
                           if not member.startswith("spare_") and member in layout.components
                           and not NOT_LOGIC.match(layout.components[member]["master"]))
        counts[region] = len(members)
    return counts


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def rst_table(header_row, rows):
    widths = [max(len(str(row[i])) for row in [header_row] + rows) for i in range(len(header_row))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header_row, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def kind_order(kinds, flop_kinds):
    flops = sorted(kind for kind in kinds if kind in flop_kinds)
    ties = [kind for kind in ("tielo", "tiehi") if kind in kinds]
    return flops + sorted(kind for kind in kinds if kind not in flops and kind not in ties) + ties


def literal(name):
    return f"``{name}``"


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False, break_long_words=False) + [""]


def plural(count, word):
    return f"{count:,} {word}" + ("" if count == 1 else "s")


def write_document(path, command, source, run, sha, cells, clusters, flops, guide_counts, guides):
    standard, standard_count = Counter(
        tuple(sorted(cluster["kinds"].items())) for cluster in clusters.values()).most_common(1)[0]
    standard = dict(standard)
    flop_kinds = {cells[name]["cell"] for name in flops}
    kinds = kind_order({kind for cluster in clusters.values() for kind in cluster["kinds"]}, flop_kinds)
    logic_total = sum(len(cluster["logic"]) for cluster in clusters.values())
    free_total = sum(len(cluster["free"]) for cluster in clusters.values())

    lines = [
        ".. " + "=" * 75,
        ".. spare_cells.rst : spare cell clusters, generated from the layout's DEF",
        ".. " + "=" * 75,
        "",
        f".. Generated by ``{command}``",
        f".. from {source}, sha256 {sha}.",
        ".. Edit the generator, not this file.",
        "",
    ]
    lines += paragraph(
        f"The base layout holds {plural(len(clusters), 'spare cluster')} of "
        f"{plural(len(cells), 'cell')} for later metal-only changes, read from the DEF of "
        f"{run or 'the layout named above'}. Each cluster is fixed in two rows beside the logic "
        "of its region. The inputs of its gates and the D and SCD inputs of its flops are tied "
        "low by the cluster's own tie-low cells, and every output is open. The tie-high cell "
        "drives nothing and is the cluster's constant one for a change. The spare flops are on "
        "the clock, reset and scan-enable trees but on no scan chain. A spare cell is named "
        "``spare_<region>_<n>_<cell>_<k>``, where n counts the clusters of the region from 1, "
        "cell is the library cell without its ``sg13g2_`` prefix and k counts its copies in "
        "the cluster.")
    lines += paragraph(("Every cluster contains" if standard_count == len(clusters) else
                        f"{standard_count} of the {len(clusters)} clusters contain")
                       + " the cells below.")
    rows = [[kind, standard.get(kind, 0),
             sum(cluster["kinds"].get(kind, 0) for cluster in clusters.values())] for kind in kinds]
    lines += rst_table(["Cell", "Per cluster", "In all"], rows)
    lines += [""]
    odd = [cluster for cluster in clusters.values() if dict(cluster["kinds"]) != standard]
    if odd:
        lines += paragraph(f"{plural(len(odd), 'cluster')} differ from them, as the cluster "
                           "table shows.")

    lines += paragraph("The table below gives the clusters of each region" + (
        ", with the cells of the region's placement guides"
        + (" as placed" if guides else "") + ". Spares, fillers, decoupling cells and antenna "
        "diodes are not counted." if guide_counts else
        ". The DEF has no placement guides from which to count the region's cells."))
    header = ["Region", "Clusters", "Spare cells", "Spare logic"]
    if guide_counts:
        header += ["Guide cells", "Guide cells per cluster"]
    rows = []
    for region in REGIONS:
        members = [cluster for cluster in clusters.values() if cluster["region"] == region]
        if not members:
            continue
        row = [region, len(members), sum(len(c["cells"]) for c in members),
               sum(len(c["logic"]) for c in members)]
        if guide_counts:
            row += [f"{guide_counts[region]:,}", f"{guide_counts[region] / len(members):,.0f}"]
        rows.append(row)
    total = ["all", len(clusters), f"{len(cells):,}", logic_total]
    if guide_counts:
        total += [f"{sum(guide_counts.values()):,}", ""]
    lines += rst_table(header, rows + [total])
    lines += [""]

    lines += paragraph("Each cluster is listed below with its centre and box in um from the "
                       "south-west corner of the die. Free counts the logic cells whose inputs "
                       "are still tied low and whose outputs are open.")
    rows = []
    for cluster in clusters.values():
        box = cluster["box"]
        extra = [f"+{count - standard.get(kind, 0)} {kind}" for kind, count in cluster["kinds"].items()
                 if count > standard.get(kind, 0)]
        short = [f"-{standard[kind] - cluster['kinds'].get(kind, 0)} {kind}" for kind in standard
                 if cluster["kinds"].get(kind, 0) < standard[kind]]
        rows.append([cluster["name"], cluster["region"],
                     f"{cluster['center'][0]:.1f}", f"{cluster['center'][1]:.1f}",
                     f"{box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f}",
                     len(cluster["cells"]), len(cluster["logic"]), len(cluster["free"]),
                     ", ".join(extra + short) or "standard"])
    lines += rst_table(["Cluster", "Region", "x (um)", "y (um)", "Box x0 y0 x1 y1 (um)", "Cells",
                        "Logic", "Free", "Contents"], rows)
    lines += [""]

    lines += paragraph(f"The {len(flops)} spare flops take their clock, reset and scan enable "
                       "from the leaves below. A leaf is the instance that drives the flop's "
                       "pin, and the net is the one on that pin.")
    rows = []
    for name, found in flops.items():
        rows.append([name] + [literal(found[pin][key]) for pin in ("CLK", "RESET_B", "SCE")
                              for key in ("driver", "net")])
    lines += rst_table(["Spare flop", "Clock leaf", "Clock net", "Reset leaf", "Reset net",
                        "Scan-enable leaf", "Scan-enable net"], rows)
    lines += [""]
    if free_total == logic_total:
        lines += paragraph(f"All {logic_total:,} spare logic cells are free.")
    else:
        lines += paragraph(f"{free_total:,} of the {logic_total:,} spare logic cells are free.")

    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Table of the spare cell clusters of a DEF.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--run", default="", help="layout run named in the document's header")
    parser.add_argument("--output", required=True, help="document to write (reStructuredText)")
    parser.add_argument("--guides", help="placed DEF of the same run, for the placement guides "
                        "that a final DEF no longer holds")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the platform's)")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef or default_lefs())
        layout = Layout(args.def_path, masters)
        cells = spare_cells(layout)
        clusters = clusters_of(layout, cells)
        flops = {name: leaves(layout, name) for cluster in clusters.values()
                 for name in cluster["cells"] if is_flop(layout, name)}
        if not flops:
            raise InputError(f"{args.def_path}: no spare flops")
        guide_counts = region_guides(Layout(args.guides, masters, nets=False) if args.guides else layout)
        if args.guides and guide_counts is None:
            raise InputError(f"{args.guides}: no placement guides of every region")
        sha = digest(args.def_path)
    except (InputError, OSError, ValueError, IndexError, AttributeError, KeyError) as error:
        print(f"SPARE TABLE ERROR: {error}")
        return 2

    command = "python3 scripts/spare_table.py " + args.def_path
    if args.run:
        command += f' --run "{args.run}"'
    if args.guides:
        command += " --guides " + args.guides
    command += " --output " + args.output
    source = f"{args.def_path} ({args.run})" if args.run else args.def_path
    write_document(args.output, command, source, args.run, sha, cells, clusters, flops, guide_counts,
                   args.guides)

    for region in REGIONS:
        members = [cluster for cluster in clusters.values() if cluster["region"] == region]
        if members:
            counted = f", {guide_counts[region]} guide cells" if guide_counts else ""
            print(f"{region:10s} {len(members):3d} clusters  {sum(len(c['cells']) for c in members):4d} "
                  f"cells{counted}")
    free = sum(len(cluster["free"]) for cluster in clusters.values())
    logic = sum(len(cluster["logic"]) for cluster in clusters.values())
    print(f"SPARE TABLE: {len(clusters)} clusters, {len(cells)} cells, {len(flops)} flops, "
          f"{free} of {logic} logic cells free, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
