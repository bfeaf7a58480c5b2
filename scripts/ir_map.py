#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static IR drop map of both core rails
# ============================================================================

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_SIZE = (702.83, 136.97)
KEEPOUT_SIZE = 250.0

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "m": "00000 00000 11010 10101 10101 10101 10101",
}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

class InputError(Exception):
    pass


VOLTAGE_COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


def read_voltages(path):
    """Node names, places and voltages of one rail from the ir check."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    names, xs, ys, volts = [], [], [], []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or tuple(header) != VOLTAGE_COLUMNS:
            raise InputError(f"{path}: header is not {','.join(VOLTAGE_COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(VOLTAGE_COLUMNS):
                    raise ValueError(f"{len(row)} fields")
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError as error:
                raise InputError(f"{path}:{number}: unparsed line ({error})") from None
            names.append(row[0].replace("\\", ""))
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not names:
        raise InputError(f"{path}: no nodes")
    return names, np.array(xs), np.array(ys), np.array(volts)


def read_floorplan(path):
    """Die size, core origin and SRAM boxes from a DEF, in um."""
    die, core_origin, macros = None, None, []
    scale = 1000.0
    if not Path(path).is_file():
        raise InputError(f"{path}: missing")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(v) / scale for v in re.findall(r"-?\d+", line)]
                die = (values[2], values[3])
            elif line.startswith("ROW ") and "CoreSite" in line:
                fields = line.split()
                corner = (float(fields[3]) / scale, float(fields[4]) / scale)
                core_origin = corner if core_origin is None else (min(core_origin[0], corner[0]),
                                                                  min(core_origin[1], corner[1]))
            elif SRAM in line and ("PLACED" in line or "FIXED" in line):
                match = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)", line)
                x, y = float(match.group(1)) / scale, float(match.group(2)) / scale
                width, height = SRAM_SIZE
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((x, y, x + width, y + height))
            elif line.startswith("END COMPONENTS"):
                break
    if die is None:
        raise InputError(f"{path}: no DIEAREA")
    return die, core_origin, macros


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

def colour(share):
    """Blue through green and yellow to red for a share from 0 to 1."""
    stops = np.array([[0.0, 20, 30, 140], [0.25, 0, 120, 220], [0.5, 40, 190, 80],
                      [0.75, 250, 210, 0], [1.0, 220, 20, 20]])
    share = np.clip(share, 0.0, 1.0)
    return np.stack([np.interp(share, stops[:, 0], stops[:, k]) for k in (1, 2, 3)], axis=-1)


def text(image, x, y, string, size=2, ink=(255, 255, 255)):
    for char in string:
        rows = GLYPHS.get(char, GLYPHS[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size,
                          x + column * size:x + (column + 1) * size] = ink
        x += 6 * size


def cross(image, x, y, ink, arm=6):
    height, width, _ = image.shape
    for step in range(-arm, arm + 1):
        for column, row in ((x + step, y), (x, y + step)):
            if 0 <= column < width and 0 <= row < height:
                image[row, column] = ink


def outline(image, box, ink):
    x0, y0, x1, y1 = box
    image[y0, x0:x1 + 1] = ink
    image[y1, x0:x1 + 1] = ink
    image[y0:y1 + 1, x0] = ink
    image[y0:y1 + 1, x1] = ink


def panel(xs, ys, drops, die, pixel, full_scale):
    """Worst drop of each pixel, north up; empty pixels stay grey."""
    width = int(np.ceil(die[0] / pixel))
    height = int(np.ceil(die[1] / pixel))
    worst = np.full((height, width), np.nan)
    column = np.clip((xs / pixel).astype(int), 0, width - 1)
    row = np.clip(height - 1 - (ys / pixel).astype(int), 0, height - 1)
    order = np.argsort(drops)
    worst[row[order], column[order]] = drops[order]
    image = np.full((height, width, 3), 60.0)
    filled = ~np.isnan(worst)
    image[filled] = colour(worst[filled] / full_scale)
    return image


def write_png(path, image, note=""):
    image = np.ascontiguousarray(image.astype(np.uint8))
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    comment = chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1")) if note else b""
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + comment +
                           chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def draw(rails, png, floorplan=None, pixel=8.0, full_scale=0.0, marks=(), note=""):
    """Both rails side by side, with marks (x, y, ink) in um on every panel."""
    die, core_origin, macros = floorplan or (None, None, [])
    if die is None:
        die = (max(r[0].max() for r in rails.values()), max(r[1].max() for r in rails.values()))
    full_scale = full_scale or max(r[2].max() for r in rails.values())

    panels = []
    for net, (xs, ys, drops) in rails.items():
        image = panel(xs, ys, drops, die, pixel, full_scale)
        height = image.shape[0]

        def box(b):
            return (int(b[0] / pixel), height - 1 - int(b[3] / pixel),
                    int(b[2] / pixel), height - 1 - int(b[1] / pixel))

        for macro in macros:
            outline(image, box(macro), (255, 255, 255))
        if core_origin:
            keepout = (core_origin[0], core_origin[1],
                       core_origin[0] + KEEPOUT_SIZE, core_origin[1] + KEEPOUT_SIZE)
            outline(image, box(keepout), (255, 0, 255))

        # Worst node in white, other marks in their own ink
        worst = int(np.argmax(drops))
        points = [(xs[worst], ys[worst], (255, 255, 255))] + list(marks)
        for x, y, ink in points:
            cross(image, int(x / pixel), height - 1 - int(y / pixel), ink)

        label = np.zeros((24, image.shape[1], 3))
        text(label, 4, 5, f"{net} WORST {drops.max():.1f} mV")
        panels.append(np.vstack([label, image]))

    gap = np.zeros((panels[0].shape[0], 6, 3))
    picture = np.hstack([panels[0], gap, panels[1]])

    # Scale bar
    bar = np.zeros((34, picture.shape[1], 3))
    length = picture.shape[1] - 160
    bar[4:16, 80:80 + length] = colour(np.linspace(0.0, 1.0, length))[None, :, :]
    text(bar, 60, 20, "0")
    text(bar, 80 + length - 60, 20, f"{full_scale:.1f} mV")
    write_png(png, np.vstack([picture, bar]), note)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of VDD and VSS into a PNG.")
    parser.add_argument("ir_folder", help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_file", help="layout DEF, for the die, the SRAMs and the keep-out")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--pixel", type=float, default=8.0, help="um per pixel")
    parser.add_argument("--full-scale", type=float, default=0.0, help="drop in mV at full red; default the worst")
    options = parser.parse_args()

    try:
        rails = {}
        for net, level in (("VDD", options.supply), ("VSS", 0.0)):
            _, xs, ys, volts = read_voltages(Path(options.ir_folder) / f"{net}.voltage.csv")
            rails[net] = (xs, ys, np.abs(volts - level) * 1e3)
        floorplan = read_floorplan(options.def_file) if options.def_file else None
    except InputError as error:
        sys.exit(f"ir_map.py: error: {error}")
    draw(rails, options.png, floorplan, options.pixel, options.full_scale,
         note=f"Generated by scripts/ir_map.py from {options.ir_folder}")


if __name__ == "__main__":
    main()
