#!/usr/bin/env python3
"""Holds the top SDC's early derate on the tiles against the tile's own shortest and longest output paths.

A tile's timing view has one table for each clock-to-output arc, written from the longest path, and the top's hold
is timed on the shortest. The top's SDCs derate the tiles' early data arcs by a factor (set_timing_derate -early
-cell_delay -data F on gen_tile[*].u_tile) that must not exceed the design's early derate times the least ratio of
shortest to longest arrival over the tile's outputs at any corner, each output timed against the clock that
launches it. The arrivals come from the tile's views run
(flow/llr_tile/views.tcl writes llr_tile_CORNER_outputs_min.rpt and _max.rpt). Any missing report, unread line or
output timed on one side only fails the check.
"""

import argparse
import re
import sys

CORNERS = ("slow", "typ", "fast")
END_LINE = re.compile(r"^(\S+) \(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
TILE_DERATE = re.compile(r"set_timing_derate -early -cell_delay -data ([0-9.]+) \[get_cells \{gen_tile\[\*\]\.u_tile\}\]")
DESIGN_DERATE = re.compile(r"^set_timing_derate -early ([0-9.]+)$", re.M)


def fail(message):
    print(f"tile_early_derate: FAIL: {message}")
    sys.exit(1)


def arrivals(path, pick):
    found = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text.splitlines():
        if "(output)" not in line:
            continue
        match = END_LINE.match(line.strip())
        if match is None:
            fail(f"unread line in {path}: {line.strip()}")
        arrival = float(match.group(3))
        found[match.group(1)] = pick(found.get(match.group(1), arrival), arrival)
    if not found:
        fail(f"no output in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--results", default="build/flow/results/asap7/llr_tile/base")
    parser.add_argument("--sdc", nargs="+", default=["constraints/llr_top_func.sdc", "constraints/llr_top_shift.sdc"])
    arguments = parser.parse_args()

    least = None
    for corner in CORNERS:
        shortest = arrivals(f"{arguments.results}/llr_tile_{corner}_outputs_min.rpt", min)
        longest = arrivals(f"{arguments.results}/llr_tile_{corner}_outputs_max.rpt", max)
        if set(shortest) != set(longest):
            fail(f"{corner}: outputs timed on one side only: {sorted(set(shortest) ^ set(longest))[:5]}")
        ratios = sorted((shortest[port] / longest[port], port) for port in shortest if longest[port] > 0)
        if len(ratios) != len(shortest):
            fail(f"{corner}: an output's longest arrival is not positive")
        ratio, port = ratios[0]
        print(f"{corner:5} {len(ratios)} outputs: shortest/longest {ratio:.4f} at {port} to {ratios[-1][0]:.4f}")
        if least is None or ratio < least[0]:
            least = (ratio, port, corner)

    for path in arguments.sdc:
        text = open(path).read()
        tile = TILE_DERATE.findall(text)
        design = DESIGN_DERATE.findall(text)
        if len(tile) != 1 or len(design) != 1:
            fail(f"{path}: expected one tile early derate and one design early derate, found {len(tile)} and {len(design)}")
        bound = float(design[0]) * least[0]
        verdict = "pass" if float(tile[0]) <= bound + 5e-4 else "FAIL"
        print(f"{path}: tile early derate {tile[0]} against {design[0]} x {least[0]:.4f} ({least[1]}, {least[2]}) "
              f"= {bound:.4f}: {verdict}")
        if verdict != "pass":
            fail(f"{path}: the tiles' early derate {tile[0]} is weaker than {bound:.4f}")
    print("tile_early_derate: pass")


if __name__ == "__main__":
    main()
