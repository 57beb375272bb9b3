"""Shared KLayout view setup for the routed pictures of both levels."""


def show_metals(view, colors):
    """Shows only the drawing layers named in colors (layer name to RGB), solid; returns how many."""
    shown = 0
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        words = node.name.split()
        node.visible = len(words) >= 5 and words[3] in colors and words[4] == "drawing"
        if node.visible:
            node.fill_color = colors[words[3]]
            node.frame_color = colors[words[3]]
            node.dither_pattern = 0
            shown += 1
        view.set_layer_properties(layers, node)
        layers.next()
    return shown
