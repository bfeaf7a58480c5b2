#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================

import os
import re
import sys

UTILIZATION_RANGE = (0.40, 0.65)
KEEPOUT_SIZE = 250.0
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
SUPPLY_PER_SIDE = {
    "west": {"VDD": 1, "VSS": 1, "IOVDD": 0, "IOVSS": 0},
    "north": {"VDD": 1, "VSS": 1, "IOVDD": 0, "IOVSS": 0},
    "east": {"VDD": 1, "VSS": 1, "IOVDD": 2, "IOVSS": 2},
    "south": {"VDD": 2, "VSS": 2, "IOVDD": 2, "IOVSS": 2},
}
SUPPLY_NETS = {"VDD", "VSS", "IOVDD", "IOVSS"}
CHANNEL_RANGE = (80.0, 160.0)
BACK_GAP_RANGE = (10.0, 40.0)
TM2_WIDE = 5.0
TM2_SPACE = 5.0
TM2_RUN = 50.0


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_config(path):
    values = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).split("#")[0].strip()
    return values


def lef_sizes():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                            "sg13g2_sram", "lef", SRAM + ".lef")
    sizes = {}
    for path in [os.path.join(platform, name) for name in
                 ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")] + [sram_lef]:
        text = open(path).read()
        for name, width, height in re.findall(
                r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(
            r"- (\S+) (\S+)(?:[^;]*?)\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, status, x, y, orient = match.groups()
        components.append({"name": name, "master": master, "status": status,
                           "x": float(x) / scale, "y": float(y) / scale, "orient": orient})

    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";"):
        match = re.search(r"- (\S+)", block)
        if match:
            nets[match.group(1)] = block

    wires = []
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for block in section.split(";"):
        match = re.search(r"- (\S+)", block)
        if not match:
            continue
        net = match.group(1)
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (float(v) / scale for v in (x0, y0, x1, y1))
            half = float(width) / scale / 2.0
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            wires.append((net, layer, box))
    return die, components, nets, wires


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def component_box(component, sizes):
    width, height = sizes.get(component["master"], (0.0, 0.0))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(box, die):
    centre_x = (box[0] + box[2]) / 2.0
    centre_y = (box[1] + box[3]) / 2.0
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                 "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(distances, key=distances.get)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.misses = 0

    def item(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
        if not passed:
            self.misses += 1


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py PLACED.def config.mk")
    die, components, nets, wires = read_def(sys.argv[1])
    config = read_config(sys.argv[2])
    sizes = lef_sizes()
    report = Report()

    # Die and core
    die_setting = [float(v) for v in config["DIE_AREA"].split()]
    core = [float(v) for v in config["CORE_AREA"].split()]
    report.item(die == die_setting and die[2] - die[0] >= 2720.0, "die",
                f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, settings {die_setting}")

    # Utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in components:
        # Fillers added at the end of the flow take no share
        if component["master"].startswith(("sg13g2_fill_", "sg13g2_decap_")):
            continue
        box = component_box(component, sizes)
        if box[0] >= core[0] and box[2] <= core[2] and box[1] >= core[1] and box[3] <= core[3]:
            used += (box[2] - box[0]) * (box[3] - box[1])
    utilization = used / core_area
    low, high = UTILIZATION_RANGE
    report.item(low <= utilization <= high, "core utilization",
                f"{100 * utilization:.1f}% (range {100 * low:.0f} to {100 * high:.0f}%)")

    # Keep-out
    keepout = (core[0], core[1], core[0] + KEEPOUT_SIZE, core[1] + KEEPOUT_SIZE)
    inside = [c["name"] for c in components if overlaps(component_box(c, sizes), keepout)]
    report.item(not inside, "keep-out cells and macros",
                f"{len(inside)} inside {keepout}" + (f", such as {inside[0]}" if inside else ""))
    grid = [w for w in wires if overlaps(w[2], keepout)]
    report.item(not grid, "keep-out grid",
                f"{len(grid)} supply wires inside" + (f", such as {grid[0][0]} on {grid[0][1]}" if grid else ""))

    # Pads by side
    pads = [c for c in components if c["master"].startswith("sg13g2_IOPad")]
    side = {c["name"]: side_of(component_box(c, sizes), die) for c in pads}
    for name in SUPPLY_PER_SIDE:
        count = {kind: 0 for kind in SUPPLY_NETS}
        total = 0
        for pad in pads:
            if side[pad["name"]] == name:
                total += 1
                if pad["master"] in SUPPLY_MASTERS:
                    count[SUPPLY_MASTERS[pad["master"]]] += 1
        wanted = SUPPLY_PER_SIDE[name]
        report.item(all(count[k] == wanted[k] for k in wanted), f"supply pads, {name}",
                    f"{total} pads; " + ", ".join(f"{k} {count[k]}/{wanted[k]}" for k in sorted(wanted)))

    port_side = {}
    for net, block in nets.items():
        if not re.search(r"\( PIN ", block):
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", block):
            if instance in side and pin == "pad":
                port_side[net] = side[instance]
    misplaced = []
    for port, where in port_side.items():
        match = re.match(r"hit_in\[(\d+)\]$", port)
        if match:
            wanted = "west" if int(match.group(1)) < 24 else "north"
        elif port.startswith("dout"):
            wanted = "east"
        else:
            wanted = "south"
        if where != wanted:
            misplaced.append(f"{port} on {where}")
    report.item(len(port_side) == 76 and not misplaced, "signal pad sides",
                f"{len(port_side)} of 76 ports found" + (f"; {', '.join(misplaced[:4])}" if misplaced else ""))

    # SRAM array: rows alternate MX (FS) and R0 (N) up each column. In R0 the
    # signal pins sit on the bottom edge, so a mirrored row faces up.
    macros = [c for c in components if c["master"] == SRAM]
    report.item(len(macros) == 13 and all(m["status"] == "FIXED" for m in macros), "macros fixed",
                f"{len(macros)} macros, {sum(m['status'] == 'FIXED' for m in macros)} fixed")
    engines = sorted((m for m in macros if m["name"].startswith("g_hist")), key=lambda m: (m["x"], m["y"]))
    columns = {}
    for macro in engines:
        columns.setdefault(round(macro["x"]), []).append(macro)
    faults = []
    for x, column in sorted(columns.items()):
        column.sort(key=lambda m: m["y"])
        orients = [m["orient"] for m in column]
        if orients != ["FS", "N"] * 3:
            faults.append(f"column at x {x}: {' '.join(orients)}")
            continue
        for row in range(len(column) - 1):
            lower = component_box(column[row], sizes)
            upper = component_box(column[row + 1], sizes)
            gap = upper[1] - lower[3]
            limits = CHANNEL_RANGE if row % 2 == 0 else BACK_GAP_RANGE
            if not limits[0] <= gap <= limits[1]:
                kind = "channel" if row % 2 == 0 else "back gap"
                faults.append(f"{kind} of {gap:.1f} um above row {row} at x {x}")
    report.item(len(columns) == 2 and not faults, "array orientation and pins",
                f"{len(columns)} columns" + (f"; {'; '.join(faults[:3])}" if faults else
                                             ", pin edges face channels"))
    derandomizer = [m for m in macros if m["name"].startswith("u_derand")]
    ok = bool(derandomizer) and derandomizer[0]["orient"] == "N" and \
        derandomizer[0]["x"] > (die[0] + die[2]) / 2 and derandomizer[0]["y"] > (die[1] + die[3]) / 2
    report.item(ok, "derandomizer macro",
                f"{derandomizer[0]['orient']} at ({derandomizer[0]['x']:.1f}, {derandomizer[0]['y']:.1f})"
                if derandomizer else "missing")

    # Scan flops
    plain = [c for c in components if re.match(r"sg13g2_dfrbp", c["master"])]
    scan = [c for c in components if re.match(r"sg13g2_sdfrbp", c["master"])]
    report.item(not plain and scan, "scan flops",
                f"{len(scan)} scan, {len(plain)} plain" + (f", such as {plain[0]['name']}" if plain else ""))

    # Layers
    report.item(config.get("MAX_ROUTING_LAYER") == "TopMetal1", "top routing layer",
                f"MAX_ROUTING_LAYER = {config.get('MAX_ROUTING_LAYER')}")
    routed = [net for net, block in nets.items() if "TopMetal2" in block and "ROUTED" in block]
    special = sorted({w[0] for w in wires if w[1] == "TopMetal2" and w[0] not in SUPPLY_NETS})
    report.item(not routed and not special, "TopMetal2 grid only",
                f"{len(routed)} signal nets, {len(special)} other special nets on TopMetal2")

    # Wide TopMetal2 lines keep their spacing where they run side by side.
    wide = [w for w in wires if w[1] == "TopMetal2" and
            min(w[2][2] - w[2][0], w[2][3] - w[2][1]) > TM2_WIDE]
    close = 0
    for first in range(len(wide)):
        a = wide[first][2]
        for second in range(first + 1, len(wide)):
            b = wide[second][2]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x > 0 and gap_y < 0:
                run, gap = min(a[3], b[3]) - max(a[1], b[1]), gap_x
            elif gap_y > 0 and gap_x < 0:
                run, gap = min(a[2], b[2]) - max(a[0], b[0]), gap_y
            else:
                continue
            if gap < TM2_SPACE and run > TM2_RUN:
                close += 1
    report.item(close == 0, "TopMetal2 wide spacing",
                f"{close} pairs of {len(wide)} wide lines closer than {TM2_SPACE} um over {TM2_RUN} um")

    print(f"{report.misses} of the checks failed" if report.misses else "floorplan checks passed")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
