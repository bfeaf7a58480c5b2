#!/usr/bin/env python3
# ============================================================================
# pad_via_picture.py : TopVia2 cuts over a VDD pad's core-side pin
# ============================================================================
#
# Draws TopMetal1 (blue), TopMetal2 (green) and TopVia2 (red) of a final GDS
# in a window over the south VDD pad at x = 1,210 um, where the power grid
# once drew a second cut array over the pad's own cuts:
#
#   python scripts/pad_via_picture.py GDS PNG

import sys

import klayout.db as db
import klayout.lay as lay

WINDOW = (1255.0, 282.0, 1283.0, 297.0)   # um, inside the pad's pin
LAYERS = [(126, 0, 0x3060ff, 3), (134, 0, 0x30b030, 5), (133, 0, 0xd00000, 0)]


def main():
    gds, png = sys.argv[1], sys.argv[2]
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    for layer, datatype, color, pattern in LAYERS:
        props = lay.LayerProperties()
        props.source = "%d/%d@1" % (layer, datatype)
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = pattern
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(db.DBox(*WINDOW))
    view.save_image(png, 700, 375)
    return 0


if __name__ == "__main__":
    sys.exit(main())
