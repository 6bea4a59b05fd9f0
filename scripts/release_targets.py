#!/usr/bin/env python3
# Release targets against release 1.2
import argparse
import csv
import json
import os
import re
import sys

RELEASE_12_NAME = "themisto_ldp_status_drop"

# Routed length of the nets between each lane and its calibration RAM (read data, address and
# enables) in release 1.2, from
# openroad -python -exit scripts/lane_report.py build/flow/7_eco.odb on the build of a fresh clone
# of c76cf16 (release 1.2's release run). The sign-off record does not carry this figure.
RELEASE_12_CALIB_NET_UM = 13726.6

POWER_MW_MAX = 115.5
CELL_AREA_UM2_MAX = 15720.0
SETUP_SLACK_NS_MIN = 0.0043
HOLD_CELLS_MAX = 3800

parser = argparse.ArgumentParser(prog="release_targets.py")
parser.add_argument("report", help="sign-off report.json")
parser.add_argument("--lanes", required=True, help="JSON written by lane_report.py --json")
parser.add_argument("--hold-cells", type=int, help="hold-repair cell count")
parser.add_argument("--hold-cells-file", help="file holding only the hold-repair cell count")
parser.add_argument("--pending", help="list of open items; a missed target whose key stands in it is listed, not failed")
parser.add_argument("--record", default=os.path.normpath(os.path.join(
    os.path.dirname(os.path.abspath(__file__)), "..", "runs", "signoff.csv")))
options = parser.parse_args()

problems = []


def note(message):
    print(f"release_targets: {message}")
    problems.append(message)


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        note(f"cannot read the {what} {path}: {error}")
        return {}


# Read sign-off's report
report = load_json(options.report, "sign-off report")
figures = report.get("figures", {}) if isinstance(report, dict) else {}
if report and not figures:
    note(f"{options.report} has no figures")
print(f"release_targets: this build is {options.report} "
      f"({report.get('name', '?')}, verdict {report.get('verdict', '?')})")


def figure(key):
    value = figures.get(key)
    if not isinstance(value, (int, float)):
        note(f"{key} missing from {options.report}")
        return None
    return float(value)


# Read release 1.2's rows of the sign-off record
release = {}
try:
    with open(options.record, newline="") as handle:
        for row in csv.DictReader(handle):
            if row.get("name") == RELEASE_12_NAME:
                release[row["figure"]] = float(row["value"])
except (OSError, KeyError, ValueError) as error:
    note(f"cannot read {options.record}: {error}")
if not release:
    note(f"no {RELEASE_12_NAME} rows in {options.record}")
print(f"release_targets: release 1.2 is {options.record}, rows named {RELEASE_12_NAME} ({len(release)} figures)")


def recorded(key):
    value = release.get(key)
    if value is None:
        note(f"{key} missing from release 1.2's rows in {options.record}")
    return value


# Read the lane report
lanes = load_json(options.lanes, "lane report")
calib_length = None
if lanes:
    print(f"release_targets: lane report {options.lanes} on {lanes.get('database', '?')}")
    if lanes.get("errors"):
        note(f"lane report stopped: {'; '.join(lanes['errors'])}")
    elif lanes.get("length_method") != "routed":
        note(f"lane report measured {lanes.get('length_method', 'nothing')}, not routed length")
    elif not isinstance(lanes.get("calib_net_length_um"), (int, float)):
        note(f"calib_net_length_um missing from {options.lanes}")
    else:
        calib_length = float(lanes["calib_net_length_um"])

# Read the hold-repair cell count
hold_cells = options.hold_cells
if hold_cells is None and options.hold_cells_file:
    try:
        with open(options.hold_cells_file) as handle:
            text = handle.read().strip()
        if re.fullmatch(r"\d+", text):
            hold_cells = int(text)
        else:
            note(f"{options.hold_cells_file} holds {text[:40]!r}, not one cell count")
    except OSError as error:
        note(f"cannot read {options.hold_cells_file}: {error}")
if hold_cells is None:
    note("no hold-repair cell count given (--hold-cells or --hold-cells-file)")

# Hold each figure to its target
rows = []


def judge(name, before, now, limit, at_most, digits):
    if now is None or limit is None:
        met = False
    else:
        met = now <= limit if at_most else now >= limit
    shown = [f"{value:,.{digits}f}" if value is not None else "missing" for value in (before, now)]
    bound = f"{'<=' if at_most else '>='} {limit:,.{digits}f}" if limit is not None else "unknown"
    rows.append((name, shown[0] if before is not None else "not recorded", shown[1], bound,
                 "met" if met else "MISSED"))


power = figure("power_mw")
judge("power_mw", recorded("power_mw"), power, POWER_MW_MAX, True, 3)

# Split power into standard cells and macros where the report allows
parts = ["macro_power_mw", "pad_power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw"]
if power is not None and all(isinstance(figures.get(key), (int, float)) for key in parts):
    standard = power - figures["macro_power_mw"] - figures["pad_power_mw"]
    grouped = figures["sequential_power_mw"] + figures["combinational_power_mw"] + figures["clock_power_mw"]
    rows.append(("  standard cells", "not recorded", f"{standard:,.3f} ({100 * standard / power:.1f} %)",
                 "no target", ""))
    rows.append(("  macros", "not recorded", f"{figures['macro_power_mw']:,.3f}", "no target", ""))
    if abs(standard - grouped) > 0.001 * power:
        note(f"sequential, combinational and clock power sum to {grouped:.3f} mW, not {standard:.3f} mW")
elif power is not None:
    print("release_targets: the report does not split power by cell class; its power figures are:")
    for key in sorted(key for key in figures if "power" in key):
        print(f"  {key} {figures[key]}")

judge("cell_area_um2", recorded("cell_area_um2"), figure("cell_area_um2"), CELL_AREA_UM2_MAX, True, 1)
wire_before = recorded("wire_length_um")
judge("wire_length_um", wire_before, figure("wire_length_um"), wire_before, True, 1)
judge("lane calibration RAM nets (um)", RELEASE_12_CALIB_NET_UM, calib_length,
      RELEASE_12_CALIB_NET_UM / 2, True, 2)
judge("setup_slack_ns (func, SS)", recorded("setup_slack_ns"), figure("setup_slack_func_SS_ns"),
      SETUP_SLACK_NS_MIN, False, 6)
judge("hold-repair cells", None, hold_cells, HOLD_CELLS_MAX, True, 0)

# Mark the misses that stand in the list of open items under the project's own keys
KEYS = {"power_mw": "power_mw", "cell_area_um2": "cell_area_um2", "wire_length_um": "wire_length_um",
        "lane calibration RAM nets (um)": "lane_calibration_nets_um", "setup_slack_ns (func, SS)": "setup_slack_ns",
        "hold-repair cells": "hold_repair_cells"}
listed = set()
if options.pending:
    try:
        with open(options.pending) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    listed.add(words[0])
    except OSError as error:
        note(f"cannot read {options.pending}: {error}")
rows = [row[:4] + ("MISSED, listed",) if row[4] == "MISSED" and KEYS.get(row[0]) in listed else row for row in rows]

# Print the table
header = ("figure", "release 1.2", "this build", "target", "met/MISSED")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(5)]
for row in [header] + rows:
    print("  " + " | ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
print("release_targets: release 1.2's setup slack is the record's setup_slack_ns, its worst over every mode and corner")

missed = sum(1 for row in rows if row[4] == "MISSED")
targets = sum(1 for row in rows if row[4])
open_items = sum(1 for row in rows if row[4] == "MISSED, listed")
print(f"release_targets: {missed} of {targets} targets missed and not listed, {open_items} missed and listed, "
      f"{len(problems)} input problems")
print(f"release_targets: {'PASS' if missed == 0 and not problems else 'FAIL'}")
sys.exit(0 if missed == 0 and not problems else 1)
