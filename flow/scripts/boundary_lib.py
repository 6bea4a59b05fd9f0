#!/usr/bin/env python3
"""Boundary timing model writer."""

import argparse
import os
import re
import sys
from collections import defaultdict


def tcl_words(line):
    """Split one Tcl list without nesting into its words."""
    words = []
    for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", line):
        words.append(braced if bare == "" else bare)
    return words


def read_table(paths):
    table = {"inputs": {}, "outputs": {}, "untimed": {}, "resets": {}, "capacitance": {}, "clocks": {},
             "check": defaultdict(dict), "delay": defaultdict(dict), "reset_delay": defaultdict(dict),
             "insertion": defaultdict(dict)}
    for path in paths:
        read_records(path, table)
    return table


def read_records(path, table):
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = tcl_words(line)
            if not words:
                continue
            kind, rest = words[0], words[1:]
            if kind in ("corner", "die_area"):
                table[kind] = rest[0]
            elif kind == "source":
                table["source"] = rest
            elif kind in ("clock_slews", "data_slews", "loads"):
                table[kind] = [float(value) for value in rest]
            elif kind == "clock":
                table["clocks"][rest[0]] = {"port": rest[1], "period": float(rest[2])}
            elif kind == "input":
                table["inputs"][rest[0]] = rest[1]
            elif kind == "output":
                table["outputs"][rest[0]] = rest[1]
            elif kind == "untimed":
                table["untimed"][rest[0]] = rest[1]
            elif kind == "reset":
                table["resets"][rest[0]] = {"output": rest[1], "reason": rest[2]}
            elif kind == "capacitance":
                table["capacitance"][rest[0]] = float(rest[1])
            elif kind == "check":
                name, clock_slew, data_slew = rest[0], float(rest[1]), float(rest[2])
                table["check"][name][data_slew, clock_slew] = [float(value) for value in rest[3:7]]
            elif kind == "delay":
                name, clock_slew, load = rest[0], float(rest[1]), float(rest[2])
                table["delay"][name][clock_slew, load] = [float(value) for value in rest[3:11]]
            elif kind == "reset_delay":
                name, data_slew, load = rest[0], float(rest[2]), float(rest[3])
                table["reset_delay"][name][data_slew, load] = [float(value) for value in rest[4:8]]
            elif kind == "insertion":
                clock, clock_slew = rest[0], float(rest[1])
                table["insertion"][clock][clock_slew] = [float(value) for value in rest[3:7]]
            else:
                sys.exit(f"boundary_lib: {path} line {number}: unknown record {kind}")


def kit_conditions(corner):
    """Read the nominal conditions of the kit's Liberty at the corner."""
    tag = {"slow": "SS", "fast": "FF"}[corner]
    path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM",
                        f"asap7sc7p5t_SEQ_RVT_{tag}_nldm_220123.lib")
    conditions = {}
    with open(path) as file:
        for line in file:
            found = re.match(r"\s*(nom_process|nom_temperature|nom_voltage)\s*:\s*([-0-9.eE]+)", line)
            if found:
                conditions[found.group(1)] = float(found.group(2))
            if len(conditions) == 3:
                return conditions
    sys.exit(f"boundary_lib: no nominal conditions in {path}")


def index(values):
    return ", ".join(f"{value:g}" for value in values)


def table_values(rows, columns, value, indent):
    lines = [", ".join(f"{value(row, column):.3f}" for column in columns) for row in rows]
    joint = f'", \\\n{indent}       "'
    return f'values("{joint.join(lines)}");'


def write_library(table, side, path, generator_line):
    corner = table["corner"]
    late = side == "late"
    clock_slews, data_slews, loads = table["clock_slews"], table["data_slews"], table["loads"]
    conditions = kit_conditions(corner)
    ports = {}
    ports.update({name: "input" for name in table["inputs"]})
    ports.update({name: "output" for name in table["outputs"]})
    ports.update({name: "untimed" for name in table["untimed"]})
    ports.update({name: "reset" for name in table["resets"]})
    clock_ports = {clock["port"]: name for name, clock in table["clocks"].items()}
    out = []
    emit = out.append

    emit("/*")
    for line in generator_line:
        emit(f" * {line}")
    emit(" */")
    emit(f"library (themisto_ldp_{corner}_{side}) {{")
    emit(f'  comment : "themisto_ldp boundary model, {corner} corner, {side} arcs, from {" ".join(table["source"][:2])}";')
    emit("  delay_model : table_lookup;")
    emit('  time_unit : "1ps";')
    emit('  voltage_unit : "1V";')
    emit('  current_unit : "1mA";')
    emit('  pulling_resistance_unit : "1kohm";')
    emit("  capacitive_load_unit (1, ff);")
    emit('  leakage_power_unit : "1pW";')
    for edge in ("rise", "fall"):
        emit(f"  input_threshold_pct_{edge} : 50;")
        emit(f"  output_threshold_pct_{edge} : 50;")
        emit(f"  slew_lower_threshold_pct_{edge} : 10;")
        emit(f"  slew_upper_threshold_pct_{edge} : 90;")
    emit("  slew_derate_from_library : 1.0;")
    for key in ("nom_process", "nom_temperature", "nom_voltage"):
        emit(f"  {key} : {conditions[key]:g};")
    emit(f"  voltage_map (VDD, {conditions['nom_voltage']:g});")
    emit("  voltage_map (VSS, 0);")
    emit("")
    emit("  lu_table_template (check_template) {")
    emit("    variable_1 : constrained_pin_transition;")
    emit("    variable_2 : related_pin_transition;")
    emit(f'    index_1 ("{index(data_slews)}");')
    emit(f'    index_2 ("{index(clock_slews)}");')
    emit("  }")
    emit("  lu_table_template (delay_template) {")
    emit("    variable_1 : input_net_transition;")
    emit("    variable_2 : total_output_net_capacitance;")
    emit(f'    index_1 ("{index(clock_slews)}");')
    emit(f'    index_2 ("{index(loads)}");')
    emit("  }")
    emit("  lu_table_template (reset_template) {")
    emit("    variable_1 : input_net_transition;")
    emit("    variable_2 : total_output_net_capacitance;")
    emit(f'    index_1 ("{index(data_slews)}");')
    emit(f'    index_2 ("{index(loads)}");')
    emit("  }")
    emit("  lu_table_template (insertion_template) {")
    emit("    variable_1 : input_net_transition;")
    emit(f'    index_1 ("{index(clock_slews)}");')
    emit("  }")

    # Group bus bits under their bus
    buses = defaultdict(list)
    singles = []
    for name in list(ports) + list(clock_ports):
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if found:
            buses[found.group(1)].append((int(found.group(2)), name))
        else:
            singles.append(name)
    for bus, bits in sorted(buses.items()):
        numbers = [number for number, _ in bits]
        emit(f"  type ({bus}) {{")
        emit("    base_type : array;")
        emit("    data_type : bit;")
        emit(f"    bit_width : {len(numbers)};")
        emit(f"    bit_from : {max(numbers)};")
        emit(f"    bit_to : {min(numbers)};")
        emit("    downto : true;")
        emit("  }")
    emit("")
    emit("  cell (themisto_ldp) {")
    emit(f"    area : {float(table['die_area']):.3f};")
    emit("    is_macro_cell : true;")
    emit("    dont_touch : true;")
    emit("    dont_use : true;")
    emit("    pg_pin (VDD) {")
    emit("      voltage_name : VDD;")
    emit("      pg_type : primary_power;")
    emit("    }")
    emit("    pg_pin (VSS) {")
    emit("      voltage_name : VSS;")
    emit("      pg_type : primary_ground;")
    emit("    }")

    def table_group(indent, group, template, rows, columns, value):
        emit(f"{indent}{group} ({template}) {{")
        emit(f"{indent}  " + table_values(rows, columns, value, indent + "  "))
        emit(f"{indent}}}")

    def clock_pin(name, indent):
        clock = clock_ports[name]
        insertion = table["insertion"][clock]
        emit(f"{indent}pin ({name}) {{")
        emit(f"{indent}  direction : input;")
        emit(f"{indent}  clock : true;")
        emit(f"{indent}  capacitance : {table['capacitance'][name]:.4f};")
        emit(f"{indent}  max_transition : {max(clock_slews):g};")
        for timing_type, offset in (("min_clock_tree_path", 0), ("max_clock_tree_path", 2)):
            emit(f"{indent}  timing () {{")
            emit(f"{indent}    timing_type : {timing_type};")
            emit(f"{indent}    timing_sense : positive_unate;")
            for edge, column in (("rise", 0), ("fall", 1)):
                values = ", ".join(f"{insertion[slew][offset + column]:.3f}" for slew in clock_slews)
                emit(f"{indent}    cell_{edge} (insertion_template) {{")
                emit(f'{indent}      values ("{values}");')
                emit(f"{indent}    }}")
            emit(f"{indent}  }}")
        emit(f"{indent}}}")

    def input_pin(name, indent):
        clock_port = table["clocks"][table["inputs"][name]]["port"]
        checks = table["check"][name]
        emit(f"{indent}pin ({name}) {{")
        emit(f"{indent}  direction : input;")
        emit(f"{indent}  capacitance : {table['capacitance'][name]:.4f};")
        emit(f"{indent}  max_transition : {max(data_slews):g};")
        for timing_type, offset in (("setup_rising", 0), ("hold_rising", 2)):
            emit(f"{indent}  timing () {{")
            emit(f'{indent}    related_pin : "{clock_port}";')
            emit(f"{indent}    timing_type : {timing_type};")
            for edge, column in (("rise", 0), ("fall", 1)):
                table_group(indent + "    ", f"{edge}_constraint", "check_template", data_slews, clock_slews,
                            lambda data, clock: checks[data, clock][offset + column])
            emit(f"{indent}  }}")
        emit(f"{indent}}}")

    def output_pin(name, indent):
        clock_port = table["clocks"][table["outputs"][name]]["port"]
        delays = table["delay"][name]
        delay_offset = 0 if late else 2
        slew_offset = 4 if late else 6
        emit(f"{indent}pin ({name}) {{")
        emit(f"{indent}  direction : output;")
        emit(f"{indent}  max_capacitance : {max(loads):g};")
        emit(f"{indent}  timing () {{")
        emit(f'{indent}    related_pin : "{clock_port}";')
        emit(f"{indent}    timing_type : rising_edge;")
        for edge, column in (("rise", 0), ("fall", 1)):
            for group, offset in ((f"cell_{edge}", delay_offset), (f"{edge}_transition", slew_offset)):
                table_group(indent + "    ", group, "delay_template", clock_slews, loads,
                            lambda clock, load: delays[clock, load][offset + column])
        emit(f"{indent}  }}")

        # Reset arcs, falling only
        for reset in sorted(reset for reset, entry in table["resets"].items() if entry["output"] == name):
            reset_delays = table["reset_delay"][reset]
            emit(f"{indent}  timing () {{")
            emit(f'{indent}    related_pin : "{reset}";')
            emit(f"{indent}    timing_type : combinational_fall;")
            emit(f"{indent}    timing_sense : positive_unate;")
            for group, offset in (("cell_fall", 0 if late else 1), ("fall_transition", 2 if late else 3)):
                table_group(indent + "    ", group, "reset_template", data_slews, loads,
                            lambda data, load: reset_delays[data, load][offset])
            emit(f"{indent}  }}")
        emit(f"{indent}}}")

    def untimed_pin(name, indent):
        emit(f"{indent}/* {name}: no arc, {table['untimed'][name]} */")
        emit(f"{indent}pin ({name}) {{")
        emit(f"{indent}  direction : input;")
        emit(f"{indent}  capacitance : {table['capacitance'][name]:.4f};")
        emit(f"{indent}}}")

    def reset_pin(name, indent):
        emit(f"{indent}/* {name}: {table['resets'][name]['reason']} */")
        emit(f"{indent}pin ({name}) {{")
        emit(f"{indent}  direction : input;")
        emit(f"{indent}  capacitance : {table['capacitance'][name]:.4f};")
        emit(f"{indent}  max_transition : {max(data_slews):g};")
        emit(f"{indent}}}")

    def any_pin(name, indent):
        if name in clock_ports:
            clock_pin(name, indent)
        elif ports[name] == "input":
            input_pin(name, indent)
        elif ports[name] == "output":
            output_pin(name, indent)
        elif ports[name] == "reset":
            reset_pin(name, indent)
        else:
            untimed_pin(name, indent)

    for name in sorted(singles):
        any_pin(name, "    ")
    for bus, bits in sorted(buses.items()):
        directions = {"output" if ports.get(name) == "output" else "input" for _, name in bits}
        if len(directions) != 1:
            sys.exit(f"boundary_lib: bus {bus} mixes directions")
        emit(f"    bus ({bus}) {{")
        emit(f"      bus_type : {bus};")
        emit(f"      direction : {directions.pop()};")
        for _, name in sorted(bits, reverse=True):
            any_pin(name, "      ")
        emit("    }")
    emit("  }")
    emit("}")

    with open(path, "w") as file:
        file.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", help="folder for the late and early libraries")
    parser.add_argument("tables", nargs="+", help="measurements of flow/scripts/boundary_model.tcl, one file a load")
    arguments = parser.parse_args()

    table = read_table(arguments.tables)
    for key in ("corner", "die_area", "source", "clock_slews", "data_slews", "loads"):
        if key not in table:
            sys.exit(f"boundary_lib: {' '.join(arguments.tables)} have no {key} record")

    # Refuse a table with a hole in its grid
    clock_slews, data_slews, loads = table["clock_slews"], table["data_slews"], table["loads"]
    for name in table["inputs"]:
        missing = [(data, clock) for data in data_slews for clock in clock_slews
                   if (data, clock) not in table["check"][name]]
        if missing:
            sys.exit(f"boundary_lib: {name} lacks checks at {missing}")
    for name in table["outputs"]:
        missing = [(clock, load) for clock in clock_slews for load in loads
                   if (clock, load) not in table["delay"][name]]
        if missing:
            sys.exit(f"boundary_lib: {name} lacks delays at {missing}")
    for name, entry in table["resets"].items():
        if entry["output"] not in table["outputs"]:
            sys.exit(f"boundary_lib: reset {name} reaches {entry['output']}, which has no clock arc")
        missing = [(data, load) for data in data_slews for load in loads
                   if (data, load) not in table["reset_delay"][name]]
        if missing:
            sys.exit(f"boundary_lib: {name} lacks reset delays at {missing}")
    for clock in table["clocks"]:
        missing = [clock_slew for clock_slew in clock_slews if clock_slew not in table["insertion"][clock]]
        if missing:
            sys.exit(f"boundary_lib: {clock} lacks insertion at {missing}")

    generator_line = [
        "Generated by flow/scripts/boundary_lib.py from the measurements that flow/scripts/boundary_model.tcl",
        f"made on {' with '.join(table['source'][:2])} under {table['source'][2]}, {table['corner']} corner.",
        "Read the late library with read_liberty -max and the early one with -min.",
    ]
    for side in ("late", "early"):
        path = os.path.join(arguments.directory, f"themisto_ldp_{table['corner']}_{side}.lib")
        write_library(table, side, path, generator_line)
        print(f"boundary_lib: wrote {path}")


if __name__ == "__main__":
    main()
