#!/usr/bin/env python3
# openroad -python -exit flow/llr_top/pictures.py PLACED.odb PICTURE.png
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from maps import Picture, density_grid, heat, open_block, usage_grid  # noqa: E402

SCALE = 2
GAP = 6

KINDS = [
    ("u_credit_pool.", (240, 180, 40)),
    ("u_ring_ctrl.", (90, 210, 220)),
    ("gen_retime", (70, 150, 230)),
    ("u_reset", (200, 80, 200)),
    ("gen_reset", (200, 80, 200)),
]
PORT_BUFFER = (170, 240, 60)
TILE = (80, 80, 95)
OTHER = (150, 150, 150)


def main():
    placed, picture = sys.argv[1], sys.argv[2]
    tech, design, block = open_block(placed)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = SCALE / dbu
    length, breadth = int(die.dy() * scale) + 1, int(die.dx() * scale) + 1

    # three panels, north to the left and the spine along the top edge: cells, density, congestion
    panels = Picture(length, 3 * breadth + 2 * GAP)

    def draw(panel, x0, y0, x1, y1, color):
        offset = (2 - panel) * (breadth + GAP)
        panels.box((die.yMax() - y1) * scale, offset + x0 * scale, (die.yMax() - y0) * scale, offset + x1 * scale, color)

    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        name = inst.getName()
        if master.isBlock():
            color = TILE
        elif master.getName().startswith("TAPCELL"):
            continue
        elif name.startswith("input") or name.startswith("output") or name.startswith("port_buffer"):
            color = PORT_BUFFER
        else:
            color = next((kind_color for kind, kind_color in KINDS if name.startswith(kind)), OTHER)
        draw(0, box.xMin(), box.yMin(), box.xMax(), box.yMax(), color)

    # density of the top's own cells in 2 um bins, the tiles drawn flat
    step, bins = density_grid(block, 2, skip=lambda inst: inst.getMaster().isBlock())
    for row, values in enumerate(bins):
        for column, value in enumerate(values):
            draw(1, column * step, row * step, (column + 1) * step, (row + 1) * step, heat(value))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            draw(1, box.xMin(), box.yMin(), box.xMax(), box.yMax(), TILE)

    # congestion: global route usage over capacity on M2 to M7, over the tiles too
    design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
    design.evalTclString(f"global_route -allow_congestion -congestion_report_file {picture}.rpt")
    worst = 0.0
    for x0, y0, x1, y1, ratio in usage_grid(block, tech, [f"M{level}" for level in range(2, 8)]):
        worst = max(worst, ratio)
        draw(2, x0, y0, x1, y1, heat(ratio))
    panels.write(picture)

    spine = [value for row in bins for value in row[-3:]]
    print(f"picture: {picture}; densest 2 um bin {100 * max(max(row) for row in bins):.0f}%, "
          f"spine mean {100 * sum(spine) / len(spine):.0f}%; worst gcell usage {100 * worst:.0f}% of capacity")


main()
