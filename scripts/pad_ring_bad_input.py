#!/usr/bin/env python3
# ============================================================================
# pad_ring_bad_input.py : a bad input for the I/O ring rule check
# ============================================================================
#
# Writes a copy of a final GDS with a second array of TopVia2 cuts over the
# core-side VDD pin of one VDD pad cell, on the grid generator's pitch
# (0.90 um cuts, 1.96 um apart) rather than the pad's own: the fault that
# the flow drew on every VDD pad before its power-grid stage removed the
# grid's vias inside the pads. pad_ring_drc.py must find TV2.a in the tile
# that holds that pad.

import argparse
import sys

import klayout.db as db

TOPVIA2 = (133, 0)
PIN_BOX = (7.5, 141.5, 72.5, 156.5)   # the VDD pad's core-side TopMetal2 pin, cell coordinates
CUT = 0.9
PITCH = 1.96


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--pad", type=int, default=0, help="which VDD pad, in the GDS's order")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    pads = [inst for inst in top.each_inst() if inst.cell.name == "sg13g2_IOPadVdd"]
    if len(pads) <= args.pad:
        print("ERROR no VDD pad number %d in %s" % (args.pad, args.gds))
        return 1
    pads.sort(key=lambda inst: (inst.dbbox().bottom, inst.dbbox().left))
    pad = pads[args.pad]
    layer = layout.layer(*TOPVIA2)
    x0, y0, x1, y1 = PIN_BOX
    columns = int((x1 - x0 - 2 * 0.5 - CUT) / PITCH) + 1
    rows = int((y1 - y0 - 2 * 0.5 - CUT) / PITCH) + 1
    left = (x0 + x1) / 2 - ((columns - 1) * PITCH + CUT) / 2
    bottom = (y0 + y1) / 2 - ((rows - 1) * PITCH + CUT) / 2
    trans = pad.dcplx_trans
    for i in range(columns):
        for j in range(rows):
            cut = db.DBox(left + i * PITCH, bottom + j * PITCH, left + i * PITCH + CUT, bottom + j * PITCH + CUT)
            top.shapes(layer).insert(trans * cut)
    box = trans * db.DBox(*PIN_BOX)
    print("%d x %d TopVia2 cuts added over %s at %s" % (columns, rows, pad.cell.name, box))
    layout.write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
