#!/usr/bin/env python3
"""Generate the lane's modulo schedule table, rtl/ldp_lane_schedule_pkg.sv.

Times count clock cycles from a pair's issue cycle (t = 0, the pair sits in
the lane's input register). An operation issued at t selects its operands in
cycle t into the unit's operand registers, so its result leaves the unit in
cycle t + 1 + LATENCY. A value read in the cycle in which it leaves its unit
is taken from the unit output, and a value read later from a register.
"""

import argparse
import math
import os
import random
import re
import sys

INTERVAL = 64
CONTEXTS = 3
CYCLE = INTERVAL * CONTEXTS

# Earliest calibration read: the context's camera and slot are registered at
# the end of t = 0, and the read address is registered one cycle ahead.
FIRST_READ = 2

# Cycles from the floor unit input to the registered cell of one coordinate
CELL_STAGES = 3

SOURCES = ["mul", "add", "seed", "ram_low", "ram_high", "x", "y", "z", "two"]


def read_latencies(package):
    text = open(package).read()
    latency = {}
    for unit in ("MUL", "ADD", "SEED", "FLOOR", "DEPTH"):
        match = re.search(rf"FP_{unit}_LATENCY\s*=\s*(\d+)", text)
        if not match:
            sys.exit(f"gen_lane_schedule: FP_{unit}_LATENCY not found in {package}")
        latency[unit.lower()] = int(match.group(1))
    return latency


# Calibration words: value -> (word n, half)
CALIBRATION = {
    "K00": (0, "ram_low"), "K01": (0, "ram_high"), "K02": (1, "ram_low"), "K10": (1, "ram_high"),
    "K11": (2, "ram_low"), "K12": (2, "ram_high"), "K20": (3, "ram_low"), "K21": (3, "ram_high"),
    "K22": (4, "ram_low"), "o0": (4, "ram_high"), "o1": (5, "ram_low"), "o2": (5, "ram_high"),
    "d0": (6, "ram_low"), "d1": (6, "ram_high"), "d2": (7, "ram_low"), "near": (7, "ram_high"),
}


class Operation:
    def __init__(self, name, unit, operands, negate=False, ordered=False):
        self.name = name
        self.unit = unit
        self.operands = operands
        self.negate = negate
        self.ordered = ordered
        self.time = None
        self.ports = None


def lane_operations():
    """The lane's operation list, in the order and association of the specification."""
    ops = []

    def mul(name, a, b):
        ops.append(Operation(name, "mul", [a, b]))
        return name

    def add(name, a, b):
        ops.append(Operation(name, "add", [a, b]))
        return name

    def sub(name, a, b):
        ops.append(Operation(name, "add", [a, b], negate=True, ordered=True))
        return name

    def recip(prefix, z):
        s0 = f"{prefix}_s0"
        e1 = mul(f"{prefix}_e1", z, s0)
        f1 = sub(f"{prefix}_f1", "two", e1)
        s1 = mul(f"{prefix}_s1", s0, f1)
        e2 = mul(f"{prefix}_e2", z, s1)
        f2 = sub(f"{prefix}_f2", "two", e2)
        return mul(f"{prefix}_r", s1, f2)

    # Step 1, projection at the frame start
    point = ["x", "y", "z"]
    rows = []
    for i in range(3):
        products = [mul(f"m{i}{j}", f"K{i}{j}", point[j]) for j in range(3)]
        partial = add(f"a{i}1", products[0], products[1])
        partial = add(f"a{i}2", partial, products[2])
        rows.append(add(["x0", "y0", "z0"][i], partial, f"o{i}"))
    x0, y0, z0 = rows

    # Step 2, first reciprocal, u of this step is never read
    r = recip("r0", z0)
    v = mul("v0", y0, r)

    # Pass 1, x and u of this pass are never read
    y = sub("y1", y0, mul("q1y", "d1", v))
    z = sub("z1", z0, mul("q1z", "d2", v))
    r = recip("r1", z)
    v = mul("v1", y, r)

    # Pass 2
    x = sub("x2", x0, mul("q2x", "d0", v))
    y = sub("y2", y0, mul("q2y", "d1", v))
    z = sub("z2", z0, mul("q2z", "d2", v))
    r = recip("r2", z)
    mul("u2", x, r)
    mul("v2", y, r)
    return ops


class Scheduler:
    def __init__(self, latency):
        self.latency = latency
        self.ops = lane_operations()
        self.by_name = {op.name: op for op in self.ops}
        self.busy = {"mul": {}, "add": {}, "ram": {}}
        self.reads = {}

    # Value timing
    def producer(self, value):
        if value.endswith("_s0"):
            return self.by_name[self.seed_input(value)]
        return self.by_name.get(value)

    def seed_input(self, value):
        prefix = value[:-3]
        return {"r0": "z0", "r1": "z1", "r2": "z2"}[prefix]

    def unit_delay(self, unit):
        return 1 + self.latency[unit]

    def ready(self, value):
        """First cycle in which a value can be read, None for calibration and inputs."""
        if value.endswith("_s0"):
            z = self.by_name[self.seed_input(value)]
            return self.out_time(z) + self.latency["seed"]
        op = self.by_name.get(value)
        if op is None:
            return None
        return self.out_time(op)

    def out_time(self, op):
        return op.time + self.unit_delay(op.unit)

    def predecessors(self, op):
        result = []
        for value in op.operands:
            if value.endswith("_s0"):
                result.append(self.by_name[self.seed_input(value)])
            elif value in self.by_name:
                result.append(self.by_name[value])
        return result

    def consumers(self, op):
        result = []
        for other in self.ops:
            if op in self.predecessors(other):
                result.append(other)
        return result

    # Resources
    def free(self, resource, time, owner):
        holder = self.busy[resource].get(time % INTERVAL)
        return holder is None or holder == owner

    def take(self, resource, time, owner):
        self.busy[resource][time % INTERVAL] = owner

    def release(self, resource, time):
        self.busy[resource].pop(time % INTERVAL, None)

    def ram_operand(self, op):
        for value in op.operands:
            if value in CALIBRATION:
                return value
        return None

    def needs_near(self, op):
        return op.name == "z2"

    def fits(self, op, time):
        if not self.free(op.unit, time, op.name):
            return False
        if self.ram_operand(op) and (time - 1 < FIRST_READ or not self.free("ram", time - 1, op.name)):
            return False
        if self.needs_near(op):
            near_read = time + self.unit_delay("add") - 1
            if not self.free("ram", near_read, op.name + "_near"):
                return False
        if any(value in ("x", "y", "z") for value in op.operands) and time > INTERVAL - 1:
            return False
        return True

    def place(self, op, time):
        op.time = time
        self.take(op.unit, time, op.name)
        if self.ram_operand(op):
            self.take("ram", time - 1, op.name)
        if self.needs_near(op):
            self.take("ram", time + self.unit_delay("add") - 1, op.name + "_near")

    def unplace(self, op):
        self.release(op.unit, op.time)
        if self.ram_operand(op):
            self.release("ram", op.time - 1)
        if self.needs_near(op):
            self.release("ram", op.time + self.unit_delay("add") - 1)
        op.time = None

    def earliest(self, op):
        time = 0
        for value in op.operands:
            ready = self.ready(value)
            if ready is not None:
                time = max(time, ready)
        return time

    def heights(self):
        height = {}
        for op in reversed(self.ops):
            below = [height[c.name] for c in self.consumers(op)]
            extra = self.latency["seed"] if op.name in ("z0", "z1", "z2") else 0
            height[op.name] = self.unit_delay(op.unit) + extra + (max(below) if below else 0)
        return height

    def reads_seed_of(self, consumer, op):
        return any(value.endswith("_s0") and self.seed_input(value) == op.name for value in consumer.operands)

    def bound_after(self, producer, consumer):
        """Cycles from the producer's issue to the earliest issue of the consumer."""
        delay = self.unit_delay(producer.unit)
        if self.reads_seed_of(consumer, producer):
            delay += self.latency["seed"]
        return delay

    def window(self, op):
        """Issue times allowed by the placed producers and consumers of an operation."""
        lower = FIRST_READ + 1 if self.ram_operand(op) else 0
        for producer in self.predecessors(op):
            if producer.time is not None:
                lower = max(lower, producer.time + self.bound_after(producer, op))
        consumers = [c for c in self.consumers(op) if c.time is not None]
        upper = min(c.time - self.bound_after(op, c) for c in consumers) if consumers else None
        return lower, upper

    def relocate(self, owner, avoid):
        """Move an operation to another time inside its window, away from one slot."""
        lower, upper = self.window(owner)
        if upper is None:
            return False
        current = owner.time
        self.unplace(owner)
        for time in range(upper, lower - 1, -1):
            if time % INTERVAL != avoid and self.fits(owner, time):
                self.place(owner, time)
                return True
        self.place(owner, current)
        return False

    def pull(self, op):
        """Move an operation earlier, pushing aside operations that have slack."""
        lower, _ = self.window(op)
        current = op.time
        for time in range(lower, current):
            self.unplace(op)
            if self.fits(op, time):
                self.place(op, time)
                return
            owner = self.by_name.get(self.busy[op.unit].get(time % INTERVAL))
            self.place(op, current)
            if owner is not None and owner is not op and self.relocate(owner, time % INTERVAL):
                self.unplace(op)
                if self.fits(op, time):
                    self.place(op, time)
                    return
                self.place(op, current)

    def push(self, op):
        """Move an operation as late as its consumers allow."""
        lower, upper = self.window(op)
        if upper is None or upper <= op.time:
            return
        current = op.time
        self.unplace(op)
        for time in range(upper, current - 1, -1):
            if self.fits(op, time):
                self.place(op, time)
                return

    def schedule(self, jitter):
        # Place the longest paths first, each operation as early as it fits
        height = self.heights()
        for name in height:
            height[name] += jitter.uniform(0, 12)
        waiting = list(self.ops)
        while waiting:
            ready = [op for op in waiting if all(p.time is not None for p in self.predecessors(op))]
            op = max(ready, key=lambda candidate: (height[candidate.name], -self.ops.index(candidate)))
            time = self.window(op)[0]
            while not self.fits(op, time):
                time += 1
            self.place(op, time)
            waiting.remove(op)

        # Alternate early and late passes: the early pass closes gaps on the longest
        # path by pushing aside operations with slack, the late pass shortens the
        # register lifetimes of the rest
        for _ in range(6):
            for op in self.ops:
                self.pull(op)
            for op in reversed(self.ops):
                self.push(op)
        return True

    # Finishing events
    def finish_events(self):
        z2 = self.out_time(self.by_name["z2"])
        u2 = self.out_time(self.by_name["u2"])
        v2 = self.out_time(self.by_name["v2"])
        floor = self.latency["floor"]
        last = max(u2, v2)
        return {
            "near_read": z2 - 1,
            "near_capture": z2,
            "depth_capture": z2 + self.latency["depth"],
            "cell_u": u2,
            "cell_v": v2,
            "cell_u_done": u2 + floor + CELL_STAGES - 1,
            "cell_v_done": v2 + floor + CELL_STAGES - 1,
            "request": last + floor + CELL_STAGES,
        }

    # Register lifetimes: (value, unit, first cycle held, last read)
    def lifetimes(self):
        values = {}
        for op in self.ops:
            for value in op.operands:
                if value in CALIBRATION or value in ("x", "y", "z", "two"):
                    continue
                ready = self.ready(value)
                if value.endswith("_s0"):
                    unit = "seed"
                else:
                    unit = self.by_name[value].unit
                entry = values.setdefault(value, {"unit": unit, "ready": ready, "reads": []})
                entry["reads"].append(op.time)
        held = []
        for value, entry in values.items():
            last = max(entry["reads"])
            if last > entry["ready"]:
                held.append((value, entry["unit"], entry["ready"] + 1, last))
        return held


def allocate(lifetimes):
    """First-fit allocation per unit pool on the circle of three intervals."""
    registers = []
    assignment = {}
    instances = []
    for value, unit, start, end in lifetimes:
        if end - start + 1 > CYCLE:
            sys.exit(f"gen_lane_schedule: {value} is held longer than {CYCLE} cycles")
        for context in range(CONTEXTS):
            first = (INTERVAL * context + start) % CYCLE
            cycles = {(first + i) % CYCLE for i in range(end - start + 1)}
            instances.append((unit, -(end - start), value, context, cycles))
    instances.sort(key=lambda item: (item[0], item[1], item[2], item[3]))
    for unit, _, value, context, cycles in instances:
        for index, register in enumerate(registers):
            if register["unit"] == unit and not (register["cycles"] & cycles):
                register["cycles"] |= cycles
                assignment[(value, context)] = index
                break
        else:
            registers.append({"unit": unit, "cycles": set(cycles)})
            assignment[(value, context)] = len(registers) - 1
    return registers, assignment


def source_of(scheduler, assignment, value, time, context):
    if value in CALIBRATION:
        return CALIBRATION[value][1]
    if value in ("x", "y", "z", "two"):
        return value
    ready = scheduler.ready(value)
    if time == ready:
        return "seed" if value.endswith("_s0") else scheduler.by_name[value].unit
    return ("register", assignment[(value, context)])


def source_index(source):
    if isinstance(source, tuple):
        return len(SOURCES) + source[1]
    return SOURCES.index(source)


def assign_ports(scheduler, assignment):
    """Choose operand order per operation so each operand port sees few sources."""
    ports = {"mul_a": set(), "mul_b": set(), "add_a": set(), "add_b": set()}
    for op in sorted(scheduler.ops, key=lambda o: o.time):
        choices = []
        orders = [op.operands] if op.ordered else [op.operands, op.operands[::-1]]
        for order in orders:
            per_context = []
            for context in range(CONTEXTS):
                per_context.append([source_index(source_of(scheduler, assignment, value, op.time, context))
                                    for value in order])
            new = 0
            for sources in per_context:
                new += (sources[0] not in ports[op.unit + "_a"]) + (sources[1] not in ports[op.unit + "_b"])
            choices.append((new, order, per_context))
        new, order, per_context = min(choices, key=lambda choice: choice[0])
        op.ports = per_context
        for sources in per_context:
            ports[op.unit + "_a"].add(sources[0])
            ports[op.unit + "_b"].add(sources[1])
    return {port: sorted(sources) for port, sources in ports.items()}


def critical_chain(scheduler):
    """Longest dependence path to u2 or v2, with seeds, ignoring unit sharing."""
    finish = {}
    previous = {}
    for op in scheduler.ops:
        start = FIRST_READ + 1 if scheduler.ram_operand(op) else 0
        previous[op.name] = None
        for producer in scheduler.predecessors(op):
            time = finish[producer.name] + (scheduler.bound_after(producer, op) - scheduler.unit_delay(producer.unit))
            if time > start:
                start = time
                previous[op.name] = producer
        finish[op.name] = start + scheduler.unit_delay(op.unit)
    op = max((scheduler.by_name["u2"], scheduler.by_name["v2"]), key=lambda o: finish[o.name])
    chain = []
    while op is not None:
        producer = previous[op.name]
        chain.append(op.name)
        if producer is not None and scheduler.reads_seed_of(op, producer):
            chain.append(producer.name[:0] + {"z0": "r0", "z1": "r1", "z2": "r2"}[producer.name] + "_s0")
        op = producer
    return list(reversed(chain)), finish


def emit(path, scheduler, registers, assignment, ports, events, summary):
    lines = []
    put = lines.append
    put("// Lane schedule table")
    put("// Generated by scripts/gen_lane_schedule.py, do not edit")
    put("")
    put("package ldp_lane_schedule_pkg;")
    put("")
    put("  // Operand sources")
    for index, name in enumerate(SOURCES):
        put(f"  localparam int SOURCE_{name.upper()} = {index};")
    put(f"  localparam int SOURCE_REGISTER = {len(SOURCES)};")
    put(f"  localparam int REGISTERS = {len(registers)};")
    put(f"  localparam int SOURCES = {len(SOURCES) + len(registers)};")
    put("")
    put("  // Unit that writes each register: 0 multiplier, 1 adder, 2 seed")
    units = ", ".join(str(["mul", "add", "seed"].index(r["unit"])) for r in registers)
    put(f"  localparam int REGISTER_UNIT [REGISTERS] = '{{{units}}};")
    put("")
    put("  // Sources of each operand port, one select bit each")
    for port, sources in ports.items():
        put(f"  localparam int {port.upper()}_COUNT = {len(sources)};")
        put(f"  localparam int {port.upper()}_SOURCES [{port.upper()}_COUNT] = '{{{', '.join(map(str, sources))}}};")
    put("")
    put("  // Pair timing")
    put(f"  localparam int PAIR_LATENCY = {summary['pair_latency']};")
    put(f"  localparam int PAIRS_IN_FLIGHT = {summary['pairs_in_flight']};")
    put("")
    put("  typedef struct packed {")
    fields = [(f"logic [{port.upper()}_COUNT-1:0]", f"{port}_select") for port in ports]
    fields += [("logic", "add_negate"), ("logic [REGISTERS-1:0]", "write"), ("logic", "ram_read"),
               ("logic [2:0]", "ram_word"), ("logic [1:0]", "ram_context"), ("logic", "near_capture"),
               ("logic", "depth_capture"), ("logic", "cell_start"), ("logic", "cell_v"), ("logic", "cell_last"),
               ("logic [1:0]", "cell_context")]
    width = max(len(kind) for kind, _ in fields)
    for kind, name in fields:
        put(f"    {kind.ljust(width)} {name};")
    put("  } control_t;")
    put("")

    # Collect the controls of every position
    table = {position: {} for position in range(CYCLE)}

    def at(time, context):
        return (INTERVAL * context + time) % CYCLE

    for op in scheduler.ops:
        for context in range(CONTEXTS):
            entry = table[at(op.time, context)]
            sources = op.ports[context]
            entry[f"{op.unit}_a_select"] = ports[f"{op.unit}_a"].index(sources[0])
            entry[f"{op.unit}_b_select"] = ports[f"{op.unit}_b"].index(sources[1])
            if op.unit == "add" and op.negate:
                entry["add_negate"] = 1
            value = scheduler.ram_operand(op)
            if value:
                read = table[at(op.time - 1, context)]
                read["ram_read"] = 1
                read["ram_word"] = CALIBRATION[value][0]
                read["ram_context"] = context
    for (value, context), index in assignment.items():
        ready = scheduler.ready(value)
        table[at(ready, context)].setdefault("write", []).append(index)
    last_v = events["cell_v"] >= events["cell_u"]
    for context in range(CONTEXTS):
        read = table[at(events["near_read"], context)]
        read["ram_read"] = 1
        read["ram_word"] = CALIBRATION["near"][0]
        read["ram_context"] = context
        table[at(events["near_capture"], context)]["near_capture"] = 1
        table[at(events["depth_capture"], context)]["depth_capture"] = 1
        for name, is_v in (("cell_u", 0), ("cell_v", 1)):
            entry = table[at(events[name], context)]
            entry["cell_start"] = 1
            entry["cell_v"] = is_v
            entry["cell_last"] = 1 if bool(is_v) == last_v else 0
            entry["cell_context"] = context

    put("  // Controls of each cycle, by interval count and slot")
    put("  function automatic control_t schedule(input logic [1:0] count, input logic [5:0] slot);")
    put("    control_t control;")
    put("    control = '0;")
    put("    case ({count, slot})")
    for position in range(CYCLE):
        entry = table[position]
        if not entry:
            continue
        count, slot = divmod(position, INTERVAL)
        put(f"      {{2'd{count}, 6'd{slot}}}: begin")
        for port in ports:
            key = f"{port}_select"
            if key in entry:
                put(f"        control.{key}[{entry[key]}] = 1'b1;")
        for key in ("add_negate", "ram_read", "near_capture", "depth_capture", "cell_start", "cell_v",
                    "cell_last"):
            if entry.get(key):
                put(f"        control.{key} = 1'b1;")
        for index in sorted(entry.get("write", [])):
            put(f"        control.write[{index}] = 1'b1;")
        if entry.get("ram_read"):
            put(f"        control.ram_word = 3'd{entry['ram_word']};")
            put(f"        control.ram_context = 2'd{entry['ram_context']};")
        if entry.get("cell_start"):
            put(f"        control.cell_context = 2'd{entry['cell_context']};")
        put("      end")
    put("      default: begin")
    put("      end")
    put("    endcase")
    put("    return control;")
    put("  endfunction")
    put("")
    put("endpackage")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--package", default=os.path.join(root, "rtl", "ldp_fp_pkg.sv"))
    parser.add_argument("--out", default=os.path.join(root, "rtl", "ldp_lane_schedule_pkg.sv"))
    parser.add_argument("--trials", type=int, default=200)
    args = parser.parse_args()

    latency = read_latencies(args.package)
    print(f"gen_lane_schedule: unit latencies {latency}")

    # Try seeded priority orders, keep the shortest pair latency, then the fewest registers
    best = None
    for trial in range(args.trials):
        candidate = Scheduler(latency)
        if not candidate.schedule(random.Random(trial)):
            continue
        score = (candidate.finish_events()["request"], len(allocate(candidate.lifetimes())[0]))
        if best is None or score < best[0]:
            best = (score, trial, candidate)
    if best is None:
        sys.exit("gen_lane_schedule: no order fits the table")
    score, trial, scheduler = best
    print(f"gen_lane_schedule: best of {args.trials} orders is order {trial}")
    events = scheduler.finish_events()

    # Check the limits of the table
    request = events["request"]
    if request >= CYCLE:
        sys.exit(f"gen_lane_schedule: pair latency {request + 1} exceeds {CYCLE} cycles")
    if request - events["depth_capture"] >= INTERVAL:
        sys.exit("gen_lane_schedule: depth held across a whole interval")
    if abs(events["cell_u"] - events["cell_v"]) >= INTERVAL:
        sys.exit("gen_lane_schedule: cell coordinates more than an interval apart")
    if events["near_read"] < FIRST_READ:
        sys.exit("gen_lane_schedule: near plane read too early")

    lifetimes = scheduler.lifetimes()
    registers, assignment = allocate(lifetimes)
    ports = assign_ports(scheduler, assignment)
    chain, bound = critical_chain(scheduler)
    pair_latency = request + 1
    summary = {
        "pair_latency": pair_latency,
        "pairs_in_flight": math.ceil(pair_latency / INTERVAL),
    }
    if summary["pairs_in_flight"] > CONTEXTS:
        sys.exit(f"gen_lane_schedule: {summary['pairs_in_flight']} pairs in flight, more than {CONTEXTS}")

    multiplications = sum(op.unit == "mul" for op in scheduler.ops)
    additions = sum(op.unit == "add" for op in scheduler.ops)
    reads = len(scheduler.busy["ram"])
    binary = [name for name in chain if not name.endswith("_s0")]
    print(f"gen_lane_schedule: {multiplications} multiplications, {additions} additions, 3 seeds, "
          f"{reads} calibration reads per pair")
    print(f"gen_lane_schedule: chain of {len(binary)} binary32 operations and "
          f"{len(chain) - len(binary)} seeds: {' '.join(chain)}")
    last = max(events["cell_u"], events["cell_v"])
    print(f"gen_lane_schedule: the last coordinate leaves the multiplier in cycle {last}, "
          f"{last - max(bound.values())} cycles after the chain alone would allow")
    print(f"gen_lane_schedule: pair latency {pair_latency} cycles, request in cycle {request}, "
          f"{summary['pairs_in_flight']} pairs in flight")
    pools = {unit: sum(r["unit"] == unit for r in registers) for unit in ("mul", "add", "seed")}
    print(f"gen_lane_schedule: {len(registers)} operand registers {pools}, "
          f"port sources {', '.join(f'{p} {len(s)}' for p, s in ports.items())}")
    print(f"gen_lane_schedule: calibration RAM busy in {reads} of {INTERVAL} slots")
    print("gen_lane_schedule: issue times")
    for op in sorted(scheduler.ops, key=lambda o: o.time):
        print(f"  {op.time:4d} {op.unit} {op.name} <- {', '.join(op.operands)}")
    for name, time in events.items():
        print(f"  {time:4d} {name}")

    emit(args.out, scheduler, registers, assignment, ports, events, summary)
    print(f"gen_lane_schedule: wrote {args.out}")


if __name__ == "__main__":
    main()
