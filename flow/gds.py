# GDS of the routed design: its DEF merged with the cells' and the blocks' GDS
import os
import re
import sys
import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = os.environ["LEVEL"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fakeram.*|fakeregfile.*"))

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# The technology's LEF paths count from the DEF's folder, which would lose the vias
# with a warning only, so every LEF is named here. The cells' GDS is drawn in 0.25 nm
# units, and a layout takes the unit of each file read into it without scaling what it
# holds, so the DEF is read in that unit too (KLayout warns that the DEF's differs).
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.dbu = 0.00025
with open(os.environ["GDS_LEFS"]) as lef_list:
    options.lefdef_config.lef_files = lef_list.read().split()

layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {os.environ['GDS_DEF']}")

# Cells from LEF keep only their vias; their drawn views come from the GDS files.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# A block's GDS holds the platform's cells too. It is read last and overwrites, so that
# no cell gets its shapes twice.
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("L", "R", "SL")]
block_gds = os.environ.get("GDS_BLOCKS", "").split()
for path in cell_gds:
    layout.read(path)
overwrite = db.LoadLayoutOptions()
overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_gds:
    layout.read(path, overwrite)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top_name:
        if allow_empty.fullmatch(cell.name):
            print(f"[WARNING] {cell.name} has no GDS and stays empty")
        else:
            print(f"[ERROR] {cell.name} has no GDS")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"{errors} cells without layout")

result.write(os.environ["GDS"])
print(f"{os.environ['GDS']}: {sum(1 for _ in result.each_cell())} cells")
