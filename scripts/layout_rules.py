#!/usr/bin/env python3
"""Whole-die layout rules that the sign-off deck reads in windows only, or not at all."""

import argparse
import sys

import klayout.db as db

# GDS layers of the platform's layer map
METAL = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
CUT = {"V1": (21, "M1", "M2"), "V2": (25, "M2", "M3"), "V3": (35, "M3", "M4"), "V4": (45, "M4", "M5"),
       "V5": (55, "M5", "M6"), "V6": (65, "M6", "M7"), "V7": (75, "M7", "M8"), "V8": (85, "M8", "M9")}

# Spacing by edge length, from the design rule manual's M1-M3 and M8-M9 tables, in nm.
# Each rule is (name, edges of one class, edges of the other class, spacing), a class
# being an edge length range [low, high) in nm. M1 to M3 count an edge of 36 nm or less as
# a tip, and M8 and M9 one under 80 nm. Side-to-side spacing and corners are left to the
# deck, which checks them.
INFINITE = 1e9
LOW_TIP = (0, 36.001)
LOW_SIDE = (36.001, INFINITE)
LOW_RULES = [
    ("S.2", LOW_TIP, LOW_SIDE, 25),
    ("S.3", (24, 36.001), (24, 36.001), 27),
    ("S.4", (0, 24), (0, 24), 31),
    ("S.5", (24, 36.001), (0, 24), 31),
]
HIGH_RULES = [
    ("S.2", (0, 80), (80, INFINITE), 43),
    ("S.3", (0, 80), (0, 80), 46),
    ("S.4", (60, 80), (0, INFINITE), 60),
    ("S.5", (80, 120), (0, INFINITE), 80),
    ("S.6", (120, 500), (0, INFINITE), 120),
    ("S.7", (500, 1000), (0, INFINITE), 500),
    ("S.8", (1000, INFINITE), (0, INFINITE), 1000),
]
SPACING_RULES = {"M1": LOW_RULES, "M2": LOW_RULES, "M3": LOW_RULES, "M8": HIGH_RULES, "M9": HIGH_RULES}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--places", type=int, default=20, help="places listed for each rule")
    return parser.parse_args()


def nm(layout, value):
    return int(round(value / (layout.dbu * 1000.0)))


def span_text(span):
    low, high = span
    if high >= INFINITE:
        if not low:
            return "any length"
        return f"over {int(low)} nm" if low % 1 else f"{int(low)} nm or more"
    return f"{int(low)} to {int(high)} nm"


def edge_class(edges, layout, span):
    low, high = span
    if high >= INFINITE:
        return edges.with_length(nm(layout, low), None, False)
    return edges.with_length(nm(layout, low), nm(layout, high), False)


def main():
    options = arguments()
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"FAIL layout_rules: no cell {options.top} in {options.gds}")

    store = db.DeepShapeStore()
    store.threads = options.threads
    regions = {}

    def region(number):
        if number not in regions:
            # Pin shapes on datatype 251 are metal as much as the drawing on datatype 0
            indexes = [layout.find_layer(number, datatype) for datatype in (0, 251)]
            indexes = [index for index in indexes if index is not None]
            if indexes:
                regions[number] = db.Region(db.RecursiveShapeIterator(layout, top, indexes), store)
            else:
                regions[number] = db.Region()
        return regions[number]

    lines = [f"layout rules of {options.top} in {options.gds}, whole die {top.dbbox()}"]
    failures = 0

    def record(rule, markers, text, gaps=False):
        nonlocal failures
        count = markers.count()
        if gaps and count:
            smallest = min(pair.distance() for pair in markers.each()) * layout.dbu * 1000
            text += f", smallest {smallest:.1f} nm"
        lines.append(f"{rule:<12} {count:>8}  {text}")
        if count:
            failures += 1
        for number, marker in enumerate(markers.each()):
            if number == options.places:
                lines.append(f"{'':<12} {'':>8}  and {count - number} more")
                break
            box = marker.bbox()
            centre = box.center()
            lines.append(f"{'':<12} {'':>8}  at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) um, "
                         f"{box.width() * layout.dbu * 1000:.1f} x {box.height() * layout.dbu * 1000:.1f} nm")

    # Each cut inside the metal above and below it
    for name, (number, below, above) in CUT.items():
        cuts = region(number)
        outside = (cuts - region(METAL[below])) + (cuts - region(METAL[above]))
        record(f"{name}.AUX.1", outside, f"{name} must be inside {below} and {above}")

    # Spacing at short edges, between edges facing each other across a gap
    for metal, rules in SPACING_RULES.items():
        edges = region(METAL[metal]).edges()
        for rule, first, second, spacing in rules:
            one = edge_class(edges, layout, first)
            if first == second:
                pairs = one.space_check(nm(layout, spacing), False, db.Metrics.Projection)
            else:
                other = edge_class(edges, layout, second)
                pairs = one.separation_check(other, nm(layout, spacing), False, db.Metrics.Projection)
            record(f"{metal}.{rule}", pairs, f"{metal} gap under {spacing} nm between edges of "
                   f"{span_text(first)} and {span_text(second)}", gaps=True)

    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith(" ")))
    if failures:
        print(f"FAIL layout_rules: {failures} rules broken in {options.top} (report {options.report})")
        sys.exit(1)
    print(f"PASS layout_rules: {options.top}, {len(CUT)} via rules and {sum(map(len, SPACING_RULES.values()))} spacing rules")


if __name__ == "__main__":
    main()
