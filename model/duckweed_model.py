#!/usr/bin/env python3
"""Pass-level reference model of Duckweed-INA."""

import argparse
import ast
import operator
import re
import sys
from dataclasses import dataclass
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "duckweed_pkg.sv"


def _evaluate(expression, known):
    operators = {
        ast.Add: operator.add,
        ast.Sub: operator.sub,
        ast.Mult: operator.mul,
        ast.FloorDiv: operator.floordiv,
        ast.Div: operator.floordiv,
    }

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in known:
            return known[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in operators:
            return operators[type(node.op)](walk(node.left), walk(node.right))
        raise ValueError(f"cannot evaluate {expression!r}")

    sized = re.fullmatch(r"\s*\d+'([dhb])([0-9a-fA-F_]+)\s*", expression)
    if sized:
        base = {"d": 10, "h": 16, "b": 2}[sized.group(1)]
        return int(sized.group(2).replace("_", ""), base)
    return walk(ast.parse(expression.strip(), mode="eval"))


def read_package(path=PACKAGE_PATH):
    """Return every localparam of the package as a dict of integers."""
    pattern = re.compile(r"^\s*localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);")
    known = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if "localparam" not in line:
            continue
        match = pattern.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed localparam: {line.strip()}")
        known[match.group(1)] = _evaluate(match.group(2), known)
    return known


PKG = read_package()

ELEMENTS = PKG["ELEMENTS"]
ELEMENT_WIDTH = PKG["ELEMENT_WIDTH"]
ELEMENT_MASK = (1 << ELEMENT_WIDTH) - 1
METADATA_BASE = PKG["METADATA_BASE"]
PHV_WIDTH = PKG["PHV_WIDTH"]
SLOTS = PKG["SLOTS"]
WORKERS = PKG["WORKERS"]
JOBS = PKG["JOBS"]

ACTION_FORWARD = PKG["ACTION_FORWARD"]
ACTION_CONSUMED = PKG["ACTION_CONSUMED"]
ACTION_MULTICAST = PKG["ACTION_MULTICAST"]
ACTION_UNICAST = PKG["ACTION_UNICAST"]
ACTION_DUPLICATE = PKG["ACTION_DUPLICATE"]
ACTION_ERROR = PKG["ACTION_ERROR"]

ACTION_NAMES = {
    ACTION_FORWARD: "FORWARD",
    ACTION_CONSUMED: "CONSUMED",
    ACTION_MULTICAST: "MULTICAST",
    ACTION_UNICAST: "UNICAST",
    ACTION_DUPLICATE: "DUPLICATE",
    ACTION_ERROR: "ERROR",
}

# Metadata fields: name -> (offset from METADATA_BASE, width)
FIELDS = {
    "aggregate": (PKG["FIELD_AGGREGATE"], 1),
    "pass": (PKG["FIELD_PASS"], 1),
    "pool": (PKG["FIELD_POOL"], 1),
    "slot": (PKG["FIELD_SLOT"], PKG["SLOT_WIDTH"]),
    "worker": (PKG["FIELD_WORKER"], PKG["WORKER_WIDTH"]),
    "job": (PKG["FIELD_JOB"], PKG["JOB_WIDTH"]),
    "generation": (PKG["FIELD_GENERATION"], PKG["GENERATION_WIDTH"]),
    "elements": (PKG["FIELD_ELEMENTS"], PKG["ELEMENTS_WIDTH"]),
    "action": (PKG["FIELD_ACTION"], PKG["ACTION_WIDTH"]),
    "group": (PKG["FIELD_GROUP"], PKG["GROUP_WIDTH"]),
    "opaque": (PKG["FIELD_OPAQUE"], PKG["OPAQUE_WIDTH"]),
}

# Job table entry as seen in the JOB registers
JOB_ENABLE = PKG["JOB_ENABLE"]
JOB_WORKER_COUNT = PKG["JOB_WORKER_COUNT"]
JOB_GROUP = PKG["JOB_GROUP"]
JOB_GENERATION = PKG["JOB_GENERATION"]
JOB_MASK = (1 << PKG["JOB_DATA_WIDTH"]) - 1

# Register map
REGISTER_ID = 0x000
REGISTER_STATUS = 0x004
REGISTER_SLOT_CLEAR = 0x008
REGISTER_TABLE = 0x00C
REGISTER_ACCEPTED = 0x010
REGISTER_MULTICAST = 0x014
REGISTER_UNICAST = 0x018
REGISTER_DUPLICATE = 0x01C
REGISTER_ERROR = 0x020
REGISTER_JOB_BASE = 0x400
ID_VALUE = 0x4457_0100

COUNTER_REGISTERS = {
    REGISTER_ACCEPTED: "accepted",
    REGISTER_MULTICAST: "multicast",
    REGISTER_UNICAST: "unicast",
    REGISTER_DUPLICATE: "duplicate",
    REGISTER_ERROR: "error",
}


def get_field(data, name):
    offset, width = FIELDS[name]
    return (data >> (METADATA_BASE + offset)) & ((1 << width) - 1)


def set_field(data, name, value):
    offset, width = FIELDS[name]
    mask = ((1 << width) - 1) << (METADATA_BASE + offset)
    return (data & ~mask) | ((value << (METADATA_BASE + offset)) & mask)


def get_element(data, index):
    return (data >> (ELEMENT_WIDTH * index)) & ELEMENT_MASK


def set_element(data, index, value):
    mask = ELEMENT_MASK << (ELEMENT_WIDTH * index)
    return (data & ~mask) | ((value & ELEMENT_MASK) << (ELEMENT_WIDTH * index))


def make_pass(values=(), **fields):
    """Build a pass from element values (int32 or uint32) and metadata fields."""
    data = 0
    for index, value in enumerate(values):
        data = set_element(data, index, value)
    for name, value in fields.items():
        data = set_field(data, name, value)
    return data


def job_entry(enable, worker_count, group, generation):
    return (
        (enable << JOB_ENABLE)
        | (worker_count << JOB_WORKER_COUNT)
        | (group << JOB_GROUP)
        | (generation << JOB_GENERATION)
    )


@dataclass
class Job:
    enable: bool = False
    worker_count: int = 0
    group: int = 0
    generation: int = 0


@dataclass
class Result:
    """Output pass. unknown has bit i set where element i holds unknown memory content."""

    data: int
    action: int
    unknown: int = 0


class DuckweedModel:
    def __init__(self):
        self.reset()

    def reset(self):
        """Core reset followed by the initialisation."""
        self.counters = dict.fromkeys(COUNTER_REGISTERS.values(), 0)
        self.table_cleared = False
        # The sum memories are not initialised, so their content is unknown (None)
        self.sums = [
            [[[None] * ELEMENTS for _ in range(SLOTS)] for _ in range(2)] for _ in range(2)
        ]
        self.initialise()

    def initialise(self):
        """Clears bitmaps, completion flags and job table, as after reset and MBIST."""
        self.bitmap = [[[0, 0] for _ in range(SLOTS)] for _ in range(2)]
        self.flag = [[[False] * SLOTS for _ in range(2)] for _ in range(2)]
        self.jobs = [Job() for _ in range(JOBS)]
        self.table_cleared = True

    # Job table and slot clear

    def write_job(self, index, value):
        """Returns False when the write is refused with the AHB ERROR response."""
        worker_count = (value >> JOB_WORKER_COUNT) & ((1 << PKG["WORKER_COUNT_WIDTH"]) - 1)
        if worker_count == 0 or worker_count > WORKERS:
            return False
        self.jobs[index] = Job(
            enable=bool((value >> JOB_ENABLE) & 1),
            worker_count=worker_count,
            group=(value >> JOB_GROUP) & ((1 << PKG["GROUP_WIDTH"]) - 1),
            generation=(value >> JOB_GENERATION) & ((1 << PKG["GENERATION_WIDTH"]) - 1),
        )
        return True

    def read_job(self, index):
        job = self.jobs[index]
        return job_entry(int(job.enable), job.worker_count, job.group, job.generation) & JOB_MASK

    def clear_slot(self, slot):
        for pass_index in range(2):
            self.bitmap[pass_index][slot] = [0, 0]
            for pool in range(2):
                self.flag[pass_index][pool][slot] = False

    # Registers

    def read_register(self, address):
        """Returns (okay, data)."""
        if address % 4:
            return False, 0
        if address == REGISTER_ID:
            return True, ID_VALUE
        if address == REGISTER_STATUS:
            return True, 1
        if address == REGISTER_SLOT_CLEAR:
            return True, 0
        if address == REGISTER_TABLE:
            return True, int(self.table_cleared)
        if address in COUNTER_REGISTERS:
            return True, self.counters[COUNTER_REGISTERS[address]]
        if REGISTER_JOB_BASE <= address < REGISTER_JOB_BASE + 4 * JOBS:
            return True, self.read_job((address - REGISTER_JOB_BASE) // 4)
        return False, 0

    def write_register(self, address, value):
        """Returns True for OKAY, False for ERROR."""
        if address % 4:
            return False
        if address in (REGISTER_ID, REGISTER_STATUS) or address in COUNTER_REGISTERS:
            return True
        if address == REGISTER_SLOT_CLEAR:
            self.clear_slot(value & (SLOTS - 1))
            return True
        if address == REGISTER_TABLE:
            if value & 1:
                self.table_cleared = False
            return True
        if REGISTER_JOB_BASE <= address < REGISTER_JOB_BASE + 4 * JOBS:
            return self.write_job((address - REGISTER_JOB_BASE) // 4, value)
        return False

    # Passes

    def _count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFF_FFFF

    def _with_sums(self, data, sums, elements):
        unknown = 0
        for index in range(elements):
            if sums[index] is None:
                unknown |= 1 << index
                data = set_element(data, index, 0)
            else:
                data = set_element(data, index, sums[index])
        return data, unknown

    def process(self, data):
        """Applies one pass in grant order and returns the pass that leaves."""
        self._count("accepted")

        if not get_field(data, "aggregate"):
            return Result(set_field(data, "action", ACTION_FORWARD), ACTION_FORWARD)

        pass_index = get_field(data, "pass")
        pool = get_field(data, "pool")
        slot = get_field(data, "slot")
        worker = get_field(data, "worker")
        elements = get_field(data, "elements")
        job = self.jobs[get_field(data, "job")]
        data = set_field(data, "group", job.group)

        # Job check
        refused = (
            not job.enable
            or get_field(data, "generation") != job.generation
            or worker >= job.worker_count
            or elements == 0
            or elements > ELEMENTS
        )
        if refused:
            self._count("error")
            return Result(set_field(data, "action", ACTION_ERROR), ACTION_ERROR)

        bitmaps = self.bitmap[pass_index][slot]
        sums = self.sums[pass_index][pool][slot]
        bit = 1 << worker

        # Retransmission
        if bitmaps[pool] & bit:
            if self.flag[pass_index][pool][slot]:
                self._count("unicast")
                data, unknown = self._with_sums(data, sums, elements)
                return Result(set_field(data, "action", ACTION_UNICAST), ACTION_UNICAST, unknown)
            self._count("duplicate")
            return Result(set_field(data, "action", ACTION_DUPLICATE), ACTION_DUPLICATE)

        # New contribution
        first = bitmaps[pool] == 0
        for index in range(elements):
            value = get_element(data, index)
            if first:
                sums[index] = value
            elif sums[index] is not None:
                sums[index] = (sums[index] + value) & ELEMENT_MASK
        if first:
            self.flag[pass_index][pool][slot] = False

        bitmaps[pool] |= bit
        bitmaps[1 - pool] &= ~bit

        if bin(bitmaps[pool]).count("1") == job.worker_count:
            self.flag[pass_index][pool][slot] = True
            self._count("multicast")
            data, unknown = self._with_sums(data, sums, elements)
            return Result(set_field(data, "action", ACTION_MULTICAST), ACTION_MULTICAST, unknown)
        return Result(set_field(data, "action", ACTION_CONSUMED), ACTION_CONSUMED)


# Self-test


def _self_test():
    failures = []

    def check(what, got, expected):
        if got != expected:
            failures.append(f"{what}: got {got!r}, expected {expected!r}")

    def elements_of(data, count=ELEMENTS):
        return [get_element(data, index) for index in range(count)]

    def u32(values):
        return [value & ELEMENT_MASK for value in values]

    model = DuckweedModel()
    job, slot, group, generation = 3, 7, 0x1234, 5

    def aggregation(values, worker, pool, elements=ELEMENTS, pass_index=0, **extra):
        fields = dict(
            aggregate=1, slot=slot, job=job, generation=generation,
            worker=worker, pool=pool, elements=elements, opaque=0x5A5A,
        )
        fields.update(extra)
        fields["pass"] = pass_index
        return make_pass(values, **fields)

    def expect(what, data, action, values=None):
        result = model.process(data)
        check(f"{what} action", ACTION_NAMES.get(result.action), ACTION_NAMES[action])
        check(f"{what} action field", get_field(result.data, "action"), action)
        check(f"{what} unknown elements", result.unknown, 0)
        if get_field(data, "aggregate"):
            check(f"{what} group", get_field(result.data, "group"), group)
        if values is not None:
            check(f"{what} elements", elements_of(result.data), u32(values))
        check(f"{what} opaque", get_field(result.data, "opaque"), get_field(data, "opaque"))
        return result

    # Job table
    check("refused worker count 0", model.write_job(job, job_entry(1, 0, group, generation)), False)
    check("refused worker count 33", model.write_job(job, job_entry(1, 33, group, generation)), False)
    check("entry after refused writes", model.read_job(job), 0)
    check("job write", model.write_register(REGISTER_JOB_BASE + 4 * job, job_entry(1, 2, group, generation)), True)
    check("job read", model.read_register(REGISTER_JOB_BASE + 4 * job), (True, job_entry(1, 2, group, generation)))

    # Round 0 on pool 0, with a retransmission before and after completion
    a = [index + 1 for index in range(ELEMENTS)]
    b = [-(3 * index) - 2 for index in range(ELEMENTS)]
    sum_ab = [x + y for x, y in zip(a, b)]
    expect("worker 0 round 0", aggregation(a, 0, 0), ACTION_CONSUMED, a)
    expect("worker 0 round 0 again", aggregation(a, 0, 0), ACTION_DUPLICATE, a)
    expect("worker 1 round 0", aggregation(b, 1, 0), ACTION_MULTICAST, sum_ab)
    expect("worker 1 round 0 again", aggregation(b, 1, 0), ACTION_UNICAST, sum_ab)
    expect("worker 0 round 0 after completion", aggregation(a, 0, 0), ACTION_UNICAST, sum_ab)

    # Round 1 on pool 1. Worker 0 retransmits round 0 while worker 1 has not yet moved on.
    c = [1000 * index for index in range(ELEMENTS)]
    d = [7] * ELEMENTS
    expect("worker 1 round 1", aggregation(c, 1, 1), ACTION_CONSUMED, c)
    expect("worker 0 round 0 late", aggregation(a, 0, 0), ACTION_UNICAST, sum_ab)
    expect("worker 0 round 1", aggregation(d, 0, 1), ACTION_MULTICAST, [x + y for x, y in zip(c, d)])
    check("pool 0 bitmap after round 1", model.bitmap[0][slot][0], 0)

    # Round 2 on pool 0 with 12 elements. The first contribution overwrites only the
    # valid sums, so the other sums keep round 0's values.
    e = [0x7FFF_FFFF] * 12 + [111] * (ELEMENTS - 12)
    f = [5] * 12 + [222] * (ELEMENTS - 12)
    sum_ef = [0x7FFF_FFFF + 5] * 12
    expect("worker 0 round 2, 12 elements", aggregation(e, 0, 0, elements=12), ACTION_CONSUMED, e)
    expect("worker 1 round 2, 12 elements", aggregation(f, 1, 0, elements=12), ACTION_MULTICAST, sum_ef + f[12:])
    expect("worker 1 round 2, all 32", aggregation(f, 1, 0), ACTION_UNICAST, sum_ef + sum_ab[12:])

    # The second pass of the packet is tracked on its own
    expect("pass 1 worker 0", aggregation(a, 0, 0, pass_index=1), ACTION_CONSUMED, a)

    # Refused passes change nothing
    before = [list(model.bitmap[0][slot]), list(model.flag[0][0])]
    expect("worker at the worker count", aggregation(a, 2, 1), ACTION_ERROR, a)
    expect("generation mismatch", aggregation(a, 0, 1, generation=6), ACTION_ERROR, a)
    expect("zero elements", aggregation(a, 0, 1, elements=0), ACTION_ERROR, a)
    expect("33 elements", aggregation(a, 0, 1, elements=33), ACTION_ERROR, a)
    check("state after refused passes", [list(model.bitmap[0][slot]), list(model.flag[0][0])], before)

    # A pass that is not for aggregation has only its action field written
    other = make_pass(a, aggregate=0, slot=slot, action=7, group=0xBEEF, opaque=0x1234)
    result = model.process(other)
    check("forward", result.data, set_field(other, "action", ACTION_FORWARD))

    # Slot clear, then the same worker is a new contribution again
    check("slot clear", model.write_register(REGISTER_SLOT_CLEAR, slot), True)
    expect("worker 1 after slot clear", aggregation(f, 1, 0, elements=12), ACTION_CONSUMED, f)

    # Counterexample of the aggregation model: a late copy of worker 1's round 0
    # arrives after its round 1 contribution and is counted again
    slot = 8
    expect("late copy, worker 0 round 0", aggregation(a, 0, 0), ACTION_CONSUMED, a)
    expect("late copy, worker 1 round 0", aggregation(b, 1, 0), ACTION_MULTICAST, sum_ab)
    expect("late copy, worker 1 round 1", aggregation(c, 1, 1), ACTION_CONSUMED, c)
    expect("late copy, worker 1 round 0 late", aggregation(b, 1, 0), ACTION_MULTICAST, [x + y for x, y in zip(sum_ab, b)])

    # Counters
    expected_counters = {"accepted": 22, "multicast": 5, "unicast": 4, "duplicate": 1, "error": 4}
    for address, name in COUNTER_REGISTERS.items():
        check(f"counter {name}", model.read_register(address), (True, expected_counters[name]))
    check("ID", model.read_register(REGISTER_ID), (True, ID_VALUE))
    check("unmapped address", model.read_register(0x100), (False, 0))

    for failure in failures:
        print(f"MISMATCH {failure}")
    print(f"self-test: {'FAIL' if failures else 'PASS'} ({len(failures)} mismatches)")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true", help="run the directed scenario")
    arguments = parser.parse_args()
    if arguments.self_test:
        return _self_test()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
