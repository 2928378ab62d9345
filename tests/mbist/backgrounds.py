#!/usr/bin/env python3
"""March C- on a planted fault, with the seven data backgrounds and with the solid one alone."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
THREADS = os.environ.get("THREADS", "3")
TIMEOUT = 1800
PERIOD_NS = "0.941176"

# The sign-off command supplies its own clock gate model to the bench; a hand build needs one.
CLOCK_GATE = """module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(message):
    print(f"FAIL backgrounds: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT, timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {TIMEOUT} s, see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} not found")


def build(top, sources, work):
    folder = os.path.join(work, top)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "-j", THREADS, "--top-module", top, "--Mdir", folder, "-o", top, *sources]
    log = os.path.join(work, f"{top}.build.log")
    if run(command, log) != 0:
        fail(f"Verilator could not build {top}, see {log}")
    return os.path.join(folder, top)


def status_line(binary, fault, log):
    status = run([binary, "+test=mbist", fault, f"+period_ns={PERIOD_NS}"], log)
    with open(log) as handle:
        text = handle.read()
    verdicts = [line for line in text.splitlines() if line in ("BENCH PASS", "BENCH FAIL")]
    verdict = verdicts[-1] if verdicts else "no verdict"
    found = re.search(r"RUNBIST status (\w+), expected (\w+)", text)
    return status, verdict, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="build folder for this run")
    parser.add_argument("--fault", default="+memory_short=u_stage0.gen_lane_pair[2]:59:12:13",
                        help="the memory model's plusarg that plants the fault")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    with open(os.path.join(ROOT, "designs", "duckweed.json")) as handle:
        design = json.load(handle)
    models = os.path.join(work, "clock_gate.sv")
    with open(models, "w") as handle:
        handle.write(CLOCK_GATE)
    sources = [models] + sorted(os.path.join(ROOT, "sim", name) for name in os.listdir(os.path.join(ROOT, "sim")))
    sources += [os.path.join(ROOT, path) for path in design["files"] + design["bench"]["files"]]

    # Seven backgrounds: the bench expects the fault's macro, and that bit alone
    bench = build("duckweed_tb", sources, work)
    status, verdict, found = status_line(bench, arguments.fault, os.path.join(work, "seven.log"))
    print(f"backgrounds: seven backgrounds: {verdict}")
    if verdict != "BENCH PASS":
        fail(f"March C- with seven backgrounds did not report the fault on its macro alone, see {work}/seven.log")

    # Solid background alone: the bench still expects the fault, so a clean status shows as a mismatch
    solid = build("solid_background_tb", sources + [os.path.join(HERE, "solid_background_tb.sv")], work)
    status, verdict, found = status_line(solid, arguments.fault, os.path.join(work, "solid.log"))
    if found is None and verdict == "BENCH PASS":
        fail(f"the solid background alone found the fault on its macro, see {work}/solid.log")
    if found is None:
        fail(f"the solid-background run printed no status, see {work}/solid.log")
    print(f"backgrounds: solid background alone: status {found.group(1)}, where the fault gives {found.group(2)}")
    if found.group(1).lower() != "c0000":
        fail(f"the solid background alone found the fault (status {found.group(1)}), so it does not need the other backgrounds")
    print("backgrounds: the fault is found only with the seven backgrounds")


if __name__ == "__main__":
    main()
