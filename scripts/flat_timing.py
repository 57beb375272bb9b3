#!/usr/bin/env python3
"""Flat timing of llr_top with every llr_tile copy linked as its own netlist and parasitics.

    scripts/flat_timing.py [--top-spef build/flow/results/asap7/llr_top/base/6_final.spef]
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")

# liberty corner of each timing corner, and signoff's name for it
LIBRARY_CORNER = {"slow": "SS", "fast": "FF"}

# the flow's NLDM lists ($(WC_NLDM_LIB_FILES), $(BC_NLDM_LIB_FILES)) for one Vt
LIBRARY_FILES = [
    "asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
]
VT_SUFFIX = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}

# The when condition on the clock gate's falling arc is dropped from a copy of the library, since
# OpenSTA reads it as false with SE held at 1 and leaves every gated register untimed in shift mode.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    results = "build/flow/results/asap7/{level}/base"
    parser.add_argument("--tile-netlist", default=results.format(level="llr_tile") + "/6_final.v")
    parser.add_argument("--top-netlist", default=results.format(level="llr_top") + "/6_final.v")
    parser.add_argument("--tile-spef", default="build/signoff/llr_tile/parasitics/{corner}.spef",
                        help="{corner} stands for SS or FF")
    parser.add_argument("--top-spef", default="build/signoff/llr_top/parasitics/{corner}.spef",
                        help="{corner} stands for SS or FF; 'none' leaves the top unannotated")
    parser.add_argument("--constraints", default="constraints", help="folder of llr_top_MODE.sdc")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(LIBRARY_CORNER))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tiles", type=int, default=8, help="llr_tile copies expected in llr_top")
    parser.add_argument("--max-unannotated", type=int, default=10,
                        help="driven nets without parasitics that are tolerated")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--report", default=None, help="summary file, by default OUT/summary.txt")
    return parser.parse_args()


def in_root(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def threshold_voltages(netlists):
    found = {"RVT"}
    cell = re.compile(r"^\s*\w+_ASAP7_75t(_SL|_L|_R)\s")
    for netlist in netlists:
        with open(netlist) as stream:
            for line in stream:
                match = cell.match(line)
                if match:
                    found.add(VT_SUFFIX[match.group(1)])
    return sorted(found)


def patched_library(source, folder):
    target = os.path.join(folder, os.path.basename(source))
    if os.path.exists(target) and os.path.getmtime(target) >= os.path.getmtime(source):
        return target
    os.makedirs(folder, exist_ok=True)
    removed = 0
    previous = ""
    with open(source) as stream, open(target + ".tmp", "w") as patched:
        for line in stream:
            if line.strip() == GATE_CONDITION and "combinational_fall" in previous:
                removed += 1
            else:
                patched.write(line)
            previous = line
    if removed == 0:
        raise SystemExit(f"flat_timing: no clock-gate condition found in {source}")
    os.replace(target + ".tmp", target)
    return target


def libraries(corner, voltages, folder):
    files = []
    for vt in voltages:
        for template in LIBRARY_FILES:
            path = os.path.join(LIBRARY_DIR, template.format(vt=vt, corner=LIBRARY_CORNER[corner]))
            if not os.path.exists(path):
                raise SystemExit(f"flat_timing: missing {path}")
            if "_SEQ_" in path:
                path = patched_library(path, folder)
            files.append(path)
    return files


def run_session(arguments, corner, mode, voltages):
    out = os.path.join(in_root(arguments.out), f"{mode}_{corner}")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    spef_corner = LIBRARY_CORNER[corner]
    top_spef = ""
    if arguments.top_spef != "none":
        top_spef = in_root(arguments.top_spef.format(corner=spef_corner))
    environment = dict(os.environ)
    environment.update({
        "FLAT_CORNER": corner,
        "FLAT_MODE": mode,
        "FLAT_LIBERTY": " ".join(libraries(corner, voltages, os.path.join(in_root(arguments.out), "liberty"))),
        "FLAT_TILE_NETLIST": in_root(arguments.tile_netlist),
        "FLAT_TOP_NETLIST": in_root(arguments.top_netlist),
        "FLAT_TILE_SPEF": in_root(arguments.tile_spef.format(corner=spef_corner)),
        "FLAT_TOP_SPEF": top_spef,
        "FLAT_SDC": os.path.join(in_root(arguments.constraints), f"llr_top_{mode}.sdc"),
        "FLAT_ROOT": ROOT,
        "FLAT_OUT": out,
    })
    command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               os.path.join(ROOT, "scripts", "flat_timing.tcl")]
    if shutil.which("sta") is None:
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                   os.path.join(ROOT, "scripts", "flat_timing.tcl")]
    with open(os.path.join(out, "sta.log"), "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return None, f"timed out after {arguments.timeout} s"
    result_file = os.path.join(out, "result.tsv")
    if status != 0 or not os.path.exists(result_file):
        with open(os.path.join(out, "sta.log")) as log:
            reasons = [line.strip() for line in log if line.startswith(("flat_timing:", "Error"))]
        return None, f"session failed ({status}): " + ("; ".join(reasons[-2:]) or "see sta.log")
    with open(result_file) as stream:
        fields = stream.read().split()
    return dict(zip(fields[0::2], fields[1::2])), None


def judge(arguments, result):
    failures = []
    if int(result["tiles"]) != arguments.tiles:
        failures.append(f"{result['tiles']} tiles")
    for check in ("setup", "hold"):
        if result[check] != "none" and float(result[check]) < 0:
            failures.append(check)
    if int(result["unannotated"]) > arguments.max_unannotated:
        failures.append("unannotated")
    return failures


def main():
    arguments = parse_arguments()
    for path in (arguments.tile_netlist, arguments.top_netlist):
        if not os.path.exists(in_root(path)):
            print(f"flat_timing: missing {path}")
            return 1
    voltages = threshold_voltages([in_root(arguments.tile_netlist), in_root(arguments.top_netlist)])

    lines = []
    failed = False
    for corner in arguments.corners:
        for mode in arguments.modes:
            result, error = run_session(arguments, corner, mode, voltages)
            if error:
                failed = True
                line = f"{mode:6} {corner:5} FAIL  {error}"
            else:
                failures = judge(arguments, result)
                failed = failed or bool(failures)
                verdict = "FAIL  " + ", ".join(failures) if failures else "pass"
                line = (f"{mode:6} {corner:5} setup {result['setup']:>8} ps (tns {result['setup_tns']:>10})"
                        f"  hold {result['hold']:>8} ps (tns {result['hold_tns']:>10})"
                        f"  unannotated {result['unannotated']:>5}  {verdict}")
            print(line, flush=True)
            lines.append(line)

    report = in_root(arguments.report or os.path.join(arguments.out, "summary.txt"))
    os.makedirs(os.path.dirname(report), exist_ok=True)
    with open(report, "w") as stream:
        stream.write(f"# flat timing of llr_top, {arguments.tiles} tiles, Vt {' '.join(voltages)}, "
                     f"top parasitics {arguments.top_spef}, unannotated limit {arguments.max_unannotated}\n")
        stream.write("\n".join(lines) + "\n")
    print(f"flat_timing: {'FAIL' if failed else 'pass'}, summary in {report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
