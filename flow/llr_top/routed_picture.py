#!/usr/bin/env python3
# $PYTHON_EXE flow/llr_top/routed_picture.py 6_final.gds asap7.lyp PICTURE.png Y_LOW Y_HIGH [WIDTH]
# The top's own wires on M2 to M7 in one band of the die's height, with the tiles' outlines but
# not their insides, north at the top.
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from layer_view import show_metals  # noqa: E402

WIDTH = 560
COLORS = {"M2": 0x6080a0, "M3": 0xc0a040, "M4": 0x3070ff, "M5": 0xe05030, "M6": 0x40d090, "M7": 0xd060d0}


def main():
    gds, layer_properties, picture, y_low, y_high = sys.argv[1:6]
    width = int(sys.argv[6]) if len(sys.argv) > 6 else WIDTH
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds)
    view.load_layer_props(layer_properties)
    # the top cell's own shapes; cells and tiles show as their outlines
    view.min_hier_levels = 0
    view.max_hier_levels = 1

    if show_metals(view, COLORS) == 0:
        sys.exit("routed_picture: no M2 to M7 drawing layer in the layer properties")

    outline = view.cellview(0).cell.dbbox()
    box = db.DBox(outline.left, float(y_low), outline.right, float(y_high))
    view.zoom_box(box)
    height = round(width * box.height() / box.width())
    view.save_image(picture, width, height)


main()
