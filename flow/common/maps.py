# pictures of a placed block: plain PNG writing, a heat scale, density and global-route usage grids
import struct
import zlib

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


def density_grid(block, step_um, skip=lambda inst: False):
    """cell area over bin area, in square bins of step_um"""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    step = int(step_um * dbu)
    columns, rows = die.dx() // step + 1, die.dy() // step + 1
    area = [[0.0] * columns for _ in range(rows)]
    for inst in block.getInsts():
        if skip(inst):
            continue
        box = inst.getBBox()
        area[(box.yMin() + box.yMax()) // 2 // step][(box.xMin() + box.xMax()) // 2 // step] += box.getDX() * box.getDY()
    return step, [[value / (step * step) for value in row] for row in area]


def usage_grid(block, tech, layer_names):
    """global-route usage over capacity in each gcell, all named layers together"""
    die = block.getDieArea()
    grid = block.getGCellGrid()
    xs, ys = list(grid.getGridX()) + [die.xMax()], list(grid.getGridY()) + [die.yMax()]
    layers = [tech.getDB().getTech().findLayer(name) for name in layer_names]
    cells = []
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            capacity = sum(grid.getCapacity(layer, i, j) for layer in layers)
            usage = sum(grid.getUsage(layer, i, j) for layer in layers)
            cells.append((xs[i], ys[j], xs[i + 1], ys[j + 1], usage / capacity if capacity else 0.0))
    return cells


def open_block(path):
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design, design.getBlock()
