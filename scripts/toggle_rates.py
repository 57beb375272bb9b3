#!/usr/bin/env python3
"""Average toggle rates of llr_top and of one tile under the power virus and the sustained workload, from the
bench's SAIF, and the power of each level's own cells at TT under each, on its routed database.

    scripts/toggle_rates.py [--out build/power_checks/toggle] [--threads 3] [--reuse] [--level tile|top|both]
"""

import argparse
import glob
import os
import re
import subprocess
import sys
from multiprocessing.pool import ThreadPool

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_NS = 0.941176
TESTS = ["virus", "workload"]
TILE_SCOPE = "llr_top_tb/dut/gen_tile[0]/u_tile"
TOP_SCOPE = "llr_top_tb/dut"
TILE_RESULTS = "build/flow/results/asap7/llr_tile/base"
TOP_RESULTS = "build/flow/results/asap7/llr_top/base"
TOP_NETLIST = os.path.join(TOP_RESULTS, "1_2_yosys.v")
SPEF = "build/signoff/{level}/parasitics/TT.spef"
LEVELS = {
    "tile": {"design": "llr_tile", "results": TILE_RESULTS, "scope": TILE_SCOPE, "macros": []},
    "top": {"design": "llr_top", "results": TOP_RESULTS, "scope": TOP_SCOPE,
            "macros": [os.path.join(TILE_RESULTS, "llr_tile_typ.lib")]},
}
PARAMETER = re.compile(r"^[A-Z][A-Z0-9_]*(\[|$)")
LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")

RTL = [
    "rtl/llr_pkg.sv", "rtl/llr_clock_gate.sv", "rtl/llr_gated_register.sv", "rtl/llr_sync.sv",
    "rtl/llr_xor_tree.sv", "rtl/llr_crc_row.sv", "rtl/llr_crc.sv", "rtl/llr_ingress.sv", "rtl/llr_data_pipe.sv",
    "rtl/llr_seq_check.sv", "rtl/llr_credits.sv", "rtl/llr_export.sv", "rtl/llr_egress.sv", "rtl/llr_tile_regs.sv",
    "rtl/llr_ring_node.sv", "rtl/llr_tile.sv", "rtl/llr_reset_sync.sv", "rtl/llr_reset_pipe.sv",
    "rtl/llr_retime.sv", "rtl/llr_credit_pool.sv", "rtl/llr_pool_regs.sv", "rtl/llr_ring_ctrl.sv",
    "rtl/llr_top.sv", "tb/llr_bench_pkg.sv", "tb/llr_top_tb.sv",
]

# The kit's own model of the clock gate is built on a UDP that Verilator cannot read.
CELL_MODELS = """\
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

DUMP = """\
module toggle_dump;
  string path;
  initial begin
    if (!$value$plusargs("saif=%s", path))
      path = "activity.saif";
    $dumpfile(path);
    $dumpvars(0, llr_top_tb.dut);
  end
endmodule

bind llr_top_tb toggle_dump toggle_dump();
"""

POWER_TCL = """\
foreach lib [glob {library}/asap7sc7p5t_*_RVT_TT_*.lib* {library}/asap7sc7p5t_*_LVT_TT_*.lib* \\
    {library}/asap7sc7p5t_*_SLVT_TT_*.lib*] {{
  read_liberty $lib
}}
# tile views without clock-to-output arcs
foreach lib {{{macros}}} {{
  read_liberty $lib
}}
read_db {odb}

# Sign-off's SPEF names the hierarchy with its own divider, so the reader takes the one in its header.
sta::set_path_divider [lindex [exec grep -m1 {{^\\*DIVIDER}} {spef}] 1]
read_spef {spef}
sta::set_path_divider /

# The SDC's port budgets propagate the clocks once told that the tree is built, and the flops' internal power
# then sees the tree's slews rather than ideal edges.
set ::clock_tree_built 1
read_sdc {sdc}

# Activity of every net that the bench traced, on its driver. Verilator leaves out nets that it merged, and
# OpenSTA propagates to those.
source {activity}
set annotated 0
foreach net [get_nets *] {{
  set name [string map [list \\x5c {{}}] [get_full_name $net]]
  if {{![dict exists $activity $name]}} {{
    continue
  }}
  lassign [dict get $activity $name] density duty
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {{$drivers ne ""}} {{
    set_power_activity -pins $drivers -activity $density -duty $duty
    incr annotated
  }} elseif {{[get_ports -quiet $name] ne "" && [get_property [get_ports $name] direction] eq "input"}} {{
    set_power_activity -input_ports [get_ports $name] -activity $density -duty $duty
    incr annotated
  }}
}}
puts "TOGGLE_ANNOTATED $annotated of [llength [get_nets *]] nets"
report_power
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "TOGGLE_POWER_MW %.3f" [expr {{$total * 1e3}}]]

# The level's own cells. A macro's power belongs to its own level, and a cell without Liberty (tap, filler)
# draws none.
set own {{0 0 0}}
set cells 0
set macros 0
set unknown 0
set defaulted 0
foreach inst [sta::network_leaf_instances] {{
  if {{[[[sta::sta_to_db_inst $inst] getMaster] isBlock]}} {{
    incr macros

    # a macro output without a traced net falls back to OpenSTA's default input activity
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {{
      if {{[$pin net] ne "NULL" && [lindex [get_property $pin activity] 2] ni {{user constant}}}} {{
        incr defaulted
      }}
    }}
    continue
  }}
  if {{[$inst liberty_cell] eq "NULL"}} {{
    continue
  }}
  incr cells
  set own [lmap sum $own value [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2] {{expr {{$sum + $value}}}}]
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {{
    if {{[lindex [get_property $pin activity] 2] eq "unknown"}} {{
      incr unknown
      break
    }}
  }}
}}
lassign $own internal switching leakage
puts [format "TOGGLE_OWN_MW %d %d %.4f %.4f %.4f" $cells $macros [expr {{$internal * 1e3}}] \\
  [expr {{$switching * 1e3}}] [expr {{$leakage * 1e3}}]]

# A pin that activity propagation never reaches stays unknown whatever is annotated on it, and its cell draws no
# dynamic power.
puts "TOGGLE_UNKNOWN $unknown"
puts "TOGGLE_DEFAULTED $defaulted"
"""


def liberty_cells(names):
    """Pins, functions and flip-flop groups of the named cells, from the kit's TT Liberty."""
    import gzip
    cells = {}
    paths = sorted(glob.glob(os.path.join(LIBRARY, "asap7sc7p5t_*_TT_*.lib*")))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    cell = match.group(1) if match.group(1) in names and match.group(1) not in cells else None
                    pin = None
                    if cell:
                        cells[cell] = {"pins": {}, "ff": None}
                    continue
                if cell is None:
                    continue
                match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                    cells[cell]["pins"][pin] = {"direction": None, "function": None}
                    continue
                match = re.match(r'ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', text)
                if match:
                    cells[cell]["ff"] = {"state": match.group(1), "inverse": match.group(2)}
                    continue
                match = re.match(r'(direction|function|clocked_on|next_state)\s*:\s*"?([^";]+)"?\s*;', text)
                if match:
                    key, value = match.groups()
                    if key in ("clocked_on", "next_state") and cells[cell]["ff"] is not None:
                        cells[cell]["ff"][key] = value
                    elif pin is not None and cells[cell]["pins"][pin][key if key != "next_state" else "function"] is None:
                        cells[cell]["pins"][pin][key] = value
    missing = set(names) - set(cells)
    if missing:
        sys.exit(f"toggle_rates: no Liberty for {sorted(missing)[:5]}")
    return cells


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([01])\b", lambda match: "1'b" + match.group(1), text)
    if re.search(r"[^\w\s~&|^()']", text):
        sys.exit(f"toggle_rates: cannot read the Liberty function {function}")
    return text


def cell_models(netlist, path, extra=()):
    """Verilog models of the netlist's cells, and of any extra cells, from their Liberty functions."""
    with open(netlist) as handle:
        names = set(re.findall(r"^\s+(\w+_ASAP7_75t_\w+)\s", handle.read(), re.MULTILINE)) | set(extra)
    lines = ["/* verilator tracing_off */"]
    for name, cell in sorted(liberty_cells(names).items()):
        pins = {pin: values for pin, values in cell["pins"].items() if values["direction"] in ("input", "output")}
        lines.append(f"module {name} ({', '.join(pins)});")
        for pin, values in pins.items():
            lines.append(f"  {values['direction']} {pin};")
        if name.startswith("ICG"):
            lines.append("  reg enable_latched;")
            lines.append("  always @(CLK or ENA or SE)")
            lines.append("    if (!CLK)")
            lines.append("      enable_latched = ENA | SE;")
            lines.append("  assign GCLK = CLK & enable_latched;")
        else:
            flop = cell["ff"]
            if flop:
                edge = "negedge" if flop["clocked_on"].startswith("!") else "posedge"
                lines.append(f"  reg {flop['state']}, {flop['inverse']};")
                lines.append(f"  always @({edge} {flop['clocked_on'].lstrip('!')}) begin")
                lines.append(f"    {flop['state']} <= {expression(flop['next_state'])};")
                lines.append(f"    {flop['inverse']} <= ~({expression(flop['next_state'])});")
                lines.append("  end")
            for pin, values in pins.items():
                if values["direction"] == "output":
                    lines.append(f"  assign {pin} = {expression(values['function'])};")
        lines.append("endmodule")
        lines.append("")
    lines.append("/* verilator tracing_on */")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def power_view(path, out):
    """A copy of a macro's Liberty without its clock-to-output arcs, for report_power."""
    # OpenSTA propagates activity forward from the graph's roots and across registers that it finds in Liberty, and
    # a pin that it never visits stays unknown whatever is annotated on it. A tile's outputs are launched by
    # clock-to-output arcs of a cell with no register in its view, so they and the cells that only they drive were
    # never reached. Without those arcs each output is a root, and OpenSTA seeds it with its net's activity. The
    # outputs then switch with zero slew, which raises the internal power of the cells that they drive by about 4%
    # (0.1 mW of the top's under the virus).
    view = os.path.join(out, os.path.basename(path).replace(".lib", "_power.lib"))
    kept = []
    group = None
    depth = 0
    with open(os.path.join(ROOT, path)) as handle:
        for line in handle:
            if group is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                group = []
                depth = 0
            if group is None:
                kept.append(line)
                continue
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                if not re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", "".join(group)):
                    kept.extend(group)
                group = None
    if group is not None:
        sys.exit(f"toggle_rates: a timing group of {path} does not close")
    with open(view, "w") as handle:
        handle.writelines(kept)
    return view


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"toggle_rates: {command[0]} failed, see {log}")


def build(out, threads):
    objects = os.path.join(out, "obj")
    models = os.path.join(out, "models.sv")
    dump = os.path.join(out, "dump.sv")
    with open(models, "w") as handle:
        handle.write(CELL_MODELS)
    with open(dump, "w") as handle:
        handle.write(DUMP)
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace-saif",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
        "--top-module", "llr_top_tb", "-o", "bench", "--Mdir", objects, "-j", str(threads),
        "--x-initial", "unique", "--x-assign", "unique", "-Itb", "-Irtl", models,
    ] + RTL + [dump]
    run(command, os.path.join(out, "build.log"))
    return os.path.join(objects, "bench")


def build_gates(out, threads, level="tile"):
    """The same bench with the level as its routed netlist: every tile, or the top with RTL tiles."""
    prefix = "" if level == "tile" else f"{level}_"
    objects = os.path.join(out, f"{prefix}gates_obj")
    models = os.path.join(out, f"{prefix}gates_cells.sv")
    dump = os.path.join(out, "dump.sv")
    netlist = os.path.join(ROOT, LEVELS[level]["results"], "6_final.v")
    # the tiles' RTL clock gates instantiate the kit's cell
    cell_models(netlist, models, {"ICGx1_ASAP7_75t_R"})
    with open(dump, "w") as handle:
        handle.write(DUMP)
    replaced = ["rtl/llr_tile.sv"] if level == "tile" else ["rtl/llr_top.sv"]
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-MULTITOP",
        "--top-module", "llr_top_tb", "-o", "bench", "--Mdir", objects, "-j", str(threads),
        "--x-initial", "unique", "--x-assign", "unique", "-Itb", "-Irtl", models, netlist,
    ] + [path for path in RTL if path not in replaced] + [dump]
    run(command, os.path.join(out, f"{prefix}gates_build.log"))
    return os.path.join(objects, "bench")


def simulate(bench, out, name, test):
    saif = os.path.join(out, f"{name}.saif")
    log = os.path.join(out, f"{name}.log")
    run([bench, "+verilator+seed+1", f"+test={test}", f"+period_ns={PERIOD_NS}", f"+saif={saif}"], log)
    with open(log) as handle:
        text = handle.read()
    if "BENCH PASS" not in text:
        sys.exit(f"toggle_rates: {name} did not pass, see {log}")
    return saif


def read_saif(path, keep):
    """Returns the duration in seconds and {scope: {net bit: (T0, T1, TC)}} for scopes under keep."""
    scopes = {}
    stack = []
    unit = duration = None
    net_line = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
    units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text.split()[1].replace("\\", ""))
            elif text == "(NET" or text == "(PORT":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif text.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
                unit = int(match.group(1)) * units[match.group(2)]
            elif text.startswith("(DURATION"):
                duration = int(re.match(r"\(DURATION\s+(\d+)\)", text).group(1))
            else:
                match = net_line.match(line)
                if not match:
                    continue
                scope = "/".join(name for name in stack if name is not None)
                if scope != keep and not scope.startswith(keep + "/"):
                    continue
                scopes.setdefault(scope, {})[match.group(1).replace("\\", "")] = (
                    int(match.group(2)) * unit, int(match.group(3)) * unit, int(match.group(4)))
    if unit is None or duration is None:
        sys.exit(f"toggle_rates: {path} has no TIMESCALE or DURATION")
    return duration * unit, scopes


def activity_table(nets, duration, path):
    """Toggles per core cycle and duty of every net bit, as Tcl for report_power."""
    cycles = duration / (PERIOD_NS * 1e-9)
    with open(path, "w") as handle:
        handle.write("set activity {\n")
        for name, (low, high, toggles) in sorted(nets.items()):
            handle.write(f"  {{{name}}} {{{toggles / cycles:.6g} {high / duration:.6g}}}\n")
        handle.write("}\n")
    return path


def nets_under(scopes, scope):
    found = {}
    for name, nets in scopes.items():
        if name == scope or name.startswith(scope + "/"):
            prefix = name[len(scope) + 1:].replace("/", ".")
            for net, values in nets.items():
                # Verilator dumps parameters beside the nets, and only parameters are in capitals here.
                if PARAMETER.match(net):
                    continue
                found[(prefix + "." if prefix else "") + net] = values
    return found


def register_bits(netlist):
    """Register bits of a synthesized netlist, named as in the RTL. Yosys names a kept submodule after its path."""
    bits = set()
    prefix = ""
    module = re.compile(r"^module\s+\\?[^$\s(]+(?:\$[^.\s]+\.(\S+))?\s*\(")
    flop = re.compile(r"^\s*(?:DFF|SDF)\w*ASAP7_75t_\w+\s+\\?(\S+?)\$_")
    with open(netlist) as handle:
        for line in handle:
            match = module.match(line)
            if match:
                prefix = match.group(1) + "." if match.group(1) else ""
                continue
            match = flop.match(line)
            if match:
                bits.add(prefix + match.group(1))
    return bits


def averages(nets, registers, cycles):
    total = sum(values[2] for values in nets.values())
    found = [nets[name][2] for name in registers if name in nets]
    return {
        "nets": len(nets),
        "per_net": total / len(nets) / cycles,
        "registers": len(registers),
        "registers_found": len(found),
        "per_register": sum(found) / len(found) / cycles if found else 0.0,
    }


def level_power(out, level, test, activity):
    """report_power at TT on the level's routed database with sign-off's parasitics, and its own cells' share."""
    values = LEVELS[level]
    prefix = "" if level == "tile" else f"{level}_"
    script = os.path.join(out, f"{prefix}power_{test}.tcl")
    with open(script, "w") as handle:
        handle.write(POWER_TCL.format(
            library=LIBRARY, macros=" ".join(power_view(path, out) for path in values["macros"]),
            odb=os.path.join(ROOT, values["results"], "6_final.odb"),
            spef=os.path.join(ROOT, SPEF.format(level=values["design"])),
            sdc=os.path.join(ROOT, f"constraints/{values['design']}_func.sdc"), activity=activity))
    log = os.path.join(out, f"{prefix}power_{test}.log")
    run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script], log)
    with open(log) as handle:
        text = handle.read()
    total = re.search(r"^TOGGLE_POWER_MW ([\d.]+)$", text, re.MULTILINE)
    own = re.search(r"^TOGGLE_OWN_MW (\d+) (\d+) ([\d.]+) ([\d.]+) ([\d.]+)$", text, re.MULTILINE)
    annotated = re.search(r"^TOGGLE_ANNOTATED (\d+) of (\d+) nets$", text, re.MULTILINE)
    unknown = re.search(r"^TOGGLE_UNKNOWN (\d+)$", text, re.MULTILINE)
    defaulted = re.search(r"^TOGGLE_DEFAULTED (\d+)$", text, re.MULTILINE)
    if not (total and own and annotated and unknown and defaulted):
        sys.exit(f"toggle_rates: no power in {log}")
    cells, macros = int(own.group(1)), int(own.group(2))
    internal, switching, leakage = (float(own.group(index)) for index in (3, 4, 5))
    # Verilator merges a few nets away, so a larger share without activity means that names failed to match.
    if cells == 0 or int(annotated.group(1)) < 0.99 * int(annotated.group(2)):
        sys.exit(f"toggle_rates: {log} has no cells, or under 99% of its nets annotated")
    return {"total": float(total.group(1)), "cells": cells, "macros": macros, "dynamic": internal + switching,
            "leakage": leakage, "annotated": int(annotated.group(1)), "nets": int(annotated.group(2)),
            "unknown": int(unknown.group(1)), "defaulted": int(defaulted.group(1))}


def gate_nets(scopes, level):
    """Traced nets of the level's own netlist: everything under a tile, or the top's nets without its tiles'."""
    scope = LEVELS[level]["scope"]
    if level == "tile":
        return nets_under(scopes, scope)
    nets = {net: values for net, values in scopes.get(scope, {}).items() if not PARAMETER.match(net)}

    # Verilator traces egr_in_data and egr_out_data only under the tiles, though the netlist buffers them at the
    # top, so a port bit missing at the top takes its tile's bit, which has the same waveform.
    with open(os.path.join(ROOT, TOP_RESULTS, "6_final.v")) as handle:
        ports = re.findall(r"^\s*(?:input|output)\s+\[(\d+):0\]\s+(\w+)\s*;", handle.read(), re.MULTILINE)
    for width, port in ports:
        tile_width = int(width) + 1
        if tile_width % 8:
            continue
        tile_width //= 8
        for bit in range(8 * tile_width):
            name = f"{port}[{bit}]"
            tile = scopes.get(f"{scope}/gen_tile[{bit // tile_width}].u_tile", {})
            same_width = f"{port}[{tile_width - 1}]" in tile and f"{port}[{tile_width}]" not in tile
            if name not in nets and same_width and f"{port}[{bit % tile_width}]" in tile:
                nets[name] = tile[f"{port}[{bit % tile_width}]"]
    return nets


def ratio(virus, workload):
    return f"{virus / workload:.2f}" if workload else "-"


def print_level(level, rows):
    design = LEVELS[level]["design"]
    first = rows[0][2]
    macros = f", {first['macros']} tile macros left out" if first["macros"] else ""
    print()
    print(f"{design}: own cells of 6_final.odb ({first['cells']} cells{macros}), TT, sign-off's TT SPEF")
    print(f"{'run':16} {'cycles':>7} {'nets':>7} {'toggles/net/cycle':>18} {'annotated':>10} "
          f"{'dynamic mW':>11} {'leakage mW':>11} {'total mW':>9} {'cells without activity':>23}")
    for test, rates, power in rows:
        power["sum"] = power["dynamic"] + power["leakage"]
        print(f"{'+test=' + test:16} {rates['cycles']:7.0f} {rates['nets']:7d} {rates['per_net']:18.4f} "
              f"{power['annotated'] / power['nets']:10.1%} {power['dynamic']:11.2f} {power['leakage']:11.2f} "
              f"{power['sum']:9.2f} {power['unknown']:23d}")
    found = {test: (rates, power) for test, rates, power in rows}
    if "virus" in found and "workload" in found:
        (virus, virus_power), (workload, workload_power) = found["virus"], found["workload"]
        print(f"{'virus / workload':16} {'':7} {'':7} {ratio(virus['per_net'], workload['per_net']):>18} {'':10} "
              + " ".join(f"{ratio(virus_power[key], workload_power[key]):>{width}}"
                         for key, width in (("dynamic", 11), ("leakage", 11), ("sum", 9))))
    scope = "under gen_tile[0].u_tile" if level == "tile" else "at the top, the tiles' own left out"
    print(f"toggles: one transition counts one; averaged over every net of the routed {design} netlist that the "
          f"bench traced ({scope}; clock, scan and tie nets included), per core_clk cycle of {PERIOD_NS} ns "
          f"over the whole run, reset included")
    print("power: report_power's internal and switching (dynamic) and leakage of the level's own cells, each "
          "traced net's activity on its driver")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power_checks/toggle"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--reuse", action="store_true", help="keep benches already built in --out")
    parser.add_argument("--level", choices=["tile", "top", "both"], default="both",
                        help="levels whose own cells' power is taken on their routed databases")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    levels = ["tile", "top"] if arguments.level == "both" else [arguments.level]

    needed = [os.path.join(TILE_RESULTS, "1_2_yosys.v"), TOP_NETLIST]
    for level in levels:
        values = LEVELS[level]
        needed += [os.path.join(values["results"], "6_final.v"), os.path.join(values["results"], "6_final.odb"),
                   SPEF.format(level=values["design"])] + values["macros"]
    for path in needed:
        if not os.path.exists(os.path.join(ROOT, path)):
            sys.exit(f"toggle_rates: {path} is missing")

    # RTL for the toggle rates, each level's routed netlist for its power
    benches = {"rtl": os.path.join(out, "obj", "bench")}
    for level in levels:
        prefix = "" if level == "tile" else f"{level}_"
        benches[level] = os.path.join(out, f"{prefix}gates_obj", "bench")
    if not (arguments.reuse and os.path.exists(benches["rtl"])):
        benches["rtl"] = build(out, arguments.threads)
    for level in levels:
        if not (arguments.reuse and os.path.exists(benches[level])):
            benches[level] = build_gates(out, arguments.threads, level)
    runs = [(benches["rtl"], test, test) for test in TESTS]
    for level in levels:
        prefix = "" if level == "tile" else f"{level}_"
        runs += [(benches[level], f"{prefix}gates_{test}", test) for test in TESTS]
    with ThreadPool(arguments.threads) as pool:
        saifs = dict(zip([name for _, name, _ in runs],
                         pool.starmap(simulate, [(bench, out, name, test) for bench, name, test in runs])))

    tile_registers = register_bits(os.path.join(ROOT, TILE_RESULTS, "1_2_yosys.v"))
    top_registers = register_bits(os.path.join(ROOT, TOP_NETLIST))
    all_registers = set(top_registers)
    for index in range(8):
        all_registers |= {f"gen_tile[{index}].u_tile.{name}" for name in tile_registers}
    rows = []
    level_rows = {level: [] for level in levels}
    for test in TESTS:
        duration, scopes = read_saif(saifs[test], TOP_SCOPE)
        cycles = duration / (PERIOD_NS * 1e-9)
        tile_nets = nets_under(scopes, TILE_SCOPE)
        top_nets = nets_under(scopes, TOP_SCOPE)
        if not tile_nets or not top_nets:
            sys.exit(f"toggle_rates: the SAIF of +test={test} has no {TILE_SCOPE}")
        tile = averages(tile_nets, tile_registers, cycles)
        top = averages(top_nets, all_registers, cycles)
        for level in levels:
            prefix = "" if level == "tile" else f"{level}_"
            duration, scopes = read_saif(saifs[f"{prefix}gates_{test}"], LEVELS[level]["scope"])
            nets = gate_nets(scopes, level)
            if not nets:
                sys.exit(f"toggle_rates: the SAIF of {prefix}gates_{test} has no nets of {LEVELS[level]['design']}")
            rates = averages(nets, set(), duration / (PERIOD_NS * 1e-9))
            rates["cycles"] = duration / (PERIOD_NS * 1e-9)
            table = activity_table(nets, duration, os.path.join(out, f"{prefix}activity_{test}.tcl"))
            level_rows[level].append((test, rates, level_power(out, level, test, table)))
        found = {level: level_rows[level][-1] for level in levels}
        rows.append((test, cycles, tile, top, found))

    print(f"{'test':10} {'cycles':>7} {'tile net':>9} {'tile reg':>9} {'top net':>9} {'top reg':>9} "
          f"{'netlist':>9} {'tile mW':>8} {'top own mW':>10}")
    for test, cycles, tile, top, found in rows:
        netlist = found["tile"][1]["per_net"] if "tile" in found else float("nan")
        tile_mw = found["tile"][2]["dynamic"] + found["tile"][2]["leakage"] if "tile" in found else float("nan")
        top_mw = found["top"][2]["dynamic"] + found["top"][2]["leakage"] if "top" in found else float("nan")
        print(f"{test:10} {cycles:7.0f} {tile['per_net']:9.4f} {tile['per_register']:9.4f} {top['per_net']:9.4f} "
              f"{top['per_register']:9.4f} {netlist:9.4f} {tile_mw:8.2f} {top_mw:10.2f}")
    for test, cycles, tile, top, found in rows:
        netlist = f"; tile netlist {found['tile'][1]['nets']} nets" if "tile" in found else ""
        print(f"{test}: tile {tile['nets']} RTL net bits, {tile['registers_found']} of {tile['registers']} register "
              f"bits; top {top['nets']} RTL net bits, {top['registers_found']} of {top['registers']} register bits"
              f"{netlist}")
        if tile["registers_found"] != tile["registers"] or top["registers_found"] != top["registers"]:
            sys.exit("toggle_rates: register bits of the netlists are missing from the SAIF")
    for level in levels:
        print_level(level, level_rows[level])
    for level in levels:
        for test, rates, power in level_rows[level]:
            if power["defaulted"]:
                sys.exit(f"toggle_rates: {power['defaulted']} tile macro outputs of {LEVELS[level]['design']} have no "
                         f"traced activity under +test={test}, so OpenSTA gave them its default")
            if power["unknown"]:
                sys.exit(f"toggle_rates: {power['unknown']} own cells of {LEVELS[level]['design']} have no activity "
                         f"in OpenSTA's power under +test={test}, so their dynamic power is missing")


if __name__ == "__main__":
    main()
