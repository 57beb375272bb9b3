#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's gate-level netlist.

    scripts/scan_shift.py --level tile --netlist RESULTS/llr_tile/base/6_final.v
    scripts/scan_shift.py --level top --netlist RESULTS/llr_top/base/6_final.v \\
        --tile-netlist RESULTS/llr_tile/base/6_final.v
"""

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CELL_MODELS = "platforms/asap7/verilog/stdcell"
CHAINS = 8
TILES = 8
SHIFT_HALF_NS = 5.0
RESETS = ("core_rst_n", "ring_rst_n")
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<symbol>[()\[\]{}:;,.=#])",
    re.S)

# SDFH has only QN. The kit's own models are UDPs that update in the active region, where a flop
# behind a shallower branch of the zero-delay clock tree would capture its neighbor's new value,
# so the flops here update in the nonblocking region instead.
SCAN_FLOP_MODEL = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) begin
    if (SE === 1'b1)
      QN <= ~SI;
    else if (SE === 1'b0)
      QN <= ~D;
    else
      QN <= (SI === D) ? ~SI : 1'bx;
  end
endmodule
"""

FLOP_MODEL = """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK) begin
    QN <= ~D;
  end
endmodule
"""


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            self.tokens.append((kind, value, match.start()))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value, offset = self.peek()
        if expected is not None and value != expected:
            line = self.text.count("\n", 0, offset) + 1
            raise NetlistError(f"{self.path}:{line}: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def modules(self):
        modules = {}
        while self.position < len(self.tokens):
            self.take("module")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek()[1] != ")":
            name = self.take()
            if name != ",":
                module.ports.append(name)
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(module, word)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module, word):
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            module.ranges[name] = bounds
            if word != "wire":
                module.direction[name] = word
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameterized instance of {cell} in {module.name}")
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[instance.name] = instance

    def expression(self, module):
        kind, value, offset = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.take()
        if self.position < len(self.tokens) and self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take())
            self.take("]")
            return [(name, index) for index in indices(msb, lsb)]
        bounds = module.ranges.get(name)
        if bounds is None:
            return [(name, None)]
        return [(name, index) for index in indices(*bounds)]


def indices(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(text):
    if "'" not in text:
        return [("'", bit) for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * per_digit if digit in "xz" else format(int(digit, 16), f"0{per_digit}b")
                       for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [("'", bit) for bit in bits]


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Connectivity:
    """Loads and drivers of every net bit of one module, with assigns merged."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.outputs = {}
        self.inputs = {}
        self.drivers = {}
        for instance in module.instances.values():
            child = modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if child is not None:
                    port_bits = port_bit_list(child, pin)
                    if len(port_bits) != len(bits):
                        raise NetlistError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits "
                                           f"for a port of {len(port_bits)}")
                    output = child.direction.get(pin) == "output"
                    for port_bit, bit in zip(port_bits, bits):
                        self.connect(instance, port_bit, bit, output)
                elif len(bits) == 1:
                    self.connect(instance, (pin, None), bits[0], pin in OUTPUT_PINS)
        self.port_nets = {}
        self.net_ports = {}
        for port in module.ports:
            for bit in port_bit_list(module, port):
                self.port_nets[bit] = self.find(bit)
                self.net_ports.setdefault(self.port_nets[bit], []).append(bit)

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit in self.parent and self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if left[0] == "'":
                left, right = right, left
            self.parent[left] = right

    def connect(self, instance, pin, bit, output):
        if bit[0] == "'":
            return
        net = self.find(bit)
        if output:
            self.outputs[(instance.name, pin)] = net
            self.drivers[net] = (instance, pin)
        else:
            self.inputs[(instance.name, pin)] = net
            self.loads.setdefault(net, []).append((instance, pin))

    def output_net(self, instance, pin):
        return self.outputs.get((instance.name, (pin, None)))


def tuple_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def port_bit_list(module, port):
    bounds = module.ranges.get(port)
    if bounds is None:
        return [(port, None)]
    return [(port, index) for index in indices(*bounds)]


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.connectivity = {}
        self.memo = {}
        self.clocks = {}

    def nets(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules)
        return self.connectivity[name]

    def clock_port(self, module_name, net):
        """The module's input port behind a clock net, through buffers, inverters and clock gates."""
        nets = self.nets(module_name)
        for step in range(1000):
            for bit in nets.net_ports.get(net, []):
                if nets.module.direction.get(bit[0]) == "input":
                    return bit_name(bit)
            instance, pin = nets.drivers.get(net, (None, None))
            if instance is None:
                return None
            if instance.cell.startswith("ICG"):
                net = nets.inputs.get((instance.name, ("CLK", None)))
            elif PASS_CELLS.match(instance.cell):
                net = nets.inputs.get((instance.name, ("A", None)))
            else:
                return None
        return None

    def flop_clock(self, path, name, module_name):
        """Clock port of the level behind a flop, given the flop's instance path from that level."""
        hierarchy = [module_name]
        for step in path.split("/") if path else []:
            hierarchy.append(self.modules[hierarchy[-1]].instances[step].cell)
        key = (hierarchy[-1], name)
        if key not in self.clocks:
            nets = self.nets(hierarchy[-1])
            self.clocks[key] = self.clock_port(hierarchy[-1], nets.inputs.get((name, ("CLK", None))))
        port = self.clocks[key]
        steps = path.split("/") if path else []
        for depth in range(len(steps) - 1, -1, -1):
            if port is None:
                return None
            parent = self.nets(hierarchy[depth])
            net = parent.inputs.get((steps[depth], tuple_bit(port)))
            port = self.clock_port(hierarchy[depth], net) if net is not None else None
        return port

    def scan_loads(self, nets, net):
        """Scan inputs reached from a net through buffers and inverters, with their inversions."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port_bit in nets.net_ports.get(net, []):
                if port_bit[0] == "scan_out" and nets.module.direction.get("scan_out") == "output":
                    found.append(("port", port_bit, None, inversions))
            for instance, pin in nets.loads.get(net, []):
                if instance.cell in self.modules:
                    if pin[0] == "scan_in":
                        found.append(("block", pin, instance, inversions))
                elif SCAN_FLOP.match(instance.cell):
                    if pin[0] == "SI":
                        found.append(("flop", pin, instance, inversions))
                elif PASS_CELLS.match(instance.cell) and pin[0] == "A":
                    after = nets.output_net(instance, "Y")
                    if after is not None:
                        pending.append((after, inversions + bool(INVERTING.match(instance.cell))))
        return found

    def trace(self, module_name, chain):
        """Flops from scan_in[chain] to the module's scan output, as (path, flop) pairs."""
        key = (module_name, chain)
        if key in self.memo:
            return self.memo[key]
        nets = self.nets(module_name)
        start = nets.port_nets.get(("scan_in", chain))
        if start is None:
            raise NetlistError(f"{module_name} has no port scan_in[{chain}]")
        flops = []
        inversions = 0
        visited = set()
        net = start
        while True:
            found = self.scan_loads(nets, net)
            where = f"after {flops[-1][1]}" if flops else f"from scan_in[{chain}]"
            if not found:
                raise NetlistError(f"{module_name} chain {chain}: the scan path {where} reaches no scan input")
            if len(found) > 1:
                names = ", ".join(f"{item[2].name if item[2] else ''}.{bit_name(item[1])}" for item in found)
                raise NetlistError(f"{module_name} chain {chain}: the scan path {where} branches to {names}")
            kind, pin, instance, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                if pin != ("scan_out", chain):
                    raise NetlistError(f"{module_name} chain {chain} leaves at {bit_name(pin)}")
                break
            if instance.name in visited:
                raise NetlistError(f"{module_name} chain {chain}: {instance.name} is reached twice")
            visited.add(instance.name)
            if kind == "flop":
                flops.append(("", instance.name))
                inversions += 1
                net = nets.output_net(instance, "QN")
                if net is None:
                    raise NetlistError(f"{module_name} chain {chain}: {instance.name} has no QN net")
                continue
            inner_flops, inner_inversions = self.trace(instance.cell, pin[1])
            flops.extend((instance.name + "/" + path if path else instance.name, name)
                         for path, name in inner_flops)
            inversions += inner_inversions
            net = nets.outputs.get((instance.name, ("scan_out", pin[1])))
            if net is None:
                raise NetlistError(f"{module_name}: {instance.name}.scan_out[{pin[1]}] is not connected")
        self.memo[key] = (flops, inversions)
        return self.memo[key]


def read_netlists(paths):
    modules = {}
    texts = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"missing netlist {path}")
        with open(path) as stream:
            text = stream.read()
        for name, module in Parser(text, path).modules().items():
            modules[name] = module
            texts[name] = (path, text)
    return modules, texts


def read_report(path):
    """Chains of a scan_chains.rpt: {chain: (clock, [flop names])}."""
    chains = {}
    current = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^chain (\d+) clock (\S+) length (\d+)", line)
            if match:
                current = int(match.group(1))
                chains[current] = (match.group(2), [], int(match.group(3)))
            elif line.strip() and current is None:
                raise NetlistError(f"{path}: a flop is listed ahead of the first chain")
            elif line.strip():
                chains[current][1].append(line.strip().replace("\\", ""))
    for chain, (clock, flops, length) in chains.items():
        if len(flops) != length:
            raise NetlistError(f"{path}: chain {chain} lists {len(flops)} flops under a length of {length}")
    return {chain: (clock, flops) for chain, (clock, flops, length) in chains.items()}


def default_report(netlist):
    path = os.path.abspath(netlist)
    parts = path.split(os.sep)
    if "results" not in parts:
        return None
    parts[len(parts) - 1 - parts[::-1].index("results")] = "reports"
    report = os.path.join(os.sep.join(parts[:-1]), "scan_chains.rpt")
    return report if os.path.isfile(report) else None


def compare(label, traced, listed):
    if traced == listed:
        return []
    for index, (left, right) in enumerate(zip(traced, listed)):
        if left != right:
            return [f"{label}: flop {index} is {left} in the netlist and {right} in the report"]
    return [f"{label}: {len(traced)} flops in the netlist, {len(listed)} in the report"]


def cell_models(cells, flow_home):
    """Verilog for every cell used, from the kit's RVT models renamed for each flavor."""
    folder = os.path.join(flow_home, CELL_MODELS)
    kit = {}
    primitives = {}
    for path in sorted(os.listdir(folder)):
        if not path.endswith(".v"):
            continue
        with open(os.path.join(folder, path)) as stream:
            text = stream.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group())
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            kit.setdefault(match.group(1), match.group())
    if not kit:
        raise NetlistError(f"no cell models under {folder}")

    models = ["`timescale 1ns/1ps"]
    used_primitives = set()
    for cell in sorted(cells):
        match = re.match(r"^(\w+)_ASAP7_75t_(SL|L|R)$", cell)
        base = match.group(1) if match else None
        if base and base.startswith("SDFH"):
            models.append(SCAN_FLOP_MODEL.format(name=cell))
        elif base and base.startswith("DFFHQN"):
            models.append(FLOP_MODEL.format(name=cell))
        elif base in kit:
            text = re.sub(r"^module\s+\w+", f"module {cell}", kit[base], count=1)
            models.append(text)
            used_primitives.update(name for name in primitives if re.search(rf"\b{name}\s*\(", text))
        elif PHYSICAL.match(cell):
            models.append(f"module {cell};\nendmodule\n")
        else:
            raise NetlistError(f"no simulation model for cell {cell}")
    return "\n".join([models[0]] + [primitives[name] for name in sorted(used_primitives)] + models[1:]) + "\n"


def bench(top, cycles):
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        bounds = top.ranges.get(port)
        width = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
        if port == "core_clk":
            connections.append(f".{port}(core_clock)")
        elif port == "ring_clk":
            connections.append(f".{port}(ring_clock)")
        # The resets stay released. Every reset is synchronous and reaches a flop only through D,
        # which scan_en deselects.
        elif port in RESETS:
            connections.append(f".{port}(1'b1)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            connections.append(f".{port}({width}'b0)")
    ports = ",\n    ".join(connections)
    return f"""`timescale 1ns/1ps

module scan_shift_bench;

  reg core_clock = 1'b0;
  reg ring_clock = 1'b0;
  reg [{CHAINS - 1}:0] scan_in;
  wire [{CHAINS - 1}:0] scan_out;
  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer samples;

  {top.name} dut (
    {ports}
  );

  // ring_clk lags core_clk by a quarter period, so that a chain that crosses between the two
  // domains loses a bit
  initial begin
    forever begin
      #{SHIFT_HALF_NS} core_clock = 1'b1;
      #{SHIFT_HALF_NS} core_clock = 1'b0;
    end
  end

  initial begin
    #{SHIFT_HALF_NS / 2};
    forever begin
      #{SHIFT_HALF_NS} ring_clock = 1'b1;
      #{SHIFT_HALF_NS} ring_clock = 1'b0;
    end
  end

  initial begin
    $readmemb("pattern.mem", pattern);
    samples = $fopen("scan_out.txt", "w");
    #{SHIFT_HALF_NS * 0.4};
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      $fdisplay(samples, "%b", scan_out);
      scan_in = pattern[cycle];
      #{2 * SHIFT_HALF_NS};
    end
    $fclose(samples);
    $display("SHIFT DONE %0d", cycle);
    $finish;
  end

endmodule
"""


def cut_netlist(texts, module_name, flop, previous, work):
    """Copy of a module's netlist in which a flop's SI takes its predecessor's SI net."""
    path, text = texts[module_name]
    si = re.compile(r"\.SI\(([^()]*)\)")
    spans = {}
    for name in (flop, previous):
        escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
        match = re.search(r"\s" + escaped + r"\s*\(", text)
        if match is None:
            raise NetlistError(f"{name} is not in {path}")
        end = text.index(";", match.end())
        spans[name] = (match.start(), end)
    start, end = spans[previous]
    source = si.search(text, start, end)
    start, end = spans[flop]
    target = si.search(text, start, end)
    if source is None or target is None:
        raise NetlistError(f"no SI connection on {flop} or {previous}")
    text = text[:target.start(1)] + source.group(1) + text[target.end(1):]
    copy = os.path.join(work, "cut_" + os.path.basename(path))
    with open(copy, "w") as stream:
        stream.write(text)
    return path, copy


def run(command, log, cwd):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT)
    with open(log) as stream:
        output = stream.read()
    return result.returncode, output


def check_chains(tracer, top_name, reports):
    """Length and inversion of each chain as traced, and what disagrees with the reports."""
    lengths = {}
    parities = {}
    failures = []
    for chain in range(CHAINS):
        report = reports.get(top_name, {}).get(chain)
        try:
            flops, inversions = tracer.trace(top_name, chain)
        except NetlistError as error:
            failures.append(f"chain {chain}: {error}")

            # the simulation then takes the length from the reports
            if report and top_name == "llr_tile":
                lengths[chain] = len(report[1])
            elif report and "llr_tile" in reports:
                lengths[chain] = len(report[1]) + TILES * len(reports["llr_tile"][chain][1])
            if chain in lengths:
                parities[chain] = lengths[chain] % 2
            continue

        lengths[chain] = len(flops)
        parities[chain] = inversions % 2
        own = [name for path, name in flops if not path]
        clocks = {}
        for path, name in flops:
            clocks.setdefault(tracer.flop_clock(path, name, top_name), []).append(name)
        clock_names = ", ".join(map(str, clocks))
        print(f"chain {chain}: {len(flops)} flops ({len(own)} in {top_name}) on {clock_names}, "
              f"{'inverting' if inversions % 2 else 'not inverting'}")
        if len(clocks) != 1 or None in clocks:
            failures.append(f"chain {chain} is clocked from {clock_names}")

        if top_name in reports and report is None:
            failures.append(f"chain {chain} is not in {top_name}'s report")
        if report:
            if list(clocks) != [report[0]]:
                failures.append(f"chain {chain} is on {clock_names}, its report says {report[0]}")
            failures.extend(compare(f"chain {chain} against {top_name}'s report", own, report[1]))
        if top_name != "llr_tile" and "llr_tile" in reports:
            for path in sorted({path for path, name in flops if path}):
                inner = [name for item, name in flops if item == path]
                failures.extend(compare(f"chain {chain} in {path} against llr_tile's report", inner,
                                        reports["llr_tile"][chain][1]))
    return lengths, parities, failures


def simulate(modules, top_name, netlists, cycles, pattern, work):
    """scan_out in every cycle, as one string of 0, 1, x or z for each chain, chain 0 last."""
    with open(os.path.join(work, "pattern.mem"), "w") as stream:
        for bits in pattern:
            stream.write("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n")
    cells = {instance.cell for module in modules.values() for instance in module.instances.values()
             if instance.cell not in modules}
    with open(os.path.join(work, "cells.v"), "w") as stream:
        stream.write(cell_models(cells, os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    with open(os.path.join(work, "bench.v"), "w") as stream:
        stream.write(bench(modules[top_name], cycles))
    for name in ("scan_out.txt", "bench.vvp"):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))

    sources = ["cells.v"] + [os.path.abspath(path) for path in netlists] + ["bench.v"]
    status, output = run(["iverilog", "-g2012", "-o", "bench.vvp", "-s", "scan_shift_bench"] + sources,
                         os.path.join(work, "compile.log"), work)
    if status != 0 or not os.path.isfile(os.path.join(work, "bench.vvp")):
        print(output[-3000:])
        raise NetlistError(f"iverilog stopped (status {status}), see {work}/compile.log")
    status, output = run(["vvp", "-n", "bench.vvp"], os.path.join(work, "simulate.log"), work)
    if status != 0 or f"SHIFT DONE {cycles}" not in output or re.search(r"\b(error|fatal)\b", output, re.I):
        print(output[-3000:])
        raise NetlistError(f"vvp stopped (status {status}), see {work}/simulate.log")
    with open(os.path.join(work, "scan_out.txt")) as stream:
        samples = [line.strip() for line in stream if line.strip()]
    if len(samples) != cycles or any(len(sample) != CHAINS for sample in samples):
        raise NetlistError(f"scan_out.txt holds {len(samples)} samples for {cycles} cycles")
    return samples


def judge(chain, length, parity, pattern, samples):
    """What went wrong at scan_out[chain], or None when every bit came out after exactly length cycles."""
    mismatches = 0
    unknown = 0
    first = None
    for cycle in range(length, len(samples)):
        seen = samples[cycle][CHAINS - 1 - chain]
        expected = str(pattern[cycle - length][chain] ^ parity)
        if seen not in "01":
            unknown += 1
        elif seen != expected:
            mismatches += 1
        else:
            continue
        if first is None:
            first = f"cycle {cycle}: {seen} for {expected}"
    if mismatches or unknown:
        return (f"chain {chain}: {mismatches} wrong and {unknown} unknown bits of {len(samples) - length} "
                f"after {length} cycles, first at {first}")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--chains", help="scan_chains.rpt of the level; by default beside the netlist's results")
    parser.add_argument("--tile-chains", help="scan_chains.rpt of the tile; by default beside its netlist")
    parser.add_argument("--work", help="build folder; by default build/scan_shift/LEVEL")
    parser.add_argument("--extra", type=int, default=128, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", help="CHAIN:INDEX, reconnect that flop's SI to its predecessor's SI net")
    options = parser.parse_args()
    if options.level == "top" and not options.tile_netlist:
        parser.error("--level top needs --tile-netlist")

    top_name = "llr_" + options.level
    work = os.path.abspath(options.work or os.path.join(ROOT, "build", "scan_shift", options.level))
    os.makedirs(work, exist_ok=True)
    netlists = [options.netlist]
    if options.level == "top":
        netlists.insert(0, options.tile_netlist)

    try:
        # reports
        reports = {}
        for module_name, given, netlist in ((top_name, options.chains, options.netlist),
                                            ("llr_tile", options.tile_chains, options.tile_netlist)):
            if netlist is None or module_name in reports:
                continue
            if given and not os.path.isfile(given):
                raise NetlistError(f"missing report {given}")
            path = given or default_report(netlist)
            if path:
                reports[module_name] = read_report(path)
                print(f"report {module_name}: {path}")
            else:
                print(f"report {module_name}: none beside {netlist}, lengths come from the netlist alone")

        modules, texts = read_netlists(netlists)
        if top_name not in modules:
            raise NetlistError(f"no module {top_name} in {options.netlist}")

        # cut chain, for a run that must fail
        if options.cut:
            chain, index = (int(field) for field in options.cut.split(":"))
            flops = Tracer(modules).trace(top_name, chain)[0]
            if not 1 <= index < len(flops):
                raise NetlistError(f"--cut index must be 1 to {len(flops) - 1}")
            (path, flop), (previous_path, previous) = flops[index], flops[index - 1]
            if path != previous_path:
                raise NetlistError("--cut needs a flop whose predecessor is in the same module")
            module_name = top_name if not path else modules[top_name].instances[path.split("/")[0]].cell
            original, copy = cut_netlist(texts, module_name, flop, previous, work)
            netlists = [copy if item == original else item for item in netlists]
            print(f"cut: {module_name} {flop} SI reconnected to the SI net of {previous}")
            modules, texts = read_netlists(netlists)

        lengths, parities, failures = check_chains(Tracer(modules), top_name, reports)

        # shift
        samples = []
        if lengths:
            cycles = max(lengths.values()) + options.extra
            generator = random.Random(options.seed)
            pattern = [[generator.randint(0, 1) for chain in range(CHAINS)] for cycle in range(cycles)]
            samples = simulate(modules, top_name, netlists, cycles, pattern, work)
    except (NetlistError, ValueError, OSError) as error:
        print(f"FAIL  {error}")
        print(f"SCAN SHIFT FAIL: {options.level}")
        return 1

    for chain, length in sorted(lengths.items()):
        failure = judge(chain, length, parities[chain], pattern, samples)
        if failure:
            failures.append(failure)
        else:
            print(f"chain {chain}: {len(samples) - length} bits out after exactly {length} cycles")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"SCAN SHIFT FAIL: {options.level}, {len(failures)} failures")
        return 1
    print(f"SCAN SHIFT PASS: {options.level}, {len(lengths)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
