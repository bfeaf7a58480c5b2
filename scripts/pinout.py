#!/usr/bin/env python3
# ============================================================================
# pinout.py : pad table of a DEF, checked against the pad order
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

PAD_COUNT = 94
PAD_SIZE = (80.0, 180.0)
BOND_PREFIX = "IO_BOND_"
SIGNAL_CELLS = {"sg13g2_IOPadIn": "input", "sg13g2_IOPadOut16mA": "output"}
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
SIDES = ("west", "north", "east", "south")
SIDE_ORDER = {
    "west": "from the south end to the north end",
    "north": "from the west end to the east end",
    "east": "from the south end to the north end",
    "south": "from the west end to the east end",
}
SOUTH_ORDER = ["IOVSS", "test_mode", "scan_en", "rst_n", "VSS", "fc_bcr", "fc_cal", "VDD", "clk",
               "VSS", "spi_sclk", "spi_cs_n", "VDD", "spi_mosi", "IOVDD", "spi_miso", "IOVSS",
               "IOVDD"]
SUPPLY_PAIR_PLACE = {"west": 0, "north": 12}
CLK_TOLERANCE = PAD_SIZE[0] / 2


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def statements(lines, end):
    text = []
    for number, line in lines:
        stripped = line.strip()
        if stripped.startswith(end):
            if text:
                raise InputError(f"line {number}: statement not closed before {end}")
            return
        if not stripped or stripped.startswith("#"):
            continue
        if not text and not stripped.startswith("- "):
            raise InputError(f"line {number}: not a statement: {stripped[:60]}")
        text.append(stripped)
        if stripped.endswith(";"):
            yield number, " ".join(text)
            text = []
    raise InputError(f"end of file inside a section that {end} should close")


def header(statement, number):
    # Connections come before the first keyword, and routing follows.
    head = statement.rstrip(";").split(" + ")[0].strip()
    match = re.match(r"- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*$", head)
    if not match:
        raise InputError(f"line {number}: unparsed net: {head[:80]}")
    return match.group(1), re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))


def read_def(path):
    scale = None
    die = None
    components = {}
    pins = {}
    nets = {}
    pad_names = set()

    handle = open(path)
    lines = enumerate(handle, 1)
    for number, line in lines:
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if word == "UNITS":
            scale = float(re.search(r"MICRONS\s+(\d+)", line).group(1))
        elif word == "DIEAREA":
            values = [float(v) for v in re.findall(r"-?\d+", line)]
            if len(values) != 4 or scale is None:
                raise InputError(f"line {number}: unparsed DIEAREA")
            die = [v / scale for v in values]
        elif word == "COMPONENTS":
            declared = int(line.split()[1])
            for at, text in statements(lines, "END COMPONENTS"):
                match = re.match(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) "
                                 r"\( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    if re.match(r"- \S+ \S+ ;$", text) or "UNPLACED" in text:
                        name = text.split()[1]
                        components[name] = {"master": text.split()[2], "placed": False}
                        continue
                    raise InputError(f"line {at}: unparsed component: {text[:80]}")
                name, master, x, y, orient = match.groups()
                components[name] = {"master": master, "placed": True,
                                    "x": int(x) / scale, "y": int(y) / scale,
                                    "orient": orient}
                if master in SIGNAL_CELLS or master in SUPPLY_CELLS:
                    pad_names.add(name)
            if len(components) != declared:
                raise InputError(f"{len(components)} components read, {declared} declared")
        elif word == "PINS":
            declared = int(line.split()[1])
            for at, text in statements(lines, "END PINS"):
                match = re.match(r"- (\S+) \+ NET (\S+)", text)
                direction = re.search(r"\+ DIRECTION (\S+)", text)
                if not match or not direction:
                    raise InputError(f"line {at}: unparsed pin: {text[:80]}")
                pins[match.group(1)] = {"net": match.group(2), "direction": direction.group(1)}
            if len(pins) != declared:
                raise InputError(f"{len(pins)} pins read, {declared} declared")
        elif word in ("NETS", "SPECIALNETS"):
            wanted = pad_names | {BOND_PREFIX + name for name in pad_names}
            for at, text in statements(lines, "END " + word):
                name, connections = header(text, at)
                for instance, pin in connections:
                    if instance in wanted and pin == "pad":
                        nets.setdefault(instance, []).append(name)
    handle.close()

    if scale is None or die is None:
        raise InputError("no UNITS or DIEAREA")
    if not components or not pins or not nets:
        raise InputError("COMPONENTS, PINS or NETS missing or empty")
    return {"die": die, "components": components, "pins": pins, "nets": nets}


# ----------------------------------------------------------------------------
# Interface document
# ----------------------------------------------------------------------------

def section(text, title, next_title):
    start = text.find("\n" + title + "\n")
    end = text.find("\n" + next_title + "\n", start + 1)
    if start < 0 or end < 0:
        raise InputError(f"interface section '{title}' not found")
    return text[start:end]


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    return [f"{base}[{bit}]" for bit in range(low, high + 1)]


def read_interface(path):
    text = open(path).read()

    ports = {}
    rows = []
    for line in section(text, "1. Signal ports", "2. Supply pads").splitlines():
        if re.match(r"\s*\* - ", line):
            rows.append([line.split("- ", 1)[1].strip()])
        elif rows and re.match(r"\s{5,}- ", line):
            rows[-1].append(line.split("- ", 1)[1].strip())
    for row in rows[1:]:
        name, direction, side, cell = [cell.strip("`") for cell in row[:4]]
        if direction not in ("in", "out") or side not in SIDES or cell not in SIGNAL_CELLS:
            raise InputError(f"interface port row not understood: {row[:4]}")
        for port in expand(name):
            ports[port] = {"direction": "input" if direction == "in" else "output",
                           "side": side, "cell": cell}
    if not rows or rows[0][0] != "Name" or not ports:
        raise InputError("interface port table not found")

    supplies = {}
    for line in section(text, "2. Supply pads", "3. Hit inputs and fast commands").splitlines():
        match = re.fullmatch(r"(west|north|east|south)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*", line)
        if match:
            counts = [int(v) for v in match.groups()[1:]]
            supplies[match.group(1)] = {"VDD": counts[0], "VSS": counts[1], "IOVDD": counts[2],
                                        "IOVSS": counts[3], "pads": counts[4]}
    if sorted(supplies) != sorted(SIDES):
        raise InputError("interface supply table does not give all four sides")
    return ports, supplies


# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

def pad_table(layout):
    die = layout["die"]
    components = layout["components"]
    pins = layout["pins"]
    nets = layout["nets"]

    pads = []
    for name, component in components.items():
        master = component["master"]
        if master not in SIGNAL_CELLS and master not in SUPPLY_CELLS:
            continue
        if not component["placed"]:
            raise InputError(f"pad {name} is not placed")
        if component["orient"] in ("N", "S", "FN", "FS"):
            width, height = PAD_SIZE
        else:
            height, width = PAD_SIZE
        x = component["x"] + width / 2
        y = component["y"] + height / 2
        distances = {"west": x - die[0], "east": die[2] - x,
                     "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        along = y if side in ("west", "east") else x
        start = component["y"] if side in ("west", "east") else component["x"]

        bond = BOND_PREFIX + name
        if master in SIGNAL_CELLS:
            direction = SIGNAL_CELLS[master]
            found = sorted(set(nets.get(name, [])))
        else:
            direction = "supply"
            found = sorted(set(nets.get(bond, [])))
        pads.append({"instance": name, "cell": master, "direction": direction,
                     "side": side, "x": x, "y": y, "along": along, "start": start,
                     "nets": found, "net": found[0] if len(found) == 1 else None,
                     "bond": bond in components, "pin": None})

    for pad in pads:
        if pad["net"] in pins:
            pad["pin"] = pins[pad["net"]]["direction"].lower()

    for side in SIDES:
        ordered = sorted((pad for pad in pads if pad["side"] == side), key=lambda p: p["along"])
        for index, pad in enumerate(ordered, 1):
            pad["order"] = index
    return pads


def label(pad):
    if pad["direction"] == "supply":
        return SUPPLY_CELLS[pad["cell"]]
    return pad["net"] or "?"


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def hit_number(item):
    match = re.fullmatch(r"hit_in\[(\d+)\]", item)
    return int(match.group(1)) if match else None


def check(layout, pads, ports, supplies):
    results = []

    def rule(source, text, failures):
        results.append((source, text, failures))

    die = layout["die"]
    side_items = {side: [label(p) for p in sorted(pads, key=lambda p: p["along"]) if p["side"] == side]
                  for side in SIDES}

    # Counts and nets
    rule("count", f"exactly {PAD_COUNT} pads", [] if len(pads) == PAD_COUNT
         else [f"{len(pads)} pads found"])

    failures = []
    for pad in pads:
        if len(pad["nets"]) != 1:
            failures.append(f"{pad['instance']} on {len(pad['nets'])} nets {pad['nets']}")
        elif pad["direction"] == "supply" and pad["net"] != SUPPLY_CELLS[pad["cell"]]:
            failures.append(f"{pad['instance']} ({pad['cell']}) on {pad['net']}")
        elif pad["direction"] != "supply" and pad["pin"] != pad["direction"]:
            failures.append(f"{pad['instance']} net {pad['net']} has port direction {pad['pin']}")
        if not pad["bond"]:
            failures.append(f"{pad['instance']} has no bond pad")
    rule("layout", "every pad has its bond pad and one net, a port of its direction "
         "or the supply of its cell", failures)

    # Ports and supply pads of each side
    by_net = {}
    for pad in pads:
        if pad["direction"] != "supply" and pad["net"]:
            by_net.setdefault(pad["net"], []).append(pad)
    failures = []
    for port, wanted in sorted(ports.items()):
        found = by_net.get(port, [])
        if len(found) != 1:
            failures.append(f"{port}: {len(found)} pads")
            continue
        pad = found[0]
        for key in ("side", "cell", "direction"):
            if pad[key] != wanted[key]:
                failures.append(f"{port}: {key} {pad[key]}, {wanted[key]} wanted")
    for net in sorted(set(by_net) - set(ports)):
        failures.append(f"{net}: pad for a port the interface does not list")
    rule("interface 1", "every signal port has one pad of its cell and direction on its side",
         failures)

    failures = []
    total = sum(wanted["pads"] for wanted in supplies.values())
    if total != PAD_COUNT:
        failures.append(f"the interface's sides add up to {total} pads")
    for side in SIDES:
        items = side_items[side]
        if len(items) != supplies[side]["pads"]:
            failures.append(f"{side}: {len(items)} pads, {supplies[side]['pads']} wanted")
        for kind in SUPPLY_CELLS.values():
            count = items.count(kind)
            if count != supplies[side][kind]:
                failures.append(f"{side}: {count} {kind}, {supplies[side][kind]} wanted")
    rule("interface 2", "pads and supply pads of each side", failures)

    # Order along each side
    for side, first in (("west", 0), ("north", 24)):
        items = side_items[side]
        hits = [hit_number(item) for item in items if hit_number(item) is not None]
        wanted = list(range(first, first + 24))
        rule("specification 14.3", f"{side}: hit_in[{first}] to hit_in[{first + 23}] "
             f"{SIDE_ORDER[side]}", [] if hits == wanted else [
                 "order " + " ".join(str(h) for h in hits)])

        failures = []
        slots = [index for index, item in enumerate(items) if item in ("VDD", "VSS")]
        wanted_place = SUPPLY_PAIR_PLACE[side]
        where = "at the south end" if wanted_place == 0 else "in the middle"
        if sorted(items[index] for index in slots) != ["VDD", "VSS"]:
            failures.append(f"core supply pads {[items[i] for i in slots]}")
        elif slots[1] != slots[0] + 1 or slots[0] != wanted_place:
            failures.append(f"pair at places {slots[0] + 1} and {slots[1] + 1} of {len(items)}, "
                            f"{wanted_place + 1} and {wanted_place + 2} wanted")
        rule("specification 14.3", f"{side}: VDD and VSS pair {where} of the side", failures)

    items = side_items["east"]
    outputs = [item for item in items if item not in SUPPLY_CELLS.values()]
    failures = []
    if sorted(outputs) != sorted([f"dout[{bit}]" for bit in range(16)] + ["dout_frame", "dout_clk"]):
        failures.append("signals " + " ".join(outputs))
    elif abs(outputs.index("dout_clk") - (len(outputs) - 1 - outputs.index("dout_clk"))) > 1:
        failures.append(f"dout_clk is output {outputs.index('dout_clk') + 1} of {len(outputs)}")
    rule("specification 14.3", "east: dout, dout_frame and dout_clk, with dout_clk in the middle of "
         "the outputs", failures)

    signal_places = [index for index, item in enumerate(items) if item in outputs]
    failures = [f"{item} at place {index + 1} of {len(items)}" for index, item in enumerate(items)
                if item in ("IOVDD", "IOVSS")
                and not (signal_places and signal_places[0] < index < signal_places[-1])]
    rule("specification 14.3", "east: IO supply pads among the outputs", failures)

    south = sorted((pad for pad in pads if pad["side"] == "south"), key=lambda p: p["along"])
    items = [label(pad) for pad in south]
    rule("specification 14.3", "south: pads in the specified order from the west end",
         [] if items == SOUTH_ORDER else ["order " + " ".join(items)])

    clk = south[items.index("clk")] if "clk" in items else None
    failures = []
    if clk is None:
        failures.append("no clk pad on the south side")
    else:
        index = items.index("clk")
        neighbours = sorted(items[max(index - 1, 0):index] + items[index + 1:index + 2])
        if neighbours != ["VDD", "VSS"]:
            failures.append(f"clk between {' and '.join(neighbours)}")
        offset = clk["x"] - (die[0] + die[2]) / 2
        if abs(offset) > CLK_TOLERANCE:
            failures.append(f"centre {offset:+.1f} um from the middle of the side, "
                            f"0 ± {CLK_TOLERANCE:.0f} um wanted")
    rule("specification 14.3", "south: clk between a VDD and a VSS pad, at the middle of the side",
         failures)

    return results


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


def heading(text, mark):
    return [text, mark * len(text)]


def write_document(path, command, def_path, digest, run, pads, results):
    source = f"{def_path} ({run})" if run else def_path
    failed = [result for result in results if result[2]]
    lines = [
        ".. " + "=" * 75,
        ".. pinout.rst : pad table, generated from the layout's DEF",
        ".. " + "=" * 75,
        "",
        f".. Generated by ``{command}``",
        f".. from {source}, sha256 {digest}.",
        ".. Edit the generator, not this file.",
        "",
        "=" * 21,
        "Rishikesh-SYNC pinout",
        "=" * 21,
        "",
        f"Rishikesh-SYNC has {len(pads)} pads in its ring. The tables below are read from",
        f"the DEF of {run or 'the layout named above'}. Coordinates are the centres of the pad",
        "cells in um from the south-west corner of the die, and the bond pad of",
        "each pad lies outside it towards the die edge. The net of a signal pad is",
        "the port that it carries.",
        "",
    ]
    for number, side in enumerate(SIDES, 1):
        rows = [[pad["order"], f"{pad['x']:.1f}", f"{pad['y']:.1f}", pad["net"] or "?", pad["cell"],
                 pad["direction"]]
                for pad in sorted(pads, key=lambda p: p["along"]) if pad["side"] == side]
        lines += heading(f"{number}. {side.capitalize()} side", "=") + [""]
        lines += [f"The table below lists the {len(rows)} {side} pads "
                  f"{SIDE_ORDER[side]}.", ""]
        lines += rst_table(["Order", "x (um)", "y (um)", "Net", "Pad cell", "Direction"], rows)
        lines += ["", ""]

    lines += heading(f"{len(SIDES) + 1}. Pad order against the documents", "=") + [""]
    lines += [
        "The pad order was compared with the Rishikesh-SYNC specification, section",
        "14.3, and with the ports and supply pads of the Rishikesh-SYNC interface,",
        "sections 1 and 2. The clk pad may lie within half a pad width of the",
        "middle of the south side. The table below gives each rule and its result.",
        "",
    ]
    rows = [[source_name, text, "not met" if failures else "met"]
            for source_name, text, failures in results]
    lines += rst_table(["Source", "Rule", "Result"], rows)
    lines += [""]
    if failed:
        lines += [f"{len(failed)} of {len(results)} rules are not met. The differences are "
                  "listed below.", ""]
        for source_name, text, failures in failed:
            lines.append(f"* {text}: " + "; ".join(failures) + ".")
    else:
        lines.append(f"All {len(results)} rules are met.")
    lines.append("")

    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pad table of a DEF, checked against the pad order.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--interface", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "doc", "interface.rst"))
    parser.add_argument("--output", help="pad table to write (reStructuredText)")
    parser.add_argument("--run", default="", help="layout run named in the table's header")
    args = parser.parse_args()

    try:
        with open(args.def_path, "rb") as handle:
            digest = hashlib.sha256()
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        layout = read_def(args.def_path)
        ports, supplies = read_interface(args.interface)
        pads = pad_table(layout)
        results = check(layout, pads, ports, supplies)
    except (InputError, OSError, ValueError, IndexError, AttributeError) as error:
        print(f"PINOUT ERROR: {error}")
        return 2

    if args.output:
        command = "python3 scripts/pinout.py " + args.def_path
        if args.run:
            command += f' --run "{args.run}"'
        command += " --output " + args.output
        write_document(args.output, command, args.def_path, digest.hexdigest(), args.run,
                       pads, results)

    failed = 0
    for source_name, text, failures in results:
        print(f"{'FAIL' if failures else 'pass'}  {source_name:12s} {text}")
        for failure in failures:
            print(f"        {failure}")
        failed += bool(failures)
    print(f"PINOUT {'FAIL' if failed else 'PASS'}: {len(pads)} pads, "
          f"{failed} of {len(results)} rules not met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
