#!/usr/bin/env python3
# openroad -python -exit flow/llr_tile/pictures.py PLACED.odb PREFIX
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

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
BACKGROUND = (20, 20, 30)


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(BACKGROUND * (width * height))

    def box(self, x0, y0, x1, y1, color):
        x0, x1 = max(0, int(x0)), min(self.width, max(int(x0) + 1, int(x1)))
        top, bottom = max(0, int(self.height - y1)), min(self.height, max(int(self.height - y1) + 1, int(self.height - y0)))
        row = bytes(color) * (x1 - x0)
        for y in range(top, bottom):
            start = 3 * (y * self.width + x0)
            self.pixels[start:start + len(row)] = row

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width]) for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            png.write(chunk(b"IEND", b""))


def heat(value):
    value = max(0.0, min(1.0, value))
    if value < 0.5:
        return (int(40 + 2 * value * 200), int(60 + 2 * value * 180), int(200 - 2 * value * 120))
    return (240, int(240 - 2 * (value - 0.5) * 220), int(80 - 2 * (value - 0.5) * 80))


def main():
    placed, prefix = sys.argv[1], sys.argv[2]
    tech = Tech()
    design = Design(tech)
    design.readDb(placed)
    block = design.getBlock()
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
    step = 2 * dbu
    columns, rows = die.dx() // step + 1, die.dy() // step + 1
    area = [[0] * columns for _ in range(rows)]
    for inst in block.getInsts():
        box = inst.getBBox()
        area[(box.yMin() + box.yMax()) // 2 // step][(box.xMin() + box.xMax()) // 2 // step] += box.getDX() * box.getDY()
    density = Picture(width, height)
    for row in range(rows):
        for column in range(columns):
            density.box(column * step * scale, row * step * scale, (column + 1) * step * scale,
                        (row + 1) * step * scale, heat(area[row][column] / (step * step)))
    density.write(f"{prefix}_density.png")

    # congestion: global route usage over capacity, all layers, in each gcell
    design.evalTclString("set_routing_layers -signal M2-M6 -clock M4-M6")
    design.evalTclString("set_global_routing_layer_adjustment M2-M6 0.25")
    design.evalTclString(f"global_route -verbose -allow_congestion -congestion_report_file {prefix}_congestion.rpt")
    grid = block.getGCellGrid()
    xs, ys = grid.getGridX() + [die.xMax()], grid.getGridY() + [die.yMax()]
    layers = [tech.getDB().getTech().findLayer(f"M{level}") for level in range(2, 7)]
    congestion = Picture(width, height)
    worst = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            capacity = sum(grid.getCapacity(layer, i, j) for layer in layers)
            usage = sum(grid.getUsage(layer, i, j) for layer in layers)
            ratio = usage / capacity if capacity else 0.0
            worst = max(worst, ratio)
            congestion.box(xs[i] * scale, ys[j] * scale, xs[i + 1] * scale, ys[j + 1] * scale, heat(ratio))
    congestion.write(f"{prefix}_congestion.png")
    print(f"pictures: {prefix}_layout.png, _density.png, _congestion.png; worst gcell usage {100 * worst:.0f}% of capacity")


main()
