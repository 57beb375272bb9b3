#!/usr/bin/env python3
# $PYTHON_EXE flow/llr_tile/routed_picture.py 6_final.gds asap7.lyp PICTURE.png
import sys

import klayout.lay as lay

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
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        words = node.name.split()
        node.visible = len(words) >= 5 and words[3] in COLORS and words[4] == "drawing"
        if node.visible:
            node.fill_color = COLORS[words[3]]
            node.frame_color = COLORS[words[3]]
            node.dither_pattern = 0
        view.set_layer_properties(layers, node)
        layers.next()

    outline = view.cellview(0).cell.dbbox()
    view.zoom_box(outline)
    height = round(WIDTH * outline.height() / outline.width())
    view.save_image(picture, WIDTH, height)


main()
