#!/usr/bin/env python3
"""Proves, term by term, which carry-propagate terms of the lane adder change no sum when stuck at 0."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TIMEOUT = 600

# The term as the RTL writes it, and its mutant
TERM = "carry_propagate[i] = carry_propagate[i] & carry_propagate[i - distance];"
STUCK = "carry_propagate[i] = (i == {i} && distance == {d}) ? 1'b0 : carry_propagate[i] & carry_propagate[i - distance];"

MITER = """module adder_miter
  import duckweed_pkg::*;
(
  input logic [ELEMENT_WIDTH-1:0] a,
  input logic [ELEMENT_WIDTH-1:0] b
);

{original}

{mutant}

  always_comb begin
    assert (add(a, b) == add_mutant(a, b));
  end

endmodule
"""

SBY = """[options]
mode prove

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang --top adder_miter duckweed_pkg.sv miter.sv
prep -top adder_miter

[files]
{package}
miter.sv
"""


def fail(message):
    print(f"FAIL adder_terms: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="build folder for this run")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    with open(os.path.join(ROOT, "rtl", "duckweed_lane_pair.sv")) as handle:
        text = handle.read()
    found = re.search(r"^\s*function automatic logic \[ELEMENT_WIDTH-1:0\] add\(.*?^\s*endfunction", text, re.M | re.S)
    if found is None or found.group(0).count(TERM) != 1:
        fail("the lane adder or its propagate term is not where this proof expects it")
    original = found.group(0)
    with open(os.path.join(ROOT, "rtl", "duckweed_pkg.sv")) as handle:
        width = int(re.search(r"ELEMENT_WIDTH\s*=\s*(\d+)", handle.read()).group(1))

    # Every term of the prefix tree, by bit and distance
    terms = [(i, d) for d in [1 << level for level in range(width.bit_length() - 1)] for i in range(d, width)]
    proved, differ = [], []
    for i, d in terms:
        folder = os.path.join(work, f"term_{i}_{d}")
        os.makedirs(folder, exist_ok=True)
        mutant = original.replace(" add(", " add_mutant(").replace(TERM, STUCK.format(i=i, d=d))
        with open(os.path.join(folder, "miter.sv"), "w") as handle:
            handle.write(MITER.format(original=original, mutant=mutant))
        with open(os.path.join(folder, "proof.sby"), "w") as handle:
            handle.write(SBY.format(package=os.path.join(ROOT, "rtl", "duckweed_pkg.sv")))
        try:
            result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                                    timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            fail(f"term i={i} distance={d} undecided after {TIMEOUT} s")
        if "DONE (PASS" in result.stdout:
            proved.append((i, d))
        elif "DONE (FAIL" in result.stdout:
            differ.append((i, d))
        else:
            fail(f"term i={i} distance={d}: SBY gave no verdict, see {folder}/proof")
    print(f"adder_terms: {len(terms)} terms, {len(proved)} change no sum when stuck at 0, "
          f"{len(differ)} change some sum")
    print("adder_terms: no effect: " + " ".join(f"{i}/{d}" for i, d in proved))


if __name__ == "__main__":
    main()
