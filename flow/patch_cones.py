# Functional patch of the routed top: the patched synthesis' cones of its changed registers
# are copied into the start database, and the gates that then drive nothing are swept.
#
# Registers are paired by name, up to the cell-type suffix that synthesis appends ($_SDFFE_...).
# A register changed when its next state, as a function of the registers, ports and macro
# outputs, differs between the base synthesis and the patched one, and the patched
# database is proved equal to the patched synthesis at every endpoint before it is written.

import gzip
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

import odb

base_database = os.environ["BASE_DATABASE"]
base_synth_json = os.environ["BASE_SYNTH_JSON"]
patch_synth_json = os.environ["PATCH_SYNTH_JSON"]
output_database = os.environ["OUTPUT_DATABASE"]
report_file = os.environ["PATCH_REPORT"]
liberty_files = os.environ["LIBERTY_FILES"].split()
cell_prefix = "eco_"


def fail(message):
    print(f"ERROR patch: {message}")
    sys.exit(1)


# Cell functions
class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as channel:
        text = channel.read()
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", stripped)
        if match and cell is None:
            cell = LibraryCell(match.group(1))
            cells[cell.name] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", stripped)
            if match and pin is None and depth == cell_depth + 1:
                pin = match.group(1)
                pin_depth = depth
            elif re.match(r"(ff|latch|statetable)\s*\(", stripped) and depth == cell_depth + 1:
                cell.sequential = True
            if stripped.startswith("clock_gating_integrated_cell"):
                cell.clock_gate = True
            if pin is not None and depth == pin_depth + 1:
                match = re.match(r"direction\s*:\s*(\w+)", stripped)
                if match:
                    cell.directions[pin] = match.group(1)
                match = re.match(r"function\s*:\s*\"(.*)\"", stripped)
                if match:
                    cell.functions[pin] = match.group(1)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = None
    return cells


library = {}
for path in liberty_files:
    library.update(read_liberty(path))
if not library:
    fail("no cells read from LIBERTY_FILES")


def kind_of(master):
    cell = library.get(master)
    if cell is None:
        return "block"
    if cell.clock_gate:
        return "clock_gate"
    if cell.sequential:
        return "latch" if master.startswith("DLL") else "flop"
    if not any(direction == "output" for direction in cell.directions.values()):
        return "physical"
    return "logic"


def register_key(name):
    return name.split("$")[0]


def plain(name):
    return name.replace("\\", "")


# Netlists
# A design is a set of nodes: cells with pins on nets, and ports. Net names are the
# synthesis' bit numbers for a netlist and the database's net names for the layout.
class Design:
    def __init__(self):
        self.cells = {}
        self.masters = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        self.block_directions = {}
        self.input_of = {}

    def add_pin(self, cell, pin, net, direction):
        self.cells[cell][pin] = net
        if direction == "output":
            self.drivers[net] = (cell, pin)
        else:
            self.loads[net].append((cell, pin))


def direction_of(master, pin, block_directions):
    if master in library:
        return library[master].directions.get(pin, "input")
    bit = re.sub(r"\[\d+\]$", "", pin)
    return block_directions.get((master, pin), block_directions.get((master, bit), "input"))


def read_synth(path, block_directions):
    with open(path) as channel:
        module = json.load(channel)["modules"]
    top = [name for name, body in module.items() if body.get("attributes", {}).get("top")] or ["duckweed"]
    body = module[top[0]]
    design = Design()
    for name, port in body["ports"].items():
        for index, bit in enumerate(port["bits"]):
            bit_name = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            if port["direction"] == "input":
                design.inputs[bit_name] = bit
            else:
                design.outputs[bit_name] = bit
    for name, cell in body["cells"].items():
        master = cell["type"]
        design.cells[name] = {}
        design.masters[name] = master
        for pin, bits in cell["connections"].items():
            for index, bit in enumerate(bits):
                pin_name = pin if master in library or len(bits) == 1 and (master, pin) in block_directions else f"{pin}[{index}]"
                design.add_pin(name, pin_name, bit, direction_of(master, pin_name, block_directions))
    design.input_of = {net: port for port, net in design.inputs.items()}
    return design


def read_layout(block):
    design = Design()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getIoType() == "INPUT":
            design.inputs[bterm.getName()] = net.getName()
        else:
            design.outputs[bterm.getName()] = net.getName()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getMaster().getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        name = plain(inst.getName())
        design.cells[name] = {}
        design.masters[name] = master
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            direction = "output" if iterm.isOutputSignal() else "input"
            design.add_pin(name, iterm.getMTerm().getName(), net.getName(), direction)
    design.input_of = {net: port for port, net in design.inputs.items()}
    return design


def endpoints(design):
    # Next states, clock-gate enables, macro and partition inputs, output ports
    points = {}
    for cell, pins in design.cells.items():
        master = design.masters[cell]
        kind = kind_of(master)
        if kind == "flop":
            if "D" in pins:
                points["register " + register_key(cell)] = pins["D"]
        elif kind == "clock_gate":
            if "ENA" in pins:
                points[f"enable {cell}"] = pins["ENA"]
        elif kind == "block":
            for pin, net in pins.items():
                if direction_of(master, pin, design.block_directions) != "output" and not re.search(r"scan|clk|CLK|clock", pin):
                    points[f"pin {cell}/{pin}"] = net
    for port, net in design.outputs.items():
        if not re.match(r"scan_out", port):
            points["port " + port] = net
    return points


# Combinational view for a proof
# Every endpoint becomes an output and every register, port and macro output an input, each
# named by its index in a table that both designs share, so that equiv_make pairs them.
def write_combinational(design, points, names, words, module, path):
    lines = [f"module {module} ("]
    body = []
    inputs = {}
    done = set()

    def net_name(net):
        if net in ("0", "x", "z"):
            return "1'b0"
        if net == "1":
            return "1'b1"
        return f"{module}_n" + re.sub(r"\W", "_", str(net))

    def word(name):
        if name not in words:
            words[name] = len(words)
        inputs[name] = f"i{words[name]}"
        return inputs[name]

    stack = [points[name] for name in names]
    while stack:
        net = stack.pop()
        if net in done or net in ("0", "1", "x", "z"):
            continue
        done.add(net)
        driver = design.drivers.get(net)
        if driver is None:
            source = design.input_of.get(net)
            body.append(f"  assign {net_name(net)} = {word('port ' + source) if source else chr(49) + chr(39) + 'b0'};")
            continue
        cell, pin = driver
        master = design.masters[cell]
        kind = kind_of(master)
        if kind == "block":
            body.append(f"  assign {net_name(net)} = {word(f'pin {cell}/{pin}')};")
        elif kind == "clock_gate":
            body.append(f"  assign {net_name(net)} = {word(f'clock {cell}')};")
        elif kind in ("flop", "latch"):
            state = word("register " + register_key(cell))
            body.append(f"  assign {net_name(net)} = {'~' if pin.startswith('QN') else ''}{state};")
        else:
            text = library[master].functions[pin]
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\bVDD\b", "1'b1", re.sub(r"\bVSS\b", "1'b0", expression))
            if expression.strip() in ("0", "1"):
                expression = "1'b" + expression.strip()
            pins = design.cells[cell]
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: net_name(pins[m.group(1)]) if m.group(1) in pins else m.group(0), expression)
            body.append(f"  assign {net_name(net)} = {expression};")
            for other_pin, other_net in pins.items():
                if library[master].directions.get(other_pin) == "input":
                    stack.append(other_net)
    outputs = []
    for name in names:
        outputs.append(f"o{names.index(name)}")
        body.append(f"  assign o{names.index(name)} = {net_name(points[name])};")
    every_input = [f"i{index}" for index in sorted(words.values())]
    lines[0] += ", ".join(every_input + outputs) + ");"
    lines += [f"  input {port};" for port in every_input]
    lines += [f"  output {port};" for port in outputs]
    lines += [f"  wire {net_name(net)};" for net in sorted(done, key=str)]
    lines += body
    lines.append("endmodule")
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def prove(left, right, left_points, right_points, names, folder):
    # Names of the endpoints that a proof does not show equal. Yosys builds a miter with a
    # comparison output for each endpoint, and ABC's SAT sweep (fraig) turns each proved
    # comparison into the constant 1.
    words = {}
    # The first pass fills the shared table, the second declares all of it on both sides
    for _ in range(2):
        write_combinational(left, left_points, names, words, "gold", f"{folder}/gold.v")
        write_combinational(right, right_points, names, words, "gate", f"{folder}/gate.v")
    script = (f"read_verilog {folder}/gold.v {folder}/gate.v; miter -equiv -flatten -make_outcmp gold gate miter; "
              f"hierarchy -top miter; flatten; techmap; opt_clean; aigmap; write_aiger -map {folder}/miter.map {folder}/miter.aig")
    result = subprocess.run(["yosys", "-q", "-l", f"{folder}/miter.log", "-p", script], capture_output=True, text=True)
    if result.returncode:
        fail(f"the miter was not built (see {folder}/miter.log)")
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {folder}/miter.aig; strash; fraig; write_aiger -s {folder}/fraiged.aig"],
                            capture_output=True, text=True)
    if result.returncode or not os.path.exists(f"{folder}/fraiged.aig"):
        fail(f"the SAT sweep did not run: {result.stdout[-500:]} {result.stderr[-500:]}")
    outputs = {}
    with open(f"{folder}/miter.map") as channel:
        for line in channel:
            fields = line.split()
            if fields[0] == "output" and fields[3].startswith("cmp_o"):
                outputs[int(fields[1])] = int(fields[3][5:])
    with open(f"{folder}/fraiged.aig", "rb") as channel:
        data = channel.read()
    header = data.split(b"\n", 1)[0].split()
    if header[0] != b"aig":
        fail(f"unexpected AIGER header {header}")
    latches, count = int(header[3]), int(header[4])
    literals = [int(line) for line in data.split(b"\n")[1 + latches:1 + latches + count]]
    # Yosys leaves out of the map the comparisons that it already found constant. Those
    # must be the constant 1, and must number as many as the endpoints that the map lacks.
    unnamed = [position for position in range(1, count) if position not in outputs]
    if len(literals) != count or len(unnamed) + len(outputs) != len(names) or any(literals[p] != 1 for p in unnamed):
        fail(f"the miter has {count} outputs and {len(outputs)} named comparisons for {len(names)} endpoints")
    return sorted(names[index] for position, index in outputs.items() if literals[position] != 1)


# Start database
database = odb.dbDatabase.create()
odb.read_db(database, base_database)
block = database.getChip().getBlock()
block_directions = {}
for library_db in database.getLibs():
    for master in library_db.getMasters():
        if master.getName() not in library:
            for mterm in master.getMTerms():
                direction = "output" if mterm.getIoType() == "OUTPUT" else "input"
                block_directions[(master.getName(), mterm.getName())] = direction
                block_directions[(master.getName(), re.sub(r"\[\d+\]$", "", mterm.getName()))] = direction

base_synth = read_synth(base_synth_json, block_directions)
patch_synth = read_synth(patch_synth_json, block_directions)
for design in (base_synth, patch_synth):
    design.block_directions = block_directions
layout = read_layout(block)
layout.block_directions = block_directions

# Changed registers
base_points = endpoints(base_synth)
patch_points = endpoints(patch_synth)
removed_points = sorted(set(base_points) - set(patch_points))
if removed_points:
    fail(f"the patched synthesis drops {len(removed_points)} endpoints, such as {removed_points[:3]}")
new_points = sorted(set(patch_points) - set(base_points))
proof_folder = os.environ["PATCH_WORK"]
os.makedirs(proof_folder, exist_ok=True)
changed_points = prove(base_synth, patch_synth, base_points, patch_points, sorted(set(base_points)), proof_folder)
unsupported = [name for name in changed_points + new_points if not name.startswith("register ")]
if unsupported:
    fail(f"only registers may change, not {unsupported[:5]}")
changed_registers = [name.split(" ", 1)[1] for name in changed_points + new_points]
print(f"Changed registers: {len(changed_points)}, new: {len(new_points)}")

# Cells of the layout by register key
layout_registers = {}
for cell, master in layout.masters.items():
    if kind_of(master) == "flop":
        layout_registers[register_key(cell)] = cell
patch_registers = {}
for cell, master in patch_synth.masters.items():
    if kind_of(master) == "flop":
        patch_registers[register_key(cell)] = cell

# Cones in the patched synthesis
cone = set()
for key in changed_registers:
    stack = [patch_synth.cells[patch_registers[key]]["D"]]
    while stack:
        net = stack.pop()
        driver = patch_synth.drivers.get(net)
        if driver is None:
            continue
        cell, pin = driver
        if kind_of(patch_synth.masters[cell]) != "logic" or cell in cone:
            continue
        cone.add(cell)
        master = patch_synth.masters[cell]
        for other_pin, other_net in patch_synth.cells[cell].items():
            if library[master].directions.get(other_pin) == "input":
                stack.append(other_net)

# Start nets for the cone's inputs
# A port that feeds a chain of buffers in the layout is taken after the last of them, as
# the layout's own loads take it.
created_cells = []
created_nets = {}
touched_nets = set()
inverters = {}


def new_net(name):
    net = odb.dbNet.create(block, name)
    if net is None:
        fail(f"net {name} exists")
    return net


def layout_net(name):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name} in the start database")
    return net


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(re.sub(r"([\[\]])", r"\\\1", name))
    return inst


def after_buffers(net_name):
    while True:
        loads = layout.loads.get(net_name, [])
        if len(loads) != 1 or net_name in layout.outputs.values():
            return net_name
        cell, pin = loads[0]
        master = layout.masters[cell]
        if not re.match(r"(BUF|HB)", master):
            return net_name
        outputs = [net for p, net in layout.cells[cell].items() if p == "Y"]
        if not outputs:
            return net_name
        net_name = outputs[0]


# New registers
# Each must be clocked straight from clk_core or clk_fabric in the patched synthesis. The
# place step hangs it on an ungated leaf of that clock.
new_flops = {}
new_clocks = {}
for key in changed_registers:
    if key not in layout_registers:
        name = patch_registers[key]
        clock = patch_synth.input_of.get(patch_synth.cells[name].get("CLK"))
        if clock not in ("clk_core", "clk_fabric"):
            fail(f"new register {name} is not clocked straight from clk_core or clk_fabric")
        # A start register's name keeps the netlist's escaped brackets, and a new one
        # must too, or the written netlist and parasitics name its pins apart.
        master = database.findMaster("SDFHx1_ASAP7_75t_L")
        inst = odb.dbInst.create(block, master, re.sub(r"([\[\]])", r"\\\1", name))
        if inst is None:
            fail(f"cannot create register {name}")
        new_flops[key] = inst
        new_clocks[key] = clock
        created_cells.append(inst)


def start_net(bit):
    # The layout's net for an input of the copied cones
    if bit in created_nets:
        return created_nets[bit]
    if bit in ("0", "1", "x", "z"):
        fail(f"constant {bit} at a cone input")
    driver = patch_synth.drivers.get(bit)
    if driver is None:
        ports = [port for port, net in patch_synth.inputs.items() if net == bit]
        if not ports:
            fail(f"undriven net {bit} in the patched synthesis")
        net = layout_net(after_buffers(layout.inputs[ports[0]]))
    else:
        cell, pin = driver
        kind = kind_of(patch_synth.masters[cell])
        if kind == "flop":
            key = register_key(cell)
            if key in new_flops:
                inst = new_flops[key]
                iterm = inst.findITerm("QN")
                if iterm.getNet() is None:
                    iterm.connect(new_net(f"{cell_prefix}net_{re.sub(r'\W', '', key)}"))
                net = iterm.getNet()
                if not pin.startswith("QN"):
                    fail(f"new register {key} read at {pin}")
            else:
                if key not in layout_registers:
                    fail(f"register {key} is not in the start database")
                layout_cell = layout_registers[key]
                pins = layout.cells[layout_cell]
                wanted_inverted = pin.startswith("QN")
                if ("QN" in pins) == wanted_inverted or ("Q" in pins) != wanted_inverted:
                    net = layout_net(pins["QN" if wanted_inverted else "Q"])
                else:
                    source = pins["Q"] if "Q" in pins else pins["QN"]
                    if source not in inverters:
                        inst = odb.dbInst.create(block, database.findMaster("INVx1_ASAP7_75t_R"), f"{cell_prefix}inverter_{len(inverters)}")
                        created_cells.append(inst)
                        inst.findITerm("A").connect(layout_net(source))
                        output = new_net(f"{cell_prefix}inverter_net_{len(inverters)}")
                        inst.findITerm("Y").connect(output)
                        inverters[source] = output
                    net = inverters[source]
        elif kind == "block":
            inst = find_inst(cell)
            if inst is None or inst.findITerm(pin) is None or inst.findITerm(pin).getNet() is None:
                fail(f"no connected pin {cell}/{pin} in the start database")
            net = inst.findITerm(pin).getNet()
        else:
            fail(f"cone input {bit} driven by {kind} {cell}")
    created_nets[bit] = net
    touched_nets.add(net.getName())
    return net


# Copied cells
cone_nets = {}
for cell in sorted(cone):
    master_name = patch_synth.masters[cell]
    master = database.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    inst = odb.dbInst.create(block, master, cell_prefix + re.sub(r"\W", "", cell))
    if inst is None:
        fail(f"cannot create {cell}")
    created_cells.append(inst)
    for pin, bit in patch_synth.cells[cell].items():
        if library[master_name].directions.get(pin) == "output":
            if bit not in created_nets:
                created_nets[bit] = new_net(f"{cell_prefix}net_{bit}")
            inst.findITerm(pin).connect(created_nets[bit])
for cell in sorted(cone):
    inst = find_inst(cell_prefix + re.sub(r"\W", "", cell))
    master_name = patch_synth.masters[cell]
    for pin, bit in patch_synth.cells[cell].items():
        if library[master_name].directions.get(pin) != "output":
            inst.findITerm(pin).connect(start_net(bit))

# Registers onto their new cones
dead_before = set()
for inst in block.getInsts():
    if kind_of(inst.getMaster().getName()) == "logic":
        if all(iterm.getNet() is None or (len(iterm.getNet().getITerms()) == 1 and not iterm.getNet().getBTerms().__len__())
               for iterm in inst.getITerms() if iterm.isOutputSignal()):
            dead_before.add(inst.getName())
old_drivers = []
for key in changed_registers:
    if key in new_flops:
        inst = new_flops[key]
    else:
        inst = find_inst(layout_registers[key])
        old = inst.findITerm("D").getNet()
        if old is not None:
            old_drivers.append(old)
            touched_nets.add(old.getName())
        inst.findITerm("D").disconnect()
    inst.findITerm("D").connect(start_net(patch_synth.cells[patch_registers[key]]["D"]))

# Dead gates
removed = []
while True:
    dead = []
    for inst in block.getInsts():
        if inst.getName() in dead_before or kind_of(inst.getMaster().getName()) != "logic":
            continue
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if all(iterm.getNet() is None or (len(iterm.getNet().getITerms()) == 1 and len(iterm.getNet().getBTerms()) == 0)
               for iterm in outputs):
            dead.append(inst)
    if not dead:
        break
    for inst in dead:
        removed.append((inst.getName(), inst.getMaster().getName()))
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and not iterm.getNet().isSpecial():
                touched_nets.add(iterm.getNet().getName())
        odb.dbInst.destroy(inst)
dangling = 0
for net in list(block.getNets()):
    if not net.isSpecial() and len(net.getITerms()) == 0 and len(net.getBTerms()) == 0:
        odb.dbNet.destroy(net)
        dangling += 1

# Places of new cells
# Each new cell starts at the mean of the placed cells that it connects to, repeated so
# that cells deep in a cone follow their neighbours. Detailed placement legalises them.
placed = {}
for _ in range(4):
    for inst in created_cells:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial():
                continue
            for other in net.getITerms():
                other_inst = other.getInst()
                if other_inst == inst:
                    continue
                if other_inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "FIXED") and other_inst not in created_cells:
                    points.append(other_inst.getLocation())
                elif other_inst.getName() in placed:
                    points.append(placed[other_inst.getName()])
            for bterm in net.getBTerms():
                box = bterm.getBBox()
                points.append((box.xCenter(), box.yCenter()))
        if points:
            placed[inst.getName()] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
for inst in created_cells:
    if inst.getName() not in placed:
        fail(f"no place for {inst.getName()}")
    x, y = placed[inst.getName()]
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")

# Patched layout against the patched synthesis
# Scan pins are left open here; the scan and clock step connects them.
patched = read_layout(block)
patched.block_directions = block_directions
patched_points = endpoints(patched)
names = sorted(set(patch_points))
missing = [name for name in names if name not in patched_points]
if missing:
    fail(f"{len(missing)} endpoints of the patched synthesis missing in the layout, such as {missing[:5]}")
os.makedirs(f"{proof_folder}/patched", exist_ok=True)
differing = prove(patch_synth, patched, patch_points, patched_points, names, f"{proof_folder}/patched")
if differing:
    fail(f"{len(differing)} endpoints differ from the patched synthesis, such as {differing[:5]}")

odb.write_db(database, output_database)
with open(os.environ["PATCH_NETS"], "w") as channel:
    for name in sorted(touched_nets):
        if block.findNet(name) is not None:
            channel.write(name + "\n")
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is None and net.getName() not in touched_nets:
            channel.write(net.getName() + "\n")

# Report
kinds = defaultdict(int)
for inst in created_cells:
    kinds[re.sub(r"_ASAP7.*", "", inst.getMaster().getName())] += 1
removed_kinds = defaultdict(int)
for name, master in removed:
    removed_kinds[re.sub(r"_ASAP7.*", "", master)] += 1
with open(report_file, "w") as channel:
    channel.write(f"changed_registers {len(changed_points)}\n")
    channel.write(f"new_registers {len(new_points)}\n")
    channel.write(f"cells_added {len(created_cells)}\n")
    channel.write(f"cells_removed {len(removed)}\n")
    channel.write(f"nets_removed {dangling}\n")
    channel.write(f"endpoints_compared {len(names)}\n")
    for name in changed_points + new_points:
        channel.write(f"changed {name}\n")
    for key, inst in sorted(new_flops.items()):
        channel.write(f"new_register_cell {plain(inst.getName())}\n")
        channel.write(f"new_register_clock {plain(inst.getName())} {new_clocks[key]}\n")
    for kind in sorted(kinds):
        channel.write(f"added {kind} {kinds[kind]}\n")
    for kind in sorted(removed_kinds):
        channel.write(f"removed {kind} {removed_kinds[kind]}\n")
    for name, master in sorted(removed):
        channel.write(f"removed_cell {name} {master}\n")

# Frozen check's exceptions
# The swept cells are the only start cells that leave, and the new registers the only new
# clock sinks. make -f flow/patch.mk patch-except copies this list into the sign-off
# configuration.
names = sorted(plain(inst.getName()).split("$")[0] + "*" for inst in new_flops.values())
names += sorted(plain(name) for name, master in removed)
with open(os.environ["PATCH_EXCEPT"], "w") as channel:
    channel.write("# Generated by make -f flow/patch.mk patch-except from the cone step: new registers, then swept cells\n")
    channel.write("[frozen]\nexcept = [\n")
    channel.write(",\n".join(f'  "{name}"' for name in names))
    channel.write("\n]\n")
print(open(report_file).read().split("changed register")[0])
