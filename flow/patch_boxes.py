# Cell and macro boxes of the patched top and its swept cells, for the patch's picture
import os
import odb


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def logic(master):
    return not master.isBlock() and not master.isFiller() and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER")


block = read(os.environ["PICTURE_DATABASE"])
start = read(os.environ["PICTURE_START_DATABASE"])
dbu = block.getDbUnitsPerMicron()
with open(os.environ["PATCH_REPORT"]) as channel:
    lines = channel.read().split("\n")
new_registers = {line.split()[1] for line in lines if line.startswith("new_register_cell ")}
swept = {line.split()[1] for line in lines if line.startswith("removed_cell ")}

with open(os.environ["PICTURE_BOXES"], "w") as channel:
    def write_box(group, box):
        channel.write(f"{group} {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} {box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}\n")

    write_box("die", block.getDieArea())
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName().replace("\\", "")
        if master.isBlock():
            write_box("macro", inst.getBBox())
        elif logic(master):
            patch = name.startswith("eco_") or name in new_registers
            write_box("patch" if patch else "start", inst.getBBox())
    found = 0
    for inst in start.getInsts():
        if inst.getName().replace("\\", "") in swept:
            write_box("swept", inst.getBBox())
            found += 1
    if found != len(swept):
        raise SystemExit(f"{found} of {len(swept)} swept cells found in the start database")
