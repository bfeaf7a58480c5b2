#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================

import math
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

SPARE_REGIONS = ("west", "north", "channel1w", "channel2w", "channel3w", "channel1e",
                 "channel2e", "channel3e", "south", "readout", "east")
SPARE_NAME = re.compile(r"spare_([a-z0-9]+)_(\d+)_(\w+)_(\d+)$")
TREE_PINS = ("CLK", "RESET_B", "SCE")
GCELL = 7.2
CLOCK_PAD = "u_pad_clk.u_cell"
SCAN_ENABLE_PAD = "u_pad_scan_en.u_cell"
RESET_STAGE = r"u_rst_sync.sync_q\[1\]$_DFF_PN0_"
CLOCK_TREE_CELL = re.compile(r"(clkbuf_|clock_|trunk_clock_)")
RESET_TREE_CELL = re.compile(r"reset_buf_\d+_\d+$")
SCAN_ENABLE_CELL = re.compile(r"scan_en_buf_\d+_\d+$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
BUFFER_OR_INVERTER = re.compile(r"sg13g2_(buf|inv)_\d+$")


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


def read_lef():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    sram_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                            "sg13g2_sram", "lef", SRAM + ".lef")
    sizes = {}
    directions = {}
    for path in [os.path.join(platform, name) for name in
                 ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")] + [sram_lef]:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M):
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
            sizes[name] = (float(width), float(height))
            directions[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if direction and (not use or use.group(1) in ("SIGNAL", "CLOCK")):
                    directions[name][pin] = direction.group(1)
    return sizes, directions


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
    connections = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";"):
        match = re.search(r"- (\S+)", block)
        if match:
            nets[match.group(1)] = block
            pins = re.split(r"\s\+\s", block, maxsplit=1)[0]
            connections[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", pins)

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
    return die, components, nets, connections, wires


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
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, components, connections, directions):
        self.master = {c["name"]: c["master"] for c in components}
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, pins in connections.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net
                direction = directions.get(self.master.get(instance), {}).get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((instance, pin))

    def upstream(self, net, passes):
        found = []
        while net in self.driver and len(found) < 100:
            instance = self.driver[net][0]
            found.append((net, instance))
            if not passes.match(self.master[instance]):
                break
            net = self.net_of.get((instance, "A"))
        return found

    def reset_root(self):
        pending = [self.net_of.get((RESET_STAGE, "Q"))]
        seen = set()
        while pending:
            net = pending.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, _ in self.loads.get(net, []):
                if self.master[instance].startswith("sg13g2_mux2_"):
                    return self.net_of.get((instance, "X"))
                if BUFFER.match(self.master[instance]):
                    pending.append(self.net_of.get((instance, "X")))
        return None


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

def cluster_contents(config, directions):
    contents = {}
    repeats = {}
    tied = 0
    for master in config["SPARE_CLUSTER"].split():
        cell = master[len("sg13g2_"):]
        contents[f"{cell}_{repeats.get(cell, 0)}"] = master
        repeats[cell] = repeats.get(cell, 0) + 1
        tied += sum(1 for pin, direction in directions[master].items()
                    if direction == "INPUT" and pin not in TREE_PINS)
    for index in range(math.ceil(tied / int(config["SPARE_TIE_FANOUT"]))):
        contents[f"tielo_{index}"] = "sg13g2_tielo"
    contents["tiehi_0"] = "sg13g2_tiehi"
    return contents


# The ECO level's results hold no chain order, so the base level's serves.
def chain_flops(def_path):
    folder = os.path.dirname(os.path.abspath(def_path))
    for path in (os.path.join(folder, "scan_chains.order"),
                 os.path.join(folder, os.pardir, "base", "scan_chains.order")):
        if os.path.exists(path):
            names = set()
            for number, line in enumerate(open(path), 1):
                match = re.match(r"\d+ \d+ (\S+)$", line.strip())
                if not match:
                    sys.exit(f"check_floorplan.py: line {number} of {path} is no chain entry")
                names.add(match.group(1))
            return os.path.normpath(path), names
    return None, set()


def on_tree(netlist, path, tree_cell):
    cells = [cell for _, cell in path]
    first = next((index for index, cell in enumerate(cells) if tree_cell.match(cell)), None)
    return first is not None and all(BUFFER.match(netlist.master[cell]) for cell in cells[:first + 1])


def such_as(items):
    return f", such as {items[0]}" if items else ""


def check_spares(report, def_path, components, connections, wired, config, sizes, directions, blocked):
    netlist = Netlist(components, connections, directions)
    spares = [c for c in components if c["name"].startswith("spare_")]
    clusters = {}
    strays = []
    for component in spares:
        match = SPARE_NAME.match(component["name"])
        if not match or match.group(1) not in SPARE_REGIONS:
            strays.append(component["name"])
            continue
        region, number, cell, index = match.groups()
        clusters.setdefault((region, int(number)), {})[f"{cell}_{index}"] = component

    # Regions
    count = {region: sum(1 for key in clusters if key[0] == region) for region in SPARE_REGIONS}
    empty = [region for region in SPARE_REGIONS if not count[region]]
    report.item(not empty and not strays, "spare regions",
                ", ".join(f"{region} {count[region]}" for region in SPARE_REGIONS)
                + (f"; none in {', '.join(empty)}" if empty else "")
                + (f"; {len(strays)} names off the pattern, such as {strays[0]}" if strays else ""))

    # Contents and rows
    contents = cluster_contents(config, directions)
    row_height = sizes["sg13g2_tielo"][1]
    faults = []
    for (region, number), cells in sorted(clusters.items()):
        problems = []
        missing = sorted(set(contents) - set(cells))
        extra = sorted(set(cells) - set(contents))
        wrong = sorted(s for s in cells if s in contents and cells[s]["master"] != contents[s])
        loose = [s for s in cells if cells[s]["status"] != "FIXED"]
        levels = sorted({round(c["y"], 3) for c in cells.values()})
        if missing:
            problems.append(f"lacks {' '.join(missing)}")
        if extra:
            problems.append(f"has {' '.join(extra)} besides")
        if wrong:
            problems.append(f"has the wrong cell for {' '.join(wrong)}")
        if loose:
            problems.append(f"has {len(loose)} cells not FIXED")
        if len(levels) != 2 or abs(levels[1] - levels[0] - row_height) > 0.001:
            problems.append("is not on two adjacent rows")
        if problems:
            faults.append(f"spare_{region}_{number} " + ", ".join(problems))
    report.item(not faults, "spare clusters complete",
                f"{len(clusters)} clusters of {len(contents)} cells, {len(faults)} faulty" + such_as(faults))

    # Places
    intruders = []
    for component in spares:
        box = component_box(component, sizes)
        intruders += [f"{component['name']} in {label}" for label, area in blocked if overlaps(box, area)]
    gap_found = any(label == "column gap" for label, _ in blocked)
    report.item(gap_found and not intruders, "spare placement",
                f"{len(spares)} cells, {len(intruders)} in the keep-out, a macro, the column gap "
                f"or avoided gcells" + such_as(intruders) + ("" if gap_found else "; column gap not found"))

    # Tie-low inputs
    fanout = int(config["SPARE_TIE_FANOUT"])
    floating, untied, crowded = [], [], []
    checked = 0
    for (region, number), cells in clusters.items():
        tie_prefix = f"spare_{region}_{number}_tielo_"
        for component in cells.values():
            name = component["name"]
            for pin, direction in directions.get(component["master"], {}).items():
                if direction != "INPUT":
                    continue
                checked += 1
                net = netlist.net_of.get((name, pin))
                driver = netlist.driver.get(net, ("", ""))[0]
                if net is None:
                    floating.append(f"{name}/{pin}")
                elif pin not in TREE_PINS and not (driver.startswith(tie_prefix) and
                                                   netlist.master[driver] == "sg13g2_tielo"):
                    untied.append(f"{name}/{pin}")
            if component["master"] == "sg13g2_tielo":
                net = netlist.net_of.get((name, "L_LO"))
                if len(netlist.loads.get(net, [])) > fanout:
                    crowded.append(name)
    report.item(not floating and not untied and not crowded, "spare inputs tied",
                f"{checked} inputs, {len(floating)} floating, {len(untied)} off their cluster's tie-low, "
                f"{len(crowded)} tie-low cells over {fanout} pins" + such_as(floating + untied + crowded))

    # Scan chains
    flops = [c for cells in clusters.values() for c in cells.values()
             if "SCD" in directions.get(c["master"], {})]
    order_file, chained_names = chain_flops(def_path)
    scan_fed = [f"{c['name']}/SCD" for c in flops if f"{c['name']}/SCD" in untied + floating]
    chained = [c["name"] for c in flops if c["name"].replace("\\", "") in chained_names]
    report.item(not scan_fed and not chained, "spare flops off chains",
                f"{len(flops)} flops, {len(scan_fed)} with SCD off a tie-low, "
                + (f"{len(chained)} in {order_file}" if order_file else "no scan_chains.order found")
                + such_as(scan_fed + chained))

    # Clock, reset and scan-enable trees. Before clock tree synthesis a flop's
    # CLK sits on the clk pad's own net. After it, CLK must hang from a tree
    # buffer or inverter whose chain reaches the pad through buffers and an
    # even number of inverters.
    clock_root = netlist.net_of.get((CLOCK_PAD, "p2c"))
    reset_net = netlist.reset_root()
    tree_built = wired or any(c["name"].startswith("clkbuf_") for c in components)
    off_clock, off_reset, off_enable = [], [], []
    for flop in flops:
        name = flop["name"]
        net = netlist.net_of.get((name, "CLK"))
        if tree_built:
            path = netlist.upstream(net, BUFFER_OR_INVERTER)
            inverters = sum(netlist.master[cell].startswith("sg13g2_inv_") for _, cell in path)
            if not (path and CLOCK_TREE_CELL.match(path[0][1]) and
                    BUFFER_OR_INVERTER.match(netlist.master[path[0][1]]) and
                    path[-1][1] == CLOCK_PAD and inverters % 2 == 0):
                off_clock.append(name)
        elif net is None or net != clock_root:
            off_clock.append(name)

        # Repair may put a buffer between a tree leaf and its loads, and the
        # flop is still on the tree behind it.
        path = netlist.upstream(netlist.net_of.get((name, "RESET_B")), BUFFER)
        if not (on_tree(netlist, path, RESET_TREE_CELL) and reset_net in [n for n, _ in path]):
            off_reset.append(name)

        path = netlist.upstream(netlist.net_of.get((name, "SCE")), BUFFER)
        if not (on_tree(netlist, path, SCAN_ENABLE_CELL) and path[-1][1] == SCAN_ENABLE_PAD):
            off_enable.append(name)

    if tree_built:
        clock_rule = f"CLK on a clock-tree leaf that reaches {CLOCK_PAD} without inversion"
    else:
        clock_rule = f"no clock tree yet, CLK on the clk root net {clock_root}"
    report.item(clock_root is not None and not off_clock, "spare flop clock",
                f"{len(flops)} flops, {len(off_clock)} off the tree; {clock_rule}" + such_as(off_clock))
    report.item(reset_net is not None and not off_reset, "spare flop reset",
                f"{len(flops)} flops, {len(off_reset)} not behind a reset_buf_* leaf of {reset_net}"
                + such_as(off_reset))
    report.item(not off_enable, "spare flop scan enable",
                f"{len(flops)} flops, {len(off_enable)} not behind a scan_en_buf_* leaf of {SCAN_ENABLE_PAD}"
                + such_as(off_enable))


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
    die, components, nets, connections, wires = read_def(sys.argv[1])
    config = read_config(sys.argv[2])
    sizes, directions = read_lef()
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

    # Spare cells. The avoided gcells are widened by one gcell, the margin
    # that the flow keeps round them.
    blocked = [("keep-out", keepout)] + [(m["name"], component_box(m, sizes)) for m in macros]
    if len(columns) == 2:
        west, east = [[component_box(m, sizes) for m in column] for _, column in sorted(columns.items())]
        blocked.append(("column gap", (max(b[2] for b in west), core[1], min(b[0] for b in east),
                                       max(b[3] for b in west + east))))
    avoid = [float(v) for v in config.get("SPARE_AVOID", "").split()]
    if len(avoid) % 4:
        sys.exit("check_floorplan.py: SPARE_AVOID does not hold whole boxes")
    for index in range(0, len(avoid), 4):
        x0, y0, x1, y1 = avoid[index:index + 4]
        blocked.append(("avoided gcells", (x0 - GCELL, y0 - GCELL, x1 + GCELL, y1 + GCELL)))
    wired = any("ROUTED" in block for block in nets.values())
    check_spares(report, sys.argv[1], components, connections, wired, config, sizes, directions, blocked)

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
