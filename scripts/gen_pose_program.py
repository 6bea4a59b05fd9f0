#!/usr/bin/env python3
# Pose interpolator program generator

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Operand and destination codes, written into the package for rtl/ldp_pose_interp.sv
GENERAL_MAX = 27
CODE_DA = 27
CODE_Z = 28
CODE_S0 = 29
CODE_ONE = 30
CODE_TWO = 31
CODE_POSE = 32
CODE_WORD_A = 48
CODE_WORD_B = 56
CODE_NONE = 63

CONTROL_NONE = 0
CONTROL_CALIB = 1
CONTROL_WRITE = 2
CONTROL_END_COLUMN = 3
CONTROL_END = 4

# Pose buffer entries that the multiplier writes; the adder writes the others
POSE_FROM_MUL = {1, 2, 3, 5, 6, 7}

UNIT_NONE = 0
UNIT_MUL = 1
UNIT_ADD = 2

# One arithmetic operation per instruction on two operand buses, plus a conversion
FIELDS = [
    ("control", 3),
    ("unit", 2),
    ("source_x", 6),
    ("source_y", 6),
    ("dest", 6),
    ("flip_x", 1),
    ("negate_y", 1),
    ("special", 1),
    ("convert_enable", 1),
    ("convert_select", 1),
]


def read_latencies():
    text = (ROOT / "rtl" / "ldp_fp_pkg.sv").read_text()
    latency = {}
    for name in ("MUL", "ADD", "SEED", "CVT"):
        match = re.search(r"FP_%s_LATENCY\s*=\s*(\d+)" % name, text)
        if not match:
            sys.exit("gen_pose_program: FP_%s_LATENCY not found in rtl/ldp_fp_pkg.sv" % name)
        latency[name.lower()] = int(match.group(1))
    return latency


class Op:
    def __init__(self, kind, name, sources, **flags):
        self.kind = kind
        self.name = name
        self.sources = sources
        self.flags = flags
        self.dest = flags.get("dest", "general")


class Program:
    def __init__(self):
        self.segments = [[]]
        self.barriers = []
        self.by_order = []

    def op(self, kind, name, sources, **flags):
        op = Op(kind, name, sources, **flags)
        self.segments[-1].append(op)
        return name

    def mul(self, name, a, b, **flags):
        return self.op("mul", name, [a, b], **flags)

    def add(self, name, a, b, **flags):
        return self.op("add", name, [a, b], **flags)

    def barrier(self, control, by_order=False):
        self.barriers.append(control)
        self.by_order.append(by_order)
        self.segments.append([])


def word_a(field):
    return "A%d" % field


def word_b(field):
    return "B%d" % field


def pose(index):
    return "POSE%d" % index


def reciprocal(program, tag, z_name, s0_name):
    e1 = program.mul("e1_" + tag, z_name, s0_name)
    f1 = program.add("f1_" + tag, "TWO", e1, negate_b=True)
    s1 = program.mul("s1_" + tag, s0_name, f1)
    e2 = program.mul("e2_" + tag, z_name, s1)
    f2 = program.add("f2_" + tag, "TWO", e2, negate_b=True)
    return program.mul("r_" + tag, s1, f2)


def dot(program, tag, products):
    total = program.add(tag + "_s1", products[0], products[1])
    for position, product in enumerate(products[2:]):
        last = position == len(products) - 3
        flags = {}
        if last and tag == "dot":
            flags = {"capture_sign": True, "dest": "none"}
        elif last and tag == "n2":
            flags = {"dest": "Z"}
        name = tag if last else "%s_s%d" % (tag, position + 2)
        total = program.add(name, total, product, **flags)
    return total


def build_program():
    program = Program()
    component = ["qw", "qx", "qy", "qz", "tx", "ty", "tz"]

    # Step 1, bracket weight
    program.op("cvt", "DA", [], select=0)
    program.op("cvt", "Z_ab", [], select=1)
    r_ab = reciprocal(program, "ab", "Z_ab", "S0_ab")
    weight = program.mul("w", "DA", r_ab, zero_if_same=True)

    # Step 2, quaternion dot product and sign
    products = [program.mul("dot_m%d" % i, word_a(1 + i), word_b(1 + i)) for i in range(4)]
    dot(program, "dot", products)

    # Step 3, interpolate quaternion and translation
    value = {}
    for i, name in enumerate(component):
        field = 1 + i
        flip = i < 4
        after = ["dot"] if flip else []
        difference = program.add("d_" + name, word_b(field), word_a(field), flip_a=flip, negate_b=True,
                                 after=after)
        scaled = program.mul("m_" + name, weight, difference)
        flags = {"dest": "pose%d" % (5 + i)} if i >= 4 else {}
        value[name] = program.add(name, word_a(field), scaled, **flags)
    for i in range(3):
        value["t%d" % i] = pose(9 + i)

    # Step 4, norm and scale
    squares = [program.mul("n_%s" % name, value[name], value[name]) for name in component[:4]]
    dot(program, "n2", squares)
    r_n = reciprocal(program, "n", "Z_n2", "S0_n2")
    scale = program.mul("s", r_n, "TWO")

    # Step 5, quaternion products
    qw, qx, qy, qz = (value[name] for name in component[:4])
    pair = {}
    for name, a, b in (("xx", qx, qx), ("yy", qy, qy), ("zz", qz, qz), ("xy", qx, qy),
                       ("xz", qx, qz), ("yz", qy, qz), ("wx", qw, qx), ("wy", qw, qy),
                       ("wz", qw, qz)):
        pair[name] = program.mul(name, a, b)

    # Step 6, rotation matrix
    rows = [
        ("R00", "yy", "zz", False, True),
        ("R01", "xy", "wz", True, False),
        ("R02", "xz", "wy", False, False),
        ("R10", "xy", "wz", False, False),
        ("R11", "xx", "zz", False, True),
        ("R12", "yz", "wx", True, False),
        ("R20", "xz", "wy", True, False),
        ("R21", "yz", "wx", False, False),
        ("R22", "xx", "yy", False, True),
    ]
    for index, (name, a, b, negate, diagonal) in enumerate(rows):
        total = program.add("a_" + name, pair[a], pair[b], negate_b=negate)
        if diagonal:
            product = program.mul("m_" + name, scale, total)
            program.add(name, "ONE", product, negate_b=True, dest="pose%d" % index)
        else:
            program.mul(name, scale, total, dest="pose%d" % index)

    program.barrier(CONTROL_END_COLUMN)

    # Step 7, velocity
    velocity = []
    for i in range(3):
        difference = program.add("dv%d" % i, word_b(5 + i), word_a(5 + i), negate_b=True)
        velocity.append(program.mul("V%d" % i, difference, r_ab, zero_if_same=True))

    program.barrier(CONTROL_CALIB)

    # Steps 8 to 10, frame calibration
    def p(i, j):
        flat = 4 * i + j
        return word_a(flat) if flat < 8 else word_b(flat - 8)

    # Work row by row and write each word once both halves exist, to keep few values live
    words = [("K00", "K01"), ("K02", "K10"), ("K11", "K12"), ("K20", "K21"), ("K22", "o0"),
             ("o1", "o2"), ("d0", "d1"), ("d2", word_b(5))]
    done = set()
    written = set()
    for i in range(3):
        row = []
        for j in range(3):
            terms = [program.mul("K%d%d_m%d" % (i, j, n), p(i, n), pose(3 * j + n)) for n in range(3)]
            partial = program.add("K%d%d_s" % (i, j), terms[0], terms[1])
            row.append(program.add("K%d%d" % (i, j), partial, terms[2]))
        terms = [program.mul("o%d_m%d" % (i, n), row[n], pose(9 + n)) for n in range(3)]
        partial = program.add("o%d_s1" % i, terms[0], terms[1])
        total = program.add("o%d_s2" % i, partial, terms[2])
        program.add("o%d" % i, p(i, 3), total, negate_b=True)
        terms = [program.mul("d%d_m%d" % (i, n), row[n], velocity[n]) for n in range(3)]
        partial = program.add("d%d_s1" % i, terms[0], terms[1])
        total = program.add("d%d_s2" % i, partial, terms[2])
        program.mul("d%d" % i, word_b(4), total)
        done |= set(row) | {"o%d" % i, "d%d" % i, word_b(5)}
        for n, (low, high) in enumerate(words):
            if n not in written and low in done and high in done:
                program.op("write", "write%d" % n, [low, high], word=n)
                written.add(n)

    program.barrier(CONTROL_END, by_order=True)
    return program


def schedule(program, latency, margin):
    # Readiness of every value in cycles, as the issue logic sees it
    ready = {}
    fixed = {"ONE", "TWO"} | {word_a(i) for i in range(8)} | {word_b(i) for i in range(8)}
    instructions = []
    cycle = 0

    def result_delay(op):
        return latency[op.kind] + 2

    def inputs(op):
        return op.sources + op.flags.get("after", [])

    def seed_of(name):
        return {"S0_ab": "Z_ab", "S0_n2": "Z_n2"}.get(name)

    def source_ready(name):
        if name in fixed:
            return 0
        if seed_of(name):
            if seed_of(name) not in ready:
                return None
            return ready[seed_of(name)] + latency["seed"]
        return ready.get(name)

    for segment, control, by_order in zip(program.segments, program.barriers, program.by_order):
        producer = {op.name: op for op in segment}
        producer["Z_n2"] = producer.get("n2")

        # Earliest start without resource limits
        earliest = {}
        finish = {}
        for op in segment:
            start = cycle
            for source in inputs(op):
                base = seed_of(source) or source
                extra = latency["seed"] if seed_of(source) else 0
                if base in finish:
                    start = max(start, finish[base] + extra)
                elif base in ready:
                    start = max(start, ready[base] + extra)
            earliest[id(op)] = start
            delay = 1 if op.kind == "write" else result_delay(op)
            finish[op.name] = start + delay
            if op.name == "n2":
                finish["Z_n2"] = finish[op.name]

        # Latest start that keeps the unlimited schedule length
        end = max(finish.values())
        latest = {}
        consumers = {}
        for op in segment:
            for source in inputs(op):
                consumers.setdefault(source, []).append(op)
        for op in reversed(segment):
            delay = 1 if op.kind == "write" else result_delay(op)
            limit = end - delay
            names = [op.name] + (["Z_n2"] if op.name == "n2" else [])
            for name in names:
                for consumer in consumers.get(name, []):
                    limit = min(limit, latest[id(consumer)] - delay)
            for seed_name, z_name in (("S0_ab", "Z_ab"), ("S0_n2", "Z_n2")):
                if z_name in names:
                    for consumer in consumers.get(seed_name, []):
                        limit = min(limit, latest[id(consumer)] - delay - latency["seed"])
            latest[id(op)] = limit

        pending = list(segment)
        readers = {}
        for op in segment:
            for source in op.sources:
                readers[source] = readers.get(source, 0) + 1

        # An operation that frees as many registers as it takes may issue early
        def growth(op):
            taken = 1 if op.kind in ("mul", "add") and op.dest == "general" else 0
            freed = sum(1 for source in set(op.sources)
                        if source in producer and producer[source] is not None
                        and producer[source].dest == "general"
                        and readers[source] == op.sources.count(source))
            return taken - freed
        while pending:
            if cycle > 100000:
                sys.exit("gen_pose_program: no progress, operations %s"
                         % ", ".join(op.name for op in pending[:8]))
            slots = {}
            if by_order:
                ranked = pending
            else:
                ranked = sorted(pending, key=lambda candidate: latest[id(candidate)])
            for op in ranked:
                slot = "cvt" if op.kind == "cvt" else "bus"
                if slot in slots:
                    continue
                if not by_order and cycle < latest[id(op)] - margin and growth(op) > 0:
                    continue
                times = [source_ready(source) for source in inputs(op)]
                if any(time is None or time > cycle for time in times):
                    continue
                slots[slot] = op
            if slots:
                for op in slots.values():
                    pending.remove(op)
                    for source in op.sources:
                        readers[source] -= 1
                    if op.kind != "write":
                        ready[op.name] = cycle + result_delay(op)
                        if op.dest.startswith("pose"):
                            ready["POSE" + op.dest[4:]] = ready[op.name]
                        if op.name == "n2":
                            ready["Z_n2"] = ready[op.name]
                instructions.append({"cycle": cycle, "ops": list(slots.values()), "control": CONTROL_NONE})
            cycle += 1

        # Barrier instruction, no operations of its own
        drain = max([ready[op.name] for op in segment if op.name in ready] + [cycle])
        if control == CONTROL_CALIB:
            cycle += 6
        elif control in (CONTROL_END_COLUMN, CONTROL_END):
            cycle = max(cycle, drain)
        instructions.append({"cycle": cycle, "ops": [], "control": control, "drain": drain})
        cycle += 1
    return instructions


def allocate(instructions):
    # Lifetimes in instruction order; a register is free again in the instruction of its last read
    define = {}
    last_use = {}
    unit_of = {}
    for index, instruction in enumerate(instructions):
        for op in instruction["ops"]:
            for source in op.sources:
                last_use[source] = max(last_use.get(source, -1), index)
            if op.kind in ("mul", "add") and op.dest == "general":
                define[op.name] = index
                unit_of[op.name] = op.kind

    # Prefer a free register that its unit already writes, to keep write ports few
    code = {}
    free_from = []
    ports = []
    for name in sorted(define, key=lambda n: define[n]):
        if name not in last_use:
            sys.exit("gen_pose_program: value %s is never read" % name)
        free = [r for r, time in enumerate(free_from) if time <= define[name]]
        same = [r for r in free if unit_of[name] in ports[r]]
        if same:
            register = same[0]
        elif free:
            register = free[0]
        else:
            register = len(free_from)
            free_from.append(0)
            ports.append(set())
        free_from[register] = last_use[name]
        ports[register].add(unit_of[name])
        code[name] = register
    return code, ports


def source_code(name, code):
    if name in code:
        return code[name]
    if name == "DA":
        return CODE_DA
    if name.startswith("Z_"):
        return CODE_Z
    if name.startswith("S0_"):
        return CODE_S0
    if name == "ONE":
        return CODE_ONE
    if name == "TWO":
        return CODE_TWO
    if name.startswith("POSE"):
        return CODE_POSE + int(name[4:])
    if name[0] == "A" and name[1:].isdigit():
        return CODE_WORD_A + int(name[1:])
    if name[0] == "B" and name[1:].isdigit():
        return CODE_WORD_B + int(name[1:])
    sys.exit("gen_pose_program: no code for source %s" % name)


def dest_code(op, code):
    if op.dest == "general":
        return code[op.name]
    if op.dest == "Z":
        return CODE_Z
    if op.dest == "none":
        return CODE_NONE
    return CODE_POSE + int(op.dest[4:])


# Sources that each operand bus can select
def bus_allows(bus, value, general_count):
    general = value < general_count
    word_code = CODE_WORD_A <= value < CODE_WORD_B + 8
    pose_code = CODE_POSE <= value < CODE_POSE + 12
    if bus == "source_x":
        return general or word_code or value in (CODE_DA, CODE_Z, CODE_S0, CODE_ONE, CODE_TWO)
    return general or word_code or pose_code or value in (CODE_S0, CODE_TWO)


def encode(instructions, code, general_count):
    rows = []
    for instruction in instructions:
        row = {name: 0 for name, _ in FIELDS}
        row["control"] = instruction["control"]
        row["dest"] = CODE_NONE
        for op in instruction["ops"]:
            if op.kind in ("mul", "add", "write"):
                row["source_x"] = source_code(op.sources[0], code)
                row["source_y"] = source_code(op.sources[1], code)
                for bus in ("source_x", "source_y"):
                    if not bus_allows(bus, row[bus], general_count):
                        sys.exit("gen_pose_program: %s cannot read code %d" % (bus, row[bus]))
            if op.kind == "mul":
                row["unit"] = UNIT_MUL
                row["dest"] = dest_code(op, code)
                row["special"] = int(op.flags.get("zero_if_same", False))
            elif op.kind == "add":
                row["unit"] = UNIT_ADD
                row["dest"] = dest_code(op, code)
                row["flip_x"] = int(op.flags.get("flip_a", False))
                row["negate_y"] = int(op.flags.get("negate_b", False))
                row["special"] = int(op.flags.get("capture_sign", False))
            elif op.kind == "write":
                row["control"] = CONTROL_WRITE
                row["dest"] = op.flags["word"]
            elif op.kind == "cvt":
                row["convert_enable"] = 1
                row["convert_select"] = op.flags["select"]
            if op.kind in ("mul", "add") and CODE_POSE <= row["dest"] < CODE_POSE + 12:
                from_mul = (row["dest"] - CODE_POSE) in POSE_FROM_MUL
                if from_mul != (op.kind == "mul"):
                    sys.exit("gen_pose_program: pose entry %d written by the wrong unit" % (row["dest"] - CODE_POSE))
        rows.append(row)
    return rows


def check_fixed_locations(instructions):
    # Z is fixed, so every read of d_ab and its seed must come before n2 is written
    def reads(index, names):
        return any(source in names for op in instructions[index]["ops"] for source in op.sources)

    z_ab_last = max(i for i in range(len(instructions)) if reads(i, ("Z_ab", "S0_ab")))
    n2_write = next(i for i, ins in enumerate(instructions) for op in ins["ops"] if op.name == "n2")
    if n2_write < z_ab_last:
        sys.exit("gen_pose_program: Z overwritten before its last read")


def emit(rows, ports, latency, path):
    address_width = max(1, (len(rows) - 1).bit_length())
    registers = len(ports)
    from_mul = "".join("1" if "mul" in ports[r] else "0" for r in reversed(range(registers)))
    from_add = "".join("1" if "add" in ports[r] else "0" for r in reversed(range(registers)))
    lines = [
        "// Pose interpolator program",
        "// Generated by scripts/gen_pose_program.py from the unit latencies in rtl/ldp_fp_pkg.sv",
        "// (multiplier %d, adder %d, seed %d, convert %d). Edit the generator, not this file."
        % (latency["mul"], latency["add"], latency["seed"], latency["cvt"]),
        "",
        "package ldp_pose_program_pkg;",
        "",
        "  // Operand and destination codes",
        "  localparam logic [5:0] CODE_DA = 6'd%d;" % CODE_DA,
        "  localparam logic [5:0] CODE_Z = 6'd%d;" % CODE_Z,
        "  localparam logic [5:0] CODE_S0 = 6'd%d;" % CODE_S0,
        "  localparam logic [5:0] CODE_ONE = 6'd%d;" % CODE_ONE,
        "  localparam logic [5:0] CODE_TWO = 6'd%d;" % CODE_TWO,
        "  localparam logic [5:0] CODE_POSE = 6'd%d;" % CODE_POSE,
        "  localparam logic [5:0] CODE_WORD_A = 6'd%d;" % CODE_WORD_A,
        "  localparam logic [5:0] CODE_WORD_B = 6'd%d;" % CODE_WORD_B,
        "  localparam logic [5:0] CODE_NONE = 6'd%d;" % CODE_NONE,
        "",
        "  // Units",
        "  localparam logic [1:0] UNIT_NONE = 2'd%d;" % UNIT_NONE,
        "  localparam logic [1:0] UNIT_MUL = 2'd%d;" % UNIT_MUL,
        "  localparam logic [1:0] UNIT_ADD = 2'd%d;" % UNIT_ADD,
        "",
        "  // Control operations",
        "  localparam logic [2:0] CONTROL_NONE = 3'd%d;" % CONTROL_NONE,
        "  localparam logic [2:0] CONTROL_CALIB = 3'd%d;" % CONTROL_CALIB,
        "  localparam logic [2:0] CONTROL_WRITE = 3'd%d;" % CONTROL_WRITE,
        "  localparam logic [2:0] CONTROL_END_COLUMN = 3'd%d;" % CONTROL_END_COLUMN,
        "  localparam logic [2:0] CONTROL_END = 3'd%d;" % CONTROL_END,
        "",
        "  // Pose buffer entries written by the multiplier",
        "  localparam logic [11:0] POSE_FROM_MUL = 12'b%s;"
        % "".join("1" if e in POSE_FROM_MUL else "0" for e in reversed(range(12))),
        "",
        "  // Register file and the units that write each register",
        "  localparam int GENERAL_REGISTERS = %d;" % registers,
        "  localparam logic [%d:0] GENERAL_FROM_MUL = %d'b%s;" % (registers - 1, registers, from_mul),
        "  localparam logic [%d:0] GENERAL_FROM_ADD = %d'b%s;" % (registers - 1, registers, from_add),
        "",
        "  localparam int PROGRAM_LENGTH = %d;" % len(rows),
        "  localparam int PROGRAM_ADDRESS_WIDTH = %d;" % address_width,
        "",
        "  typedef struct packed {",
    ]
    for name, width in FIELDS:
        kind = "logic      " if width == 1 else "logic [%d:0]" % (width - 1)
        lines.append("    %s %s;" % (kind, name))
    lines += [
        "  } instruction_t;",
        "",
        "  function automatic instruction_t program_word(input logic [%d:0] address);" % (address_width - 1),
        "    instruction_t word;",
        "    word = '0;",
        "    word.dest = CODE_NONE;",
        "    case (address)",
    ]
    for index, row in enumerate(rows):
        lines.append("      %d'd%d: begin" % (address_width, index))
        for name, width in FIELDS:
            default = CODE_NONE if name == "dest" else 0
            if row[name] != default:
                lines.append("        word.%s = %d'd%d;" % (name, width, row[name]))
        lines.append("      end")
    lines += [
        "      default: begin",
        "        word.control = CONTROL_END;",
        "      end",
        "    endcase",
        "    return word;",
        "  endfunction",
        "",
        "endpackage",
    ]
    path.write_text("\n".join(lines) + "\n")


def listing(instructions, code):
    text = []
    for index, instruction in enumerate(instructions):
        parts = []
        for op in instruction["ops"]:
            target = " -> r%d" % code[op.name] if op.name in code else ""
            parts.append("%s %s(%s)%s" % (op.kind, op.name, ", ".join(op.sources), target))
        control = {0: "", 1: "calib", 2: "", 3: "end column", 4: "end"}[instruction["control"]]
        text.append("%3d  cycle %4d  %s %s" % (index, instruction["cycle"], "; ".join(parts), control))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Generate the pose interpolator program ROM")
    parser.add_argument("--output", default=str(ROOT / "rtl" / "ldp_pose_program_pkg.sv"))
    parser.add_argument("--listing", help="write the scheduled program as text")
    arguments = parser.parse_args()

    latency = read_latencies()
    print("gen_pose_program: latencies %s" % latency)
    program = build_program()
    operations = sum(len(segment) for segment in program.segments)
    print("gen_pose_program: %d operations in %d segments" % (operations, len(program.barriers)))
    best = None
    for margin in (0, 1, 2, 3, 4, 6, 8, 12, 16, 1000):
        instructions = schedule(build_program(), latency, margin)
        check_fixed_locations(instructions)
        code, ports = allocate(instructions)
        dual = sum(1 for port in ports if len(port) == 2)
        column_end = next(i["cycle"] for i in instructions if i["control"] == CONTROL_END_COLUMN)
        frame_end = instructions[-1]["cycle"]
        print("gen_pose_program: margin %4d: %3d instructions, %2d registers (%2d with two write "
              "ports), COLUMN %3d cycles, FRAME %3d cycles"
              % (margin, len(instructions), len(ports), dual, column_end, frame_end))
        key = (len(ports), dual, column_end, frame_end)
        if best is None or key < best[0]:
            best = (key, margin, instructions, code, ports)
    _, margin, instructions, code, ports = best
    if len(ports) > GENERAL_MAX:
        sys.exit("gen_pose_program: %d general registers needed, %d available" % (len(ports), GENERAL_MAX))
    print("gen_pose_program: using margin %d, %d registers" % (margin, len(ports)))
    rows = encode(instructions, code, len(ports))
    column_end = next(i for i in instructions if i["control"] == CONTROL_END_COLUMN)
    print("gen_pose_program: COLUMN program ends at cycle %d, FRAME program at cycle %d "
          "(calibration read counted as 6 cycles, writes accepted at once)"
          % (column_end["cycle"], instructions[-1]["cycle"]))
    emit(rows, ports, latency, Path(arguments.output))
    print("gen_pose_program: wrote %s" % arguments.output)
    if arguments.listing:
        Path(arguments.listing).write_text(listing(instructions, code) + "\n")
        print("gen_pose_program: wrote %s" % arguments.listing)


if __name__ == "__main__":
    main()
