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
PLATFORM_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
LIBRARY_DIR = os.path.join(PLATFORM_DIR, "lib/NLDM")
TECHNOLOGY_LEF = os.path.join(PLATFORM_DIR, "lef/asap7_tech_1x_201209.lef")
CELL_LEF = os.path.join(PLATFORM_DIR, "lef/asap7sc7p5t_28_{tag}_1x_220121a.lef")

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
VT_TAG = {vt: suffix[1:] for suffix, vt in VT_SUFFIX.items()}
RESULT_KEYS = ("tiles", "setup", "setup_tns", "hold", "hold_tns", "unannotated")

# The when condition on the clock gate's falling arc is dropped from a copy of the library, since
# OpenSTA reads it as false with SE held at 1 and leaves every gated register untimed in shift mode.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0],
                                     epilog="exit status 1: timing fails; 2: a session, report or match failed")
    results = "build/flow/results/asap7/{level}/base"
    parser.add_argument("--tile-netlist", default=results.format(level="llr_tile") + "/6_final.v")
    parser.add_argument("--top-netlist", default=results.format(level="llr_top") + "/6_final.v")
    parser.add_argument("--tile-spef", default="build/signoff/llr_tile/parasitics/{corner}.spef",
                        help="{corner} stands for SS or FF")
    parser.add_argument("--tile-view", default=results.format(level="llr_tile") + "/llr_tile_{corner}.lib",
                        help="the tile's Liberty view for the hierarchical run; {corner} stands for slow or fast")
    parser.add_argument("--tile-lef", default=results.format(level="llr_tile") + "/llr_tile.lef")
    parser.add_argument("--top-spef", default="build/signoff/llr_top/parasitics/{corner}.spef",
                        help="{corner} stands for SS or FF; 'none' leaves the top unannotated")
    parser.add_argument("--constraints", default="constraints", help="folder of llr_top_MODE.sdc")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(LIBRARY_CORNER))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--tiles", type=int, default=8, help="llr_tile copies expected in llr_top")
    parser.add_argument("--max-unannotated", type=int, default=10,
                        help="driven nets without parasitics that are tolerated")
    parser.add_argument("--paths", type=int, default=10,
                        help="worst flat endpoints of each check set beside the hierarchical run")
    parser.add_argument("--search", type=int, default=1000,
                        help="endpoints of each path group searched for those that cross the top")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--report", default=None, help="summary file, by default OUT/summary.txt")
    arguments = parser.parse_args()
    if arguments.paths < 1 or arguments.search < arguments.paths:
        parser.error("--paths must be at least 1 and --search at least --paths")
    return arguments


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


def lefs(arguments, voltages):
    return [TECHNOLOGY_LEF] + [CELL_LEF.format(tag=VT_TAG[vt]) for vt in voltages] + [in_root(arguments.tile_lef)]


def run_session(arguments, corner, mode, voltages, level="flat"):
    out = os.path.join(in_root(arguments.out), f"{mode}_{corner}")
    if level == "hierarchical":
        out = os.path.join(out, "hierarchical")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    spef_corner = LIBRARY_CORNER[corner]
    top_spef = ""
    if arguments.top_spef != "none":
        top_spef = in_root(arguments.top_spef.format(corner=spef_corner))
    environment = dict(os.environ)
    environment.update({
        "FLAT_LEVEL": level,
        "FLAT_CORNER": corner,
        "FLAT_MODE": mode,
        "FLAT_LIBERTY": " ".join(libraries(corner, voltages, os.path.join(in_root(arguments.out), "liberty"))),
        "FLAT_TILE_NETLIST": in_root(arguments.tile_netlist),
        "FLAT_TOP_NETLIST": in_root(arguments.top_netlist),
        "FLAT_TILE_SPEF": in_root(arguments.tile_spef.format(corner=spef_corner)),
        "FLAT_TOP_SPEF": top_spef,
        "FLAT_PATHS": str(arguments.paths),
        "FLAT_SEARCH": str(arguments.search),
        "FLAT_SDC": os.path.join(in_root(arguments.constraints), f"llr_top_{mode}.sdc"),
        "FLAT_ROOT": ROOT,
        "FLAT_OUT": out,
    })
    if level == "hierarchical":
        environment.update({
            "FLAT_TILE_VIEW": in_root(arguments.tile_view.format(corner=corner)),
            "FLAT_LEF": " ".join(lefs(arguments, voltages)),
            "FLAT_MATCH": os.path.join(os.path.dirname(out), "ends.tsv"),
        })
    tool = "sta" if level == "flat" and shutil.which("sta") else "openroad"
    if shutil.which(tool) is None:
        return None, f"{tool} is not on PATH"
    command = [tool, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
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
        return None, f"{level} session failed ({status}): " + ("; ".join(reasons[-2:]) or "see sta.log")
    with open(result_file) as stream:
        fields = stream.read().split()
    result = dict(zip(fields[0::2], fields[1::2]))
    missing = [key for key in RESULT_KEYS if key not in result]
    if len(fields) % 2 or missing:
        return None, f"cannot read {result_file}: " + (", ".join(missing) or "odd field count")
    return result, None


class Unreadable(Exception):
    pass


def table(path, width):
    if not os.path.exists(path):
        raise Unreadable(f"missing {path}")
    rows = []
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != width.get(fields[0], -1):
                raise Unreadable(f"{path} line {line_number}: {line.strip()}")
            rows.append(fields)
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text} is not a number")


def references(folder):
    found = {}
    path = os.path.join(folder, "references.tsv")
    if not os.path.exists(path):
        raise Unreadable(f"missing {path}")
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise Unreadable(f"{path}: {line.strip()}")
            found[fields[0]] = (fields[1], number(fields[2], path), number(fields[3], path))
    return found


# worst flat endpoints against the same paths on the tile's view
def compare(arguments, corner, mode):
    folder = os.path.join(in_root(arguments.out), f"{mode}_{corner}")
    ends = table(os.path.join(folder, "ends.tsv"), {"inside": 3, "end": 9})
    matched = table(os.path.join(folder, "hierarchical", "matched.tsv"), {"setup": 5, "hold": 5})
    hierarchical = {(check, rank): (slack, end) for check, rank, slack, end, start in matched}
    rows = {"setup": [], "hold": []}
    inside = {}
    for fields in ends:
        if fields[0] == "inside":
            inside[fields[1]] = int(fields[2])
            continue
        _, check, rank, flat, end, start, origin, throughs, to = fields
        if check not in rows:
            raise Unreadable(f"ends.tsv: unknown check {check}")
        if (check, rank) not in hierarchical or hierarchical[(check, rank)][0] == "none":
            raise Unreadable(f"{check} endpoint {end} (from {start}) has no path through {to} in the hierarchical run")
        slack, hierarchical_end = hierarchical[(check, rank)]
        flat = number(flat, "ends.tsv")
        slack = number(slack, "matched.tsv")
        rows[check].append((flat, slack, flat - slack, end, hierarchical_end))
    for check in rows:
        if check not in inside:
            raise Unreadable(f"ends.tsv has no {check} section")
        if not rows[check]:
            raise Unreadable(f"no {check} endpoint of the flat run crosses the top")
    return rows, inside, references(folder), references(os.path.join(folder, "hierarchical"))


def comparison_lines(mode, corner, rows, inside, flat_references, hierarchical_references):
    lines = []
    for clock in sorted(set(flat_references) | set(hierarchical_references)):
        flat = flat_references.get(clock, ("-", float("nan"), float("nan")))
        hierarchical = hierarchical_references.get(clock, ("-", float("nan"), float("nan")))
        lines.append(f"{mode:6} {corner:5} {clock} port reference, early/late: flat {flat[1]:.2f}/{flat[2]:.2f} ps "
                     f"at {flat[0]}, hierarchical {hierarchical[1]:.2f}/{hierarchical[2]:.2f} ps at {hierarchical[0]}")
    for check, entries in rows.items():
        lines.append(f"{mode:6} {corner:5} {check:5} {'flat':>9} {'hier':>9} {'diff':>9}  endpoint "
                     f"({inside[check]} worse endpoints lie inside one tile)")
        for flat, hierarchical, difference, end, hierarchical_end in entries:
            where = end if end == hierarchical_end else f"{end}  [{hierarchical_end}]"
            lines.append(f"{'':18} {flat:9.2f} {hierarchical:9.2f} {difference:9.2f}  {where}")
    return lines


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
            return 2
    voltages = threshold_voltages([in_root(arguments.tile_netlist), in_root(arguments.top_netlist)])

    lines = []
    failed = False
    broken = False
    largest = None
    for corner in arguments.corners:
        for mode in arguments.modes:
            result, error = run_session(arguments, corner, mode, voltages)
            if error:
                broken = True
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
            if error:
                continue

            # the same paths on the tile's view
            result, error = run_session(arguments, corner, mode, voltages, "hierarchical")
            block = []
            if not error:
                block.append(f"{mode:6} {corner:5} hierarchical setup {result['setup']:>8} ps "
                             f"(tns {result['setup_tns']:>10})  hold {result['hold']:>8} ps "
                             f"(tns {result['hold_tns']:>10})  unannotated {result['unannotated']:>5}")
                try:
                    rows, inside, flat_references, hierarchical_references = compare(arguments, corner, mode)
                except Unreadable as problem:
                    error = str(problem)
            if error:
                broken = True
                block.append(f"{mode:6} {corner:5} FAIL  comparison: {error}")
            else:
                block += comparison_lines(mode, corner, rows, inside, flat_references, hierarchical_references)
                for check, entries in rows.items():
                    for entry in entries:
                        if largest is None or abs(entry[2]) > abs(largest[0]):
                            largest = (entry[2], check, mode, corner, entry[3])
            print("\n".join(block), flush=True)
            lines += block

    report = in_root(arguments.report or os.path.join(arguments.out, "summary.txt"))
    os.makedirs(os.path.dirname(report), exist_ok=True)
    with open(report, "w") as stream:
        stream.write(f"# flat timing of llr_top, {arguments.tiles} tiles, Vt {' '.join(voltages)}, "
                     f"top parasitics {arguments.top_spef}, unannotated limit {arguments.max_unannotated}, "
                     f"tile view {arguments.tile_view}\n")
        stream.write("\n".join(lines) + "\n")
    if largest:
        line = (f"largest flat minus hierarchical slack {largest[0]:.2f} ps, {largest[1]} {largest[2]} {largest[3]} "
                f"at {largest[4]}")
        print(line)
        with open(report, "a") as stream:
            stream.write(line + "\n")
    verdict = "cannot be checked" if broken else "FAIL" if failed else "pass"
    print(f"flat_timing: {verdict}, summary in {report}")
    return 2 if broken else 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
