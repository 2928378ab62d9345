#!/usr/bin/env python3
"""Four-state reset simulation of one level's netlist: no control output unknown after reset."""

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCHES = os.path.join(ROOT, "tests", "reset")
TIMEOUT = 1800

# The platform models only the RVT cells. LVT and SLVT cells behave alike, so their
# models are the RVT ones renamed.
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_*.v", "asap7sc7p5t_INVBUF_RVT_TT_*.v", "asap7sc7p5t_OA_RVT_TT_*.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_*.v", "asap7sc7p5t_SEQ_RVT_TT_*.v", "empty.v"]
FLAVOURS = ["L", "SL"]

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def fail(message):
    print(f"FAIL reset: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {TIMEOUT} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} not found")
    return result.returncode


def modules_and_masters(paths):
    defined, used = set(), set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if match := re.match(r"^\s*(?:module|primitive)\s+([A-Za-z_][A-Za-z0-9_$]*)", line):
                    defined.add(match.group(1))
                elif (match := INSTANCE.match(line)) and match.group(1) not in KEYWORDS:
                    used.add(match.group(1))
    return defined, used


def cell_models(work):
    stdcell = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    originals = []
    for pattern in MODEL_FILES:
        found = glob.glob(os.path.join(stdcell, pattern))
        if len(found) != 1:
            fail(f"{len(found)} cell model files match {pattern} in {stdcell}")
        originals.append(found[0])
    texts = []
    for path in originals:
        with open(path) as handle:
            texts.append(handle.read())
    models = list(originals)
    for flavour in FLAVOURS:
        renamed = os.path.join(work, f"cells_{flavour}.v")
        with open(renamed + ".new", "w") as handle:
            for text in texts:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        os.replace(renamed + ".new", renamed)
        models.append(renamed)
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["duckweed", "duckweed_stage"])
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--stage-netlist", help="netlist of duckweed_stage, for the top")
    parser.add_argument("--work", required=True, help="build folder for this run")
    arguments = parser.parse_args()

    netlists = [arguments.netlist]
    if arguments.level == "duckweed":
        if not arguments.stage_netlist:
            fail("the top needs --stage-netlist")
        netlists.append(arguments.stage_netlist)
    for path in netlists:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    netlists = [os.path.abspath(path) for path in netlists]
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    bench = os.path.join(BENCHES, f"{arguments.level}_reset_tb.sv")

    # Models
    memories = sorted(glob.glob(os.path.join(ROOT, "sim", "*.sv")))
    sources = cell_models(work) + memories
    defined, used = modules_and_masters(sources + netlists)
    for level in sorted({arguments.level, "duckweed_stage"}):
        if level not in defined:
            fail(f"no module {level} in {' '.join(netlists)}")
    missing = sorted(used - defined)
    if missing:
        fail(f"no model for {', '.join(missing[:10])}")

    # Build and run
    program = os.path.join(work, "reset.vvp")
    command = ["iverilog", "-g2012", "-o", program, "-s", f"{arguments.level}_reset_tb", bench, *sources, *netlists]
    print(f"reset: building {arguments.level} from {' '.join(netlists)}")
    if run(command, os.path.join(work, "build.log")) != 0:
        fail(f"Icarus could not build the bench, see {work}/build.log")
    log = os.path.join(work, "reset.log")
    status = run(["vvp", "-n", program], log)
    with open(log) as handle:
        lines = handle.read().splitlines()

    # Verdict
    checked = [line for line in lines if re.match(r"^(PASS|FAIL) \S+: ", line)]
    for line in lines:
        if line.startswith(("UNKNOWN ", "NOTE ")) or line in checked:
            print(line)
    summary = [line for line in lines if line.startswith("reset:")]
    if status != 0 or not summary:
        fail(f"{arguments.level}: the bench ended without its summary, see {log}")
    print(summary[-1])
    match = re.search(r"(\d+) control outputs checked, (\d+) unknown", summary[-1])
    if not match or int(match.group(1)) != len(checked):
        fail(f"{arguments.level}: summary and checks disagree, see {log}")
    failures = [line for line in checked if line.startswith("FAIL")]
    if failures or int(match.group(2)):
        fail(f"{arguments.level}: {len(failures)} of {len(checked)} control outputs unknown after reset")
    print(f"reset: {arguments.level}: every control output is known after reset: pass")


if __name__ == "__main__":
    main()
