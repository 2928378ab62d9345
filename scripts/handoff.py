#!/usr/bin/env python3
"""Hand-off folder of duckweed from the signed-off databases of both levels, with its manifest."""

import argparse
import datetime
import hashlib
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ["ss", "tt", "ff"]
MODES = {"duckweed": ["func", "shift", "capture", "mbist", "tap"], "duckweed_stage": ["func", "shift", "capture", "mbist"]}


def fail(message):
    print(f"FAIL handoff: {message}")
    sys.exit(1)


def wanted(level, views):
    """Each file of a level's hand-off and its source in the level's build folder."""
    files = {f"{level}.v": f"{views}/{level}.v", f"{level}.lef": f"{views}/{level}.lef",
             f"{level}.chains": f"{views}/{level}.chains"}
    for corner in CORNERS:
        files[f"{level}.{corner}.lib"] = f"{views}/{level}.{corner}.lib"

        # ASAP7 has one set of extraction rules, so every corner reads the same
        # extraction. Each corner gets its own file all the same, so that a chip flow that
        # takes one SPEF a corner reads this one.
        files[f"{level}.{corner}.spef"] = f"{views}/{level}.spef"
    for mode in MODES[level]:
        files[f"{level}.{mode}.sdc"] = f"{views}/{level}.{mode}.sdc"
    return files


def stamp(path):
    time = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return time.strftime("%Y-%m-%dT%H:%M:%SZ")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_gds(path, stages):
    """The top's GDS holds the stages with their layout, and fill."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.cell("duckweed")
    stage = layout.cell("duckweed_stage")
    if top is None or stage is None:
        return ["no duckweed or duckweed_stage cell"]
    misses = []
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == stage.cell_index())
    if placed != stages:
        misses.append(f"{placed} duckweed_stage instances, not {stages}")
    if stage.is_empty():
        misses.append("duckweed_stage is empty")
    fillers = [cell.name for cell in layout.each_cell() if cell.name.startswith("FILLER")]
    if not fillers:
        misses.append("no filler cells")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's build folder")
    parser.add_argument("--stage", required=True, help="the stage's build folder")
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    arguments = parser.parse_args()
    top, stage, out = (os.path.realpath(path) for path in (arguments.top, arguments.stage, arguments.out))

    # A failed run leaves a folder without a manifest
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    runs = {}
    for level, folder in (("duckweed", top), ("duckweed_stage", stage)):
        database = f"{folder}/final.odb"
        if not os.path.isfile(database):
            fail(f"no database {database}")
        runs[level] = f"{database}@{stamp(database)}"
    describe = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True, text=True)
    if describe.returncode:
        fail(f"git describe: {describe.stderr.strip()}")
    commit = describe.stdout.strip()

    files = {"duckweed.gds": ("duckweed", f"{top}/final.gds")}
    for level, folder in (("duckweed", top), ("duckweed_stage", stage)):
        for name, source in wanted(level, f"{folder}/views").items():
            files[name] = (level, source)
    missing = [source for _, source in files.values() if not os.path.isfile(source)]
    if missing:
        fail(f"{len(missing)} views missing: " + ", ".join(sorted(set(missing))))

    # Layout
    misses = check_gds(files["duckweed.gds"][1], 4)
    if misses:
        fail(f"{files['duckweed.gds'][1]}: " + ", ".join(misses))
    for name, (_, source) in files.items():
        shutil.copyfile(source, f"{out}/{name}")

    # TAP table from the RTL, whose memories must be those of the final netlists
    table = f"{out}/duckweed.tap"
    result = subprocess.run([sys.executable, f"{ROOT}/scripts/tap_table.py", "--output", table,
                             "--netlist", f"duckweed={top}/views/duckweed.v",
                             "--netlist", f"duckweed_stage={stage}/views/duckweed_stage.v",
                             "--check-document", f"{ROOT}/doc/interface.rst"])
    if result.returncode:
        fail("the TAP table disagrees with the final netlists or the interface specification")
    files["duckweed.tap"] = ("duckweed", f"{ROOT}/scripts/tap_table.py")

    # Manifest, written last
    rows = [("file", "sha256", "commit", "run", "source")]
    for name in sorted(files):
        level, source = files[name]
        rows.append((name, checksum(f"{out}/{name}"), commit, runs[level], source))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    with open(f"{out}/MANIFEST", "w") as handle:
        handle.write("# Hand-off of duckweed, written by make handoff. commit is git describe --always --dirty of the\n")
        handle.write("# checkout that wrote it; run is the level's final database and its time (UTC).\n")
        for row in rows:
            handle.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[4] + "\n")
    print(f"handoff: {len(files)} files in {out}, commit {commit}, pass")


if __name__ == "__main__":
    main()
