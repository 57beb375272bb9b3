"""Static drop maps of each level's sign-off run, with the local hot spots listed.

    python3 scripts/ir_maps.py [--signoff build/signoff] [--images runs/images] [--summary build/ir_maps/summary.txt]
                               [--levels llr_tile llr_top] [--suffix _name]

Reads the per-terminal voltages that sign-off's drop analysis wrote (ir/VDD.voltage.csv and ir/VSS.voltage.csv
of llr_tile and llr_top) and writes, for each level, one picture with VDD left and VSS right, in % of 0.7 V on
a scale of 0 to 1% (each pixel shows the worst terminal in it), and a summary: the worst terminals, the cells
that hold them, and how far each 10 um square's worst stands above that square's mean (a local hot spot stands
well above its own square; a drop that follows the grid does not). It fails if a file is missing or a line does
not parse. The pictures are generated files; this script is their generator.
"""
import argparse
import csv
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_sweep import raster, write_png  # noqa: E402

VOLTS = 0.7
LEVELS = {"llr_tile": 0.25, "llr_top": 1.0}  # picture pixel, um
FULL_SCALE = 1.0  # % of VOLTS
SQUARE = 10.0  # um
CLOCK_PREFIXES = ("clkbuf", "clkload", "clock_", "cts_")


def read_rail(path, rail):
    if not os.path.isfile(path):
        raise SystemExit(f"ir_maps: FAIL: no {path}")
    names, points, drops = [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise SystemExit(f"ir_maps: FAIL: {path} has the header {header}")
        for number, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise SystemExit(f"ir_maps: FAIL: {path} line {number} does not parse: {row}")
            names.append(row[0].replace("\\", ""))
            points.append((x, y))
            drops.append((VOLTS - volts if rail == "VDD" else volts) / VOLTS * 100)
    if not drops:
        raise SystemExit(f"ir_maps: FAIL: {path} holds no terminal")
    return names, np.array(points), np.array(drops)


def is_clock_cell(name):
    leaf = name.split("/")[-1]
    return leaf.startswith(CLOCK_PREFIXES) or "clkbuf" in leaf


def summarize(level, rail, names, points, drops, lines):
    order = np.argsort(-drops)
    worst = order[0]
    lines.append(f"{level} {rail}: worst {drops[worst]:.3f}% at ({points[worst][0]:.1f}, {points[worst][1]:.1f}) um "
                 f"on {names[worst]}; mean {drops.mean():.3f}%; 99th percentile {np.percentile(drops, 99):.3f}%")
    # each square's worst against its own mean
    keys = (points // SQUARE).astype(int)
    squares = {}
    for key, drop in zip(map(tuple, keys), drops):
        squares.setdefault(key, []).append(drop)
    peaks = sorted(((max(values) - float(np.mean(values)), max(values), float(np.mean(values)), key)
                    for key, values in squares.items() if len(values) >= 20), reverse=True)
    for excess, peak, mean, key in peaks[:5]:
        lines.append(f"  square at ({key[0] * SQUARE:.0f}, {key[1] * SQUARE:.0f}) um: worst {peak:.3f}%, "
                     f"mean {mean:.3f}%, excess {excess:.3f}%")
    top = order[:50]
    clock = sum(is_clock_cell(names[index]) for index in top)
    lines.append(f"  of the 50 worst terminals, {clock} belong to clock-tree cells")
    for index in order[:8]:
        lines.append(f"    {drops[index]:.3f}%  ({points[index][0]:.1f}, {points[index][1]:.1f})  {names[index]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--images", default="runs/images")
    parser.add_argument("--summary", default="build/ir_maps/summary.txt")
    parser.add_argument("--levels", nargs="+", choices=sorted(LEVELS), default=list(LEVELS))
    parser.add_argument("--suffix", default="", help="added to each picture's name")
    arguments = parser.parse_args()

    lines = []
    for level in arguments.levels:
        pixel = LEVELS[level]
        panels = []
        rails = {rail: read_rail(os.path.join(arguments.signoff, level, "ir", f"{rail}.voltage.csv"), rail)
                 for rail in ("VDD", "VSS")}
        size = np.max(np.vstack([points for _, points, _ in rails.values()]), axis=0) + pixel
        for rail, (names, points, drops) in rails.items():
            summarize(level, rail, names, points, drops, lines)
            panels.append(raster(points, drops, size, pixel))
        os.makedirs(arguments.images, exist_ok=True)
        write_png(os.path.join(arguments.images, f"{level}_ir_signoff{arguments.suffix}.png"), [panels], FULL_SCALE, 1)

    os.makedirs(os.path.dirname(arguments.summary) or ".", exist_ok=True)
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
