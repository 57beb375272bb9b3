#!/usr/bin/env python3
"""scan_en's settling time on one level's final layout: its latest arrival at every scan-enable pin.

    scripts/scan_enable_settle.py --level llr_tile|llr_top [--bound 3625]

No sign-off mode times scan_en: each holds it constant. It changes between the last shift edge and the first
capture edge, and every SE pin of a scan flip-flop (SDF*) and every clock gate's test enable (ICG* SE) must have
settled by then. The check reads the final netlist with sign-off's slow-corner parasitics in OpenSTA
(scripts/scan_enable_settle.tcl), the top flat with every tile copy's own netlist and parasitics, drives scan_en as
the sign-off SDCs do (BUFx4, late derate 1.05) and reads the latest rise or fall arrival at each pin. It fails
where an arrival exceeds the bound, where a pin takes no arrival, where a driver of scan_en's tree has no
parasitics, and on any missing input, failed session or unread line. The default bound, 3,625 ps, is the flows'
4 ns maximum delay from scan_en less their 375 ps input delay.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing  # noqa: E402  (libraries of a corner, Vt of the netlists)

ROOT = flat_timing.ROOT
RESULTS = "build/flow/results/asap7/{level}/base"
KINDS = ("flip_flop", "clock_gate")
# a tile copy in the top's netlist; the top's own hierarchical cells (its reset pipelines) stay the top's
TILE_INSTANCE = re.compile(r"gen_tile\[[0-9]+\]\.u_tile")


def fail(message):
    print(f"scan_enable_settle: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=["llr_tile", "llr_top"])
    parser.add_argument("--bound", type=float, default=3625.0, help="ps")
    parser.add_argument("--tile-netlist", default=RESULTS.format(level="llr_tile") + "/6_final.v")
    parser.add_argument("--top-netlist", default=RESULTS.format(level="llr_top") + "/6_final.v")
    parser.add_argument("--tile-spef", default="build/signoff/llr_tile/parasitics/SS.spef")
    parser.add_argument("--top-spef", default="build/signoff/llr_top/parasitics/SS.spef")
    parser.add_argument("--tiles", type=int, default=8, help="llr_tile copies expected in llr_top")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the session")
    parser.add_argument("--out", default="build/scan_enable_settle")
    arguments = parser.parse_args()

    out = os.path.join(flat_timing.in_root(arguments.out), arguments.level)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    tile_netlist = flat_timing.in_root(arguments.tile_netlist)
    netlists = [tile_netlist]
    spef = flat_timing.in_root(arguments.tile_spef)
    if arguments.level == "llr_top":
        netlists.append(flat_timing.in_root(arguments.top_netlist))
        spef = flat_timing.in_root(arguments.top_spef)
    for path in netlists + [spef, flat_timing.in_root(arguments.tile_spef)]:
        if not os.path.exists(path):
            fail(f"missing {path}")
    voltages = flat_timing.threshold_voltages(netlists)
    environment = dict(os.environ)
    environment.update({
        "SETTLE_LEVEL": arguments.level,
        "SETTLE_LIBERTY": " ".join(flat_timing.libraries("slow", voltages, os.path.join(out, "liberty"))),
        "SETTLE_NETLISTS": " ".join(netlists),
        "SETTLE_SPEF": spef,
        "SETTLE_TILE_SPEF": flat_timing.in_root(arguments.tile_spef),
        "SETTLE_OUT": out,
    })
    tool = shutil.which("sta") or shutil.which("openroad")
    if tool is None:
        fail("neither sta nor openroad is on PATH")
    command = [tool, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               os.path.join(ROOT, "scripts", "scan_enable_settle.tcl")]
    with open(os.path.join(out, "sta.log"), "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the session timed out after {arguments.timeout} s")
    arrivals_file = os.path.join(out, "arrivals.tsv")
    with open(os.path.join(out, "sta.log")) as log:
        reasons = [line.strip() for line in log if line.startswith(("scan_enable_settle:", "Error"))]
    if status != 0 or not os.path.exists(arrivals_file) or not any("SE pins timed" in r for r in reasons):
        fail(f"the session failed ({status}): " + ("; ".join(reasons[-2:]) or "see " + os.path.join(out, "sta.log")))

    rows = []
    with open(arrivals_file) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                kind, pin, arrival = fields
                arrival = float(arrival)
            except ValueError:
                fail(f"{arrivals_file} line {number}: {line.strip()}")
            if kind not in KINDS:
                fail(f"{arrivals_file} line {number}: {line.strip()}")
            rows.append((arrival, pin, kind))
    if not rows:
        fail(f"no SE pin in {arrivals_file}")

    # per part: the top's own cells and each tile copy
    parts = {}
    for arrival, pin, kind in rows:
        part = "top"
        if arguments.level == "llr_top":
            head = pin.split("/", 1)[0]
            if "/" in pin and TILE_INSTANCE.fullmatch(head):
                part = head
        elif arguments.level == "llr_tile":
            part = "tile"
        parts.setdefault(part, []).append((arrival, pin, kind))
    if arguments.level == "llr_top":
        tiles = [part for part in parts if part != "top"]
        if len(tiles) != arguments.tiles or "top" not in parts:
            fail(f"SE pins found in the top and {len(tiles)} tile copies, expected the top and {arguments.tiles}")

    lines = [f"scan_en settling on {arguments.level}'s final layout, slow corner, sign-off parasitics "
             f"(scripts/scan_enable_settle.py), bound {arguments.bound:.0f} ps"]
    for part in sorted(parts, key=lambda name: (name != "top", name)):
        found = parts[part]
        counts = {kind: sum(1 for row in found if row[2] == kind) for kind in KINDS}
        latest = max(found)
        earliest = min(found)
        lines.append(f"{part:12} {counts['flip_flop']:5} flip-flop SE, {counts['clock_gate']:4} clock-gate SE: "
                     f"{earliest[0]:7.1f} to {latest[0]:7.1f} ps, latest at {latest[1]}")
    latest = max(rows)
    verdict = "pass" if latest[0] <= arguments.bound else "FAIL"
    lines.append(f"all          {len(rows)} SE pins: latest {latest[0]:.1f} ps at {latest[1]} ({latest[2]}), "
                 f"bound {arguments.bound:.0f} ps: {verdict}")
    with open(os.path.join(out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if verdict != "pass":
        over = sum(1 for row in rows if row[0] > arguments.bound)
        fail(f"{over} SE pins settle after the bound, latest {latest[0]:.1f} ps at {latest[1]}")
    print("scan_enable_settle: pass")


if __name__ == "__main__":
    main()
