import argparse
import difflib
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DOC_TITLE = "Ring register map"

# prose for what the RTL names; a field the RTL adds without an entry here stops the script
DESCRIPTIONS = {
    "DESIGN_VERSION": ("version", "design version"),
    "VC_COUNT": ("vc_count", "VCs in use, ``VC_COUNT``"),
    "POOL_CREDITS": ("pool_credits", "credits of each VC in the pool at reset, ``POOL_CREDITS``"),
    "loans_enabled": ("loans_enabled", "1 enables loan requests"),
    "replay_timeout": ("replay_timeout", "replay timer period, in core cycles"),
    "loan_threshold": ("loan_threshold", "a VC below this many credits requests a loan"),
    "expected": ("expected", "expected sequence number ``E``"),
    "ack_seq": ("ack_seq", "last sequence number accepted, as on ``tx_ack_seq``"),
    "replay_wait": ("replay_wait", "1 in replay wait"),
    "held": ("held", "credits that the partner holds on VC v"),
    "pending": ("pending", "credits waiting for export on VC v"),
    "committed_count": ("count", "flits committed on VC v"),
    "dropped_count": ("count", "good data flits on VC v dropped without a port error"),
    "crc_error_event": ("count", "flits with a bad CRC or an uncorrectable word"),
    "seq_error_event": ("count", "good data flits ahead of ``E``"),
    "duplicate_event": ("count", "good data flits behind ``E``"),
    "framing_error_event": ("count", "discarded words outside a flit, and flits ended early"),
    "port_error_event": ("count", "accepted flits dropped for their VC or for lack of credit"),
    "replay_event": ("count", "replay requests raised, repeats included"),
    "control_event": ("count", "good control flits"),
    "loan_limit": ("loan_limit", "loans per port and VC, ``LOAN_LIMIT``"),
    "free": ("free", "free credits of the pool on VC v"),
}

# modules whose reset branch gives a status field's reset value
STATUS_SOURCES = {
    "expected": "llr_seq_check.sv",
    "ack_seq": "llr_seq_check.sv",
    "replay_wait": "llr_seq_check.sv",
    "held": "llr_credits.sv",
    "pending": "llr_credits.sv",
    "free": "llr_credit_pool.sv",
}

WRITE_WINS = "write wins"


class MapError(Exception):
    pass


def strip_comments(text):
    return re.sub(r"//[^\n]*", "", text)


def need(match, what):
    if match is None:
        raise MapError(f"cannot find {what}")
    return match


class Rtl:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.texts = {}
        self.constants = {}
        self.widths = {}
        self.sections = {}
        self.read_package()

    def text(self, name):
        if name not in self.texts:
            path = self.folder / name
            if not path.is_file():
                raise MapError(f"missing RTL file {path}")
            self.texts[name] = strip_comments(path.read_text())
        return self.texts[name]

    # package constants, and the comment heading each one stands under
    def read_package(self):
        path = self.folder / "llr_pkg.sv"
        if not path.is_file():
            raise MapError(f"missing RTL file {path}")
        section = None
        for line in path.read_text().splitlines():
            stripped = line.strip()
            if stripped.startswith("//"):
                section = stripped[2:].strip()
                continue
            if not stripped.startswith("localparam"):
                continue
            match = re.fullmatch(r"localparam\s+(int|logic\s*\[([^\]]+)\])\s+(\w+)\s*=\s*([^;]+);", stripped)
            if match is None:
                raise MapError(f"unparsed package line: {stripped}")
            name = match.group(3)
            self.constants[name] = self.evaluate(match.group(4))
            if match.group(2) is not None:
                msb, lsb = match.group(2).split(":")
                self.widths[name] = self.evaluate(msb) - self.evaluate(lsb) + 1
            else:
                self.widths[name] = 32
            self.sections.setdefault(section, []).append(name)

    def constant(self, name):
        if name not in self.constants:
            raise MapError(f"constant {name} missing from llr_pkg.sv")
        return self.constants[name]

    def section(self, heading):
        if heading not in self.sections:
            raise MapError(f"llr_pkg.sv has no '// {heading}' group")
        return self.sections[heading]

    # integer value of a constant expression in SystemVerilog syntax
    def evaluate(self, expression, width=None):
        source = expression.strip().replace("llr_pkg::", "")
        if source == "'0":
            return 0
        if source == "'1":
            if width is None:
                raise MapError(f"'1 without a known width in {expression}")
            return (1 << width) - 1

        def literal(match):
            size, base, digits = match.group(1), match.group(2).lower(), match.group(3).replace("_", "")
            value = int(digits, {"d": 10, "h": 16, "b": 2}[base])
            if size and value >= 1 << int(size):
                raise MapError(f"literal {match.group(0)} does not fit its width")
            return str(value)

        python = re.sub(r"(\d*)'([dDhHbB])([0-9a-fA-F_]+)", literal, source)
        python = re.sub(r"(\w+)'\(", r"_cast(\1, ", python)

        def name(match):
            word = match.group(0)
            if word == "_cast":
                return word
            if word not in self.constants:
                raise MapError(f"constant {word} in '{expression}' missing from llr_pkg.sv")
            return str(self.constants[word])

        python = re.sub(r"[A-Za-z_]\w*", name, python)
        if not re.fullmatch(r"[\d\s+\-*()_cast,<>]*", python):
            raise MapError(f"cannot evaluate '{expression}'")
        try:
            return eval(python, {"__builtins__": {}}, {"_cast": lambda size, value: value & ((1 << size) - 1)})
        except Exception as error:
            raise MapError(f"cannot evaluate '{expression}': {error}") from None

    # element width of a declared signal: the last packed range, or 1
    def signal_width(self, module, signal):
        match = re.search(r"logic\s*((?:\[[^\]]+\]\s*)*)\b" + re.escape(signal) + r"\b\s*[,;)]", self.text(module))
        need(match, f"the declaration of {signal} in {module}")
        ranges = re.findall(r"\[([^\]]+)\]", match.group(1).replace("llr_pkg::", ""))
        if not ranges:
            return 1
        msb, lsb = ranges[-1].split(":")
        return self.evaluate(msb) - self.evaluate(lsb) + 1

    # reset value of a register, from the reset branches of a module
    def reset_value(self, module, signal, width):
        text = self.text(module)
        values = set()
        for start in re.finditer(r"if\s*\(\s*!\s*reset_n\s*\)\s*begin", text):
            depth, position = 1, start.end()
            for token in re.finditer(r"\b(begin|end)\b", text[position:]):
                depth += 1 if token.group(1) == "begin" else -1
                if depth == 0:
                    block = text[position:position + token.start()]
                    break
            else:
                raise MapError(f"unbalanced reset branch in {module}")
            for assignment in re.finditer(r"\b" + re.escape(signal) + r"(?:\[\w+\])?\s*<=\s*([^;]+);", block):
                values.add(self.evaluate(assignment.group(1), width))
        if len(values) != 1:
            raise MapError(f"no single reset value of {signal} in {module} (found {sorted(values)})")
        return values.pop()


def field_entry(rtl, module, item):
    item = item.strip()
    zero = re.fullmatch(r"(\d+)'d0", item)
    if zero:
        return {"kind": "reserved", "width": int(zero.group(1))}
    replicated = re.fullmatch(r"\{\((.+)\)\{1'b0\}\}", item)
    if replicated:
        return {"kind": "reserved", "width": rtl.evaluate(replicated.group(1))}
    cast = re.fullmatch(r"(\d+)'\(([A-Z_]+)\)", item)
    if cast:
        return {"kind": "constant", "source": cast.group(2), "width": int(cast.group(1)),
                "value": rtl.constant(cast.group(2))}
    if re.fullmatch(r"[A-Z_]+", item):
        value = rtl.constant(item)
        return {"kind": "constant", "source": item, "width": rtl.widths[item], "value": value}
    signal = re.fullmatch(r"(\w+)(\[\w+\])?", item)
    if signal:
        return {"kind": "signal", "source": signal.group(1), "width": rtl.signal_width(module, signal.group(1))}
    raise MapError(f"unparsed read field '{item}' in {module}")


def concatenation(rtl, module, text):
    match = need(re.fullmatch(r"\{(.*)\}", text.strip()), f"a concatenation in '{text}'")
    items, depth, current = [], 0, ""
    for character in match.group(1):
        if character == "," and depth == 0:
            items.append(current)
            current = ""
            continue
        if character in "{(":
            depth += 1
        elif character in "})":
            depth -= 1
        current += character
    items.append(current)
    fields, lsb = [], 0
    for item in reversed(items):
        entry = field_entry(rtl, module, item)
        entry["lsb"] = lsb
        lsb += entry["width"]
        fields.append(entry)
    if lsb != rtl.constant("RING_DATA_BITS"):
        raise MapError(f"read data '{text}' in {module} is {lsb} bits wide")
    return fields


def whole_word(rtl, module, item):
    entry = field_entry(rtl, module, item)
    entry["lsb"] = 0
    fields = [entry]
    if entry["width"] < rtl.constant("RING_DATA_BITS"):
        fields.append({"kind": "reserved", "lsb": entry["width"],
                       "width": rtl.constant("RING_DATA_BITS") - entry["width"]})
    return fields


def slice_bits(rtl, text):
    if text is None:
        return 0, rtl.constant("RING_DATA_BITS")
    parts = text.strip("[]").split(":")
    msb = rtl.evaluate(parts[0])
    lsb = rtl.evaluate(parts[1]) if len(parts) > 1 else msb
    return lsb, msb - lsb + 1


def collision(rtl, module, target, write_condition, write_data, event_condition):
    text = rtl.text(module)
    write_first = (r"if\s*\(\s*" + write_condition + r"\s*\)\s*begin\s*" + target + r"\s*<=\s*" + write_data +
                   r"\s*;\s*end\s*else\s+if\s*\(\s*" + event_condition + r"\s*\)\s*begin\s*" + target + r"\s*<=\s*" +
                   target + r"\s*\+\s*1'b1\s*;")
    event_first = (r"if\s*\(\s*" + event_condition + r"\s*\)\s*begin\s*" + target + r"\s*<=\s*" + target +
                   r"\s*\+\s*1'b1\s*;\s*end\s*else\s+if\s*\(\s*" + write_condition + r"\s*\)\s*begin\s*" + target +
                   r"\s*<=\s*" + write_data + r"\s*;")
    if re.search(write_first, text):
        return WRITE_WINS
    if re.search(event_first, text):
        return "event wins"
    raise MapError(f"cannot tell how a write and an event meet on {target} in {module}")


def finish_register(rtl, register, writes):
    for field in register["fields"]:
        field["writable"] = False
        field["live"] = False
        field["reset"] = 0
        if field["kind"] == "constant":
            field["reset"] = field["value"]
        elif field["kind"] == "signal":
            source = field["source"]
            if source in writes:
                lsb, width = writes[source]
                if (lsb, width) != (field["lsb"], field["width"]):
                    raise MapError(f"{register['name']}: {source} is read at bit {field['lsb']} but written from "
                                   f"bit {lsb}")
                field["writable"] = True
            if source not in DESCRIPTIONS:
                raise MapError(f"no description for field {source} of {register['name']}")
    register["access"] = "RW" if any(field["writable"] for field in register["fields"]) else "RO"


# tile registers, from llr_tile_regs.sv and the modules behind its inputs
def tile_registers(rtl):
    module = "llr_tile_regs.sv"
    text = rtl.text(module)
    tile_names = {rtl.constant(name): name for name in rtl.section("tile registers")}
    registers = []

    need(re.search(r"assign\s+reg_status\s*=\s*known\s*\?\s*RING_OK\s*:\s*RING_NO_REGISTER\s*;", text),
         f"the status answer in {module}")
    need(re.search(r"assign\s+write\s*=\s*reg_valid\s*&\s*reg_write\s*;", text), f"the write strobe in {module}")

    # control registers
    need(re.search(r"end\s*else\s+if\s*\(\s*write\s*\)\s*begin", text), f"the control register writes in {module}")
    writes = {}
    for match in re.finditer(r"if\s*\(\s*reg_addr\s*==\s*(REG_\w+)\s*\)\s*begin\s*(\w+)\s*<=\s*reg_wdata(\[[^\]]+\])?\s*;",
                             text):
        writes[match.group(2)] = slice_bits(rtl, match.group(3))
    if not writes:
        raise MapError(f"no register writes found in {module}")

    # fixed addresses
    for match in re.finditer(r"(REG_\w+)\s*:\s*reg_rdata\s*=\s*([^;]+);", text):
        name = match.group(1)
        body = match.group(2).strip()
        fields = concatenation(rtl, module, body) if body.startswith("{") else whole_word(rtl, module, body)
        register = {"name": name[4:], "address": rtl.constant(name), "fields": fields}
        finish_register(rtl, register, writes)
        for field in fields:
            if field["kind"] == "signal" and field["writable"]:
                field["reset"] = rtl.reset_value(module, field["source"], field["width"])
            elif field["kind"] == "signal":
                field["live"] = True
                source = STATUS_SOURCES.get(field["source"])
                if source is None:
                    raise MapError(f"no module named for the status field {field['source']}")
                field["reset"] = rtl.reset_value(source, field["source"], field["width"])
        registers.append(register)
    if not registers:
        raise MapError(f"no read cases found in {module}")

    # port counters
    count = need(re.search(r"localparam\s+int\s+PORT_COUNTERS\s*=\s*(\d+)\s*;", text), f"PORT_COUNTERS in {module}")
    events = need(re.search(r"assign\s+port_event\s*=\s*\{([^}]*)\}\s*;", text), f"port_event in {module}")
    events = [name.strip() for name in events.group(1).split(",")][::-1]
    if len(events) != int(count.group(1)):
        raise MapError(f"port_event has {len(events)} events for {count.group(1)} counters")
    base = need(re.search(r"assign\s+hit\s*=\s*write\s*&\s*\(\s*reg_addr\s*==\s*(REG_\w+)\s*\+\s*8'\(i\)\s*\)\s*;", text),
                f"the counter write decode in {module}").group(1)
    if not re.search(r"reg_addr\s*==\s*" + base + r"\s*\+\s*8'\(i\)\s*\)\s*begin\s*known\s*=\s*1'b1\s*;\s*"
                     r"reg_rdata\s*=\s*port_count\[i\]\s*;", text):
        raise MapError(f"the counter read decode in {module} differs from its write decode")
    rule = collision(rtl, module, r"port_count\[i\]", "hit", "reg_wdata", r"port_event\[i\]")
    reset = rtl.reset_value(module, "port_count", 32)
    width = rtl.signal_width(module, "port_count")
    for index, event in enumerate(events):
        address = rtl.constant(base) + index
        if address not in tile_names:
            raise MapError(f"no tile register constant at 0x{address:02X} for {event}")
        register = {"name": tile_names[address][4:], "address": address, "collision": rule,
                    "fields": [{"kind": "signal", "source": event, "lsb": 0, "width": width}]}
        finish_register(rtl, register, {event: (0, width)})
        register["fields"][0].update(reset=reset, live=True)
        registers.append(register)

    # windows of one register per VC
    index_bits = need(re.search(r"assign\s+vc_index\s*=\s*reg_addr\[(\d+):0\]\s*;", text), f"vc_index in {module}")
    window_bits = int(index_bits.group(1)) + 1
    windows = {}
    for match in re.finditer(r"assign\s+(\w+)_window\s*=\s*reg_addr\[7:(\d+)\]\s*==\s*(REG_\w+)\[7:\d+\]\s*;", text):
        if int(match.group(2)) != window_bits:
            raise MapError(f"window {match.group(1)} does not start above vc_index")
        windows[match.group(1)] = match.group(3)
    loop = need(re.search(r"for\s*\(\s*int\s+v\s*=\s*0\s*;\s*v\s*<\s*(\w+)\s*;\s*v\+\+\s*\)\s*begin\s*"
                          r"if\s*\(\s*vc_index\s*==\s*5'\(v\)\s*\)", text), f"the window read loop in {module}")
    count = rtl.constant(loop.group(1))
    credits_text = rtl.text("llr_credits.sv")
    for window, constant in windows.items():
        base_address = rtl.constant(constant)
        if base_address % (1 << window_bits):
            raise MapError(f"{constant} is not aligned to its window")
        read = need(re.search(r"if\s*\(\s*" + window + r"_window\s*\)\s*begin\s*known\s*=\s*1'b1\s*;\s*"
                              r"reg_rdata\s*=\s*([^;]+);", text), f"the {window} window read in {module}")
        body = read.group(1).strip()
        fields = concatenation(rtl, module, body) if body.startswith("{") else whole_word(rtl, module, body)
        strobe = re.search(r"assign\s+(\w+)\[v\]\s*=\s*write\s*&\s*" + window + r"_window\s*&\s*"
                           r"\(\s*vc_index\s*==\s*5'\(v\)\s*\)\s*;", text)
        rule = None
        if strobe:
            counter = [field for field in fields if field["kind"] == "signal"]
            if len(counter) != 1 or counter[0]["width"] != rtl.constant("RING_DATA_BITS"):
                raise MapError(f"the {window} window is written but is not one whole counter")
            target = counter[0]["source"]
            event = need(re.search(r"if\s*\(\s*" + strobe.group(1) + r"\[v\]\s*\)\s*begin\s*" + target +
                                   r"\[v\]\s*<=\s*write_data\s*;\s*end\s*else\s+if\s*\(\s*(\w+)\[v\]\s*\)",
                                   credits_text) or
                         re.search(r"if\s*\(\s*(\w+)\[v\]\s*\)\s*begin\s*" + target + r"\[v\]\s*<=\s*" + target +
                                   r"\[v\]\s*\+\s*1'b1\s*;\s*end\s*else\s+if\s*\(\s*" + strobe.group(1) + r"\[v\]",
                                   credits_text), f"the {target} counter in llr_credits.sv")
            rule = collision(rtl, "llr_credits.sv", target + r"\[v\]", strobe.group(1) + r"\[v\]", "write_data",
                             event.group(1) + r"\[v\]")
        for vc in range(count):
            register = {"name": f"{constant[4:-5]}[{vc}]", "address": base_address + vc, "collision": rule, "vc": vc,
                        "fields": [dict(field) for field in fields]}
            writes = {}
            if strobe:
                writes = {field["source"]: (field["lsb"], field["width"]) for field in fields
                          if field["kind"] == "signal"}
            finish_register(rtl, register, writes)
            for field in register["fields"]:
                if field["kind"] != "signal":
                    continue
                field["live"] = True
                source = "llr_credits.sv" if strobe else STATUS_SOURCES.get(field["source"])
                if source is None:
                    raise MapError(f"no module named for the status field {field['source']}")
                field["reset"] = rtl.reset_value(source, field["source"], field["width"])
            registers.append(register)

    for register in registers:
        register.setdefault("collision", None)
    return sorted(registers, key=lambda register: register["address"])


# top registers, from llr_pool_regs.sv
def pool_registers(rtl):
    module = "llr_pool_regs.sv"
    text = rtl.text(module)
    registers = []
    writes = {}
    for match in re.finditer(r"reg_valid\s*&&\s*reg_write\s*&&\s*reg_addr\s*==\s*(REG_\w+)\s*\)\s*begin\s*(\w+)\s*<=\s*"
                             r"reg_wdata(\[[^\]]+\])?\s*;", text):
        writes[match.group(2)] = slice_bits(rtl, match.group(3))
    if not writes:
        raise MapError(f"no register writes found in {module}")
    need(re.search(r"reg_status\s*=\s*RING_OK\s*;", text), f"the default status in {module}")
    need(re.search(r"else\s+begin\s*reg_status\s*=\s*RING_NO_REGISTER\s*;", text), f"the unlisted status in {module}")

    def slices(body):
        fields = []
        for match in re.finditer(r"reg_rdata\[([^\]]+)\]\s*=\s*([^;]+);", body):
            lsb, width = slice_bits(rtl, "[" + match.group(1) + "]")
            entry = field_entry(rtl, module, match.group(2))
            if entry["kind"] == "signal":
                entry["width"] = width
            if entry["width"] != width:
                raise MapError(f"field {match.group(2)} in {module} is {entry['width']} bits in a {width}-bit slice")
            entry["lsb"] = lsb
            fields.append(entry)
        if not fields:
            raise MapError(f"no read slices in '{body.strip()}' of {module}")
        fields.sort(key=lambda field: field["lsb"])
        filled, position = [], 0
        for field in fields:
            if field["lsb"] < position:
                raise MapError(f"overlapping read slices in {module}")
            if field["lsb"] > position:
                filled.append({"kind": "reserved", "lsb": position, "width": field["lsb"] - position})
            filled.append(field)
            position = field["lsb"] + field["width"]
        if position < rtl.constant("RING_DATA_BITS"):
            filled.append({"kind": "reserved", "lsb": position, "width": rtl.constant("RING_DATA_BITS") - position})
        return filled

    for match in re.finditer(r"reg_addr\s*==\s*(REG_\w+)\s*\)\s*begin((?:\s*reg_rdata\[[^\]]+\]\s*=\s*[^;]+;)+)\s*end",
                             text):
        register = {"name": match.group(1)[4:], "address": rtl.constant(match.group(1)),
                    "fields": slices(match.group(2)), "collision": None}
        finish_register(rtl, register, writes)
        for field in register["fields"]:
            if field["kind"] == "signal":
                field["reset"] = rtl.reset_value(module, field["source"], field["width"])
        registers.append(register)

    select = need(re.search(r"assign\s+free_select\s*=\s*reg_addr\s*>=\s*(REG_\w+)\s*&&\s*reg_addr\s*<\s*\1\s*\+\s*"
                            r"8'\((\w+)\)\s*;", text), f"free_select in {module}")
    read = need(re.search(r"else\s+if\s*\(\s*free_select\s*\)\s*begin((?:\s*reg_rdata\[[^\]]+\]\s*=\s*[^;]+;)+)\s*end",
                          text), f"the free read in {module}")
    fields = slices(read.group(1))
    for vc in range(rtl.constant(select.group(2))):
        register = {"name": f"{select.group(1)[4:-5]}[{vc}]", "address": rtl.constant(select.group(1)) + vc, "vc": vc,
                    "fields": [dict(field) for field in fields], "collision": None}
        finish_register(rtl, register, {})
        for field in register["fields"]:
            if field["kind"] == "signal":
                field["live"] = True
                field["reset"] = rtl.reset_value(STATUS_SOURCES[field["source"]], field["source"], field["width"])
        registers.append(register)
    return sorted(registers, key=lambda register: register["address"])


def ring_layout(rtl):
    top = rtl.text("llr_top.sv")
    ports = rtl.constant("PORT_COUNT")
    need(re.search(r"\.ring_in_valid\(\s*hop_valid\[i\]\s*\)", top), "tile i on hop i in llr_top.sv")
    need(re.search(r"\.in_valid\(\s*hop_valid\[PORT_COUNT\]\s*\)", top), "the top node on hop PORT_COUNT in llr_top.sv")
    controller = rtl.text("llr_ring_ctrl.sv")
    need(re.search(r"assign\s+local_unit\s*=\s*ring_in_node\[3:0\]\s*<=\s*4'\(RING_TOP_UNIT\)\s*;", controller),
         "the unit range in llr_ring_ctrl.sv")
    if rtl.constant("RING_TOP_UNIT") != ports:
        raise MapError(f"RING_TOP_UNIT is {rtl.constant('RING_TOP_UNIT')} but the top node is hop {ports}")
    node = rtl.text("llr_ring_node.sv")
    need(re.search(r"if\s*\(\s*reg_valid\s*\)\s*begin\s*read_data\s*<=\s*reg_rdata\s*;", node),
         "the answer capture in llr_ring_node.sv")
    return ports, rtl.constant("RING_TOP_UNIT")


def register_value(register, key):
    value = 0
    for field in register["fields"]:
        if field["kind"] == "reserved":
            continue
        mask = (1 << field["width"]) - 1
        if key == "reset":
            value |= (field["reset"] & mask) << field["lsb"]
        elif field[key]:
            value |= mask << field["lsb"]
    return value


def bits(field):
    msb = field["lsb"] + field["width"] - 1
    return str(msb) if msb == field["lsb"] else f"{msb}:{field['lsb']}"


def field_text(register, field):
    if field["kind"] == "reserved":
        return "--", "reserved, reads 0, writes ignored"
    name, description = DESCRIPTIONS[field["source"]]
    if "vc" in register:
        description = description.replace("VC v", f"VC {register['vc']}")
    if field["kind"] == "constant":
        description += f" (constant {field['value']})"
    return name, description


def register_kind(register):
    if register["collision"]:
        return "counter"
    if register["access"] == "RW":
        return "control"
    if any(field["live"] for field in register["fields"]):
        return "status"
    return "constant"


def rst_table(title, registers):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "", "   * - address", "     - register", "     - access",
             "     - reset", "     - bits", "     - field", "     - content", "     - write and event in one cycle"]
    for register in registers:
        fields = sorted(register["fields"], key=lambda field: field["lsb"])
        for position, field in enumerate(fields):
            first = position == 0
            name, description = field_text(register, field)
            cells = [
                f"0x{register['address']:02X}" if first else "",
                f"``{register['name']}``" if first else "",
                register["access"] if first else "",
                f"0x{register_value(register, 'reset'):08X}" if first else "",
                bits(field),
                name,
                description,
                register["collision"] or "--" if first else "",
            ]
            lines.append(f"   * - {cells[0]}".rstrip())
            lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=100, break_on_hyphens=False) + [""]


def families(names):
    return list(dict.fromkeys(re.sub(r"\[\d+\]", "[v]", name) for name in names))


def render_doc(tile, pool, layout):
    ports, top_unit, private_credits = layout
    counters = families(register["name"] for register in tile if register["collision"])
    status = families(register["name"] for register in tile + pool if register_kind(register) == "status")
    lines = [
        DOC_TITLE,
        "=" * len(DOC_TITLE),
        "",
        "Generated by scripts/ring_map.py from the RTL; do not edit by hand.",
        "",
        "Nodes",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - unit",
        "     - node",
        "     - registers",
        f"   * - 0 to {ports - 1}",
        f"     - ring node of tile 0 to tile {ports - 1}, on the tile's ``core_clk``",
        "     - tile registers",
        f"   * - {top_unit}",
        "     - the top's register node, on the credit pool's ``core_clk``",
        "     - pool registers",
        f"   * - {top_unit + 1} to 15",
        "     - none; the ring controller answers at once with status 2",
        "     - --",
        "",
    ]
    lines += paragraph(
        "Every register is 32 bits. An address that no table lists answers with status 2, and a write to it "
        "changes nothing. A write to an RO register is ignored and answers with status 0. Reserved bits read 0 "
        "and ignore writes. No register clears on a read, and none is write-one-to-clear. The response to a write "
        "carries the register as read in the cycle of the write, before the write takes effect.")
    lines += paragraph(
        "Status fields (" + ", ".join(f"``{name}``" for name in status) + ") follow the hardware. Their reset "
        "column gives the value that the core reset sets. A tile exports its pending credits within a few cycles "
        f"of the reset, so at rest ``CREDITS[v]`` reads ``pending`` 0 and ``held`` {private_credits}.")
    lines += ["Collisions", "----------", ""]
    lines += paragraph(
        "Each counter (" + ", ".join(f"``{name}``" for name in counters) + ") is set to the written value by a "
        "write, counts its event otherwise, and wraps at 32 bits. When a ring write and the counter's event fall "
        "in the same ``core_clk`` cycle, the write wins: the register takes the written value and that event is "
        "not counted. A ring read in the same cycle as an event returns the value before the event. No other "
        "register has a hardware update that a ring write can meet.")
    lines += [
        "Tile registers",
        "--------------",
        "",
    ]
    lines += rst_table(f"Tile registers (units 0 to {ports - 1})", tile)
    lines += ["", "Pool registers", "--------------", ""]
    lines += rst_table(f"Pool registers (unit {top_unit})", pool)
    return "\n".join(lines) + "\n"


def render_include(tile, pool, layout):
    ports, top_unit, _ = layout
    entries = [(0, register) for register in tile] + [(1, register) for register in pool]

    def array(kind, name, values):
        body = ",\n    ".join(", ".join(values[index:index + 6]) for index in range(0, len(values), 6))
        return [f"  localparam {kind} {name} [MAP_SIZE] = '{{", f"    {body}", "  };", ""]

    lines = [
        "// generated by scripts/ring_map.py from the RTL; do not edit by hand",
        "",
        "`ifndef LLR_RING_MAP_SVH",
        "`define LLR_RING_MAP_SVH",
        "",
        "  localparam int MAP_TILE = 0;",
        "  localparam int MAP_POOL = 1;",
        f"  localparam int MAP_TILE_UNITS = {ports};",
        f"  localparam int MAP_POOL_UNIT = {top_unit};",
        "  localparam int MAP_RO = 0;",
        "  localparam int MAP_RW = 1;",
        f"  localparam int MAP_SIZE = {len(entries)};",
        "",
    ]
    lines += array("int", "MAP_NODE", [str(node) for node, _ in entries])
    lines += array("logic [7:0]", "MAP_ADDRESS", [f"8'h{register['address']:02X}" for _, register in entries])
    lines += array("string", "MAP_NAME", [f"\"{register['name']}\"" for _, register in entries])
    lines += array("int", "MAP_ACCESS", ["MAP_RW" if register["access"] == "RW" else "MAP_RO" for _, register in entries])
    lines += array("logic [31:0]", "MAP_RESET",
                   [f"32'h{register_value(register, 'reset'):08X}" for _, register in entries])
    lines += array("logic [31:0]", "MAP_WRITABLE",
                   [f"32'h{register_value(register, 'writable'):08X}" for _, register in entries])
    lines += array("logic [31:0]", "MAP_LIVE", [f"32'h{register_value(register, 'live'):08X}" for _, register in entries])
    lines += array("bit", "MAP_WRITE_WINS",
                   ["1'b1" if register["collision"] == WRITE_WINS else "1'b0" for _, register in entries])
    lines.append("`endif")
    return "\n".join(lines) + "\n"


def build(rtl_folder):
    rtl = Rtl(rtl_folder)
    layout = ring_layout(rtl) + (rtl.constant("PRIVATE_CREDITS"),)
    tile = tile_registers(rtl)
    pool = pool_registers(rtl)
    for registers in (tile, pool):
        addresses = [register["address"] for register in registers]
        if len(set(addresses)) != len(addresses):
            raise MapError("two registers share an address")
        for register in registers:
            if register["collision"] not in (None, WRITE_WINS):
                raise MapError(f"{register['name']}: {register['collision']}, which the map does not describe")
    return render_doc(tile, pool, layout), render_include(tile, pool, layout)


def main():
    parser = argparse.ArgumentParser(description="ring register map from the RTL")
    parser.add_argument("--rtl", default=ROOT / "rtl", type=Path)
    parser.add_argument("--doc", default=ROOT / "doc" / "ring_map.rst", type=Path)
    parser.add_argument("--include", default=ROOT / "tb" / "llr_ring_map.svh", type=Path)
    parser.add_argument("--check", action="store_true", help="compare with the committed files and write nothing")
    arguments = parser.parse_args()

    try:
        outputs = dict(zip((arguments.doc, arguments.include), build(arguments.rtl)))
    except MapError as error:
        print(f"ring_map: {error}", file=sys.stderr)
        return 2

    if not arguments.check:
        for path, text in outputs.items():
            path.write_text(text)
            print(f"ring_map: wrote {path}")
        return 0

    stale = 0
    for path, text in outputs.items():
        committed = path.read_text() if path.is_file() else ""
        if committed != text:
            stale += 1
            print(f"ring_map: {path} differs from the RTL", file=sys.stderr)
            sys.stderr.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                                       str(path), "from the RTL", n=1))
    if stale:
        return 1
    print("ring_map: the map matches the RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
