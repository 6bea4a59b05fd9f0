#!/usr/bin/env python3
"""Compare two boundary models (Liberty) arc by arc.

Usage: model_shift.py BEFORE.lib AFTER.lib [--limit PS] [--list N]

An arc is a pin's timing group, keyed by pin, related pin, timing type, timing sense and 'when'.
For each arc, each of its tables (cell_rise, cell_fall, rise_transition, fall_transition,
rise_constraint, fall_constraint) is compared entry by entry, in the library's time unit. Prints
the arcs found in one model only, and the arcs whose largest change exceeds the limit (default
1), largest first (the first N, default 20).

Exit status: 0 when both models have the same arcs, the same table shapes and no change over the
limit; 1 otherwise; 2 when a model cannot be read.
"""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
KEYS = ("related_pin", "timing_type", "timing_sense", "when")


class LibertyError(Exception):
    pass


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            raise LibertyError(f"cannot read at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1):
            continue
        if match.group(2):
            yield ("string", match.group(2)[1:-1])
        elif match.group(3):
            yield ("punct", match.group(3))
        elif match.group(4):
            yield ("word", match.group(4))


def parse(text):
    """Return the top group as (name, args, children), where a child is a group or
    ('attr', name, value)."""
    stream = [t for t in tokens(text.replace("\\\n", " "))]
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise LibertyError("unexpected end of file")
        index += 1
        return stream[index - 1]

    def statement():
        kind, name = take()
        if kind != "word":
            raise LibertyError(f"expected a name, found {name!r}")
        kind, value = take()
        if value == ":":
            parts = []
            while True:
                kind, text = take()
                if text == ";" and kind == "punct":
                    break
                parts.append(text)
            return ("attr", name, " ".join(parts))
        if value != "(":
            raise LibertyError(f"expected ':' or '(' after {name}, found {value!r}")
        args = []
        while True:
            kind, text = take()
            if kind == "punct" and text == ")":
                break
            if kind == "punct" and text == ",":
                continue
            args.append(text)
        if index < len(stream) and stream[index] == ("punct", "{"):
            take()
            children = []
            while stream[index] != ("punct", "}"):
                children.append(statement())
                if index >= len(stream):
                    raise LibertyError(f"group {name} is not closed")
            take()
            return (name, args, children)
        if index < len(stream) and stream[index] == ("punct", ";"):
            take()
        return ("complex", name, args)

    top = statement()
    return top


def groups(node, name):
    return [child for child in node[2] if len(child) == 3 and child[0] == name and isinstance(child[2], list)]


def attribute(node, name):
    for child in node[2]:
        if child[0] == "attr" and child[1] == name:
            return child[2]
    return "-"


def table_values(group):
    for child in group[2]:
        if child[0] == "complex" and child[1] == "values":
            return [float(value) for row in child[2] for value in row.replace(",", " ").split()]
    raise LibertyError(f"table {group[0]} has no values")


def arcs(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LibertyError(str(error))
    library = parse(text)
    if library[0] != "library":
        raise LibertyError(f"{path} does not start with a library group")
    cells = groups(library, "cell")
    if len(cells) != 1:
        raise LibertyError(f"{path} has {len(cells)} cells, one expected")
    found = {}
    pins = [(pin, pin[1][0]) for pin in groups(cells[0], "pin")]
    for bus in groups(cells[0], "bus"):
        pins += [(pin, pin[1][0]) for pin in groups(bus, "pin")]
    for pin, name in pins:
        for timing in groups(pin, "timing"):
            key = (name,) + tuple(attribute(timing, k) for k in KEYS)
            if key in found:
                raise LibertyError(f"{path}: arc {key} stands twice")
            found[key] = {table[0]: table_values(table) for table in timing[2]
                          if len(table) == 3 and table[0] in TABLES}
    if not found:
        raise LibertyError(f"{path} has no timing arcs")
    return found


def main(argv):
    parser = argparse.ArgumentParser(description="Compare two boundary models arc by arc.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--limit", type=float, default=1.0)
    parser.add_argument("--list", type=int, default=20)
    options = parser.parse_args(argv[1:])
    try:
        before = arcs(options.before)
        after = arcs(options.after)
    except LibertyError as error:
        print(f"model_shift: cannot read a model: {error}")
        return 2
    status = 0
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    for key in only_before:
        print(f"model_shift: arc only in {options.before}: {' '.join(key)}")
    for key in only_after:
        print(f"model_shift: arc only in {options.after}: {' '.join(key)}")
    if only_before or only_after:
        status = 1
    shifts = []
    for key in sorted(set(before) & set(after)):
        largest = 0.0
        where = "-"
        for table in sorted(set(before[key]) | set(after[key])):
            old, new = before[key].get(table), after[key].get(table)
            if old is None or new is None or len(old) != len(new):
                print(f"model_shift: {' '.join(key)}: table {table} differs in shape")
                status = 1
                continue
            for a, b in zip(old, new):
                if abs(b - a) > abs(largest):
                    largest, where = b - a, table
        shifts.append((abs(largest), largest, where, key))
    shifts.sort(key=lambda item: (-item[0], item[3]))
    over = [item for item in shifts if item[0] > options.limit]
    print(f"model_shift: {len(shifts)} arcs in both models, {sum(1 for item in shifts if item[0] == 0)} unchanged, "
          f"{len(over)} changed by more than {options.limit:g}, largest change {shifts[0][1] if shifts else 0:+.3f}")
    for size, largest, table, key in over[:options.list]:
        print(f"model_shift: {largest:+9.3f} {table:16s} {' '.join(key)}")
    if over:
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
