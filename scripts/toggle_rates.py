#!/usr/bin/env python3
"""Average toggle rates of llr_top and of one tile under the power virus and the sustained workload, from the
bench's SAIF, and the routed tile's power at TT under each.

    scripts/toggle_rates.py [--out build/power_checks/toggle] [--threads 3] [--reuse]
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
TOP_NETLIST = "build/flow/results/asap7/llr_top/base/1_2_yosys.v"
TOP_PLACED = "build/flow/results/asap7/llr_top/base/3_place.odb"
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
read_db {odb}
read_spef {spef}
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
"""


TOP_POWER_TCL = """\
foreach lib [glob {library}/asap7sc7p5t_*_RVT_TT_*.lib* {library}/asap7sc7p5t_*_LVT_TT_*.lib* \\
    {library}/asap7sc7p5t_*_SLVT_TT_*.lib*] {{
  read_liberty $lib
}}
read_liberty {tile_lib}
read_db {odb}
read_sdc {sdc}
source {rc}
estimate_parasitics -placement

# Input ports and register outputs from the bench, the rest propagated. The flops hold QN, so their duty is
# the register bit's time at 0.
source {activity}
set annotated 0
foreach port [all_inputs] {{
  set name [string map [list \\x5c {{}}] [get_full_name $port]]
  if {{[dict exists $ports $name] && ![string match *clk $name]}} {{
    lassign [dict get $ports $name] density duty
    set_power_activity -input_ports $port -activity $density -duty $duty
    incr annotated
  }}
}}
foreach cell [all_registers -cells] {{
  set name [string map [list \\x5c {{}} / .] [get_full_name $cell]]
  regsub {{\\$_.*$}} $name {{}} name
  if {{[dict exists $registers $name]}} {{
    lassign [dict get $registers $name] density duty
    set_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"] -activity $density \\
      -duty $duty
    incr annotated
  }}
}}
puts "TOGGLE_ANNOTATED $annotated"
report_power
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "TOGGLE_POWER_MW %.3f" [expr {{$total * 1e3}}]]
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


def cell_models(netlist, path):
    """Verilog models of the netlist's cells, from their Liberty functions."""
    with open(netlist) as handle:
        names = set(re.findall(r"^\s+(\w+_ASAP7_75t_\w+)\s", handle.read(), re.MULTILINE))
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


def build_gates(out, threads):
    """The same bench with every tile as its routed netlist."""
    objects = os.path.join(out, "gates_obj")
    models = os.path.join(out, "gates_cells.sv")
    dump = os.path.join(out, "dump.sv")
    netlist = os.path.join(ROOT, TILE_RESULTS, "6_final.v")
    cell_models(netlist, models)
    with open(dump, "w") as handle:
        handle.write(DUMP)
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-MULTITOP",
        "--top-module", "llr_top_tb", "-o", "bench", "--Mdir", objects, "-j", str(threads),
        "--x-initial", "unique", "--x-assign", "unique", "-Itb", "-Irtl", models, netlist,
    ] + [path for path in RTL if path != "rtl/llr_tile.sv"] + [dump]
    run(command, os.path.join(out, "gates_build.log"))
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


def tile_power(out, test, activity):
    script = os.path.join(out, f"power_{test}.tcl")
    with open(script, "w") as handle:
        handle.write(POWER_TCL.format(
            library=LIBRARY, odb=os.path.join(ROOT, TILE_RESULTS, "6_final.odb"),
            spef=os.path.join(ROOT, TILE_RESULTS, "6_final.spef"),
            sdc=os.path.join(ROOT, "constraints/llr_tile_func.sdc"), activity=activity))
    log = os.path.join(out, f"power_{test}.log")
    run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script], log)
    with open(log) as handle:
        match = re.search(r"TOGGLE_POWER_MW ([\d.]+)", handle.read())
    if not match:
        sys.exit(f"toggle_rates: no power in {log}")
    return float(match.group(1))


def top_power(out, test, nets, duration, registers):
    """The top's own cells on its placed database, before the clock tree and with estimated wires."""
    cycles = duration / (PERIOD_NS * 1e-9)

    # Verilator keeps some top ports only under the tile that they feed unchanged (egr_in_data), so a
    # port bit missing at the top takes the bit of the same name on its tile.
    nets = dict(nets)
    widths = {}
    for name in nets:
        match = re.match(r"gen_tile\[0\]\.u_tile\.(\w+)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    for port, width in widths.items():
        for bit in range(8 * width):
            name = f"{port}[{bit}]"
            tile_bit = f"gen_tile[{bit // width}].u_tile.{port}[{bit % width}]"
            if name not in nets and f"{port}[{8 * width - 1}]" not in nets and tile_bit in nets:
                nets[name] = nets[tile_bit]
    activity = os.path.join(out, f"top_activity_{test}.tcl")
    with open(activity, "w") as handle:
        handle.write("set ports {\n")
        for name, (low, high, toggles) in sorted(nets.items()):
            if "." not in name:
                handle.write(f"  {{{name}}} {{{toggles / cycles:.6g} {high / duration:.6g}}}\n")
        handle.write("}\nset registers {\n")
        for name in sorted(registers):
            if name in nets:
                low, high, toggles = nets[name]
                handle.write(f"  {{{name}}} {{{toggles / cycles:.6g} {low / duration:.6g}}}\n")
        handle.write("}\n")
    script = os.path.join(out, f"top_power_{test}.tcl")
    with open(script, "w") as handle:
        handle.write(TOP_POWER_TCL.format(
            library=LIBRARY, tile_lib=os.path.join(ROOT, TILE_RESULTS, "llr_tile_typ.lib"),
            odb=os.path.join(ROOT, TOP_PLACED), sdc=os.path.join(ROOT, "constraints/llr_top_func.sdc"),
            rc=os.path.join(os.path.dirname(LIBRARY), "..", "setRC.tcl"), activity=activity))
    log = os.path.join(out, f"top_power_{test}.log")
    run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script], log)
    with open(log) as handle:
        match = re.search(r"TOGGLE_POWER_MW ([\d.]+)", handle.read())
    if not match:
        sys.exit(f"toggle_rates: no power in {log}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build/power_checks/toggle"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--reuse", action="store_true", help="keep benches already built in --out")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    for needed in (os.path.join(TILE_RESULTS, "1_2_yosys.v"), os.path.join(TILE_RESULTS, "6_final.v"),
                   os.path.join(TILE_RESULTS, "6_final.odb"), os.path.join(TILE_RESULTS, "6_final.spef"),
                   TOP_NETLIST, TOP_PLACED):
        if not os.path.exists(os.path.join(ROOT, needed)):
            sys.exit(f"toggle_rates: {needed} is missing")

    # RTL for the toggle rates, the routed tile's netlist for its power
    rtl_bench = os.path.join(out, "obj", "bench")
    gate_bench = os.path.join(out, "gates_obj", "bench")
    if not (arguments.reuse and os.path.exists(rtl_bench)):
        rtl_bench = build(out, arguments.threads)
    if not (arguments.reuse and os.path.exists(gate_bench)):
        gate_bench = build_gates(out, arguments.threads)
    runs = [(rtl_bench, test, test) for test in TESTS] + [(gate_bench, f"gates_{test}", test) for test in TESTS]
    with ThreadPool(arguments.threads) as pool:
        saifs = dict(zip([name for _, name, _ in runs],
                         pool.starmap(simulate, [(bench, out, name, test) for bench, name, test in runs])))

    tile_registers = register_bits(os.path.join(ROOT, TILE_RESULTS, "1_2_yosys.v"))
    top_registers = register_bits(os.path.join(ROOT, TOP_NETLIST))
    all_registers = set(top_registers)
    for index in range(8):
        all_registers |= {f"gen_tile[{index}].u_tile.{name}" for name in tile_registers}
    rows = []
    for test in TESTS:
        duration, scopes = read_saif(saifs[test], TOP_SCOPE)
        cycles = duration / (PERIOD_NS * 1e-9)
        tile_nets = nets_under(scopes, TILE_SCOPE)
        top_nets = nets_under(scopes, TOP_SCOPE)
        if not tile_nets or not top_nets:
            sys.exit(f"toggle_rates: the SAIF of +test={test} has no {TILE_SCOPE}")
        tile = averages(tile_nets, tile_registers, cycles)
        top = averages(top_nets, all_registers, cycles)
        top_mw = top_power(out, test, top_nets, duration, top_registers)
        duration, scopes = read_saif(saifs[f"gates_{test}"], TILE_SCOPE)
        gate_nets = nets_under(scopes, TILE_SCOPE)
        netlist = averages(gate_nets, set(), cycles)
        table = activity_table(gate_nets, duration, os.path.join(out, f"activity_{test}.tcl"))
        rows.append((test, cycles, tile, top, netlist, tile_power(out, test, table), top_mw))

    print(f"{'test':10} {'cycles':>7} {'tile net':>9} {'tile reg':>9} {'top net':>9} {'top reg':>9} "
          f"{'netlist':>9} {'tile mW':>8} {'top own mW':>10}")
    for test, cycles, tile, top, netlist, power, top_mw in rows:
        print(f"{test:10} {cycles:7.0f} {tile['per_net']:9.4f} {tile['per_register']:9.4f} {top['per_net']:9.4f} "
              f"{top['per_register']:9.4f} {netlist['per_net']:9.4f} {power:8.2f} {top_mw:10.2f}")
    for test, cycles, tile, top, netlist, power, top_mw in rows:
        print(f"{test}: tile {tile['nets']} RTL net bits, {tile['registers_found']} of {tile['registers']} register "
              f"bits; top {top['nets']} RTL net bits, {top['registers_found']} of {top['registers']} register bits; "
              f"tile netlist {netlist['nets']} nets")
        if tile["registers_found"] != tile["registers"] or top["registers_found"] != top["registers"]:
            sys.exit("toggle_rates: register bits of the netlists are missing from the SAIF")


if __name__ == "__main__":
    main()
