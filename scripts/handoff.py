#!/usr/bin/env python3
"""Input and manifest steps of make handoff.

    scripts/handoff.py inputs --signoff REPORT.json ... -- FILE ...
    scripts/handoff.py manifest DIRECTORY
    scripts/handoff.py sdc --written WRITTEN.sdc --references REFERENCES.tsv --source SDC --corner C --out OUT.sdc
    scripts/handoff.py compare --expected PORTS.tsv --found PORTS.tsv
"""

import argparse
import hashlib
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def inputs(reports, files):
    problems = []
    recorded = {}
    for report in reports:
        if not os.path.isfile(report):
            problems.append(f"{report} is missing")
            continue
        with open(report) as handle:
            for path, sha in json.load(handle).get("inputs", {}).items():
                recorded.setdefault(os.path.normpath(path), []).append((report, sha))
    for path in files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{path} is missing or empty")
            continue
        for report, sha in recorded.get(os.path.relpath(os.path.abspath(path), ROOT), []):
            if digest(path) != sha:
                problems.append(f"{path} has changed since the sign-off run of {report}")
    if problems:
        sys.exit("handoff: " + "\n  ".join([f"{len(problems)} inputs are not ready:"] + problems))
    checked = sum(1 for path in files if os.path.relpath(os.path.abspath(path), ROOT) in recorded)
    print(f"handoff: {len(files)} inputs present, {checked} of them as their sign-off runs read them")


def manifest(directory):
    out = os.path.join(directory, "MANIFEST.txt")
    rows = []
    for folder, _, names in os.walk(directory):
        for name in names:
            path = os.path.join(folder, name)
            if path == out:
                continue
            rows.append((os.path.relpath(path, directory), os.path.getsize(path), digest(path)))
    if not rows:
        sys.exit(f"handoff: {directory} is empty")
    rows.sort()
    with open(out, "w") as handle:
        handle.write("sha256 bytes path\n")
        for path, size, sha in rows:
            handle.write(f"{sha} {size} {path}\n")
    print(f"handoff: {out}: {len(rows)} files, {sum(size for _, size, _ in rows) / 1e6:.1f} MB")


DELAY = re.compile(r"^(set_(?:input|output)_delay) (-?[0-9.]+) (-clock \[get_clocks \{(\S+)\}\])(.*)$")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]+)\}\]")


def resolve_sdc(written, references, source, corner, out):
    """The SDC that an OpenSTA session wrote, with every port delay that counts from a reference register's clock
    arrival (-reference_pin) moved to count from the clock's edge at its port: the register's late arrival for a
    -max delay and its early arrival for a -min delay, added to an input delay and taken from an output delay."""
    arrivals = {}
    means = {}
    with open(references) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["clock", "reference_pin", "late_ps", "early_ps", "mean_ps"]:
            sys.exit(f"handoff: {references}: unread header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                clock, pin, late, early, mean = fields
                arrivals[(clock, pin)] = {"-max": float(late), "-min": float(early)}
                means[clock] = float(mean)
            except ValueError:
                sys.exit(f"handoff: {references} line {number}: {line.strip()}")
    lines = []
    moved = 0
    used = set()
    with open(written) as handle:
        text = handle.read().splitlines()
    for number, line in enumerate(text, 1):
        if "-reference_pin" not in line:
            lines.append(line)
            continue
        match = DELAY.match(line)
        reference = REFERENCE.search(line)
        sides = [side for side in ("-max", "-min") if re.search(rf" {side}( |$)", line)]
        if match is None or reference is None or len(sides) != 1:
            sys.exit(f"handoff: {written} line {number}: cannot resolve {line.strip()}")
        key = (match.group(4), reference.group(1))
        if key not in arrivals:
            sys.exit(f"handoff: {written} line {number}: no arrival of {key[0]} at {key[1]} in {references}")
        used.add(key)
        # an input's external launch follows the register's clock, an output's external capture as well
        sign = 1 if match.group(1) == "set_input_delay" else -1
        delay = float(match.group(2)) + sign * arrivals[key][sides[0]]
        rest = REFERENCE.sub("", match.group(5))
        lines.append(f"{match.group(1)} {delay:.4f} {match.group(3)}{rest}")
        moved += 1
    if not moved:
        sys.exit(f"handoff: {written} has no port delay with a reference register")
    notes = [
        "# Written by make handoff (scripts/handoff.py sdc) from an OpenSTA session's write_sdc of",
        f"# {source} on the final layout at corner {corner}, with sign-off's parasitics; reads in any SDC timer.",
        "# Port delays count from the clock's edge at the block's clock port. The repository's SDC counts them from",
        "# a register near the mean clock arrival; here that register's late clock arrival is added to each -max",
        "# input delay and taken from each -max output delay, and its early arrival likewise for -min, at this corner:",
    ]
    for (clock, pin), value in sorted(arrivals.items()):
        state = "" if (clock, pin) in used else " (not used)"
        notes.append(f"#   {clock}: {pin}, late {value['-max']:.1f} ps, early {value['-min']:.1f} ps; "
                     f"mean over the block's registers {means[clock]:.1f} ps{state}")
    with open(out, "w") as handle:
        handle.write("\n".join(notes + lines) + "\n")
    print(f"handoff: {out}: {moved} port delays moved to their clock's edge")


def read_ports(path):
    rows = {}
    if not os.path.isfile(path):
        sys.exit(f"handoff: {path} is missing")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["port", "direction", "setup_slack_ps", "hold_slack_ps"]:
            sys.exit(f"handoff: {path}: unread header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"handoff: {path} line {number}: {line.strip()}")
            rows[fields[0]] = fields[1:]
    if not rows:
        sys.exit(f"handoff: {path} has no port")
    return rows


def compare(expected, found, tolerance):
    """Port slacks under the resolved SDC, read without the repository, against those under the repository's SDC."""
    want = read_ports(expected)
    have = read_ports(found)
    problems = []
    if set(want) != set(have):
        problems.append(f"ports differ: {sorted(set(want) ^ set(have))[:5]}")
    worst = 0.0
    for port in sorted(set(want) & set(have)):
        for index, name in ((1, "setup"), (2, "hold")):
            a, b = want[port][index], have[port][index]
            try:
                difference = abs(float(a) - float(b))
            except ValueError:
                if a != b:
                    problems.append(f"{port} {name}: {a} against {b}")
                continue
            worst = max(worst, difference)
            if difference > tolerance:
                problems.append(f"{port} {name}: {a} against {b} ps")
    if problems:
        sys.exit("handoff: " + "\n  ".join([f"{found} differs from {expected} in {len(problems)} places:"]
                                             + problems[:10]))
    print(f"handoff: {found}: {len(want)} ports, slacks within {worst:.2f} ps of {expected}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("inputs", help="fail unless every input is present and as sign-off read it")
    check.add_argument("--signoff", nargs="+", required=True, help="report.json of each level's sign-off run")
    check.add_argument("files", nargs="+")
    listing = commands.add_parser("manifest", help="write MANIFEST.txt with each file's sha256 and size")
    listing.add_argument("directory")
    resolving = commands.add_parser("sdc", help="an SDC with port delays from the clock's edge at its port")
    for name in ("--written", "--references", "--source", "--corner", "--out"):
        resolving.add_argument(name, required=True)
    comparing = commands.add_parser("compare", help="fail unless two port slack tables agree")
    comparing.add_argument("--expected", required=True)
    comparing.add_argument("--found", required=True)
    comparing.add_argument("--tolerance", type=float, default=0.05, help="ps")
    arguments = parser.parse_args()
    if arguments.command == "inputs":
        inputs(arguments.signoff, arguments.files)
    elif arguments.command == "manifest":
        manifest(arguments.directory)
    elif arguments.command == "sdc":
        resolve_sdc(arguments.written, arguments.references, arguments.source, arguments.corner, arguments.out)
    else:
        compare(arguments.expected, arguments.found, arguments.tolerance)


if __name__ == "__main__":
    main()
