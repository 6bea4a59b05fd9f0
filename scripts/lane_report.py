# Lane placement report
# Run as: openroad -python -exit scripts/lane_report.py DATABASE [--json FILE] [--lanes N] [--halo UM]
import argparse
import json
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import UNIT_INDEX, assign_units, unit_spots, unit_spread  # noqa: E402

RAM_MASTER = "fakeram7_128x64"
DEPTH_BANKS = 16
OWN_RAM_LIMIT_UM = 30.0
RAM_CLOCK_PIN = "clk"

parser = argparse.ArgumentParser(prog="lane_report.py")
parser.add_argument("database")
parser.add_argument("--json", dest="json_path")
parser.add_argument("--lanes", type=int, default=3)
parser.add_argument("--halo", type=float, default=2.0,
                    help="macro halo in um added around the z-buffer banks (floorplan value 2.0)")
options = parser.parse_args()

result = {"database": os.path.abspath(options.database), "pass": False, "errors": [], "lanes": []}


def finish(passed):
    result["pass"] = passed
    if options.json_path:
        with open(options.json_path, "w") as handle:
            json.dump(result, handle, indent=1)
            handle.write("\n")
        print(f"lane_report: wrote {options.json_path}")
    print(f"lane_report: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


def fail(message):
    print(f"lane_report: error: {message}")
    result["errors"].append(message)


# Read the database
if not os.path.isfile(options.database):
    fail(f"{options.database} not found")
    finish(False)
database = odb.dbDatabase.create()
odb.read_db(database, options.database)
chip = database.getChip()
block = chip.getBlock() if chip else None
if block is None:
    fail(f"{options.database} has no block")
    finish(False)
units = block.getDbUnitsPerMicron()
print(f"lane_report: {options.database}, top {block.getName()}")

cells = assign_units(block, "lane_report")
spots = unit_spots(cells, units)


def microns(box):
    return [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]


def edge_distance(x, y, box):
    across = max(box[0] - x, 0.0, x - box[2])
    along = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(across, along)


# Find the calibration RAMs and the z-buffer banks
lane_names = [f"g_lane[{lane}]" for lane in range(options.lanes)]
rams = {}
banks = []
for cell, name in enumerate(cells.names):
    if not cells.is_macro[cell] or cells.insts[cell].getMaster().getName() != RAM_MASTER:
        continue
    if "u_depth" in name:
        banks.append(microns(cells.boxes[cell]))
    head = name.split(".")[0]
    if head in lane_names and "u_lane" in name:
        if head in rams:
            fail(f"{head} has more than one calibration RAM ({rams[head][0]}, {name})")
        rams[head] = (name, cells.insts[cell], microns(cells.boxes[cell]))
for lane in lane_names:
    if lane not in rams:
        fail(f"no {RAM_MASTER} calibration RAM found for {lane}")
if len(banks) != DEPTH_BANKS:
    fail(f"{len(banks)} z-buffer banks found, {DEPTH_BANKS} expected")
if result["errors"]:
    finish(False)

zbuffer = [min(box[0] for box in banks) - options.halo, min(box[1] for box in banks) - options.halo,
           max(box[2] for box in banks) + options.halo, max(box[3] for box in banks) + options.halo]
result["zbuffer_box_um"] = zbuffer
result["zbuffer_halo_um"] = options.halo
print(f"lane_report: z-buffer array ({zbuffer[0]:.2f}, {zbuffer[1]:.2f})..({zbuffer[2]:.2f}, {zbuffer[3]:.2f}) um, "
      f"bounding box of {len(banks)} banks with {options.halo} um halo")


# Measure routed length as the wire centre lines between points, without end extensions
def routed_length(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    last = None
    length = 0
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            return length
        if step == odb.dbWireDecoder.PATH:
            last = None
        elif step in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            last = points[decoder.getJunctionValue()]
        elif step in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if step == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            x, y = point[0], point[1]
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            points[decoder.getJunctionId()] = last
        elif step in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            points[decoder.getJunctionId()] = last


def pin_spread(net):
    centres = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        centres.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        centres.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    if not centres:
        return 0
    along_x = [x for x, _ in centres]
    along_y = [y for _, y in centres]
    return max(along_x) - min(along_x) + max(along_y) - min(along_y)


# Collect each RAM's signal nets
# Skip the RAM clock pin by name, because before clock tree synthesis it sits on clk_core, which
# is still a SIGNAL net and would add the whole clock's half-perimeter.
ram_nets = {}
for lane in lane_names:
    nets = {}
    for iterm in rams[lane][1].getITerms():
        net = iterm.getNet()
        if iterm.getMTerm().getName() == RAM_CLOCK_PIN:
            continue
        if net is not None and net.getSigType() == "SIGNAL":
            nets[net.getId()] = net
    ram_nets[lane] = list(nets.values())

# The write data pins carry the pose interpolator's calibration words (calib_wr_data), which pass
# through the lane to the RAM untouched, so they are counted apart from the lane's own nets
WRITE_DATA_PIN = "wd_in"
shared = {}
for lane in lane_names:
    kept = []
    for iterm in rams[lane][1].getITerms():
        net = iterm.getNet()
        if net is None or net.getId() not in {other.getId() for other in ram_nets[lane]}:
            continue
        if iterm.getMTerm().getName().startswith(WRITE_DATA_PIN):
            shared[net.getId()] = net
        elif net not in kept:
            kept.append(net)
    ram_nets[lane] = kept
every_net = [net for nets in ram_nets.values() for net in nets] + list(shared.values())
wired = sum(1 for net in every_net if net.getWire() is not None)
total = len(every_net)
if wired == total:
    method = "routed"
elif wired == 0:
    method = "hpwl"
else:
    fail(f"{wired} of {total} calibration RAM nets have wires, so neither length can be used")
    finish(False)
result["length_method"] = method
print(f"lane_report: calibration RAM nets are measured by "
      f"{'routed length' if method == 'routed' else 'half-perimeter of their pins'}")

# Report each lane
checks = []
calib_total = 0.0
for lane in lane_names:
    found = spots[UNIT_INDEX[lane]] if lane in UNIT_INDEX else []
    if not found:
        fail(f"no cells found for {lane}")
        continue
    mean_x, mean_y, (x_low, y_low, x_high, y_high) = unit_spread(found)
    ram_name, _, ram_box = rams[lane]
    own = edge_distance(mean_x, mean_y, ram_box)
    others = {other: edge_distance(mean_x, mean_y, rams[other][2]) for other in lane_names if other != lane}
    overlaps = x_low < zbuffer[2] and x_high > zbuffer[0] and y_low < zbuffer[3] and y_high > zbuffer[1]
    if method == "routed":
        length = sum(routed_length(net.getWire()) for net in ram_nets[lane]) / units
    else:
        length = sum(pin_spread(net) for net in ram_nets[lane]) / units
    calib_total += length

    print(f"lane_report: {lane}: {len(found)} cells, centroid ({mean_x:.1f}, {mean_y:.1f}) um")
    print(f"  calibration RAM {ram_name} "
          f"({ram_box[0]:.2f}, {ram_box[1]:.2f})..({ram_box[2]:.2f}, {ram_box[3]:.2f}) um")
    print(f"  centroid to own RAM edge {own:.1f} um, "
          + ", ".join(f"to {other} RAM {distance:.1f} um" for other, distance in others.items()))
    print(f"  10-90 % box x {x_low:.1f}..{x_high:.1f} y {y_low:.1f}..{y_high:.1f} um, "
          f"{'overlaps' if overlaps else 'clear of'} the z-buffer array")
    print(f"  {len(ram_nets[lane])} nets between the RAM and its lane (read data, address and enables), "
          f"{method} length {length:.1f} um")

    near = own <= OWN_RAM_LIMIT_UM
    nearest = all(own < distance for distance in others.values())
    checks.append((lane, near, nearest, not overlaps))
    result["lanes"].append({
        "lane": lane, "cells": len(found), "centroid_um": [mean_x, mean_y],
        "ram": ram_name, "ram_box_um": ram_box, "own_ram_um": own, "other_ram_um": others,
        "box_10_90_um": [x_low, y_low, x_high, y_high], "overlaps_zbuffer": overlaps,
        "ram_nets": len(ram_nets[lane]), "ram_net_length_um": length,
        "checks": {"own_ram_within_30um": near, "nearest_own_ram": nearest, "clear_of_zbuffer": not overlaps},
    })
if result["errors"]:
    finish(False)
result["calib_net_length_um"] = calib_total
if method == "routed":
    shared_length = sum(routed_length(net.getWire()) for net in shared.values()) / units
else:
    shared_length = sum(pin_spread(net) for net in shared.values()) / units
result["shared_write_nets"] = len(shared)
result["shared_write_length_um"] = shared_length
print(f"lane_report: nets between each lane and its calibration RAM, all lanes, {method} length {calib_total:.1f} um")
print(f"lane_report: {len(shared)} write data nets of the calibration RAMs, {method} length {shared_length:.1f} um "
      f"(not counted above)")

# Judge each lane
print(f"lane_report: {'lane':10s} {'own RAM <= 30 um':18s} {'nearest own RAM':17s} box clear of z-buffer")
failures = 0
for lane, near, nearest, clear in checks:
    failures += [near, nearest, clear].count(False)
    marks = ["pass" if value else "FAIL" for value in (near, nearest, clear)]
    print(f"lane_report: {lane:10s} {marks[0]:18s} {marks[1]:17s} {marks[2]}")
print(f"lane_report: {failures} of {3 * len(checks)} lane checks failed")
finish(failures == 0)
