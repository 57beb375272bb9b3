#!/usr/bin/env python3
"""Adds a block's own derates to the setup and hold constraints of its timing view.

write_timing_model leaves derates out of a view, while flat timing derates the block's own paths. The views run
times each input's setup and hold slack, for each data edge, without and with the block's derates, and writes the
difference (OFFSETS: pin, edge, setup offset, hold offset in the view's time unit, '-' where untimed). Each
setup_* and hold_* constraint of that pin then grows by its offset: rise_constraint by the rising edge's, and
fall_constraint by the falling edge's. The view is rewritten in place. Nothing is written unless every pin of the
offsets is found in the view, every constrained input of the view has an offset, and every values line of a
constraint is read.
"""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
CONSTRAINT = re.compile(r'^\s*(rise|fall)_constraint\s*\(')
VALUES = re.compile(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$')


def fail(message):
    sys.exit(f"view_derate: {message}")


def read_offsets(path):
    offsets = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[1] not in ("rise", "fall"):
            fail(f"{path}:{number}: unread line: {line.strip()}")
        pin, edge, setup, hold = fields
        offsets.setdefault(pin, {})[edge] = {"setup": None if setup == "-" else float(setup),
                                             "hold": None if hold == "-" else float(hold)}
    if not offsets:
        fail(f"{path}: no offsets")
    return offsets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--offsets", required=True)
    arguments = parser.parse_args()

    offsets = read_offsets(arguments.offsets)
    lines = open(arguments.liberty).read().split("\n")
    pin = kind = edge = None
    seen = set()
    constrained = set()
    changed = 0
    largest = (0.0, None)
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin, kind, edge = match.group(1), None, None
            continue
        match = TIMING_TYPE.match(line)
        if match:
            kind = match.group(1)
            continue
        match = CONSTRAINT.match(line)
        if match:
            edge = match.group(1)
            continue
        if "values" in line and kind and (kind.startswith("setup_") or kind.startswith("hold_")) and edge:
            match = VALUES.match(line)
            if match is None:
                fail(f"{arguments.liberty}:{index + 1}: unread values line: {line.strip()}")
            constrained.add(pin)
            check = "setup" if kind.startswith("setup_") else "hold"
            offset = offsets.get(pin, {}).get(edge, {}).get(check)
            if offset is None:
                fail(f"{arguments.liberty}:{index + 1}: {pin} has a {kind} {edge} constraint and no {check} offset")
            seen.add(pin)
            numbers = [float(value) + offset for value in match.group(2).split(",")]
            lines[index] = match.group(1) + ", ".join(f"{value:.5f}" for value in numbers) + match.group(3)
            changed += 1
            if abs(offset) > abs(largest[0]):
                largest = (offset, f"{pin} {edge} {check}")
            edge = None
    missing = constrained - set(offsets)
    if missing:
        fail(f"constrained pins without offsets: {sorted(missing)[:5]}")
    with open(arguments.liberty, "w") as handle:
        handle.write("\n".join(lines))
    print(f"view_derate: {arguments.liberty}: {changed} constraint tables of {len(seen)} pins moved, "
          f"largest {largest[0]:+.2f} at {largest[1]}")


if __name__ == "__main__":
    main()
