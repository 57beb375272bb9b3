#!/usr/bin/env python3
"""Four-state reset simulation of llr_top's RTL in Icarus.

    scripts/reset_sim.py [--core-reset-ns 80] [--ring-reset-ns 80] [--cycles 1000]
"""

import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = "tb/llr_reset_x_tb.sv"
CLOCK_GATE_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
CONVERT = ("read_verilog -lib {stub}; read_slang {sources} --top llr_top; hierarchy -top llr_top; "
           "proc; pmuxtree; opt_clean; write_verilog -noattr {output}")
CLOCK_GATE_STUB = """module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
endmodule
"""


def rtl_sources():
    package = os.path.join(ROOT, "rtl", "llr_pkg.sv")
    return [package] + sorted(path for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv")) if path != package)


# Icarus takes an unknown if or case condition as false, which hides an unknown select. Yosys's
# elaboration turns every branch into a multiplexer (pmuxtree for case statements), and a
# multiplexer with an unknown select gives an unknown output wherever its inputs differ.
def convert(rtl, work):
    stub = os.path.join(work, "clock_gate_stub.v")
    with open(stub, "w") as stream:
        stream.write(CLOCK_GATE_STUB)
    converted = os.path.join(work, "llr_top_rtl.v")
    script = CONVERT.format(stub=stub, sources=" ".join(rtl), output=converted)
    with open(os.path.join(work, "convert.log"), "w") as log:
        result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(converted):
        return None
    return converted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", help="build folder; by default build/reset_sim")
    parser.add_argument("--core-reset-ns", type=float, help="core reset length; 0 never asserts it")
    parser.add_argument("--ring-reset-ns", type=float, help="ring reset length; 0 never asserts it")
    parser.add_argument("--cycles", type=int, help="core cycles checked after the later release")
    parser.add_argument("--rtl", action="store_true",
                        help="simulate the sources as written, where an unknown condition counts as false")
    options = parser.parse_args()

    work = os.path.abspath(options.work or os.path.join(ROOT, "build", "reset_sim"))
    os.makedirs(work, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    rtl = rtl_sources()
    files = rtl + [os.path.join(ROOT, BENCH), os.path.join(flow_home, CLOCK_GATE_MODEL)]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"RESET X FAIL: missing {', '.join(missing)}")
        return 1
    name = "llr_reset_x_tb_rtl" if options.rtl else "llr_reset_x_tb"

    # compile
    # The compiled bench is kept while no source has changed, since Icarus takes minutes over the
    # CRC's constant functions.
    program = os.path.join(work, name + ".vvp")
    command = ["iverilog", "-g2012", "-o", program, "-s", "llr_reset_x_tb"] + files
    digest = hashlib.sha256(" ".join(command + [name, CONVERT]).encode())
    for path in files:
        with open(path, "rb") as stream:
            digest.update(stream.read())
    stamp = os.path.join(work, name + ".sha256")
    current = os.path.isfile(program) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest()
    if current:
        print(f"compiled bench {program} is current")
    else:
        for path in (program, stamp):
            if os.path.exists(path):
                os.remove(path)
        if not options.rtl:
            converted = convert(rtl, work)
            if converted is None:
                print(f"RESET X FAIL: yosys stopped, see {work}/convert.log")
                return 1
            command = command[:6] + [rtl[0], converted] + files[len(rtl):]
        with open(os.path.join(work, name + "_compile.log"), "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        with open(os.path.join(work, name + "_compile.log")) as log:
            errors = [line for line in log if re.search(r"\berror\b", line, re.I)]
        if result.returncode != 0 or errors or not os.path.isfile(program):
            print("".join(errors[:20]))
            print(f"RESET X FAIL: iverilog stopped (status {result.returncode}), see {work}/{name}_compile.log")
            return 1
        with open(stamp, "w") as stream:
            stream.write(digest.hexdigest())

    # simulate
    plusargs = []
    if options.core_reset_ns is not None:
        plusargs.append(f"+core_reset_ns={options.core_reset_ns}")
    if options.ring_reset_ns is not None:
        plusargs.append(f"+ring_reset_ns={options.ring_reset_ns}")
    if options.cycles is not None:
        plusargs.append(f"+cycles={options.cycles}")
    log_path = os.path.join(work, name + "_simulate.log")
    with open(log_path, "w") as log:
        result = subprocess.run(["vvp", "-n", program] + plusargs, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("RESET X"):
            print(line)
    verdicts = [line for line in lines if line.startswith(("RESET X PASS", "RESET X FAIL"))]
    trouble = [line for line in lines if re.search(r"\b(error|fatal)\b", line, re.I)]
    if result.returncode != 0 or trouble or len(verdicts) != 1 or not verdicts[0].startswith("RESET X PASS"):
        for line in trouble[:20]:
            print(line)
        if result.returncode != 0:
            print(f"RESET X FAIL: vvp ended with status {result.returncode}, see {log_path}")
        elif not verdicts:
            print(f"RESET X FAIL: the bench gave no verdict (status {result.returncode}), see {log_path}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
