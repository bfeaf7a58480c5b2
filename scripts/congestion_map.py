#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : global-route overflow by area and map
# ============================================================================

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_SIZE = (702.83, 136.97)
AREAS = ("pad ring", "column gap", "over macros", "channels", "south strip",
         "north strip", "west strip", "east margin")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not units or not die:
        sys.exit(f"{path}: no UNITS or DIEAREA line")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    macros = []
    pattern = re.compile(r"^\s*- \S+ " + SRAM + r" .*?\+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)", re.M)
    for match in pattern.finditer(text):
        x, y = int(match.group(1)) / scale, int(match.group(2)) / scale
        width, height = SRAM_SIZE
        if match.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((x, y, x + width, y + height))
    if len(macros) != 13:
        sys.exit(f"{path}: {len(macros)} SRAM macros found, 13 expected")

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        sys.exit(f"{path}: no ROW lines")
    core = (min(int(r[0]) for r in rows) / scale, min(int(r[1]) for r in rows) / scale,
            max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows) / scale,
            max(int(r[1]) for r in rows) / scale + 3.78)
    return die, core, macros


def read_report(path):
    text = Path(path).read_text()
    entries = re.findall(
        r"violation type: (\w+) congestion\n\tsrcs:.*\n\tcomment: capacity:(\d+) usage:(\d+) "
        r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    blocks = text.count("violation type:")
    if len(entries) != blocks:
        sys.exit(f"{path}: {blocks - len(entries)} of {blocks} entries not parsed")
    return [(kind, int(overflow), tuple(float(v) for v in box))
            for kind, _, _, overflow, *box in entries]


def read_end_state(path, report):
    """Overflow at the end of the route that wrote the report, from the log:
    (edges, tracks), or None where the router stored no markers (GRT-1279),
    in which case the report still holds those of an earlier route."""
    text = Path(path).read_text()
    name = Path(report).name
    calls = [m.end() for m in re.finditer(r"^global_route .*-congestion_report_file \S*" + re.escape(name) + r"\b.*$",
                                          text, re.M)]
    if not calls:
        sys.exit(f"{path}: no global route that wrote {name}")
    tail = text[calls[-1]:]
    nxt = re.search(r"^global_route ", tail, re.M)
    tail = tail[:nxt.start()] if nxt else tail
    over = re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", tail)
    clean = re.search(r"GRT-1279\] This global route stored no congestion markers", tail)
    if over and not clean:
        return int(over.group(1)), int(over.group(2))
    if clean and not over:
        return None
    sys.exit(f"{path}: the end of the route that wrote {name} is not understood")


def read_layers(path):
    text = Path(path).read_text()
    tables = text.split("Final congestion report:")
    if len(tables) < 2:
        sys.exit(f"{path}: no final congestion report")
    rows = re.findall(r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)",
                      tables[-1], re.M)
    if not rows or rows[-1][0] != "Total":
        sys.exit(f"{path}: final congestion table not parsed")
    return [(name, int(total)) for name, *_, total in rows]


# ----------------------------------------------------------------------------
# Areas of the floorplan
# ----------------------------------------------------------------------------

def area_of(x, y, core, macros):
    if x < core[0] or x > core[2] or y < core[1] or y > core[3]:
        return "pad ring"
    if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros):
        return "over macros"
    array = [box for box in macros[:] if box[1] < max(b[1] for b in macros)]
    x0 = min(box[0] for box in array)
    x1 = max(box[2] for box in array)
    y0 = min(box[1] for box in array)
    y1 = max(box[3] for box in array)
    west_edge = max(box[2] for box in array if box[2] < (x0 + x1) / 2)
    east_edge = min(box[0] for box in array if box[0] > (x0 + x1) / 2)
    if y < y0:
        return "south strip"
    if y > y1:
        return "north strip"
    if x < x0:
        return "west strip"
    if x > x1:
        return "east margin"
    if west_edge <= x <= east_edge:
        return "column gap"
    return "channels"


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                           chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(path, die, core, macros, cells, pixel):
    width, height = int(die[2] / pixel) + 1, int(die[3] / pixel) + 1
    image = bytearray([235, 235, 235] * width * height)

    def fill(box, colour):
        x0, y0 = max(0, int(box[0] / pixel)), max(0, int(box[1] / pixel))
        x1, y1 = min(width - 1, int(box[2] / pixel)), min(height - 1, int(box[3] / pixel))
        for row in range(y0, y1 + 1):
            start = ((height - 1 - row) * width + x0) * 3
            image[start:start + (x1 - x0 + 1) * 3] = bytes(colour) * (x1 - x0 + 1)

    fill(core, (255, 255, 255))
    for box in macros:
        fill(box, (150, 170, 200))
    peak = max(cells.values(), default=1)
    for (x0, y0, x1, y1), overflow in cells.items():
        level = min(1.0, overflow / max(1, min(peak, 8)))
        fill((x0 - 2, y0 - 2, x1 + 2, y1 + 2), (255, int(200 * (1 - level)), 0))
    write_png(path, image, width, height)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Global-route overflow by area and layer")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--log", required=True, help="global-route log with its final table")
    parser.add_argument("--png", help="map to write")
    parser.add_argument("--pixel", type=float, default=4.0, help="um per pixel")
    args = parser.parse_args()

    die, core, macros = read_def(args.def_file)
    entries = read_report(args.report)
    layers = read_layers(args.log)
    end_state = read_end_state(args.log, args.report)
    if end_state is None:
        print(f"The route that wrote {Path(args.report).name} ended with no overflow (GRT-1279); "
              f"the {len(entries)} entries of the report are an earlier route's and are left out.")
        entries = []
    elif sum(overflow for _, overflow, _ in entries) != end_state[1]:
        sys.exit(f"{args.report}: {sum(o for _, o, _ in entries)} tracks of overflow, "
                 f"the log says {end_state[1]}")

    by_area = defaultdict(lambda: [0, 0, 0])
    cells = defaultdict(int)
    for kind, overflow, box in entries:
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        area = area_of(x, y, core, macros)
        by_area[area][0 if kind == "Horizontal" else 1] += overflow
        by_area[area][2] += 1
        cells[box] += overflow

    print("Overflow by layer (table of the first full route in the global-route log)")
    for name, total in layers:
        print(f"  {name:<12} {total:>7}")
    print("Overflow by area (congestion report)")
    print(f"  {'area':<12} {'gcells':>7} {'horizontal':>11} {'vertical':>9}")
    for area in AREAS:
        horizontal, vertical, count = by_area.get(area, (0, 0, 0))
        print(f"  {area:<12} {count:>7} {horizontal:>11} {vertical:>9}")
    print(f"  {'total':<12} {len(entries):>7} {sum(v[0] for v in by_area.values()):>11} "
          f"{sum(v[1] for v in by_area.values()):>9}")

    if args.png:
        draw(args.png, die, core, macros, cells, args.pixel)


if __name__ == "__main__":
    main()
