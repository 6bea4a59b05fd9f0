#!/usr/bin/env python3
# Scan chain trace and shift check

import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

LIBERTY_CELL = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)')
LIBERTY_PIN = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)')
LIBERTY_DIRECTION = re.compile(r'\bdirection\s*:\s*"?(\w+)"?')
LIBERTY_FUNCTION = re.compile(r'\bfunction\s*:\s*"([^"]*)"')
INSTANCE = re.compile(r'^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^\s(){}]*)\s*\)')
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"


class Failure(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# Read pin directions and output functions of every kit cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)]
        if not starts:
            raise Failure(f"no cell found in {path}")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            marks = list(LIBERTY_PIN.finditer(body))
            for number, mark in enumerate(marks):
                stop = marks[number + 1].start() if number + 1 < len(marks) else len(body)
                group = body[mark.end():stop]
                direction = LIBERTY_DIRECTION.search(group)
                function = LIBERTY_FUNCTION.search(group)
                pins[mark.group(1)] = (direction.group(1) if direction else None,
                                       function.group(1).replace(" ", "") if function else None)
            cells[name] = pins
    return cells


# Tell a buffer or an inverter from its single output function
def cell_kind(pins):
    inputs = [name for name, (direction, _) in pins.items() if direction == "input"]
    outputs = [(name, function) for name, (direction, function) in pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0][1] is None:
        return None
    source = inputs[0]
    function = outputs[0][1]
    if function in (source, f"({source})"):
        return ("buffer", source, outputs[0][0])
    if function in (f"!{source}", f"(!{source})", f"!({source})", f"{source}'", f"({source}')"):
        return ("inverter", source, outputs[0][0])
    return None


# Read the chain listing through Tcl, since it is a Tcl dict
def read_listing(path):
    if not Path(path).is_file():
        raise Failure(f"missing file {path}")
    script = (
        'source [lindex $argv 0]\n'
        'foreach {index entry} $scan_chains {\n'
        '  puts "chain $index [dict get $entry clock]"\n'
        '  foreach flop [dict get $entry flops] {puts "flop $flop"}\n'
        '}\n'
    )
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=script, text=True,
                            capture_output=True)
    if result.returncode != 0:
        raise Failure(f"tclsh could not read {path}: {result.stderr.strip()}")
    chains = []
    for line in result.stdout.splitlines():
        word, _, rest = line.partition(" ")
        if word == "chain":
            index, clock = rest.split()
            if int(index) != len(chains):
                raise Failure(f"chain {index} is out of order in {path}")
            chains.append({"clock": clock, "flops": []})
        elif word == "flop" and chains:
            chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", rest))
        else:
            raise Failure(f"unparsed listing line: {line}")
    if len(chains) != 8:
        raise Failure(f"{path} lists {len(chains)} chains, the design has 8")
    return chains


# List the modules of a model file and whether each holds state
def read_models(path):
    text = read_text(path)
    models = {}
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
        models[match.group(1)] = bool(re.search(r"\balways(_ff|_latch)?\b", match.group(2)))
    if not models:
        raise Failure(f"no module in {path}")
    return models


def net_name(token):
    return token.rstrip() if token.startswith("\\") else token.strip()


# Split the netlist into instances, keeping the pinless ones apart
def read_netlist(path):
    text = read_text(path)
    if re.search(r"\\\S*;", text):
        raise Failure(f"{path} has an escaped name with a semicolon, which this reader does not split")
    header = re.search(r"\bmodule\s+(\w+)\s*\(", text)
    if not header or text.count("endmodule") != 1:
        raise Failure(f"{path} must hold exactly one module")
    body_start = text.index(";", header.end()) + 1
    body_end = text.rindex("endmodule")
    instances = {}
    pinless = []
    kept = []
    for statement in text[body_start:body_end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "wire"):
            kept.append(statement)
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise Failure(f"unparsed netlist statement: {statement[:120]}")
        cell, name, connections = match.groups()
        name = name.rstrip()
        if not connections.strip():
            pinless.append((cell, name))
            continue
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            pins[pin] = net_name(net)
        instances[name.lstrip("\\")] = (cell, pins)
        kept.append(statement)
    return text[:body_start], kept, instances, pinless


# Follow a net back through buffers and inverters to a flop output or a port
def trace_back(net, drivers, instances, kinds, limit=64):
    inversions = 0
    path = []
    for _ in range(limit):
        if net.startswith("scan_in["):
            return ("port", net), inversions, path
        found = drivers.get(net, [])
        if len(found) != 1:
            return ("undriven" if not found else "contended", net), inversions, path
        name, pin = found[0]
        cell = instances[name][0]
        kind = kinds.get(cell)
        if pin == "QN" and cell.startswith("SDFH"):
            return ("flop", name), inversions, path
        if kind is None:
            return ("cell", f"{cell} {name}"), inversions, path
        path.append(name)
        inversions += kind[0] == "inverter"
        net = instances[name][1].get(kind[1], "")
    return ("deep", net), inversions, path


def prepare(arguments):
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    print(f"scan_shift: reading {len(arguments.liberty)} Liberty files")
    liberty = read_liberty(arguments.liberty)
    kinds = {cell: cell_kind(pins) for cell, pins in liberty.items()}

    print(f"scan_shift: reading {arguments.netlist}")
    header, kept, instances, pinless = read_netlist(arguments.netlist)
    chains = read_listing(arguments.chains)
    print(f"scan_shift: {len(instances)} cells, {len(pinless)} filler, decap and tap cells left out, "
          f"{len(chains)} chains listed")

    # Leave out only cells that have neither a Liberty entry nor pins
    modelled = sorted({cell for cell, _ in pinless if cell in liberty})
    if modelled:
        raise Failure(f"pinless instances of modelled cells: {' '.join(modelled)}")

    # Check that every cell has a model and that the scan flop is the only generated sequential one
    generated = read_models(arguments.models)
    hand = {}
    for path in arguments.hand:
        hand.update(read_models(path))
    used = sorted({cell for cell, _ in instances.values()})
    missing = [cell for cell in used if cell not in generated and cell not in hand]
    if missing:
        raise Failure(f"no model for {' '.join(missing)}")
    sequential = [cell for cell in used if generated.get(cell)]
    if sequential != [SCAN_FLOP]:
        raise Failure(f"generated sequential models in use: {' '.join(sequential) or 'none'}, "
                      f"only {SCAN_FLOP} is checked by the testbench")
    print(f"scan_shift: {len(used)} cell types, {len(used) - len(hand.keys() & set(used))} from Liberty, "
          f"{' '.join(sorted(hand.keys() & set(used)))} from hand models")

    # Map every net to its driving pin
    drivers = {}
    for name, (cell, pins) in instances.items():
        directions = liberty.get(cell)
        for pin, net in pins.items():
            if not net or net.startswith("{"):
                continue
            direction = directions.get(pin, (None, None))[0] if directions else None
            if direction == "output":
                drivers.setdefault(net, []).append((name, pin))

    # Trace each hop of each chain
    errors = []
    table = []
    listed = set()
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        inverters = 0
        buffers = 0
        problems = []
        for position, flop in enumerate(flops):
            listed.add(flop)
            if flop not in instances:
                problems.append(f"flop {flop} is not in the netlist")
                continue
            cell, pins = instances[flop]
            if not cell.startswith("SDFH") or "SI" not in pins:
                problems.append(f"{flop} is a {cell}, not a scan flop")
                continue
            expected = ("port", f"scan_in[{index}]") if position == 0 else ("flop", flops[position - 1])
            reached, inversions, path = trace_back(pins["SI"], drivers, instances, kinds)
            inverters += inversions
            buffers += len(path) - inversions
            if reached != expected:
                problems.append(f"SI of {flop} (position {position}) comes from {reached[0]} {reached[1]}, "
                                f"the listing gives {expected[0]} {expected[1]}")
        reached, inversions, path = trace_back(f"scan_out[{index}]", drivers, instances, kinds)
        inverters += inversions
        buffers += len(path) - inversions
        if flops and reached != ("flop", flops[-1]):
            problems.append(f"scan_out[{index}] comes from {reached[0]} {reached[1]}, "
                            f"the listing gives flop {flops[-1]}")
        polarity = (len(flops) + inverters) % 2
        for problem in problems[:5]:
            print(f"scan_shift: chain {index}: {problem}")
        if len(problems) > 5:
            print(f"scan_shift: chain {index}: {len(problems) - 5} more faults")
        print(f"scan_shift: chain {index} traced, {len(flops)} flops, {buffers} buffers and {inverters} inverters, "
              f"{'inverted' if polarity else 'true'} at scan_out, {len(problems)} faults")
        table.append((index, chain["clock"], len(flops), inverters, polarity, len(problems)))
        errors.extend(problems)

    # Check that each scan flop sits in exactly one chain
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    unlisted = scan_flops - listed
    if unlisted:
        print(f"scan_shift: {len(unlisted)} scan flops are in no chain, for example {sorted(unlisted)[0]}")
        errors.append("unlisted scan flops")
    if sum(entry[2] for entry in table) != len(listed):
        print("scan_shift: a flop is listed in more than one chain")
        errors.append("flop listed twice")

    # Write the simulation netlist without the pinless cells
    netlist = build / "netlist.v"
    with open(netlist, "w") as handle:
        handle.write(header + "\n")
        # Keep a space ahead of each semicolon, since it ends any escaped name
        for statement in kept:
            handle.write(" " + statement + " ;\n")
        handle.write("endmodule\n")
    with open(build / "chains.txt", "w") as handle:
        handle.write("# chain clock length inverters polarity faults\n")
        for entry in table:
            handle.write(" ".join(str(value) for value in entry) + "\n")
    print(f"scan_shift: wrote {netlist} and {build / 'chains.txt'}")
    return 0 if not errors else 2


def read_trace(path):
    rows = []
    for line in read_text(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or len(fields[1]) != 8 or len(fields[2]) != 8:
            raise Failure(f"unparsed trace line in {path}: {line}")
        if int(fields[0]) != len(rows):
            raise Failure(f"trace {path} skips cycle {len(rows)}")
        rows.append((fields[1], fields[2]))
    return rows


# Find the shortest delay and polarity at which the output repeats the input
def measure(stimulus, response, minimum_overlap):
    known = [bit in "01" for bit in response]
    for delay in range(1, len(stimulus) - minimum_overlap + 1):
        for polarity in (0, 1):
            good = True
            for cycle in range(len(stimulus) - delay):
                seen = response[cycle + delay]
                if not known[cycle + delay] or int(seen) != int(stimulus[cycle]) ^ polarity:
                    good = False
                    break
            if good:
                return delay, polarity
    return None, None


def check(arguments):
    table = []
    for line in read_text(arguments.table).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        index, clock, *numbers = line.split()
        table.append([clock, int(index)] + [int(value) for value in numbers])
    if len(table) != 8:
        raise Failure(f"{arguments.table} holds {len(table)} chains, 8 expected")
    traces = [read_trace(path) for path in arguments.traces]
    cycles = len(traces[0])
    if any(len(trace) != cycles for trace in traces):
        raise Failure("the traces differ in length")
    longest = max(entry[2] for entry in table)
    if cycles < longest + arguments.margin:
        raise Failure(f"{cycles} cycles shifted, the longest chain needs {longest + arguments.margin}")
    if any(trace[cycle][0] != traces[0][cycle][0] for trace in traces for cycle in range(cycles)):
        raise Failure("the traces were driven with different scan_in sequences")

    # Check that the runs started from different random states
    unflushed = 0
    differing = 0
    for clock, index, length, *_ in table:
        for trace in traces[1:]:
            unflushed += length
            differing += sum(1 for cycle in range(length)
                             if trace[cycle][1][7 - index] != traces[0][cycle][1][7 - index])
    randomized = len(traces) >= 2 and differing > 0
    print(f"scan_shift: {len(traces)} runs, unflushed scan_out bits differ between them in "
          f"{differing} of {unflushed}")
    if not randomized:
        print("scan_shift: the runs show the same state before the flush, so the initial state "
              "was not randomized and the unknown-state check has not run")

    failures = 0
    for clock, index, length, inverters, polarity, faults in table:
        bit = 7 - index
        stimulus = "".join(row[0][bit] for row in traces[0])
        unknown = 0
        differing = 0
        measured = []
        for trace in traces:
            response = "".join(row[1][bit] for row in trace)
            unknown += sum(1 for value in response[length:] if value not in "01")
            measured.append(measure(stimulus, response, arguments.margin))
        for trace in traces[1:]:
            differing += sum(1 for cycle in range(length, cycles)
                             if trace[cycle][1][bit] != traces[0][cycle][1][bit])
        delay, seen_polarity = measured[0]
        passed = (all(entry == (length, polarity) for entry in measured) and not unknown
                  and not differing and not faults and randomized)
        failures += not passed
        shown_length = "none" if delay is None else str(delay)
        shown_polarity = "none" if seen_polarity is None else ("inverted" if seen_polarity else "true")
        notes = []
        if unknown:
            notes.append(f"{unknown} unknown bits after flush")
        if differing:
            notes.append(f"{differing} bits depend on the initial state")
        if faults:
            notes.append(f"{faults} trace faults")
        print(f"chain {index}  {clock:<10}  length {shown_length:>4} (listing {length})  "
              f"polarity {shown_polarity} (expected {'inverted' if polarity else 'true'}, "
              f"{inverters} inverters)  {'PASS' if passed else 'FAIL'}"
              + (f"  {', '.join(notes)}" if notes else ""))
    print(f"scan_shift: {8 - failures} passed, {failures} failed")
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--chains", required=True)
    first.add_argument("--build", required=True)
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--models", required=True)
    first.add_argument("--hand", nargs="+", required=True)
    second = commands.add_parser("check")
    second.add_argument("--table", required=True)
    second.add_argument("--margin", type=int, default=256)
    second.add_argument("traces", nargs="+")
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else check(arguments)
    except Failure as failure:
        print(f"scan_shift: FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
