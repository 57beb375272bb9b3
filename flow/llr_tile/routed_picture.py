#!/usr/bin/env python3
# $PYTHON_EXE flow/llr_tile/routed_picture.py 6_final.gds asap7.lyp PICTURE.png
import os
import sys

import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from layer_view import show_metals  # noqa: E402

WIDTH = 320
COLORS = {"M4": 0x3070ff, "M5": 0xe05030, "M6": 0x40d090}


def main():
    gds, layer_properties, picture = sys.argv[1:4]
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds)
    view.load_layer_props(layer_properties)
    view.max_hier()

    # M4 to M6 only, so the wiring stays readable at this size
    if show_metals(view, COLORS) == 0:
        sys.exit("routed_picture: no M4 to M6 drawing layer in the layer properties")

    outline = view.cellview(0).cell.dbbox()
    view.zoom_box(outline)
    height = round(WIDTH * outline.height() / outline.width())
    view.save_image(picture, WIDTH, height)


main()
