#!/usr/bin/env python3
# openroad -python -exit flow/llr_tile/pictures.py PLACED.odb PREFIX
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from maps import Picture, density_grid, heat, open_block, usage_grid  # noqa: E402

SCALE = 10

UNITS = [
    ("ingress.", (230, 90, 60)),
    ("crc.", (240, 180, 40)),
    ("data_pipe.stage", (70, 150, 230)),
    ("data_pipe.xbar", (40, 90, 250)),
    ("egress.stage1", (40, 190, 120)),
    ("egress.egr_out", (170, 240, 60)),
    ("seq_check.", (200, 80, 200)),
    ("credits.", (160, 110, 230)),
    ("export_registers.", (230, 120, 180)),
    ("tile_regs.", (120, 120, 200)),
    ("ring_node.", (90, 210, 220)),
]
OTHER = (110, 110, 110)


def main():
    placed, prefix = sys.argv[1], sys.argv[2]
    tech, design, block = open_block(placed)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scale = SCALE / dbu
    width, height = int(die.dx() * scale) + 1, int(die.dy() * scale) + 1

    # layout: cells by unit, supply straps and pins
    layout = Picture(width, height)
    for inst in block.getInsts():
        box = inst.getBBox()
        name = inst.getName()
        color = next((unit_color for unit, unit_color in UNITS if name.startswith(unit)), OTHER)
        if inst.getMaster().getName().startswith("TAPCELL"):
            color = (60, 60, 70)
        layout.box(box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale, color)
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        color = (200, 60, 60) if net.getSigType() == "POWER" else (60, 60, 200)
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M6":
                    layout.box(box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale, color)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layout.box(box.xMin() * scale - 2, box.yMin() * scale - 1, box.xMax() * scale + 2, box.yMax() * scale + 1,
                           (255, 255, 255))
    layout.write(f"{prefix}_layout.png")

    # where each unit's registers sit, as a share of the width from the west edge
    spans = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH"):
            unit = next((unit for unit, _ in UNITS if inst.getName().startswith(unit)), "other")
            spans.setdefault(unit, []).append((inst.getBBox().xMin() - die.xMin()) / die.dx())
    for unit, shares in sorted(spans.items(), key=lambda item: sorted(item[1])[len(item[1]) // 2]):
        shares.sort()
        print(f"{unit:20s} {len(shares):5d} flops, x from west: 10% {shares[len(shares) // 10]:.2f}, "
              f"median {shares[len(shares) // 2]:.2f}, 90% {shares[9 * len(shares) // 10]:.2f}")

    # placement density in 2 um bins
    step, bins = density_grid(block, 2)
    density = Picture(width, height)
    for row, values in enumerate(bins):
        for column, value in enumerate(values):
            density.box(column * step * scale, row * step * scale, (column + 1) * step * scale,
                        (row + 1) * step * scale, heat(value))
    density.write(f"{prefix}_density.png")

    # congestion: global route usage over capacity, all layers, in each gcell
    design.evalTclString("set_routing_layers -signal M2-M6 -clock M4-M6")
    design.evalTclString("set_global_routing_layer_adjustment M2-M6 0.25")
    design.evalTclString(f"global_route -verbose -allow_congestion -congestion_report_file {prefix}_congestion.rpt")
    congestion = Picture(width, height)
    worst = 0.0
    for x0, y0, x1, y1, ratio in usage_grid(block, tech, [f"M{level}" for level in range(2, 7)]):
        worst = max(worst, ratio)
        congestion.box(x0 * scale, y0 * scale, x1 * scale, y1 * scale, heat(ratio))
    congestion.write(f"{prefix}_congestion.png")
    print(f"pictures: {prefix}_layout.png, _density.png, _congestion.png; worst gcell usage {100 * worst:.0f}% of capacity")


main()
