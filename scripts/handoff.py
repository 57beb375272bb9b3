#!/usr/bin/env python3
"""Input and manifest steps of make handoff.

    scripts/handoff.py inputs --signoff REPORT.json ... -- FILE ...
    scripts/handoff.py manifest DIRECTORY
"""

import argparse
import hashlib
import json
import os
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


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("inputs", help="fail unless every input is present and as sign-off read it")
    check.add_argument("--signoff", nargs="+", required=True, help="report.json of each level's sign-off run")
    check.add_argument("files", nargs="+")
    listing = commands.add_parser("manifest", help="write MANIFEST.txt with each file's sha256 and size")
    listing.add_argument("directory")
    arguments = parser.parse_args()
    if arguments.command == "inputs":
        inputs(arguments.signoff, arguments.files)
    else:
        manifest(arguments.directory)


if __name__ == "__main__":
    main()
