#!/usr/bin/env python3
"""Share of LVT, RVT and SLVT standard cells in each level's netlist or database.

    scripts/vt_share.py [--limit 35] [NETLIST.v | DATABASE.odb ...]
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = "build/flow/results/asap7/{level}/base/6_final.v"

# taps, fill and decap carry no logic, so they count in no share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def netlist_masters(path):
    level = None
    masters = []
    with open(path) as stream:
        for line in stream:
            if level is None:
                match = re.match(r"^\s*module\s+(\w+)", line)
                if match:
                    level = match.group(1)
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.append(match.group(1))
    return level, masters


def database_masters(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return block.getName(), [instance.getMaster().getName() for instance in block.getInsts()]


def count(masters):
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0, "physical": 0, "other": 0}
    for master in masters:
        match = CELL.search(master)
        if PHYSICAL.match(master):
            counts["physical"] += 1
        elif match:
            counts[VT[match.group(1)]] += 1
        else:
            counts["other"] += 1
    return counts


def rerun_in_openroad():
    command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    return subprocess.run(command).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("designs", nargs="*",
                        default=[RESULTS.format(level="llr_tile"), RESULTS.format(level="llr_top")])
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    if any(path.endswith(".odb") for path in arguments.designs):
        try:
            import odb  # noqa: F401
        except ImportError:
            return rerun_in_openroad()

    failed = False
    print(f"{'level':10} {'cells':>7} {'LVT %':>7} {'RVT %':>7} {'SLVT %':>7} {'excluded':>9} {'other':>6}  design")
    for design in arguments.designs:
        path = design if os.path.isabs(design) else os.path.join(ROOT, design)
        if not os.path.exists(path):
            print(f"FAIL  missing {design}")
            failed = True
            continue
        level, masters = database_masters(path) if path.endswith(".odb") else netlist_masters(path)
        counts = count(masters)
        cells = counts["LVT"] + counts["RVT"] + counts["SLVT"]
        if cells == 0:
            print(f"FAIL  no standard cell in {design}")
            failed = True
            continue
        share = {vt: 100.0 * counts[vt] / cells for vt in ("LVT", "RVT", "SLVT")}
        verdict = "pass"
        if share["SLVT"] > arguments.limit:
            verdict = f"FAIL  SLVT above {arguments.limit:g}%"
            failed = True
        print(f"{level:10} {cells:7} {share['LVT']:7.1f} {share['RVT']:7.1f} {share['SLVT']:7.1f} "
              f"{counts['physical']:9} {counts['other']:6}  {design}  {verdict}")
    print("excluded: TAPCELL*, FILLER* and DECAP* cells; other: macros and hardened blocks")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
