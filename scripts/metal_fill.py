#!/usr/bin/env python3
# ============================================================================
# metal_fill.py : metal and active fill of the routed layout
# ============================================================================

import argparse
import time

try:
    import pya as db
except ImportError:
    import klayout.db as db

# ----------------------------------------------------------------------------
# Layers and rule values (SG13G2 Layout Rules, sections 5.6, 5.9, 5.18, 6.10)
# ----------------------------------------------------------------------------

OUTLINE           = (189, 4)
EDGE_SEAL         = (39, 0)
PASSIV            = (9, 0)
TRANS             = (26, 0)
NO_METAL_FILL     = (160, 0)
ACTIV             = 1
GATPOLY           = 5
FILLER            = 22
NOFILL            = 23
SLIT              = 24

FEOL_LAYERS = [(1, 0), (1, 2), (1, 20), (1, 23), (5, 0), (5, 2), (5, 23), (6, 0),
               (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0),
               (44, 0), (46, 0), (46, 21)]
METALS = [
    ("metal1", 8,  "bars",        "horizontal"),
    ("metal2", 10, "bars",        "vertical"),
    ("metal3", 30, "squares",     "horizontal"),
    ("metal4", 50, "squares",     "horizontal"),
    ("metal5", 67, "narrow bars", "horizontal"),
]

FEOL_SPACE        = 1.5     # AFil.c, GFil.d, GFil.e and the 1.5 um of AFil.i
METAL_SPACE       = 0.42    # MFil.c
METAL_TRANS_SPACE = 1.0     # MFil.d
SEAL_SPACE        = 5.0     # Seal.b, 4.9 um
BLOCK_MARGIN      = 1.0
KEEPOUT_SIZE      = 250.0
KEEPOUT_ORIGIN    = (370.08, 370.44)
ROW_HEIGHT        = 3.78

# ----------------------------------------------------------------------------
# Fill patterns, in um from the lower left corner of a pattern cell
# ----------------------------------------------------------------------------

# Every shape keeps a margin inside its own cell, so that shapes of
# neighbouring cells, passes and tiles keep their spacing without a check.
# GatPoly crosses Activ and ends 0.2 um past it (GFil.j, 0.18 um).
FEOL_PASSES = [
    {"pitch":     5.8,
     "footprint": (0.5, 0.5, 5.3, 5.3),
     "activ":     [(0.7, 0.5, 5.1, 5.3)],
     "gatpoly":   [(0.5, 0.9, 5.3, 2.4), (0.5, 3.4, 5.3, 4.9)]},
    {"pitch":     2.9,
     "footprint": (0.45, 0.45, 2.45, 2.45),
     "activ":     [(0.65, 0.45, 2.25, 2.45)],
     "gatpoly":   [(0.45, 0.85, 2.45, 2.05)]},
]

# Metal boxes keep 0.3 um inside their cells and 0.6 um from each other
# (MFil.b, 0.42 um), stay under the 5 um of MFil.a2 and over the 1 um of
# MFil.a1. A pass is a cell width and height, given for horizontal
# routing, with the number of offsets the cell takes along each axis.
# Bars take the gaps between the cell rails and the channels between
# wires. Narrow bars of 1 um raise Metal5 over the 25 % of MFil.h in the
# windows that hold the SRAM columns. Metal5 takes bars no wider than
# 1.2 um: with the 4.8 um squares and 2.1 um bars the fill took Metal5 to
# 61.2 % of the die on layout run 68, over the 60 % of rule M5.k.
METAL_MARGIN   = 0.3
METAL_PATTERNS = {
    "squares":      [(5.4, 5.4, 1, 1), (2.7, 2.7, 1, 1), (1.8, 1.8, 1, 1)],
    "bars":         [(5.4, 5.4, 1, 1), (5.4, 2.7, 1, 3), (5.4, 1.8, 1, 3),
                     (2.7, 1.8, 2, 3), (1.8, 1.8, 1, 1)],
    "narrow bars":  [(5.4, 1.8, 1, 3), (5.4, 1.6, 1, 4),
                     (2.7, 1.8, 2, 3), (2.7, 1.6, 2, 4), (1.8, 1.8, 1, 1)],
}

# The tile is a whole number of every pitch, so no aligned pattern cell
# straddles two tiles. Offset metal passes stay 0.3 um inside the tile.
TILE_SIZE   = 156.6
TILE_BORDER = 3.0
THREADS     = 4


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_rows(def_path):
    units = 1000.0
    rows = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                fields = line.split()
                rows.append((float(fields[3]) / units, float(fields[4]) / units))
            elif line.startswith("COMPONENTS"):
                break
    if not rows:
        return KEEPOUT_ORIGIN, ROW_HEIGHT
    origin = (min(x for x, _ in rows), min(y for _, y in rows))
    heights = sorted({round(y, 3) for _, y in rows})
    steps = [round(b - a, 3) for a, b in zip(heights, heights[1:])]
    return origin, min(steps) if steps else ROW_HEIGHT


def cell_box(layout, cell, layers):
    box = db.Box()
    for layer in layers:
        index = layout.find_layer(*layer)
        if index is not None:
            box += cell.bbox(index)
    return box


# ----------------------------------------------------------------------------
# Blocked areas
# ----------------------------------------------------------------------------

def blocked_areas(layout, top, row_height):
    dbu = layout.dbu
    feol_space = int(round(FEOL_SPACE / dbu))
    seal_index = layout.find_layer(*EDGE_SEAL)
    masters = {}
    feol = db.Region()
    macros = {name: db.Region() for name, _, _, _ in METALS}
    seal = db.Region()

    # Cell outlines and device extents, one box per master
    for inst in top.each_inst():
        cell = inst.cell
        if cell.cell_index() not in masters:
            outline = cell_box(layout, cell, [OUTLINE])
            devices = cell_box(layout, cell, FEOL_LAYERS)
            pad = cell_box(layout, cell, [PASSIV])
            sealed = seal_index is not None and not cell.bbox(seal_index).empty()

            # Bond pads carry no outline, so their Passiv opening marks them.
            bond_pad = outline.empty() and not pad.empty()
            if bond_pad:
                outline = cell.bbox()
            feol_box = outline + (devices.enlarged(feol_space, feol_space) if not devices.empty() else db.Box())

            # The pad ring and the macros, which are taller than two rows,
            # take no metal fill. A macro takes fill on the metals that it
            # does not draw: the SRAM draws no Metal5, so Metal5 fill may
            # cover it, clear of the grid's stripes.
            tall = not outline.empty() and outline.height() * dbu > 2 * row_height + 0.01
            pad_ring = bond_pad or (tall and cell.name.startswith("sg13g2_"))
            drawn = set()
            if pad_ring:
                drawn = {name for name, _, _, _ in METALS}
            elif tall:
                for name, layer, _, _ in METALS:
                    for datatype in (0, 2):
                        index = layout.find_layer(layer, datatype)
                        if index is not None and not cell.bbox_per_layer(index).empty():
                            drawn.add(name)
            masters[cell.cell_index()] = (sealed, feol_box, outline, drawn)
        sealed, feol_box, macro_box, drawn = masters[cell.cell_index()]
        for trans in inst.cell_inst.each_cplx_trans():
            if sealed:
                seal.insert(db.Region(cell.begin_shapes_rec(seal_index)).transformed(trans))
                continue
            if not feol_box.empty():
                feol.insert(feol_box.transformed(trans))
            for name in drawn:
                macros[name].insert(macro_box.transformed(trans))

    # Device shapes drawn in the top cell itself
    for layer in FEOL_LAYERS:
        index = layout.find_layer(*layer)
        if index is not None:
            feol.insert(db.Region(top.shapes(index)).sized(feol_space))

    return seal.merged(), feol.merged(), {name: region.merged() for name, region in macros.items()}


def fill_area(layout, top, seal, keepout_origin):
    dbu = layout.dbu

    # Inside the seal ring
    if seal.is_empty():
        inner = db.Region(top.bbox())
    else:
        holes = seal.holes()
        inner = db.Region(max(holes.each(), key=lambda polygon: polygon.area()))
    inner.size(-int(round(SEAL_SPACE / dbu)))

    # Monitor keep-out
    x, y = keepout_origin
    keepout = db.DBox(x, y, x + KEEPOUT_SIZE, y + KEEPOUT_SIZE).enlarged(BLOCK_MARGIN, BLOCK_MARGIN)
    return inner - db.Region(keepout.to_itype(dbu))


# ----------------------------------------------------------------------------
# Pattern templates
# ----------------------------------------------------------------------------

class Templates:
    def __init__(self, dbu, width, height):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("TEMPLATES")
        self.width = width
        self.height = height
        self.next_layer = 1

    def layer(self):
        index = self.layout.layer(self.next_layer, 0)
        self.next_layer += 1
        return index

    def region(self, region):
        index = self.layer()
        self.top.shapes(index).insert(region)
        return index

    def array(self, pitch, boxes, offset=(0.0, 0.0)):
        dbu = self.layout.dbu
        step_x, step_y = (int(round(value / dbu)) for value in pitch)
        count_x = -(-self.width // step_x)
        count_y = -(-self.height // step_y)
        cell = self.layout.create_cell("PATTERN_%d" % self.next_layer)
        index = self.layer()
        for box in boxes:
            cell.shapes(index).insert(db.DBox(*box).to_itype(dbu))
        origin = db.DVector(*offset).to_itype(dbu)
        self.top.insert(db.CellInstArray(cell.cell_index(), db.Trans(origin), db.Vector(step_x, 0),
                                         db.Vector(0, step_y), count_x, count_y))
        return index


# ----------------------------------------------------------------------------
# Tile scripts
# ----------------------------------------------------------------------------

def feol_script():
    lines = ["var room = feol_area & _tile", "var taken = Region.new"]
    for number, _ in enumerate(FEOL_PASSES):
        lines += [
            "var feet%d = foot%d.inside(room).not_interacting(taken)" % (number, number),
            "taken = taken + feet%d.sized(cell_margin%d)" % (number, number),
            "_output(activ_fill, act%d.inside(feet%d))" % (number, number),
            "_output(gatpoly_fill, poly%d.inside(feet%d))" % (number, number),
        ]
    return ";\n".join(lines)


def metal_script(name, inputs, passes, opening):
    room = ["(metal_area_%s & _tile.sized(-tile_margin))" % name]
    for input_name, space in inputs:
        room.append("%s.sized(%d)" % (input_name, space) if space else input_name)
    lines = ["var room = (%s).sized(-%d).sized(%d)" % (" - ".join(room), opening, opening),
             "var taken = Region.new", "var boxes = Region.new"]
    for template in passes:
        lines += [
            "boxes = %s.inside(room).not_interacting(taken)" % template,
            "taken = taken + boxes.sized(metal_gap)",
            "_output(%s_fill, boxes)" % name,
        ]
    return ";\n".join(lines)


# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

def fill(layout, top, keepout_origin, row_height, threads):
    dbu = layout.dbu
    seal, feol_block, macro_block = blocked_areas(layout, top, row_height)
    area = fill_area(layout, top, seal, keepout_origin)
    feol_area = area - feol_block
    block_margin = int(round(BLOCK_MARGIN / dbu))

    die = top.bbox()
    templates = Templates(dbu, die.right, die.top)
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.scale_to_dbu = False
    processor.threads = min(threads, THREADS)
    processor.tile_origin(0.0, 0.0)
    processor.tile_size(TILE_SIZE, TILE_SIZE)
    processor.tile_border(TILE_BORDER, TILE_BORDER)
    processor.frame = die.to_dtype(dbu)

    def template_input(name, index):
        processor.input(name, templates.layout, templates.top.cell_index(), index)

    # Activ and GatPoly
    template_input("feol_area", templates.region(feol_area))
    for number, pattern in enumerate(FEOL_PASSES):
        pitch = (pattern["pitch"], pattern["pitch"])
        template_input("foot%d" % number, templates.array(pitch, [pattern["footprint"]]))
        template_input("act%d" % number, templates.array(pitch, pattern["activ"]))
        template_input("poly%d" % number, templates.array(pitch, pattern["gatpoly"]))
        cell_margin = int(round(pattern["footprint"][0] / dbu))
        processor.var("cell_margin%d" % number, cell_margin)

    results = {}
    for name, layer in [("activ", ACTIV), ("gatpoly", GATPOLY)]:
        results[name] = (layer, db.Region())
        processor.output(name + "_fill", results[name][1])
    processor.queue(feol_script())

    # Metal1 to Metal5
    for name, _, _, _ in METALS:
        template_input("metal_area_" + name, templates.region(area - macro_block[name].sized(block_margin)))
    margin = METAL_MARGIN

    # Templates per family and direction
    patterns = {}
    for _, _, family, direction in METALS:
        if (family, direction) in patterns:
            continue
        names = patterns[(family, direction)] = []
        for width, height, steps_x, steps_y in METAL_PATTERNS[family]:
            if direction == "vertical":
                width, height, steps_x, steps_y = height, width, steps_y, steps_x
            box = (margin, margin, width - margin, height - margin)
            for step_y in range(steps_y):
                for step_x in range(steps_x):
                    name = "pattern%d_%d" % (len(patterns), len(names))
                    offset = (step_x * width / steps_x, step_y * height / steps_y)
                    template_input(name, templates.array((width, height), [box], offset))
                    names.append(name)

    # Taken boxes grow by 1 nm less than the gap, because a box exactly one
    # gap away would otherwise touch them and count as interacting.
    processor.var("metal_gap", int(round(2 * margin / dbu)) - 1)
    processor.var("tile_margin", int(round(margin / dbu)))

    # Layers that every metal fill keeps clear of
    trans_index = layout.find_layer(*TRANS)
    shared = []
    if trans_index is not None:
        processor.input("trans", layout, top.cell_index(), trans_index)
        shared.append(("trans", int(round(METAL_TRANS_SPACE / dbu))))
    no_fill_index = layout.find_layer(*NO_METAL_FILL)
    if no_fill_index is not None:
        processor.input("no_metal_fill", layout, top.cell_index(), no_fill_index)
        shared.append(("no_metal_fill", 0))

    # One tile script per metal
    for name, layer, family, direction in METALS:
        inputs = list(shared)
        for datatype, space in [(0, METAL_SPACE), (2, METAL_SPACE), (NOFILL, 0), (SLIT, 0)]:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            input_name = "%s_%d" % (name, datatype)
            processor.input(input_name, layout, top.cell_index(), index)
            inputs.append((input_name, int(round(space / dbu))))
        results[name] = (layer, db.Region())
        processor.output(name + "_fill", results[name][1])

        # Opening the room by half the narrowest box keeps every box that
        # fits and drops the slivers along the wiring, which speeds up the
        # inside test.
        narrowest = min(min(width, height) for width, height, _, _ in METAL_PATTERNS[family])
        opening = int(round((narrowest / 2 - margin) / dbu))
        processor.queue(metal_script(name, inputs, patterns[(family, direction)], opening))

    processor.execute("Fill")

    for name, (layer, region) in results.items():
        top.shapes(layout.layer(layer, FILLER)).insert(region)
    return results


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def options():
    given = globals()
    if "gds" in given and "out" in given:
        return argparse.Namespace(gds=given["gds"], out=given["out"], def_path=given.get("def"),
                                  top=given.get("top"), threads=int(given.get("threads", THREADS)),
                                  keepout=None)
    parser = argparse.ArgumentParser(description="Add Activ, GatPoly and Metal1 to Metal5 fill to a routed GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top")
    parser.add_argument("--threads", type=int, default=THREADS)
    parser.add_argument("--keepout", type=float, nargs=2, metavar=("X", "Y"),
                        help="lower left corner of the keep-out in um (default: core origin)")
    return parser.parse_args()


def main():
    args = options()
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()

    keepout, row_height = (KEEPOUT_ORIGIN, ROW_HEIGHT)
    if args.def_path:
        keepout, row_height = read_rows(args.def_path)
    if args.keepout:
        keepout = tuple(args.keepout)
    print("keep-out at (%.2f, %.2f) um, row height %s um" % (keepout + (row_height,)))

    results = fill(layout, top, keepout, row_height, args.threads)

    die_area = top.dbbox().area()
    print("%-8s %10s %14s %8s" % ("layer", "shapes", "area (um2)", "of die"))
    for name, (layer, region) in results.items():
        area = region.area() * layout.dbu ** 2
        print("%-8s %10d %14.0f %7.2f%%" % (name, region.count(), area, 100.0 * area / die_area))

    layout.write(args.out)
    print("filled %s in %.0f s" % (args.out, time.time() - start))


if __name__ == "__main__" or "gds" in globals():
    main()
