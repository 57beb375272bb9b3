#!/usr/bin/env python3
"""Holds a placed llr_tile and its flow settings to the tile's floorplan and scan targets.

    scripts/check_floorplan.py --config flow/llr_tile/config.mk --placed RESULTS/3_5_place_dp.odb
"""

import argparse
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    odb = None

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 2.5
ASPECT_TOLERANCE = 0.01
TOP_LAYER = "M6"
CHAINS = 8

EDGES = [
    ("fec_", "west"), ("egr_out_", "west"), ("tx_", "west"),
    ("xbar_", "east"), ("egr_in_", "east"), ("pool_", "east"),
    ("core_clk", "east"), ("ring_clk", "east"), ("core_rst_n", "east"),
    ("ring_rst_n", "east"), ("scan_en", "east"),
    ("ring_in_", "north"), ("scan_in", "north"),
    ("ring_out_", "south"), ("scan_out", "south"),
]


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(("pass  " if passed else "FAIL  ") + message)
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL  no database at {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def utilization(block):
    core = block.getCoreArea()
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        cells += master.getWidth() * master.getHeight()
    return 100.0 * cells / (core.dx() * core.dy())


def edge_of(box, die):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    return "inside"


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_source(net):
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif name.startswith(("BUF", "HB", "CLKBUF")):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def scan_successors(net, seen=None):
    """Scan flops and scan output ports that a net reaches through buffers."""
    found = []
    seen = seen or set()
    if net is None or net.getName() in seen:
        return found
    seen.add(net.getName())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif master.startswith(("BUF", "HB")) and iterm.getMTerm().getName() == "A":
            found.extend(scan_successors(inst.findITerm("Y").getNet(), seen))
    return found


def check_outline(checker, settings, block, floorplan_block):
    checker.check(settings.get("TILE_UTILIZATION") == f"{UTILIZATION:g}",
                  f"config utilization {settings.get('TILE_UTILIZATION')}%, target {UTILIZATION:g}%")
    checker.check(settings.get("TILE_ASPECT_RATIO") == f"{ASPECT:g}",
                  f"config aspect ratio {settings.get('TILE_ASPECT_RATIO')}, target {ASPECT:g}")
    at_floorplan = utilization(floorplan_block)
    checker.check(abs(at_floorplan - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"utilization at the floorplan {at_floorplan:.2f}%, target {UTILIZATION:g} +- {UTILIZATION_TOLERANCE:g}")
    print(f"info  utilization after placement {utilization(block):.2f}%")

    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    ratio = die.dy() / die.dx()
    checker.check(abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                  f"outline {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, height over width {ratio:.4f}, "
                  f"target {ASPECT:g} (long edges east and west)")
    floorplan_die = floorplan_block.getDieArea()
    checker.check((floorplan_die.dx(), floorplan_die.dy()) == (die.dx(), die.dy()),
                  "outline unchanged since the floorplan")


def check_pins(checker, block, tech):
    die = block.getDieArea()
    misplaced = []
    wrong_layer = []
    heights = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next((edge for prefix, edge in EDGES if name.startswith(prefix)), None)
        pins = bterm.getBPins()
        if expected is None or len(pins) != 1:
            misplaced.append(f"{name} (no edge assigned)" if expected is None else f"{name} ({len(pins)} pins)")
            continue
        boxes = pins[0].getBoxes()
        box = boxes[0]
        edge = edge_of(box, die)
        if edge != expected:
            misplaced.append(f"{name} on {edge}, planned {expected}")
        layer = box.getTechLayer()
        direction = "HORIZONTAL" if expected in ("east", "west") else "VERTICAL"
        if layer.getDirection() != direction or layer.getRoutingLevel() > tech.findLayer(TOP_LAYER).getRoutingLevel():
            wrong_layer.append(f"{name} on {layer.getName()}")
        match = re.match(r"egr_(in|out)_(data\[\d+\]|valid)$", name)
        if match:
            heights.setdefault(match.group(2), {})[match.group(1)] = (box.yMin() + box.yMax()) // 2
    checker.check(not misplaced, "every port on its edge" + ("" if not misplaced else ": " + ", ".join(misplaced[:8])))
    checker.check(not wrong_layer, "east and west pins on horizontal layers, north and south on vertical, none above "
                  + TOP_LAYER + ("" if not wrong_layer else ": " + ", ".join(wrong_layer[:8])))
    straps = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                straps.extend((box.yMin(), box.yMax()) for box in swire.getWires()
                              if not box.isVia() and box.getTechLayer().getName() == "M6")
    halo = tech.findLayer("M6").getSpacing()
    blocked = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if bterm.getSigType() not in ("POWER", "GROUND") and box.getTechLayer().getName() == "M6":
                    if any(box.yMin() < high + halo and box.yMax() > low - halo for low, high in straps):
                        blocked.append(bterm.getName())
    checker.check(straps and not blocked, f"M6 pins on tracks clear of the {len(straps)} M6 straps"
                  + ("" if not blocked else ": not " + ", ".join(blocked[:8])))
    skewed = [bit for bit, ends in heights.items() if len(ends) != 2 or ends["in"] != ends["out"]]
    checker.check(heights and not skewed,
                  f"egress bus straight across, {len(heights)} bits with egr_in_ and egr_out_ at one height"
                  + ("" if not skewed else ": not " + ", ".join(skewed[:8])))


def check_layers(checker, settings, block, tech):
    checker.check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
                  f"config MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, target {TOP_LAYER}")
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and box.getTechLayer().getRoutingLevel() > top:
                        high.add(net.getName())
    checker.check(not high, f"no supply wire above {TOP_LAYER}" + ("" if not high else ": " + ", ".join(sorted(high)[:8])))
    supply_layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                supply_layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
    checker.check(supply_layers == {TOP_LAYER}, f"power pins on {', '.join(sorted(supply_layers)) or 'no layer'}, "
                  f"target {TOP_LAYER}")


def check_scan(checker, settings, block):
    clocks = settings.get("SCAN_CHAIN_CLOCKS", "").split()
    checker.check(len(clocks) == CHAINS, f"{len(clocks)} chains in the config, target {CHAINS}")
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL|ASYNC)", inst.getMaster().getName())]
    checker.check(not plain, f"{len(flops)} scan flops, no flop without scan" + ("" if not plain else ": " + ", ".join(plain[:8])))
    stitched = set()
    for chain, clock in enumerate(clocks):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None:
            checker.check(False, f"chain {chain}: no port scan_in[{chain}]")
            continue
        successors = scan_successors(port.getNet())
        members = []
        end = None
        problem = None
        while successors:
            if len(successors) != 1:
                problem = f"forks after {members[-1].getName() if members else port.getName()}"
                break
            hop = successors[0]
            if isinstance(hop, str):
                end = hop
                break
            if hop.getName() in stitched:
                problem = f"{hop.getName()} is in two chains"
                break
            stitched.add(hop.getName())
            members.append(hop)
            successors = scan_successors(hop.findITerm("QN").getNet())
        domains = sorted({str(clock_source(flop.findITerm("CLK").getNet())) for flop in members})
        entry = edge_of(port.getBPins()[0].getBoxes()[0], block.getDieArea())
        exit_port = block.findBTerm(end) if end else None
        exit_edge = edge_of(exit_port.getBPins()[0].getBoxes()[0], block.getDieArea()) if exit_port else "nowhere"
        detail = (f"chain {chain}: scan_in[{chain}] ({entry}) to {end or 'nothing'} ({exit_edge}), "
                  f"{len(members)} flops, clock {', '.join(domains) or 'none'}")
        checker.check(problem is None and end == f"scan_out[{chain}]" and members and domains == [clock]
                      and (entry, exit_edge) == ("north", "south"),
                      detail + (f" ({problem})" if problem else "") + f", planned {clock}")
    missing = len(flops) - len(stitched)
    checker.check(missing == 0, f"{len(stitched)} of {len(flops)} scan flops in a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan")
    args = parser.parse_args()

    floorplan_path = args.floorplan or os.path.join(os.path.dirname(args.placed), "2_floorplan.odb")
    settings = read_settings(args.config)
    database, block = load(args.placed)
    _, floorplan_block = load(floorplan_path)
    tech = database.getTech()

    checker = Checker()
    check_outline(checker, settings, block, floorplan_block)
    check_pins(checker, block, tech)
    check_layers(checker, settings, block, tech)
    check_scan(checker, settings, block)
    print(f"{'FAIL' if checker.failures else 'PASS'}  floorplan and scan targets, {checker.failures} misses")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            sys.exit("FAIL  openroad is not on PATH")
        os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", "-no_init", os.path.abspath(__file__), *sys.argv[1:]])
    sys.exit(main())
