#!/usr/bin/env python3
"""Adds max_transition to every input pin and max_capacitance to every output pin of a block's timing view.

An output pin takes the max_capacitance of the cell pin that drives its port in the block's netlist, from the
cell Liberty of the view's corner. Nothing is written unless every pin of the view matches a port of the
netlist and every output port has exactly one driver.
"""

import argparse
import gzip
import re
import sys

TIME_UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
COMPLEX = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*;')


class LimitError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def names(text):
    return [name.strip().strip('"') for name in text.split(",") if name.strip()]


def unit_value(text, units, what):
    match = re.fullmatch(r"\s*([\d.eE+-]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise LimitError(f"cannot read the {what} unit '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


def read_groups(lines, path):
    """Yields (line index, stack of (group, name), kind, key, value) for each group, attribute and group end."""
    stack = []
    for index, line in enumerate(lines):
        text = line.split("//")[0]
        match = GROUP.match(text)
        if match:
            stack.append((match.group(1), match.group(2)))
            yield index, stack, "group", match.group(1), match.group(2)
            if text.count("}") > text.count("{") - 1:
                yield index, stack, "end", stack[-1][0], stack[-1][1]
                stack.pop()
            continue
        match = ATTRIBUTE.match(text)
        if match:
            yield index, stack, "attribute", match.group(1), match.group(2).strip()
            continue
        match = COMPLEX.match(text)
        if match:
            yield index, stack, "complex", match.group(1), match.group(2)
            continue
        for _ in range(text.count("}") - text.count("{")):
            if not stack:
                raise LimitError(f"{path}:{index + 1}: unbalanced braces")
            yield index, stack, "end", stack[-1][0], stack[-1][1]
            stack.pop()
    if stack:
        raise LimitError(f"{path}: {len(stack)} groups left open at the end")


class Library:
    """Units, pins and buses of the cells in one Liberty file."""

    def __init__(self, path, wanted=None):
        self.path = path
        self.lines = None
        self.time_unit = self.capacitance_unit = None
        self.default_max_capacitance = None
        self.types = {}
        self.cells = {}
        with open_text(path) as handle:
            lines = handle.read().split("\n")
        if wanted is None:
            self.lines = lines
        cell = None
        pending_type = {}
        for index, stack, kind, key, value in read_groups(lines, path):
            depth = len(stack)
            if kind == "group" and key == "cell" and depth == 2:
                name = names(value)[0]
                cell = None if wanted is not None and name not in wanted else name
                if cell:
                    self.cells[cell] = {"pins": {}, "buses": {}}
                continue
            if kind == "end" and key == "cell" and depth == 2:
                cell = None
                continue
            if depth == 1:
                if kind == "attribute" and key == "time_unit":
                    self.time_unit = unit_value(value, TIME_UNITS, "time")
                elif kind == "complex" and key == "capacitive_load_unit":
                    number, unit = names(value)
                    self.capacitance_unit = unit_value(number + unit, CAPACITANCE_UNITS, "capacitance")
                elif kind == "attribute" and key == "default_max_capacitance":
                    self.default_max_capacitance = float(value)
                continue
            if depth == 2 and stack[1][0] == "type":
                if kind == "attribute" and key in ("bit_from", "bit_to"):
                    pending_type.setdefault(names(stack[1][1])[0], {})[key] = int(value)
                continue
            if cell is None:
                continue
            self.read_cell_line(cell, index, stack, kind, key, value)
        for name, bits in pending_type.items():
            self.types[name] = (bits["bit_from"], bits["bit_to"])
        for cell in self.cells.values():
            for bus in cell["buses"].values():
                if bus["type"] not in self.types:
                    raise LimitError(f"{path}: bus type {bus['type']} is not defined")
                bus["range"] = self.types[bus["type"]]
        if self.time_unit is None or self.capacitance_unit is None:
            raise LimitError(f"{path}: no time_unit or capacitive_load_unit")

    def read_cell_line(self, cell, index, stack, kind, key, value):
        pins = self.cells[cell]["pins"]
        buses = self.cells[cell]["buses"]
        top = stack[-1]
        if kind == "group" and key in ("pin", "bus"):
            bus = stack[-2][1] if key == "pin" and stack[-2][0] == "bus" else None
            for name in names(value):
                if key == "bus":
                    buses[name] = {"type": None, "direction": None}
                else:
                    pins[name] = {"direction": None, "bus": names(bus)[0] if bus else None, "header": index,
                                  "direction_line": None, "limits": {}, "max_capacitance": None,
                                  "function": None}
            return
        if kind != "attribute" or top[0] not in ("pin", "bus"):
            return
        if top[0] == "bus":
            bus = buses[names(top[1])[0]]
            if key == "bus_type":
                bus["type"] = value
            elif key == "direction":
                bus["direction"] = value
            return
        for name in names(top[1]):
            pin = pins[name]
            if key == "direction":
                pin["direction"] = value
                pin["direction_line"] = index
            elif key == "max_capacitance":
                pin["max_capacitance"] = float(value)
            elif key == "function":
                pin["function"] = value.strip()
            if key in ("max_transition", "max_capacitance"):
                pin["limits"][key] = index

    def direction(self, cell, pin):
        values = self.cells[cell]["pins"][pin]
        if values["direction"]:
            return values["direction"]
        if values["bus"]:
            return self.cells[cell]["buses"][values["bus"]]["direction"]
        return None

    def pin_bits(self, cell, pin):
        """Bit names of a cell pin, most significant first as in a concatenation, or None for a scalar pin."""
        bus = self.cells[cell]["buses"].get(pin)
        if bus is None:
            return None
        first, last = bus["range"]
        step = -1 if first > last else 1
        return [f"{pin}[{bit}]" for bit in range(first, last + step, step)]


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S")


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Netlist:
    """Ports, continuous assignments and instance connections of one module of a structural netlist."""

    def __init__(self, path, module):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.aliases = {}
        self.instances = []
        words = tokens(path)
        position = 0
        found = False
        while position < len(words):
            if words[position] == "module":
                end = words.index("endmodule", position)
                if words[position + 1] == module:
                    self.read_module(words[position + 2:end])
                    found = True
                position = end + 1
            else:
                position += 1
        if not found:
            raise LimitError(f"{path}: no module {module}")

    def read_module(self, words):
        statements = []
        current = []
        for word in words:
            if word == ";":
                statements.append(current)
                current = []
            else:
                current.append(word)
        for statement in statements[1:]:
            head = statement[0]
            if head in ("input", "output", "inout", "wire"):
                self.read_declaration(statement)
            elif head == "assign":
                self.read_assign(statement)
            else:
                self.read_instance(statement)

    def read_declaration(self, statement):
        kind = statement[0]
        rest = statement[1:]
        bits = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            step = -1 if msb > lsb else 1
            bits = list(range(msb, lsb + step, step))
            rest = rest[close + 1:]
        for name in [word for word in rest if word != ","]:
            if bits is not None:
                self.ranges[name] = bits
            if kind != "wire":
                for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                    self.ports[bit] = kind

    def expression(self, words):
        """Bit names of a connection, most significant first; None for a constant or an open bit."""
        if not words:
            return []
        if words[0] == "{":
            if words[-1] != "}":
                raise LimitError(f"{self.path}: cannot read the concatenation {' '.join(words)}")
            bits = []
            part = []
            for word in words[1:-1] + [","]:
                if word == ",":
                    bits += self.expression(part)
                    part = []
                else:
                    part.append(word)
            return bits
        if re.fullmatch(r"\d+'[sS]?[bBoOdDhH][\w?]+", words[0]) and len(words) == 1:
            width = int(words[0].split("'")[0])
            return [None] * width
        name = words[0]
        if len(words) == 1:
            if name in self.ranges:
                return [f"{name}[{bit}]" for bit in self.ranges[name]]
            return [name]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
            msb, lsb = int(words[2]), int(words[4])
            step = -1 if msb > lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        raise LimitError(f"{self.path}: cannot read the net {' '.join(words)}")

    def read_assign(self, statement):
        equals = statement.index("=")
        left = self.expression(statement[1:equals])
        right = self.expression(statement[equals + 1:])
        if len(left) != len(right):
            raise LimitError(f"{self.path}: assign of unequal widths: {' '.join(statement)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def read_instance(self, statement):
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise LimitError(f"{self.path}: cannot read the statement {' '.join(statement[:8])}")
        cell, name = statement[0], statement[1]
        connections = {}
        words = statement[3:-1]
        position = 0
        while position < len(words):
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise LimitError(f"{self.path}: {name} has a connection by position")
            pin = words[position + 1]
            depth = 0
            for end in range(position + 2, len(words)):
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                if depth == 0:
                    break
            connections[pin] = self.expression(words[position + 3:end])
            position = end + 1
        self.instances.append((cell, name, connections))


def drivers(netlist, libraries):
    """{net bit: [(instance, cell, pin bit, library)]} for the output pins of the netlist's instances, and the
    cells that no library describes."""
    cells = {}
    for library in libraries:
        for cell in library.cells:
            cells.setdefault(cell, library)
    found = {}
    unknown = {}
    for cell, name, connections in netlist.instances:
        library = cells.get(cell)
        if library is None:
            for bits in connections.values():
                for bit in bits:
                    unknown.setdefault(bit, []).append(f"{name} ({cell})")
            continue
        for pin, bits in connections.items():
            if not bits:
                continue
            pin_bits = library.pin_bits(cell, pin)
            if pin_bits is None:
                pin_bits = [pin]
            if pin_bits[0] not in library.cells[cell]["pins"]:
                raise LimitError(f"{netlist.path}: {name} connects {pin}, which {cell} does not have")
            if len(pin_bits) != len(bits):
                raise LimitError(f"{netlist.path}: {name}.{pin} connects {len(bits)} bits to {len(pin_bits)}")
            for pin_bit, bit in zip(pin_bits, bits):
                if bit is not None and library.direction(cell, pin_bit) == "output":
                    found.setdefault(bit, []).append((name, cell, pin_bit, library))
    return found, unknown


def resolve(netlist, bit):
    seen = set()
    while bit in netlist.aliases:
        if bit in seen:
            raise LimitError(f"{netlist.path}: assignments loop through {bit}")
        seen.add(bit)
        bit = netlist.aliases[bit]
        if bit is None:
            return None
    return bit


def tie_limit(libraries, reference):
    """The max_capacitance of a cell pin named as CELL/PIN, and its library."""
    cell, _, pin = reference.partition("/")
    for library in libraries:
        values = library.cells.get(cell, {}).get("pins", {}).get(pin)
        if values and values["max_capacitance"] is not None:
            return values["max_capacitance"], library
    raise LimitError(f"no max_capacitance for {reference} in the cell Liberty")


def limits(view, netlist, libraries, max_transition_ps, supplies, tied_like=None):
    """{line index: attribute lines} to insert or replace in the view, and a count of pins by limit."""
    cell = next(iter(view.cells))
    pins = view.cells[cell]["pins"]
    for supply in supplies:
        if supply not in pins:
            raise LimitError(f"{view.path}: the supply pin {supply} is not in {cell}")
    found, unknown = drivers(netlist, libraries)
    changes = {}
    counts = {"input": 0, "output": 0}
    problems = []
    for name, pin in pins.items():
        direction = view.direction(cell, name)
        if direction not in ("input", "output"):
            problems.append(f"{name}: direction {direction}")
            continue
        if name not in supplies and netlist.ports.get(name) != direction:
            problems.append(f"{name}: no {direction} port {name} in {netlist.path}")
            continue
        if direction == "input":
            value = max_transition_ps * 1e-12 / view.time_unit
            attribute = "max_transition"
        else:
            net = resolve(netlist, name)
            sources = found.get(net, []) if net is not None else []
            if net in unknown:
                problems.append(f"{name}: net {net} reaches {', '.join(unknown[net][:3])}, with no Liberty")
                continue
            if len(sources) != 1:
                problems.append(f"{name}: {len(sources)} drivers on net {net}")
                continue
            instance, driver, driver_pin, library = sources[0]
            values = library.cells[driver]["pins"][driver_pin]
            capacitance = values["max_capacitance"]
            if capacitance is None:
                capacitance = library.default_max_capacitance
            if capacitance is None and tied_like and values["function"] in ("0", "1"):
                capacitance, library = tie_limit(libraries, tied_like)
            if capacitance is None:
                problems.append(f"{name}: {driver}/{driver_pin} ({instance}) has no max_capacitance")
                continue
            value = capacitance * library.capacitance_unit / view.capacitance_unit
            attribute = "max_capacitance"
        counts[direction] += 1
        indent = re.match(r"\s*", view.lines[pin["header"]]).group(0) + "  "
        line = f"{indent}{attribute} : {value:.6g};"
        if attribute in pin["limits"]:
            changes[pin["limits"][attribute]] = ("replace", line)
        else:
            anchor = pin["direction_line"] if pin["direction_line"] is not None else pin["header"]
            changes[anchor] = ("after", line)
    ports = set(netlist.ports) - set(pins)
    if ports:
        problems.append(f"{len(ports)} ports of the netlist are not in the view, first {sorted(ports)[:3]}")
    if problems:
        raise LimitError(f"{cell}: {len(problems)} unmatched, of {len(pins)} pins:\n  " + "\n  ".join(problems[:20]))
    return changes, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--liberty", required=True, help="the block's timing view")
    parser.add_argument("--out", required=True, help="the view with the limits")
    parser.add_argument("--netlist", required=True, help="the block's structural Verilog")
    parser.add_argument("--cell-liberty", required=True, nargs="+",
                        help="Liberty of the netlist's cells at the view's corner, macros included")
    parser.add_argument("--max-transition", required=True, type=float, help="input slew limit in ps")
    parser.add_argument("--supply", nargs="*", default=[], help="supply pins of the view, absent from the netlist")
    parser.add_argument("--tied-like", metavar="CELL/PIN",
                        help="outputs driven by a tie cell, which has no max_capacitance, take this cell pin's")
    arguments = parser.parse_args()

    try:
        view = Library(arguments.liberty)
        if len(view.cells) != 1:
            raise LimitError(f"{view.path}: expected one cell, found {len(view.cells)}")
        netlist = Netlist(arguments.netlist, next(iter(view.cells)))
        used = {cell for cell, _, _ in netlist.instances}
        if arguments.tied_like:
            used.add(arguments.tied_like.partition("/")[0])
        libraries = [Library(path, used) for path in arguments.cell_liberty]
        changes, counts = limits(view, netlist, libraries, arguments.max_transition, set(arguments.supply),
                                 arguments.tied_like)
    except (LimitError, OSError, ValueError) as error:
        sys.exit(f"pin_limits: {error}")

    lines = []
    for index, line in enumerate(view.lines):
        change = changes.get(index)
        if change and change[0] == "replace":
            lines.append(change[1])
            continue
        lines.append(line)
        if change:
            lines.append(change[1])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pin_limits: {arguments.out}: max_transition on {counts['input']} input pins, "
          f"max_capacitance on {counts['output']} output pins")


if __name__ == "__main__":
    main()
