"""Tile abstract with an open band along its edges.

OpenROAD's write_abstract_lef -bloat_occupied_layers blocks each used layer over the whole
tile, the pins included. The top's global router then finds no capacity in the gcell of any
tile pin, and its detailed router sees every pin inside an obstruction. This script keeps that
abstract's header and pins and rewrites its obstructions: the tile's interior stays blocked
on every metal layer that it uses, and in a band along the four edges the abstract holds the
tile's real shapes:

* every shape of a net that has a pin, its minimum-area patches included, clipped to the band,
  joins that pin's geometry (it is the same net's metal, so the top may touch it);
* a pin net's shape that runs on into the interior keeps up to the layer's end-of-line width
  past the band, under the interior's obstruction: cut at the band's edge, a piece shorter than
  that width has line ends along its sides, which the top's detailed router checks against the
  next track;
* every other shape (other nets' wires and patches, special wires, cells) becomes an obstruction;
* every via cut in the band becomes an obstruction on its cut layer.

Run with `openroad -python`, with ABSTRACT_ODB (the routed tile), ABSTRACT_LEF_IN (the stock
abstract), ABSTRACT_LEF_OUT and ABSTRACT_BAND (um) in the environment. Generated LEF files
name this script in their header.
"""

import os
import re
import sys

import odb


def subtract(rect, hole):
    """Parts of rect outside hole, as up to four rectangles."""
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    parts = []
    if y0 < hy0:
        parts.append((x0, y0, x1, hy0))
    if hy1 < y1:
        parts.append((x0, hy1, x1, y1))
    mid0, mid1 = max(y0, hy0), min(y1, hy1)
    if x0 < hx0:
        parts.append((x0, mid0, hx0, mid1))
    if hx1 < x1:
        parts.append((hx1, mid0, x1, mid1))
    return [p for p in parts if p[0] < p[2] and p[1] < p[3]]


def clip(rect, die):
    x0, y0, x1, y1 = rect
    return (max(x0, die[0]), max(y0, die[1]), min(x1, die[2]), min(y1, die[3]))


# wire opcodes (odb dbWireCodec.h)
OPCODE_MASK, VIA_EXIT_TOP = 0x1F, 0x80
PATH, SHORT, JUNCTION, X, Y, TECH_VIA, RECT = 0, 1, 2, 4, 5, 8, 14


def patches(wire, tech):
    """The wire's patches (DEF RECT) as (layer name, rect).

    dbWirePathItr does not return them, and the Python dbWireDecoder cannot read their offsets,
    so they are decoded here as getPrevPoint in dbWireCodec.h does: the offsets follow the
    opcode, relative to the last point, on the last path's or via's layer.
    """
    found = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK != RECT:
            continue
        x = y = layer = None
        back = index - 1
        while x is None or y is None or layer is None:
            if back < 0:
                sys.exit(f"abstract: net {wire.getNet().getName()} has a patch without a point")
            opcode = wire.getOpcode(back)
            code = opcode & OPCODE_MASK
            if code == JUNCTION:
                back = wire.getData(back)
                continue
            if code in (PATH, SHORT) and layer is None:
                layer = odb.dbTechLayer_getTechLayer(tech, wire.getData(back))
            elif code == X and x is None:
                x = wire.getData(back)
            elif code == Y and y is None:
                y = wire.getData(back)
            elif code == TECH_VIA and layer is None:
                via = odb.dbTechVia_getTechVia(tech, wire.getData(back))
                layer = via.getTopLayer() if opcode & VIA_EXIT_TOP else via.getBottomLayer()
            back -= 1
        dx0, dy0, dx1, dy1 = (wire.getData(index + offset) for offset in range(4))
        found.append((layer.getName(), (x + dx0, y + dy0, x + dx1, y + dy1)))
    return found


def main():
    odb_path = os.environ["ABSTRACT_ODB"]
    lef_in = os.environ["ABSTRACT_LEF_IN"]
    lef_out = os.environ["ABSTRACT_LEF_OUT"]
    band_um = float(os.environ["ABSTRACT_BAND"])

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die_box = block.getDieArea()
    die = (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())
    band = int(round(band_um * dbu))
    interior = (die[0] + band, die[1] + band, die[2] - band, die[3] - band)

    def in_band(rect):
        rect = clip(rect, die)
        if rect[0] >= rect[2] or rect[1] >= rect[3]:
            return []
        return subtract(rect, interior)

    pin_of_net = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is not None and bterm.getSigType() not in ("POWER", "GROUND"):
            pin_of_net.setdefault(net.getName(), bterm.getName())

    pin_shapes = {}   # pin name -> [(layer, rect)]
    obstructions = []  # [(layer, rect)]

    # end-of-line width of each metal layer
    eol_width = {}
    for layer in db.getTech().getLayers():
        if layer.getType() == "ROUTING":
            widths = [rule.getEolWidth() for rule in layer.getTechLayerEolKeepOutRules()]
            widths += [rule.getEolWidth() for rule in layer.getTechLayerSpacingEolRules()]
            eol_width[layer.getName()] = max(widths, default=0)

    def add(layer_name, rect, pin):
        parts = in_band(rect)
        if pin is None or layer_name.startswith("V"):
            obstructions.extend((layer_name, part) for part in parts)
        elif parts:
            reach = eol_width.get(layer_name, 0)
            inner = (interior[0] + reach, interior[1] + reach, interior[2] - reach, interior[3] - reach)
            pin_shapes.setdefault(pin, []).extend((layer_name, part) for part in subtract(clip(rect, die), inner))

    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        pin = pin_of_net.get(net.getName())
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia()
                    if via is None:
                        sys.exit(f"abstract: net {net.getName()} has a block via, which this script does not read")
                    vx, vy = item.getViaXY()
                    for box in via.getBoxes():
                        add(box.getTechLayer().getName(),
                            (vx + box.xMin(), vy + box.yMin(), vx + box.xMax(), vy + box.yMax()), pin)
                else:
                    add(item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax()), pin)

        # minimum-area patches
        for layer_name, rect in patches(wire, db.getTech()):
            add(layer_name, rect, pin)

    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    vx, vy = sbox.getViaXY()
                    for box in via.getBoxes():
                        obstructions.append((box.getTechLayer().getName(),
                                             (vx + box.xMin(), vy + box.yMin(), vx + box.xMax(), vy + box.yMax())))
                else:
                    add(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), None)
    obstructions = [(layer, part) for layer, rect in obstructions for part in in_band(rect)]

    cells_in_band = 0
    for inst in block.getInsts():
        box = inst.getBBox()
        if not in_band((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
            continue
        cells_in_band += 1
        transform = inst.getTransform()
        master = inst.getMaster()
        boxes = list(master.getObstructions())
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                boxes.extend(mpin.getGeometry())
        for box in boxes:
            layer = box.getTechLayer()
            if layer is None or layer.getType() not in ("ROUTING", "CUT"):
                continue
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            transform.apply(rect)
            add(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), None)

    text = open(lef_in).read()
    um = lambda value: f"{value / dbu:.4f}".rstrip("0").rstrip(".")

    def rect_line(rect):
        return f"     RECT  {um(rect[0])} {um(rect[1])} {um(rect[2])} {um(rect[3])} ;\n"

    # Pins: the band's shapes of each pin's net go into the pin's first port.
    def extend_pin(match):
        name, body = match.group(1), match.group(2)
        shapes = pin_shapes.get(name)
        if not shapes:
            return match.group(0)
        extra = ""
        for layer in sorted({layer for layer, _ in shapes}):
            extra += f"      LAYER {layer} ;\n"
            extra += "".join("  " + rect_line(rect) for l, rect in shapes if l == layer)
        port_end = body.index("    END\n")
        return f"  PIN {name}{body[:port_end]}{extra}{body[port_end:]}  END {name}"

    text, pins_seen = re.subn(r"  PIN (\S+)(\n.*?)  END \1", extend_pin, text, flags=re.S)
    if pins_seen != len(block.getBTerms()):
        sys.exit(f"abstract: the stock abstract has {pins_seen} pins, the tile {len(block.getBTerms())}")

    # Obstructions: the stock section names every blocked layer; metal layers keep only the interior.
    obs_match = re.search(r"  OBS\n(.*?)\n  END\n", text, re.S)
    if obs_match is None:
        sys.exit("abstract: the stock abstract has no OBS section")
    blocked = re.findall(r"LAYER (\S+) ;", obs_match.group(1))
    routing = {layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"}
    obs = "  OBS\n"
    for layer in blocked:
        obs += f"    LAYER {layer} ;\n"
        if layer in routing:
            obs += rect_line(interior)
            obs += "".join(rect_line(rect) for l, rect in obstructions if l == layer)
        else:
            obs += rect_line(die)
    for layer in sorted({l for l, _ in obstructions} - set(blocked)):
        obs += f"    LAYER {layer} ;\n"
        obs += "".join(rect_line(rect) for l, rect in obstructions if l == layer)
    obs += "  END\n"
    text = text[:obs_match.start()] + obs + text[obs_match.end():]

    header = (f"# Generated by flow/llr_tile/abstract.py from the routed tile: the interior is blocked on "
              f"every metal layer that the tile uses, and a band of {band_um} um along each edge holds the "
              f"tile's real shapes.\n")
    with open(lef_out, "w") as out:
        out.write(header + text)
    print(f"abstract: band {band_um} um, {sum(len(v) for v in pin_shapes.values())} pin shapes on "
          f"{len(pin_shapes)} pins, {len(obstructions)} obstructions, {cells_in_band} cells in the band, "
          f"{pins_seen} pins in the abstract")


main()
