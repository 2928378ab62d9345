#!/usr/bin/env python3
"""scripts/layout_rules.py on drawn faults, one a rule, and on the same shapes at the limit."""

import argparse
import os
import subprocess
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "layout_rules.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import layout_rules  # noqa: E402

# Each case is a rule, a pair of boxes (nm) whose facing edges stand a gap apart, the
# faulty gap and the clean one. The clean gap is the largest spacing that the design rule
# manual asks of those two edges: an edge of 80 nm or more on M8 or M9 also needs 80 nm
# (S.5), so no clean layout holds S.2 at its own 43 nm.
LOW_CASES = [
    # tip of an 18 nm wire against the side of a long wire
    ("S.2", lambda gap: [(0, 0, 200, 18), (200 + gap, -100, 218 + gap, 200)], 24, 25),
    # tips 30 nm wide, on wires 300 nm long
    ("S.3", lambda gap: [(0, 0, 300, 30), (300 + gap, 0, 600 + gap, 30)], 26, 27),
    # tips 18 nm wide
    ("S.4", lambda gap: [(0, 0, 300, 18), (300 + gap, 0, 600 + gap, 18)], 30, 31),
    # a 30 nm tip against an 18 nm tip
    ("S.5", lambda gap: [(0, 0, 300, 30), (300 + gap, 6, 600 + gap, 24)], 30, 31),
]
HIGH_CASES = [
    ("S.2", lambda gap: [(0, 0, 50, 50), (50 + gap, -15, 150 + gap, 65)], 42, 80),
    ("S.3", lambda gap: [(0, 0, 50, 50), (50 + gap, 0, 100 + gap, 50)], 45, 46),
    ("S.4", lambda gap: [(0, 0, 70, 70), (70 + gap, 0, 140 + gap, 70)], 59, 60),
    ("S.5", lambda gap: [(0, 0, 100, 100), (100 + gap, 0, 200 + gap, 100)], 79, 80),
    ("S.6", lambda gap: [(0, 0, 200, 200), (200 + gap, 0, 400 + gap, 200)], 119, 120),
    ("S.7", lambda gap: [(0, 0, 200, 600), (200 + gap, 0, 400 + gap, 600)], 499, 500),
    ("S.8", lambda gap: [(0, 0, 200, 1200), (200 + gap, 0, 400 + gap, 1200)], 999, 1000),
]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    return parser.parse_args()


def write(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("case")
    for (layer, datatype), x0, y0, x1, y1 in boxes:
        top.shapes(layout.layer(layer, datatype)).insert(db.Box(x0 * 4, y0 * 4, x1 * 4, y1 * 4))
    layout.write(path)


def broken(work, name, boxes):
    """The rules that the check reports broken on these boxes."""
    gds = os.path.join(work, f"{name}.gds")
    report = os.path.join(work, f"{name}.rpt")
    write(gds, boxes)
    result = subprocess.run([sys.executable, CHECK, "--gds", gds, "--top", "case", "--report", report, "--threads", "1"],
                            capture_output=True, text=True)
    if not os.path.isfile(report) or result.returncode not in (0, 1):
        print(result.stdout + result.stderr)
        sys.exit(f"FAIL layout_rules test: the check did not run on {name}")
    rules = set()
    with open(report) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) > 1 and not line.startswith(" ") and fields[1].isdigit() and int(fields[1]):
                rules.add(fields[0])
    if bool(rules) != (result.returncode == 1):
        sys.exit(f"FAIL layout_rules test: exit code {result.returncode} with {sorted(rules)} broken on {name}")
    return rules


def main():
    options = arguments()
    os.makedirs(options.work, exist_ok=True)
    cases = []

    # Cuts: flush with both metals, then 1 nm past the lower or the upper one
    for cut, (number, below, above) in layout_rules.CUT.items():
        for low, high, name in ((0, 0, "clean"), (1, 0, "below"), (0, 1, "above")):
            boxes = [((layout_rules.METAL[below], 0), 34 + low, 0, 100, 100),
                     ((layout_rules.METAL[above], 0), 34 + high, 0, 100, 100),
                     ((number, 0), 34, 34, 66, 66)]
            cases.append((f"{cut}_{name}", boxes, {f"{cut}.AUX.1"} if low or high else set()))

    # Spacing at short edges
    for metal, rules in layout_rules.SPACING_RULES.items():
        table = LOW_CASES if rules is layout_rules.LOW_RULES else HIGH_CASES
        for rule, shapes, faulty, clean in table:
            for gap, name, expected in ((clean, "clean", set()), (faulty, "faulty", {f"{metal}.{rule}"})):
                boxes = [((layout_rules.METAL[metal], 0), *box) for box in shapes(gap)]
                cases.append((f"{metal}_{rule}_{name}", boxes, expected))

    # A pin shape counts as metal
    cases.append(("M2_pin", [((20, 0), 0, 0, 200, 18), ((20, 251), 200 + 20, -100, 238, 200)], {"M2.S.2"}))

    misses = 0
    for name, boxes, expected in cases:
        found = broken(options.work, name, boxes)
        if expected and not expected <= found:
            print(f"MISS {name}: expected {sorted(expected)}, found {sorted(found)}")
            misses += 1
        elif not expected and found:
            print(f"MISS {name}: expected nothing, found {sorted(found)}")
            misses += 1
    if misses:
        sys.exit(f"FAIL layout_rules test: {misses} of {len(cases)} cases")
    print(f"PASS layout_rules test: {len(cases)} cases")


if __name__ == "__main__":
    main()
