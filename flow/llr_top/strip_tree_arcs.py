#!/usr/bin/env python3
"""usage: strip_tree_arcs.py LIB

Drops the min and max clock-tree-path arcs from a block's Liberty view in place. A view written before the block's
clock tree is built carries the unbuffered clock net's delay there, and the top's ideal-clock timing subtracts it
from every output of the block.
"""
import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
kept = []
index = 0
dropped = 0
while index < len(lines):
    if re.match(r"^\s*timing\s*\(\s*\)\s*\{", lines[index]):
        depth = 0
        block = []
        while True:
            line = lines[index]
            block.append(line)
            depth += line.count("{") - line.count("}")
            index += 1
            if depth == 0:
                break
        if any("clock_tree_path" in line for line in block):
            dropped += 1
            continue
        kept.extend(block)
        continue
    kept.append(lines[index])
    index += 1
open(path, "w").write("\n".join(kept))
print(f"{path}: {dropped} clock-tree-path arcs dropped")
