#!/usr/bin/env python3
"""Die size and utilization of each level's placed and final database.

    scripts/utilization.py [DATABASE.odb ...]
"""

import argparse
import os
import shutil
import sys

try:
    import odb
except ImportError:
    odb = None

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = "build/flow/results/asap7/{level}/base/{stage}.odb"
DEFAULT = [RESULTS.format(level=level, stage=stage)
           for level in ("llr_tile", "llr_top") for stage in ("3_place", "6_final")]


def measure(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    square = micron * micron
    die = block.getDieArea()
    core = block.getCoreArea()

    # fill and decap are left out of the cell area, taps are counted
    cells = 0
    macros = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        elif not master.getName().startswith(("FILLER", "DECAP")):
            cells += area
    free = core.dx() * core.dy() - macros
    return {
        "level": block.getName(),
        "die": f"{die.dx() / micron:.3f} x {die.dy() / micron:.3f}",
        "die_area": die.dx() * die.dy() / square,
        "core_area": core.dx() * core.dy() / square,
        "macro_area": macros / square,
        "cell_area": cells / square,
        "utilization": 100.0 * cells / free,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("databases", nargs="*", default=DEFAULT)
    arguments = parser.parse_args()

    failed = False
    print(f"{'level':9} {'stage':9} {'die (um)':>19} {'die um2':>10} {'core um2':>10} {'macro um2':>10} "
          f"{'cell um2':>10} {'util %':>7}")
    for database in arguments.databases:
        path = database if os.path.isabs(database) else os.path.join(ROOT, database)
        if not os.path.exists(path):
            print(f"FAIL  missing {database}")
            failed = True
            continue
        figures = measure(path)
        stage = os.path.splitext(os.path.basename(path))[0]
        print(f"{figures['level']:9} {stage:9} {figures['die']:>19} {figures['die_area']:10.1f} "
              f"{figures['core_area']:10.1f} {figures['macro_area']:10.1f} {figures['cell_area']:10.1f} "
              f"{figures['utilization']:7.2f}")
    print("utilization: cell area over core area less macros; taps counted, fill and decap not")
    return 1 if failed else 0


if __name__ == "__main__":
    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            sys.exit("FAIL  openroad is not on PATH")
        os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", "-no_init", os.path.abspath(__file__), *sys.argv[1:]])
    sys.exit(main())
