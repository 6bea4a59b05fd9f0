#!/usr/bin/env python3
"""Macro model pin check against the ASAP7 Liberty and LEF."""

import argparse
import os
import re
import sys
from pathlib import Path

DEFAULT_MODELS = [
    "tb/models/fakeram7_128x64.sv",
    "tb/models/fakeram7_64x256.sv",
    "tb/models/fakeregfile_64x64.sv",
]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def block_after(text, start):
    """Return the text between the brace that follows start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise ValueError("unbalanced braces")


def liberty_pins(path, cell):
    text = strip_comments(path.read_text())
    widths = {}
    for match in re.finditer(r"\btype\s*\(\s*(\w+)\s*\)", text):
        body = block_after(text, match.end())
        width = re.search(r"bit_width\s*:\s*(\d+)", body)
        if width:
            widths[match.group(1)] = int(width.group(1))

    cell_match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not cell_match:
        raise ValueError(f"no cell {cell} in {path}")
    body = block_after(text, cell_match.end())

    pins = {}
    for match in re.finditer(r"(?<![\w_])(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", body):
        pin_body = block_after(body, match.end())
        direction = re.search(r"direction\s*:\s*(\w+)", pin_body).group(1)
        width = 1
        if match.group(1) == "bus":
            bus_type = re.search(r"bus_type\s*:\s*(\w+)", pin_body).group(1)
            width = widths[bus_type]
        pins[match.group(2)] = (direction.lower(), width)
    return pins


def lef_pins(path, cell):
    text = path.read_text()
    macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(cell), re.escape(cell)),
                      text, flags=re.S | re.M)
    if not macro:
        raise ValueError(f"no macro {cell} in {path}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), flags=re.S | re.M):
        body = match.group(2)
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body).group(1).lower()
        name = re.sub(r"\[\d+\]$", "", match.group(1))
        old_direction, count = pins.get(name, (direction, 0))
        if old_direction != direction:
            raise ValueError(f"{cell} {name}: bits with different directions in {path}")
        pins[name] = (direction, count + 1)
    return pins


def model_pins(path):
    text = strip_comments(path.read_text())
    header = re.search(r"\bmodule\s+(\w+)\s*(?:import\s+[\w:*]+\s*;)?\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;",
                       text, flags=re.S)
    if not header:
        raise ValueError(f"no module header in {path}")
    pins = {}
    for port in header.group(2).split(","):
        match = re.match(r"\s*(input|output|inout)\s+(?:wire|logic|reg)?\s*(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)\s*$",
                         port)
        if not match:
            raise ValueError(f"{path}: cannot read port '{port.strip()}'")
        width = 1
        if match.group(2) is not None:
            width = abs(int(match.group(2)) - int(match.group(3))) + 1
        pins[match.group(4)] = (match.group(1), width)
    return header.group(1), pins


def compare(cell, reference_name, reference, model):
    errors = []
    for name in sorted(set(reference) | set(model)):
        if name not in model:
            errors.append(f"{cell}: {name} is in the {reference_name} but not in the model")
        elif name not in reference:
            errors.append(f"{cell}: {name} is in the model but not in the {reference_name}")
        elif reference[name] != model[name]:
            errors.append(f"{cell}: {name} is {model[name][0]} [{model[name][1]}] in the model, "
                          f"{reference[name][0]} [{reference[name][1]}] in the {reference_name}")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="*", default=DEFAULT_MODELS)
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("check_macro_pins: FLOW_HOME is not set")
        return 1
    platform = Path(flow_home) / "platforms" / "asap7"

    failures = 0
    for model_path in arguments.models:
        try:
            cell, model = model_pins(Path(model_path))
            liberty = liberty_pins(platform / "lib" / "NLDM" / f"{cell}.lib", cell)
            lef = lef_pins(platform / "lef" / f"{cell}.lef", cell)
        except (OSError, ValueError, AttributeError, KeyError) as error:
            print(f"FAIL {model_path}: {error}")
            failures += 1
            continue

        print(f"checking {cell}: {len(model)} model ports, {len(liberty)} Liberty pins, {len(lef)} LEF pins")
        errors = compare(cell, "Liberty", liberty, model) + compare(cell, "LEF", lef, model)
        for error in errors:
            print(f"  {error}")
        if errors:
            print(f"FAIL {cell}")
            failures += 1
        else:
            print(f"PASS {cell}")

    if failures:
        print(f"check_macro_pins: {failures} of {len(arguments.models)} models failed")
        return 1
    print(f"check_macro_pins: all {len(arguments.models)} models match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
