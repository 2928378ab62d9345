#!/usr/bin/env python3
"""TAP instruction table and RUNBIST bit order of duckweed, read from the RTL."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RTL = os.path.join(ROOT, "rtl")

# Levels hardened on their own, whose instance names the top's netlist joins with "/"
HARDENED = {"duckweed_stage"}
MACRO_CELL = re.compile(r"^fake\w+$")


def fail(message):
    print(f"FAIL tap_table: {message}")
    sys.exit(1)


def source(name):
    path = os.path.join(RTL, name)
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def find(pattern, text, what):
    match = re.search(pattern, text, flags=re.S)
    if not match:
        fail(f"the RTL no longer reads as expected: {what}")
    return match


def value(text, constants):
    """A SystemVerilog literal, or an integer expression of known constants."""
    text = text.strip()
    if literal := re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", text):
        return int(literal.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[literal.group(2)])
    expression = re.sub(r"[A-Za-z_]\w*", lambda name: str(constants[name.group(0)]) if name.group(0) in constants
                        else fail(f"unknown constant {name.group(0)} in '{text}'"), text)
    if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
        fail(f"cannot evaluate '{text}'")
    return eval(expression.replace("/", "//"))


def package_constants():
    constants = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", source("duckweed_pkg.sv")):
        constants[name] = value(expression, constants)
    return constants


def instances(text):
    """Instances of a module body: (cell, name, connections, loop), loop being (variable, count, block) or None."""
    found = []
    loops = [(match.start(), match.end(), match.group(1), match.group(2))
             for match in re.finditer(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\w+\s*<\s*(\w+)\s*;[^)]*\)\s*begin\s*:\s*(\w+)",
                                      text)]
    for match in re.finditer(r"(?m)^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(((?:[^;]|\n)*?)\);", text):
        cell, name, body = match.groups()
        if cell in {"module", "if", "for", "assign", "always_ff", "always_comb", "case", "else", "begin"}:
            continue
        loop = None
        for start, end, variable, count in loops:
            if start < match.start() and text[end:match.start()].strip() == "":
                block = re.search(r"begin\s*:\s*(\w+)\s*$", text[start:end]).group(1)
                loop = (variable, count, block)
        found.append((cell, name, body, loop))
    return found


def connection(body, port):
    match = re.search(r"\.%s\s*\(\s*([^()]*?)\s*\)" % port, body)
    return match.group(1) if match else None


def fail_bits(module, signal, constants, prefix, joiner):
    """Macro instance behind each bit of a fail vector: {bit: (path, cell)}."""
    text = source(f"{module}.sv")
    macros = [(cell, name) for cell, name, _, _ in instances(text) if MACRO_CELL.match(cell)]
    if macros:
        if len(macros) != 1:
            fail(f"{module} holds {len(macros)} memories behind one fail bit")
        cell, name = macros[0]
        return {0: (prefix + joiner + name if prefix else name, cell)}
    bits = {}
    for cell, name, body, loop in instances(text):
        wire = connection(body, "mbist_fail")
        if wire is None or MACRO_CELL.match(cell):
            continue
        select = re.fullmatch(r"%s(?:\[([^\]]+)\])?" % signal, wire)
        if not select:
            continue
        copies = [(None, name)]
        if loop:
            variable, count, block = loop
            copies = [(index, f"{block}[{index}].{name}") for index in range(value(count, constants))]
        for index, instance in copies:
            local = dict(constants)
            if index is not None:
                local[loop[0]] = index
            bit_range = select.group(1)
            if bit_range is None:
                first, width = 0, 1
            elif "+:" in bit_range:
                first, width = (value(part, local) for part in bit_range.split("+:"))
            else:
                first, width = value(bit_range, local), 1
            child_joiner = "/" if cell in HARDENED else "."
            path = prefix + joiner + instance if prefix else instance
            below = fail_bits(cell, "mbist_fail", constants, path, child_joiner)
            if len(below) != width:
                fail(f"{path} drives {width} fail bits but holds {len(below)} memories")
            for offset in range(width):
                bits[first + offset] = below[offset]
    return bits


def read_design():
    constants = package_constants()
    tap = source("duckweed_tap.sv")
    top = source("duckweed.sv")
    controller = source("duckweed_mbist_controller.sv")

    # Instruction register
    codes = {}
    for width, name, code in re.findall(r"localparam\s+logic\s*\[(\d+):0\]\s*INSTRUCTION_(\w+)\s*=\s*([^;]+);", tap):
        codes[name] = (value(code, constants), int(width) + 1)
    ir_length = int(find(r"logic\s*\[(\d+):0\]\s*instruction_shift\s*;", tap, "instruction register").group(1)) + 1
    if any(width != ir_length for _, width in codes.values()):
        fail("instruction codes differ in width from the instruction register")
    capture = find(r"state\s*==\s*CAPTURE_IR\s*\)\s*begin\s*instruction_shift\s*<=\s*INSTRUCTION_(\w+)\s*;", tap,
                   "Capture-IR").group(1)
    reset = find(r"next_state\s*==\s*TEST_LOGIC_RESET\s*\)\s*begin\s*next_instruction\s*=\s*INSTRUCTION_(\w+)\s*;", tap,
                 "Test-Logic-Reset instruction").group(1)
    trst = find(r"if\s*\(\s*!trst_n\s*\)\s*begin.*?instruction\s*<=\s*INSTRUCTION_(\w+)\s*;", tap, "trst_n").group(1)
    if trst != reset:
        fail(f"trst_n loads {trst} but Test-Logic-Reset loads {reset}")

    # IDCODE, the top's parameter passed to the TAP
    idcode = value(find(r"parameter\s+logic\s*\[31:0\]\s*IDCODE\s*=\s*([^\s,)]+)", top, "top's IDCODE").group(1), constants)
    find(r"duckweed_tap\s*#\s*\(\s*\.IDCODE\s*\(\s*IDCODE\s*\)\s*\)\s*u_tap", top, "IDCODE passed to u_tap")
    if not idcode & 1:
        fail(f"IDCODE 0x{idcode:08X} has bit 0 clear")

    # Data registers and the register each instruction selects
    local = dict(constants)
    local["STATUS_WIDTH"] = value(find(r"localparam\s+int\s+STATUS_WIDTH\s*=\s*([^;]+);", tap, "STATUS_WIDTH").group(1),
                                  constants)
    lengths = {}
    for bits, name in re.findall(r"logic\s*(\[[^\]]+\])?\s*(\w+_register)\s*;", tap):
        lengths[name] = value(bits[1:].split(":")[0], local) + 1 if bits else 1
    selection = find(r"assign\s+selected_bit\s*=\s*([^;]+);", tap, "selected_bit").group(1)
    selected = dict(re.findall(r"instruction\s*==\s*INSTRUCTION_(\w+)\s*\?\s*(\w+)\[0\]", selection))
    default = find(r":\s*(\w+)\s*$", selection, "default data register").group(1)
    captures = dict(re.findall(r"(\w+_register)\s*<=\s*([^;]+);", find(r"state\s*==\s*CAPTURE_DR\s*\)\s*begin(.*?)end",
                                                                       tap, "Capture-DR").group(1)))
    effects = {}
    for output, name, state in re.findall(
            r"(\w+)\s*<=\s*next_instruction\s*==\s*INSTRUCTION_(\w+)(?:\s*&&\s*next_state\s*==\s*(\w+))?\s*;", tap):
        effects[name] = (output, state)

    rows = []
    for name, (code, _) in sorted(codes.items(), key=lambda item: item[1][0]):
        if name == capture and name not in selected and name not in effects:
            continue
        register = selected.get(name, default)
        rows.append((name, code, register, lengths[register], effects.get(name)))
    named = {code for _, code, _, _, _ in rows}
    others = [code for code in range(2 ** ir_length) if code not in named]

    # RUNBIST register: the TAP captures the controller's status word behind done
    find(r"runbist_register\s*<=\s*done_sync\s*\?\s*\{\s*1'b1\s*,\s*mbist_status\s*\[\s*STATUS_WIDTH\s*-\s*2\s*:\s*0\s*\]\s*\}"
         r"\s*:\s*'0\s*;", tap, "RUNBIST capture")
    find(r"mbist_status\s*<=\s*\{\s*1'b1\s*,\s*macro_fail\s*==\s*'0\s*,\s*macro_fail\s*\}\s*;", controller,
         "MBIST status word")
    macros = constants["MACROS"]
    if local["STATUS_WIDTH"] != macros + 2:
        fail("the RUNBIST register is not two bits longer than the fail vector")
    fails = fail_bits("duckweed", "macro_fail", constants, "", ".")
    if sorted(fails) != list(range(macros)):
        fail(f"fail bits {sorted(fails)} do not cover 0 to {macros - 1}")
    bit_order = [(bit, "fail", fails[bit]) for bit in range(macros)]
    bit_order.append((macros, "go", None))
    bit_order.append((macros + 1, "done", None))

    return dict(ir_length=ir_length, capture=codes[capture][0], reset=reset, idcode=idcode, rows=rows, others=others,
                default=default, lengths=lengths, captures=captures, bit_order=bit_order,
                runbist_length=local["STATUS_WIDTH"])


def code_text(code, length):
    return format(code, f"0{length}b")


def effect_text(effect):
    if effect is None:
        return ""
    output, state = effect
    if state:
        return f"{output} high while in {state.replace('_', '-').title().replace('Test-Idle', 'Test/Idle')}"
    return f"{output} high while current"


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(headings), rule] + [line(row) for row in rows] + [rule])


def render(design):
    ir = design["ir_length"]
    lines = [
        "# Generated by scripts/tap_table.py from rtl/duckweed_tap.sv, rtl/duckweed.sv, rtl/duckweed_mbist_controller.sv",
        "# and the memory wrappers they instantiate. Do not edit.",
        "",
        f"Instruction register length  {ir}",
        f"Instruction register capture {code_text(design['capture'], ir)}",
        f"Instruction after reset      {design['reset']}",
        f"IDCODE                       0x{design['idcode']:08X} (version 0x{design['idcode'] >> 28:X}, part number "
        f"0x{design['idcode'] >> 12 & 0xFFFF:04X}, manufacturer 0x{design['idcode'] >> 1 & 0x7FF:03X})",
        f"Shift order                  least significant bit first, TDO on the falling edge of tck",
        "",
    ]
    rows = [(name, code_text(code, ir), register_name(register), length, captured(design, register), effect_text(effect))
            for name, code, register, length, effect in design["rows"]]
    default = design["default"]
    rows.append(("BYPASS", "other", register_name(default), design["lengths"][default], captured(design, default),
                 "every other code: " + code_ranges(design["others"], ir)))
    lines.append(table(("Instruction", "Code", "Data register", "Length", "Captures", "Effect"), rows))
    lines.append("")
    lines.append(f"RUNBIST register, {design['runbist_length']} bits. It captures 0 until the run is done, then done, go")
    lines.append("(no fail bit set) and the fail bits.")
    bits = [(bit, field, path or "", cell or "") for bit, field, fail_bit in design["bit_order"]
            for path, cell in [fail_bit or (None, None)]]
    lines.append(table(("Bit", "Field", "Macro instance", "Cell"), bits))
    return "\n".join(lines) + "\n"


def register_name(register):
    return register.replace("_register", "").upper()


def captured(design, register):
    text = design["captures"][register].strip()
    if text == "IDCODE":
        return f"0x{design['idcode']:08X}"
    if re.fullmatch(r"\d+'[bhd][0-9a-fA-F_]+", text):
        return str(value(text, {}))
    return "status word"


def code_ranges(codes, length):
    ranges = []
    for code in codes:
        if ranges and ranges[-1][1] == code - 1:
            ranges[-1][1] = code
        else:
            ranges.append([code, code])
    return ", ".join(code_text(first, length) if first == last else
                     f"{code_text(first, length)} to {code_text(last, length)}" for first, last in ranges)


def netlist_instances(path):
    """Cell of each instance in a flat netlist, by name without the escape."""
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+)\s+\\?(\S+)\s*\(", line)
            if match:
                cells[match.group(2)] = match.group(1)
    return cells


def check_netlists(design, netlists):
    """Every macro of the bit order exists with its cell in the final netlists."""
    misses = []
    cells = {level: netlist_instances(path) for level, path in netlists.items()}
    for bit, _, fail_bit in design["bit_order"]:
        if not fail_bit:
            continue
        path, cell = fail_bit
        parts = path.split("/")
        level = "duckweed"
        for hardened, part in zip(parts[:-1], parts[1:]):
            if cells[level].get(hardened) not in HARDENED:
                misses.append(f"bit {bit}: {hardened} is no hardened block in the {level} netlist")
                break
            level = cells[level][hardened]
        else:
            if cells[level].get(parts[-1]) != cell:
                found = cells[level].get(parts[-1])
                misses.append(f"bit {bit}: {parts[-1]} " + (f"is a {found}, not a {cell}," if found else "is missing") +
                              f" in the {level} netlist")
    return misses


def check_document(design, path):
    """The interface specification's TAP tables agree with the RTL."""
    with open(path) as handle:
        document = handle.read()
    section = re.search(r"(?ms)^TAP\n-+\n(.*?)(?=^[^\n]+\n-{3,}\n|\Z)", document)
    if not section:
        return ["no section TAP"]
    text = section.group(1)
    misses = []
    ir = design["ir_length"]
    for name, code, register, length, _ in design["rows"]:
        row = re.search(r"(?m)^%s\s+(\d+)\s+(\w+)\s+(\d+)\b" % name, text)
        if not row:
            misses.append(f"no row for {name}")
        elif row.groups() != (code_text(code, ir), register_name(register), str(length)):
            misses.append(f"{name} reads {' '.join(row.groups())}, the RTL gives {code_text(code, ir)} "
                          f"{register_name(register)} {length}")
    for label, expected in (("length", str(ir)), ("capture", code_text(design["capture"], ir))):
        row = re.search(r"(?m)^Instruction register %s\s+(\d+)" % label, text)
        if not row or row.group(1) != expected:
            misses.append(f"instruction register {label} should read {expected}")
    if f"0x{design['idcode']:08X}" not in text:
        misses.append(f"IDCODE 0x{design['idcode']:08X} not stated")
    for bit, field, fail_bit in design["bit_order"]:
        expected = f"``{fail_bit[0]}``" if fail_bit else field
        row = re.search(r"(?m)^%d\s+(\w+)\s+(\S+)" % bit, text)
        if not row or row.group(1) != field or (fail_bit and row.group(2) != expected):
            misses.append(f"RUNBIST bit {bit} should read {field} {expected if fail_bit else ''}".rstrip())
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", help="table to write")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="final netlist of a level, to find every macro of the bit order in")
    parser.add_argument("--check-document", metavar="RST", help="interface specification to compare")
    arguments = parser.parse_args()

    design = read_design()
    misses = []
    if arguments.netlist:
        netlists = dict(item.split("=", 1) for item in arguments.netlist)
        for level, path in netlists.items():
            if not os.path.isfile(path):
                fail(f"netlist {path} of {level} not found")
        if "duckweed" not in netlists:
            fail("the check needs the top's netlist")
        misses += check_netlists(design, netlists)
    if arguments.check_document:
        misses += [f"{arguments.check_document}: {miss}" for miss in check_document(design, arguments.check_document)]
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(render(design))
    else:
        sys.stdout.write(render(design))
    if misses:
        for miss in misses:
            print(f"FAIL tap_table: {miss}")
        sys.exit(1)
    print(f"tap_table: {len(design['rows'])} instructions, {len(design['bit_order'])} RUNBIST bits, pass",
          file=sys.stderr)


if __name__ == "__main__":
    main()
