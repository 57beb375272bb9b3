#!/usr/bin/env python3
"""Worst static drop of an llr_tile cell against the bump array, at 1.2 times the power-virus load.

    scripts/drop_sweep.py --top-mw MW [--top-wire-mw MW] [--top-db ODB] [--tile-ir DIR] [--out DIR] [--images DIR]
                          [--label NAME] [--before DIR] [--no-check] [--check-shift X,Y] [--limit-pct 3.0]
"""

import argparse
import csv
import json
import multiprocessing
import os
import re
import struct
import subprocess
import sys
import zlib

# Each worker solves on one core: numpy's own threads would multiply --threads by the core count.
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[_name] = "1"

import numpy as np  # noqa: E402  (after the thread limits, which numpy reads when it loads)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP_RESULTS = os.path.join(ROOT, "build/flow/results/asap7/llr_top/base")
TOP_STAGES = ["6_final", "5_route", "4_cts", "3_place", "2_floorplan"]
TILE_IR = os.path.join(ROOT, "build/signoff/llr_tile/ir")
TOP_REPORT = os.path.join(ROOT, "build/signoff/llr_top/report.json")
CHECK_TCL = os.path.join(ROOT, "scripts/drop_sweep_check.tcl")
CHECK_TIMEOUT = 3600

SUPPLY = 0.7
VIRUS_SCALE = 1.2
BUMP_PITCH = 50.0
BUMP_PAD = 20.0
FEED_STEP = 2.0
OFFSET_STEP = 5.0
RAILS = ["VDD", "VSS"]
LOWER = {"V6": "M6", "V7": "M7", "V8": "M8"}
UPPER = {"V6": "M7", "V7": "M8", "V8": "M9"}


def fail(message):
    print(f"drop_sweep: FAIL {message}")
    sys.exit(1)


# inputs

def read_grid(path):
    grid = {"layers": {}, "pins": {rail: [] for rail in RAILS}, "tiles": [],
            "wires": {rail: [] for rail in RAILS}, "vias": {rail: [] for rail in RAILS}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "layer":
                grid["layers"][words[1]] = float(words[2])
            elif words[0] == "die":
                grid["die"] = [float(value) for value in words[1:5]]
            elif words[0] == "tile_size":
                grid["tile_size"] = (float(words[1]), float(words[2]))
            elif words[0] == "pin" and words[2] == "M6":
                grid["pins"][words[1]].append([float(value) for value in words[3:7]])
            elif words[0] == "tile":
                if words[2] != "R0":
                    fail(f"{words[1]} is placed {words[2]}, and the sweep takes every tile as R0")
                grid["tiles"].append((words[1], float(words[3]), float(words[4])))
            elif words[0] == "wire":
                grid["wires"][words[1]].append((words[2], [float(value) for value in words[3:7]]))
            elif words[0] == "via":
                grid["vias"][words[1]].append((words[2], int(words[3]), [float(value) for value in words[4:8]]))
    grid["tiles"].sort(key=lambda tile: int(tile[0].split("[")[1].split("]")[0]))
    return grid


def read_tile(ir_folder, rail, pins):
    """Current drawn at each M5-M6 via of the tile and each cell terminal's own drop, from the tile's
    sign-off run with its M6 pins held at the supply."""
    currents = {}
    with open(os.path.join(ir_folder, f"{rail}.current.csv")) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            if {row[0], row[3]} == {"M5", "M6"}:
                key = (float(row[1]), float(row[2]))
                currents[key] = currents.get(key, 0.0) + float(row[6])
    centres = np.array(sorted((box[1] + box[3]) / 2 for box in pins))
    draws = []
    for (x, y), current in sorted(currents.items()):
        strap = int(np.argmin(np.abs(centres - y)))
        if abs(centres[strap] - y) > 0.5:
            fail(f"the {rail} via at ({x}, {y}) in the tile's current map lies on no M6 pin of the abstract")
        draws.append((x, centres[strap], current))
    xs, ys, drops = [], [], []
    with open(os.path.join(ir_folder, f"{rail}.voltage.csv")) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            voltage = float(row[5])
            drops.append(SUPPLY - voltage if rail == "VDD" else voltage)
    if not draws or not xs:
        fail(f"the tile's {rail} maps in {ir_folder} are empty")
    return np.array(draws), np.column_stack([xs, ys]), np.array(drops)


def interpolation(draws, cells):
    """Weights that carry the drop at the M5-M6 vias to each cell: linear along the two nearest straps and
    between them."""
    centres = np.unique(draws[:, 1])
    columns = []
    for centre in centres:
        members = np.where(draws[:, 1] == centre)[0]
        members = members[np.argsort(draws[members, 0])]
        columns.append((draws[members, 0], members))

    def along(strap, x):
        positions, members = columns[strap]
        right = np.clip(np.searchsorted(positions, x), 1, len(positions) - 1)
        left = right - 1
        share = np.clip((x - positions[left]) / (positions[right] - positions[left]), 0.0, 1.0)
        return members[left], members[right], 1.0 - share, share

    upper = np.clip(np.searchsorted(centres, cells[:, 1]), 1, len(centres) - 1)
    lower = upper - 1
    share = np.clip((cells[:, 1] - centres[lower]) / (centres[upper] - centres[lower]), 0.0, 1.0)
    index = np.zeros((len(cells), 4), dtype=int)
    weight = np.zeros((len(cells), 4))
    for strap in range(len(centres)):
        for side, straps, factor in ((0, lower, 1.0 - share), (2, upper, share)):
            chosen = straps == strap
            if not chosen.any():
                continue
            left, right, left_share, right_share = along(strap, cells[chosen, 0])
            index[chosen, side] = left
            index[chosen, side + 1] = right
            weight[chosen, side] = factor[chosen] * left_share
            weight[chosen, side + 1] = factor[chosen] * right_share
    return index, weight


# the top's grid as a resistor network

class Network:
    def __init__(self):
        self.nodes = {}
        self.along = {}
        self.edges = []
        self.loads = {}
        self.fixed = set()
        self.pin_nodes = {}
        self.stray_vias = 0
        self.points = {}
        self.feeds = []

    def node(self, stripe, position):
        key = (stripe, round(position, 3))
        if key not in self.nodes:
            self.nodes[key] = len(self.nodes)
            self.along.setdefault(stripe, []).append(key[1])
        return self.nodes[key]

    def resistor(self, first, second, ohms):
        if first != second:
            self.edges.append((first, second, 1.0 / ohms))

    def load(self, node, amperes, layer, x, y):
        self.loads[node] = self.loads.get(node, 0.0) + amperes
        self.points.setdefault(node, (layer, x, y))


class Stripes:
    """Straps of one layer, with the lookup of the strap under a point."""

    def __init__(self, layer, boxes, first_id):
        self.layer = layer
        self.boxes = np.array(boxes).reshape(-1, 4)
        self.first_id = first_id
        self.horizontal = (self.boxes[:, 2] - self.boxes[:, 0]) >= (self.boxes[:, 3] - self.boxes[:, 1])

    def find(self, x, y):
        inside = np.where((self.boxes[:, 0] <= x + 1e-3) & (x - 1e-3 <= self.boxes[:, 2]) &
                          (self.boxes[:, 1] <= y + 1e-3) & (y - 1e-3 <= self.boxes[:, 3]))[0]
        return int(inside[0]) if len(inside) else None

    def position(self, index, x, y):
        return x if self.horizontal[index] else y

    def width(self, index):
        box = self.boxes[index]
        return box[3] - box[1] if self.horizontal[index] else box[2] - box[0]


def bump_array(die, shift_x, shift_y):
    """Bump centres of each rail, the sign-off array moved by the shift. The array is centred on the die and
    its rails alternate as a checkerboard, VDD where row plus column is even."""
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int(width / BUMP_PITCH) + 1
    rows = int(height / BUMP_PITCH) + 1
    x0 = die[0] + (width - (columns - 1) * BUMP_PITCH) / 2 + shift_x
    y0 = die[1] + (height - (rows - 1) * BUMP_PITCH) / 2 + shift_y
    bumps = {rail: [] for rail in RAILS}
    half = BUMP_PAD / 2
    first_column = int(np.floor((die[0] - half - x0) / BUMP_PITCH))
    first_row = int(np.floor((die[1] - half - y0) / BUMP_PITCH))
    for column in range(first_column, first_column + columns + 3):
        for row in range(first_row, first_row + rows + 3):
            x = x0 + column * BUMP_PITCH
            y = y0 + row * BUMP_PITCH
            if x + half < die[0] or x - half > die[2] or y + half < die[1] or y - half > die[3]:
                continue
            bumps["VSS" if (row + column) % 2 else "VDD"].append((x, y))
    return bumps, (x0, y0)


def build(grid, rail, draws, top_amperes, bumps, resistance_scale):
    sheet = dict(grid["layers"])
    # M8 and M9 carry no resistance in the platform, so they take M7's, as the sign-off drop analysis does.
    for layer in ("M8", "M9"):
        if sheet[layer] <= 0:
            sheet[layer] = sheet["M7"]
    sheet = {layer: value * resistance_scale for layer, value in sheet.items()}

    pins = []
    for _, tile_x, tile_y in grid["tiles"]:
        for box in grid["pins"][rail]:
            pins.append([box[0] + tile_x, box[1] + tile_y, box[2] + tile_x, box[3] + tile_y])
    layers = {"PIN": Stripes("M6", pins, 0)}
    next_id = len(pins)
    for layer in ("M6", "M7", "M8", "M9"):
        boxes = [box for name, box in grid["wires"][rail] if name == layer]
        layers[layer] = Stripes(layer, boxes, next_id)
        next_id += len(boxes)

    network = Network()

    # vias; a V6 on the top's own M6 feeds the channel and spine cells
    own_points = {}
    for cut, count, box in grid["vias"][rail]:
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        upper = layers[UPPER[cut]]
        upper_index = upper.find(x, y)
        if upper_index is None:
            network.stray_vias += 1
            continue
        top_node = network.node(upper.first_id + upper_index, upper.position(upper_index, x, y))
        lower = layers[LOWER[cut]]
        if cut == "V6":
            pin_index = layers["PIN"].find(x, y)
            if pin_index is None:
                own_index = lower.find(x, y)
                if own_index is None:
                    network.stray_vias += 1
                else:
                    own_points.setdefault(own_index, []).append((lower.position(own_index, x, y), top_node, x, y))
                continue
            lower, lower_index = layers["PIN"], pin_index
            tile_number = pin_index // len(grid["pins"][rail])
        else:
            lower_index = lower.find(x, y)
            if lower_index is None:
                network.stray_vias += 1
                continue
        bottom_node = network.node(lower.first_id + lower_index, lower.position(lower_index, x, y))
        network.resistor(bottom_node, top_node, sheet[cut] / count)
        if cut == "V6":
            network.pin_nodes.setdefault(tile_number, []).append(bottom_node)

    # tile loads at their M5-M6 vias
    draw_nodes = []
    for _, tile_x, tile_y in grid["tiles"]:
        nodes = []
        for x, y, amperes in draws:
            index = layers["PIN"].find(x + tile_x, y + tile_y)
            if index is None:
                fail(f"a {rail} via of the tile's current map misses the abstract's M6 pins")
            node = network.node(index, x + tile_x)
            network.load(node, amperes * VIRUS_SCALE, "M6", x + tile_x, y + tile_y)
            nodes.append(node)
        draw_nodes.append(nodes)

    # the top's own cells, shared by the length of M6 that each of their vias serves
    served = []
    for index, points in own_points.items():
        box = layers["M6"].boxes[index]
        low, high = (box[0], box[2]) if layers["M6"].horizontal[index] else (box[1], box[3])
        points.sort()
        positions = [point[0] for point in points]
        for number, (position, node, x, y) in enumerate(points):
            start = low if number == 0 else (positions[number - 1] + position) / 2
            end = high if number == len(points) - 1 else (position + positions[number + 1]) / 2
            served.append((node, end - start, x, y))
    total_length = sum(point[1] for point in served)
    if top_amperes > 0 and total_length <= 0:
        fail(f"the top's own {rail} straps have no via to M7")
    for node, length, x, y in served:
        network.load(node, top_amperes * length / total_length, "M7", x, y)

    # bumps, fed along each strap of their rail under the pad as the top flow's bump script does
    half = BUMP_PAD / 2
    m9 = layers["M9"]
    landed = set()
    for x, y in bumps:
        for index, box in enumerate(m9.boxes):
            if m9.horizontal[index] or abs((box[0] + box[2]) / 2 - x) > half:
                continue
            low = max(y - half, box[1])
            high = min(y + half, box[3])
            along = low
            while along <= high + 1e-6:
                network.fixed.add(network.node(m9.first_id + index, along))
                network.feeds.append(((box[0] + box[2]) / 2, along, (box[2] - box[0]) / 2))
                along += FEED_STEP
                landed.add(round(x, 3))
    if not network.fixed:
        fail(f"no {rail} bump lands on an M9 strap of its rail")

    # straps between their nodes
    stripe_layer = {}
    for stripes in layers.values():
        for index in range(len(stripes.boxes)):
            stripe_layer[stripes.first_id + index] = (stripes, index)
    for stripe, positions in network.along.items():
        stripes, index = stripe_layer[stripe]
        ohms_per_um = sheet[stripes.layer] / stripes.width(index)
        positions = sorted(positions)
        for first, second in zip(positions, positions[1:]):
            network.resistor(network.nodes[(stripe, first)], network.nodes[(stripe, second)],
                             ohms_per_um * max(second - first, 1e-3))
    return network, draw_nodes, landed


def solve(network):
    """Drop at every node, by conjugate gradients on the grid's conductance matrix."""
    count = len(network.nodes)
    edges = np.array(network.edges)
    first = edges[:, 0].astype(int)
    second = edges[:, 1].astype(int)
    conductance = edges[:, 2]
    fixed = np.zeros(count, dtype=bool)
    fixed[list(network.fixed)] = True
    load = np.zeros(count)
    for node, amperes in network.loads.items():
        load[node] += amperes

    # every loaded node must reach a bump
    parent = list(range(count))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in zip(first.tolist(), second.tolist()):
        parent[root(a)] = root(b)
    fed = {root(node) for node in network.fixed}
    stranded = [node for node in np.nonzero(load)[0] if root(int(node)) not in fed]
    if stranded:
        fail(f"{len(stranded)} loaded nodes reach no bump")

    free = ~fixed
    index = -np.ones(count, dtype=int)
    index[free] = np.arange(free.sum())
    size = int(free.sum())
    degree = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
    both = free[first] & free[second]
    row, column, value = index[first[both]], index[second[both]], conductance[both]
    diagonal = degree[free]
    rhs = load[free]

    def product(vector):
        result = diagonal * vector
        result -= np.bincount(row, value * vector[column], size)
        result -= np.bincount(column, value * vector[row], size)
        return result

    solution = np.zeros(size)
    residual = rhs - product(solution)
    preconditioned = residual / diagonal
    direction = preconditioned.copy()
    rho = residual @ preconditioned
    target = 1e-10 * np.linalg.norm(rhs)
    for _ in range(50000):
        if np.linalg.norm(residual) <= target:
            break
        step = product(direction)
        alpha = rho / (direction @ step)
        solution += alpha * direction
        residual -= alpha * step
        preconditioned = residual / diagonal
        rho_next = residual @ preconditioned
        direction = preconditioned + (rho_next / rho) * direction
        rho = rho_next
    else:
        fail("the grid solve did not converge")
    if np.linalg.norm(rhs - product(solution)) > 1e-8 * np.linalg.norm(rhs) or not np.all(np.isfinite(solution)):
        fail("the grid solve left a residual")
    drop = np.zeros(count)
    drop[free] = solution
    return drop


# one arrangement of the bumps

CONTEXT = {}


def share_context(context):
    CONTEXT["value"] = context


def evaluate(shift):
    shift_x, shift_y = shift
    grid, tiles, top_amperes, scale = CONTEXT["value"]
    bumps, origin = bump_array(grid["die"], shift_x, shift_y)
    rows = []
    maps = {}
    for rail in RAILS:
        draws, cells, own, index, weight = tiles[rail]
        network, draw_nodes, landed = build(grid, rail, draws, top_amperes[rail], bumps[rail], scale)
        drop = solve(network)
        for number, nodes in enumerate(draw_nodes):
            pin_drop = drop[np.array(nodes)]
            top_part = (pin_drop[index] * weight).sum(axis=1)
            tile_part = own * VIRUS_SCALE * scale
            total = top_part + tile_part
            worst = int(np.argmax(total))
            rows.append({
                "shift_x": shift_x, "shift_y": shift_y, "tile": number, "rail": rail,
                "offset_x": 0.0, "offset_y": 0.0,
                "total_pct": 100 * total[worst] / SUPPLY, "top_pct": 100 * top_part[worst] / SUPPLY,
                "tile_pct": 100 * tile_part[worst] / SUPPLY, "top_max_pct": 100 * pin_drop.max() / SUPPLY,
                "pin_max_pct": 100 * drop[np.array(network.pin_nodes[number])].max() / SUPPLY,
                "cell_x": cells[worst, 0], "cell_y": cells[worst, 1], "columns": len(landed),
            })
            maps[(number, rail)] = total
    for row in rows:
        row["offset_x"], row["offset_y"] = tile_offset(origin, grid["tiles"][row["tile"]])
    return rows, maps


def tile_offset(origin, tile):
    """Where a VDD bump sits against the tile's origin, reduced to one cell of the VDD lattice."""
    dy = (origin[1] - tile[2]) % (2 * BUMP_PITCH)
    dx = origin[0] - tile[1]
    if dy >= BUMP_PITCH:
        dy -= BUMP_PITCH
        dx += BUMP_PITCH
    return round(dx % (2 * BUMP_PITCH), 3), round(dy, 3)


# against the tool's own analysis

def check_run(task):
    """One rail at one array position, solved by the model and by analyze_power_grid with the model's own sources and
    loads. Returns the drop at each load from both, or the reason that the tool's run could not be read."""
    shift, rail, top_db, folder = task
    grid, tiles, top_amperes, scale = CONTEXT["value"]
    bumps, _ = bump_array(grid["die"], *shift)
    network, _, _ = build(grid, rail, tiles[rail][0], top_amperes[rail], bumps[rail], scale)
    drop = solve(network)
    stem = os.path.join(folder, f"{rail}_{shift[0]:g}_{shift[1]:g}")
    loads = {}
    watts = 0.0
    with open(stem + ".loads", "w") as handle:
        for number, (node, amperes) in enumerate(sorted(network.loads.items())):
            layer, x, y = network.points[node]
            loads[f"load_{number}"] = (layer, drop[node])
            handle.write(f"load_{number} {layer} {x:.4f} {y:.4f} {amperes * SUPPLY:.6e}\n")
            watts += amperes * SUPPLY
    with open(stem + ".sources", "w") as handle:
        for x, y, half_width in network.feeds:
            handle.write(f"{x:.4f} {y:.4f} {half_width:.4f}\n")
    voltages = stem + ".voltage.csv"
    prepared = stem + ".odb"
    for path in (voltages, prepared):
        if os.path.exists(path):
            os.remove(path)
    environment = dict(os.environ, DROP_TOP_DB=top_db, DROP_NET=rail, DROP_SOURCES=stem + ".sources",
                       DROP_LOADS=stem + ".loads", DROP_PREPARED=prepared, DROP_VOLTAGES=voltages)
    log = ""
    for step, done in (("prepare", "drop check: prepared"), ("solve", "drop check: done")):
        try:
            result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", CHECK_TCL],
                                    env=environment, capture_output=True, text=True, timeout=CHECK_TIMEOUT)
        except subprocess.TimeoutExpired:
            return {"error": f"analyze_power_grid on {rail} at shift {shift} ran over {CHECK_TIMEOUT} s to {step}"}
        log += result.stdout + result.stderr
        with open(stem + ".log", "w") as handle:
            handle.write(log)
        if result.returncode != 0 or done not in result.stdout:
            return {"error": f"analyze_power_grid on {rail} at shift {shift} failed to {step}, see {stem}.log"}
    os.remove(prepared)
    if not os.path.exists(voltages):
        return {"error": f"analyze_power_grid on {rail} at shift {shift} wrote no {voltages}"}

    worst = re.search(r"Worstcase IR drop:\s*(\S+) V", result.stdout)
    power = re.search(r"Total power\s*:\s*(\S+) W", result.stdout)
    if not worst or not power:
        return {"error": f"no IR report in {stem}.log"}
    if abs(float(power.group(1)) - watts) > 0.01 * watts:
        return {"error": f"the tool drew {float(power.group(1)) * 1e3:.3f} mW on {rail}, the model {watts * 1e3:.3f} mW"}
    tool = {}
    with open(voltages) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            return {"error": f"{voltages} has an unknown header"}
        for row in reader:
            if len(row) != 6:
                return {"error": f"{voltages}: unparsed line {row}"}
            if row[0] in loads:
                voltage = float(row[5])
                tool[row[0]] = SUPPLY - voltage if rail == "VDD" else voltage
    missing = set(loads) - set(tool)
    if missing:
        return {"error": f"{voltages} lacks {len(missing)} of the {len(loads)} loads"}
    names = sorted(loads)
    return {"shift": shift, "rail": rail, "layers": [loads[name][0] for name in names],
            "model": np.array([loads[name][1] for name in names]), "tool": np.array([tool[name] for name in names]),
            "model_worst": drop.max(), "tool_worst": float(worst.group(1))}


def read_bump_sources(path):
    import tomllib
    with open(path, "rb") as handle:
        power = tomllib.load(handle)["power"]
    return {rail: {(round(x, 3), round(y, 3)) for _, x, y in power["sources"][rail]} for rail in RAILS}


# pictures

def heat(value):
    stops = [(0.0, (20, 30, 90)), (0.35, (40, 150, 220)), (0.6, (120, 220, 80)), (0.8, (250, 210, 40)),
             (1.0, (230, 40, 30))]
    value = min(max(value, 0.0), 1.0)
    for (low, low_color), (high, high_color) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_color, high_color))
    return stops[-1][1]


def raster(cells, values, size, pixel):
    columns = int(np.ceil(size[0] / pixel))
    rows = int(np.ceil(size[1] / pixel))
    image = np.full((rows, columns), -1.0)
    x = np.clip((cells[:, 0] / pixel).astype(int), 0, columns - 1)
    y = np.clip(rows - 1 - (cells[:, 1] / pixel).astype(int), 0, rows - 1)
    np.maximum.at(image, (y, x), values)

    # pixels that hold no cell terminal take their neighbours' worst
    for _ in range(2):
        padded = np.pad(image, 1, constant_values=-1.0)
        neighbours = np.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        image = np.where(image < 0, neighbours, image)
    return image


def write_png(path, grid_of_panels, full_scale, zoom):
    gap = 3
    bar = 8
    panel_height = max(panel.shape[0] for row in grid_of_panels for panel in row) * zoom
    panel_width = max(panel.shape[1] for row in grid_of_panels for panel in row) * zoom
    columns = max(len(row) for row in grid_of_panels)
    width = columns * (panel_width + gap) - gap
    height = len(grid_of_panels) * (panel_height + gap) + bar
    pixels = np.full((height, width, 3), 255, dtype=np.uint8)
    palette = np.array([heat(step / 255) for step in range(256)], dtype=np.uint8)
    for row_number, row in enumerate(grid_of_panels):
        for column_number, panel in enumerate(row):
            levels = np.clip(panel / full_scale * 255, 0, 255).astype(int)
            colors = np.where((panel < 0)[:, :, None], np.uint8(235), palette[levels])
            colors = np.repeat(np.repeat(colors, zoom, axis=0), zoom, axis=1)
            top = row_number * (panel_height + gap)
            left = column_number * (panel_width + gap)
            pixels[top:top + colors.shape[0], left:left + colors.shape[1]] = colors
    pixels[height - bar:, :] = palette[np.linspace(0, 255, width).astype(int)]
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# sweep

def newest_top():
    for stage in TOP_STAGES:
        path = os.path.join(TOP_RESULTS, f"{stage}.odb")
        if os.path.exists(path):
            return path
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-db", help="placed or routed llr_top database (default: the newest stage)")
    parser.add_argument("--tile-ir", default=TILE_IR)
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power_checks/drop"))
    parser.add_argument("--images", default=os.path.join(ROOT, "runs/images"))
    parser.add_argument("--label", default="", help="added to the names of the maps")
    parser.add_argument("--before", help="--out folder of an earlier run, drawn beside this one's worst offset")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--resistance-scale", type=float, default=1.0)
    parser.add_argument("--step", type=float, default=OFFSET_STEP)
    parser.add_argument("--positions-only", action="store_true", help="the sign-off array alone")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--top-mw", type=float, help="the top's own cells at the virus load, measured (required)")
    parser.add_argument("--top-wire-mw", type=float, default=0.0,
                        help="estimate added to --top-mw for wire that the measured layout did not have")
    parser.add_argument("--no-check", action="store_true", help="skip the comparison with analyze_power_grid")
    parser.add_argument("--check-shift", action="append", default=[],
                        help="X,Y: an array shift compared with analyze_power_grid besides the sign-off array and "
                        "the worst")
    arguments = parser.parse_args()

    top_db = arguments.top_db or newest_top()
    if not top_db or not os.path.exists(top_db):
        fail(f"no llr_top database at {top_db or TOP_RESULTS}")
    top_db = os.path.abspath(top_db)
    # The top's own cells once took the tile's power density, about three times their measured power.
    if arguments.top_mw is None:
        fail("no power figure for the top's own cells; give their measured virus power with --top-mw")
    if arguments.top_mw <= 0 or arguments.top_wire_mw < 0:
        fail("--top-mw must be positive and --top-wire-mw not negative")
    for rail in RAILS:
        for kind in ("current", "voltage"):
            path = os.path.join(arguments.tile_ir, f"{rail}.{kind}.csv")
            if not os.path.exists(path):
                fail(f"{path} is missing")
    tile_report = os.path.join(os.path.dirname(os.path.abspath(arguments.tile_ir)), "report.json")
    if not os.path.exists(tile_report):
        fail(f"{tile_report} is missing")
    if arguments.before and not os.path.exists(os.path.join(arguments.before, "maps.npz")):
        fail(f"{arguments.before} holds no maps.npz")
    check_shifts = []
    for text in arguments.check_shift:
        try:
            check_shifts.append(tuple(float(value) for value in text.split(",")))
        except ValueError:
            fail(f"--check-shift {text} is not X,Y")
        if len(check_shifts[-1]) != 2:
            fail(f"--check-shift {text} is not X,Y")
    os.makedirs(arguments.out, exist_ok=True)

    grid_path = os.path.join(arguments.out, "grid.txt")
    if os.path.exists(grid_path):
        os.remove(grid_path)
    environment = dict(os.environ, DROP_TOP_DB=top_db, DROP_GRID=grid_path)
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                             os.path.join(ROOT, "scripts/drop_sweep_grid.tcl")],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(grid_path):
        fail(f"the grid could not be read from {top_db}: {result.stdout[-500:]}{result.stderr[-500:]}")
    grid = read_grid(grid_path)
    if len(grid["tiles"]) != 8:
        fail(f"{top_db} holds {len(grid['tiles'])} tiles")
    die_width = grid["die"][2] - grid["die"][0]
    print(f"top {top_db}")
    print(f"die {die_width:.3f} x {grid['die'][3]:.3f} um, tile {grid['tile_size'][0]:.3f} x "
          f"{grid['tile_size'][1]:.3f} um at x {grid['tiles'][0][1]:.3f}")

    with open(tile_report) as handle:
        tile_mw = json.load(handle)["figures"]["power_mw"]
    tiles = {}
    for rail in RAILS:
        draws, cells, own = read_tile(arguments.tile_ir, rail, grid["pins"][rail])
        index, weight = interpolation(draws, cells)
        tiles[rail] = (draws, cells, own, index, weight)
        print(f"{rail}: {len(draws)} tile vias drawing {draws[:, 2].sum() * 1e3:.2f} mA, "
              f"{len(cells)} cell terminals, own drop up to {100 * own.max() / SUPPLY:.3f}% at the virus load")

    # loads
    top_mw = arguments.top_mw + arguments.top_wire_mw
    top_amperes = {rail: top_mw * 1e-3 * VIRUS_SCALE / SUPPLY for rail in RAILS}
    print(f"load: tile {tile_mw:.2f} mW from its sign-off run; top's own cells {arguments.top_mw:.2f} mW measured "
          f"(--top-mw) + {arguments.top_wire_mw:.2f} mW estimated for added wire (--top-wire-mw) = {top_mw:.2f} mW; "
          f"all times {VIRUS_SCALE}")
    if os.path.exists(TOP_REPORT):
        with open(TOP_REPORT) as handle:
            figures = json.load(handle)["figures"]
        print(f"      the top's sign-off report reads {figures['power_mw'] - figures['macro_power_mw']:.2f} mW for its "
              f"own cells on a die {figures['die_width_um']:.3f} um wide; this database's die is {die_width:.3f} um")
    else:
        print(f"      no top sign-off report at {TOP_REPORT} to set beside --top-mw")

    # networks at the sign-off array, against the flow's own feed points where it wrote them
    bumps, _ = bump_array(grid["die"], 0.0, 0.0)
    sources_path = os.path.join(os.path.dirname(top_db), "llr_top_bumps.toml")
    sources = read_bump_sources(sources_path) if os.path.exists(sources_path) else None
    for rail in RAILS:
        network, _, _ = build(grid, rail, tiles[rail][0], top_amperes[rail], bumps[rail], arguments.resistance_scale)
        vias = len(grid["vias"][rail])
        print(f"{rail}: {len(network.nodes)} nodes, {len(network.edges)} resistors, {len(network.fixed)} feed points "
              f"at the sign-off array, {network.stray_vias} of {vias} vias on no strap")
        if network.stray_vias > 0.01 * vias:
            fail(f"{network.stray_vias} {rail} vias sit on no strap of the grid")
        own = [(network.points[node][1], amperes) for node, amperes in network.loads.items()
               if network.points[node][0] == "M7"]
        west = sum(amperes for x, amperes in own if x < grid["tiles"][0][1]) / sum(amperes for _, amperes in own)
        print(f"{rail}: top's own cells at {len(own)} V6 vias of its M6 straps, by strap length: "
              f"{100 * west:.0f}% west channel, {100 * (1 - west):.0f}% spine")
        if sources is None:
            continue
        feeds = {(round(x, 3), round(y, 3)) for x, y, _ in network.feeds}
        if feeds != sources[rail]:
            fail(f"the model's {len(feeds)} {rail} feed points at the sign-off array differ from the "
                 f"{len(sources[rail])} of {sources_path}")
    if sources is None:
        print(f"sign-off array: no llr_top_bumps.toml beside the database, feed points not compared with the flow's")
    else:
        print(f"sign-off array: feed points equal to {sources_path}")

    # sweep
    shifts = [(0.0, 0.0)]
    for shift_x in [] if arguments.positions_only else np.arange(0, 2 * BUMP_PITCH, arguments.step):
        for shift_y in np.arange(0, BUMP_PITCH, arguments.step):
            if (shift_x, shift_y) != (0.0, 0.0):
                shifts.append((float(shift_x), float(shift_y)))
    context = (grid, tiles, top_amperes, arguments.resistance_scale)
    with multiprocessing.Pool(arguments.threads, initializer=share_context, initargs=(context,)) as pool:
        results = pool.map(evaluate, shifts)

    rows = [row for result, _ in results for row in result]
    with open(os.path.join(arguments.out, "sweep.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)

    # every tile at every shift
    expected = {(shift_x, shift_y, number, rail) for shift_x, shift_y in shifts
                for number in range(len(grid["tiles"])) for rail in RAILS}
    seen = {(row["shift_x"], row["shift_y"], row["tile"], row["rail"]) for row in rows}
    if seen != expected or len(rows) != len(expected):
        fail(f"the sweep holds {len(rows)} rows for {len(expected)} tile, rail and shift combinations")

    # the sign-off array
    real_rows, real_maps = results[0]
    print("\nsign-off array (shift 0, 0)")
    print(f"{'tile':>4} {'offset':>13} {'rail':>4} {'total %':>8} {'top %':>7} {'tile %':>7} {'pins max %':>10} "
          f"{'vias max %':>10}")
    for row in real_rows:
        print(f"{row['tile']:4d} {row['offset_x']:6.1f},{row['offset_y']:6.1f} {row['rail']:>4} "
              f"{row['total_pct']:8.3f} {row['top_pct']:7.3f} {row['tile_pct']:7.3f} {row['pin_max_pct']:10.3f} "
              f"{row['top_max_pct']:10.3f}")

    # the sweep, per rail
    print(f"\nsweep: {len(shifts)} shifts of the array in {arguments.step:g} um steps, all {len(grid['tiles'])} tiles "
          f"loaded and read at each ({len(rows)} rows)")
    worst = {}
    for rail in RAILS:
        rail_rows = [row for row in rows if row["rail"] == rail]
        worst[rail] = max(rail_rows, key=lambda row: row["total_pct"])
        best = min(rail_rows, key=lambda row: row["total_pct"])
        for label, row in (("worst", worst[rail]), ("best", best)):
            print(f"{rail} {label:5}: {row['total_pct']:.3f}% (top {row['top_pct']:.3f}%, tile {row['tile_pct']:.3f}%) "
                  f"tile {row['tile']} at offset ({row['offset_x']:.1f}, {row['offset_y']:.1f}), shift "
                  f"({row['shift_x']:.0f}, {row['shift_y']:.0f}), cell at ({row['cell_x']:.1f}, {row['cell_y']:.1f})")

    # each tile's worst, the end tiles against where the end rows of bumps fall
    print(f"\n{'tile':>4} {'y from':>8} {'y to':>8} " + " ".join(f"{rail + ' worst %':>12} {'top %':>6} {'shift':>9}"
                                                               for rail in RAILS))
    for number, (_, _, tile_y) in enumerate(grid["tiles"]):
        line = f"{number:4d} {tile_y:8.2f} {tile_y + grid['tile_size'][1]:8.2f}"
        for rail in RAILS:
            row = max((row for row in rows if row["tile"] == number and row["rail"] == rail),
                      key=lambda row: row["total_pct"])
            line += f" {row['total_pct']:12.3f} {row['top_pct']:6.3f} {row['shift_x']:4.0f},{row['shift_y']:4.0f}"
        print(line)
    south = []
    north = []
    for shift in shifts:
        bumps, _ = bump_array(grid["die"], *shift)
        heights = [y for rail in RAILS for _, y in bumps[rail]]
        south.append(min(heights) - grid["die"][1])
        north.append(grid["die"][3] - max(heights))
    print(f"end rows: over the sweep the southmost bump row lies {min(south):.1f} to {max(south):.1f} um above the "
          f"die's south edge ({len(set(np.round(south, 3)))} positions) and the northmost {min(north):.1f} to "
          f"{max(north):.1f} um below its north edge ({len(set(np.round(north, 3)))} positions); a pad is counted "
          f"while any of it is on the die")

    # worst against the array's x, where the number of bump columns on the die changes
    print(f"\n{'shift x':>7} " + " ".join(f"{rail + ' columns':>11} {rail + ' %':>7}" for rail in RAILS))
    for shift_x in sorted({row["shift_x"] for row in rows}):
        line = f"{shift_x:7.0f}"
        for rail in RAILS:
            chosen = [row for row in rows if row["shift_x"] == shift_x and row["rail"] == rail]
            line += f" {min(row['columns'] for row in chosen):11d} {max(row['total_pct'] for row in chosen):7.3f}"
        print(line)

    # hot-spot maps, red at the limit
    overall = max(worst.values(), key=lambda row: row["total_pct"])
    shift_index = shifts.index((overall["shift_x"], overall["shift_y"]))
    worst_maps = results[shift_index][1]
    full_scale = arguments.limit_pct / 100 * SUPPLY
    os.makedirs(arguments.images, exist_ok=True)
    suffix = f"_{arguments.label}" if arguments.label else ""
    size = grid["tile_size"]
    worst_panels = [raster(tiles[rail][1], worst_maps[(overall["tile"], rail)], size, 0.75) for rail in RAILS]
    worst_png = os.path.join(arguments.images, f"llr_tile_drop_worst_offset{suffix}.png")
    write_png(worst_png, [worst_panels], full_scale, 2)
    panels = [[raster(tiles[rail][1], real_maps[(number, rail)], size, 1.0) for number in range(len(grid["tiles"]))]
              for rail in RAILS]
    positions_png = os.path.join(arguments.images, f"llr_tile_drop_positions{suffix}.png")
    write_png(positions_png, panels, full_scale, 1)
    np.savez(os.path.join(arguments.out, "maps.npz"), worst=np.array(worst_panels), die_width=die_width,
             tile=overall["tile"], shift=(overall["shift_x"], overall["shift_y"]))
    print(f"\nmaps: {worst_png} (tile {overall['tile']}, VDD and VSS) and {positions_png} (VDD above VSS, tiles 0 "
          f"to 7 from the left), colour scale 0 to {arguments.limit_pct:g}% of {SUPPLY} V")
    if arguments.before:
        before = np.load(os.path.join(arguments.before, "maps.npz"))
        pair_png = os.path.join(arguments.images, f"llr_tile_drop_before_after{suffix}.png")
        write_png(pair_png, [list(before["worst"]), worst_panels], full_scale, 2)
        print(f"maps: {pair_png}, worst offset before (above: die {float(before['die_width']):.3f} um, tile "
              f"{int(before['tile'])}, shift {before['shift'][0]:g}, {before['shift'][1]:g}) and after (below: die {die_width:.3f} um, tile "
              f"{overall['tile']}, shift {overall['shift_x']:g}, {overall['shift_y']:g}), VDD left, VSS right")

    # the model against analyze_power_grid at the sign-off array and the worst shifts
    disagreement = None
    if arguments.no_check:
        print("\ncheck: the model was not compared with analyze_power_grid (--no-check), so no margin is known")
    else:
        chosen = [(0.0, 0.0)]
        for shift in [(worst[rail]["shift_x"], worst[rail]["shift_y"]) for rail in RAILS] + check_shifts:
            if shift not in chosen:
                chosen.append(shift)
        folder = os.path.join(arguments.out, "check")
        os.makedirs(folder, exist_ok=True)
        tasks = [(shift, rail, top_db, folder) for shift in chosen for rail in RAILS]
        with multiprocessing.Pool(arguments.threads, initializer=share_context, initargs=(context,)) as pool:
            checks = pool.map(check_run, tasks)
        for check in checks:
            if "error" in check:
                fail(check["error"])
        print("\nmodel against analyze_power_grid, same database, sources and loads (% of the supply)")
        print(f"{'shift':>9} {'rail':>4} {'loads':>6}   {'tile vias: model':>16} {'tool':>6} {'tool-model':>15}   "
              f"{'top loads: tool-model':>21}   {'grid: model':>11} {'tool':>6}")
        disagreement = 0.0
        for check in checks:
            tile_loads = np.array([layer == "M6" for layer in check["layers"]])
            difference = (check["tool"] - check["model"]) * 100 / SUPPLY
            disagreement = max(disagreement, np.abs(difference[tile_loads]).max())
            print(f"{check['shift'][0]:4.0f},{check['shift'][1]:4.0f} {check['rail']:>4} {len(difference):6d}   "
                  f"{100 * check['model'][tile_loads].max() / SUPPLY:16.3f} "
                  f"{100 * check['tool'][tile_loads].max() / SUPPLY:6.3f} "
                  f"{difference[tile_loads].min():7.3f} {difference[tile_loads].max():7.3f}   "
                  f"{difference[~tile_loads].min():13.3f} {difference[~tile_loads].max():7.3f}   "
                  f"{100 * check['model_worst'] / SUPPLY:11.3f} {100 * check['tool_worst'] / SUPPLY:6.3f}")
        print(f"disagreement: {disagreement:.3f}% of the supply, the largest difference at any tile via")

    failed = False
    for rail in RAILS:
        row = worst[rail]
        verdict = "FAIL" if row["total_pct"] > arguments.limit_pct else "pass"
        failed |= verdict == "FAIL"
        print(f"{verdict}  {rail} worst total drop {row['total_pct']:.3f}% (limit {arguments.limit_pct:g}%)")
    if disagreement is not None:
        for rail in RAILS:
            margin = arguments.limit_pct - worst[rail]["total_pct"]
            verdict = "FAIL" if margin < disagreement else "pass"
            failed |= verdict == "FAIL"
            print(f"{verdict}  {rail} margin {margin:.3f}% against the model's disagreement {disagreement:.3f}%")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
