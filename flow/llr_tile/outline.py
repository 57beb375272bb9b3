#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TAP_DISTANCE = 25.0


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def cell_area(netlist, sizes):
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_[LRS]L?)\s+\S+\s*\(")
    flop = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
    area = 0.0
    with open(netlist) as verilog:
        for line in verilog:
            match = instance.match(line)
            if not match:
                continue
            master = match.group(1)
            # counted as the scan flop that replaces it after synthesis
            scan = flop.match(master)
            if scan:
                master = f"SDFHx{scan.group(1)}_ASAP7_75t_{scan.group(2)}"
            area += sizes[master]
    return area


def tap_area(core_width, rows, sizes):
    taps_per_row = 2 + math.ceil(core_width / TAP_DISTANCE)
    tap = min(area for name, area in sizes.items() if name.startswith("TAPCELL_ASAP7"))
    return rows * taps_per_row * tap


def outline(cells, sizes, utilization, aspect, margin):
    target = utilization / 100.0
    taps = 0.0
    for _ in range(4):
        core = (cells + taps) / target
        width = (-(2 * aspect - 2) * margin + math.sqrt(((2 * aspect - 2) * margin) ** 2 + 4 * aspect * core)) / (2 * aspect)
        sites = round(width / SITE_WIDTH)
        core_width = sites * SITE_WIDTH
        rows = round((aspect * (core_width + 2 * margin) - 2 * margin) / ROW_HEIGHT)
        taps = tap_area(core_width, rows, sizes)
    core_height = rows * ROW_HEIGHT
    return core_width, core_height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    which = parser.add_mutually_exclusive_group(required=True)
    which.add_argument("--die", action="store_true")
    which.add_argument("--core", action="store_true")
    which.add_argument("--report", action="store_true")
    args = parser.parse_args()

    # make expands DIE_AREA before synthesis too
    if not os.path.exists(args.netlist):
        return 0
    sizes = read_sizes(args.lef)
    cells = cell_area(args.netlist, sizes)
    core_width, core_height = outline(cells, sizes, args.utilization, args.aspect, args.margin)
    margin = args.margin
    die = (0.0, 0.0, core_width + 2 * margin, core_height + 2 * margin)
    core = (margin, margin, margin + core_width, margin + core_height)
    if args.die:
        print(" ".join(f"{value:.3f}" for value in die))
    elif args.core:
        print(" ".join(f"{value:.3f}" for value in core))
    else:
        print(f"cell area after scan swap {cells:.1f} um2")
        print(f"core {core_width:.3f} x {core_height:.3f} um, die {die[2]:.3f} x {die[3]:.3f} um")
        print(f"aspect {die[3] / die[2]:.4f}, utilization with taps "
              f"{100 * (cells + tap_area(core_width, round(core_height / ROW_HEIGHT), sizes)) / (core_width * core_height):.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
