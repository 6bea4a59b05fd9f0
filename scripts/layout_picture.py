# Layout picture by unit
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PNG [SCALE]
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_canvas import draw_text, png_bytes  # noqa: E402

UNITS = [
    ("u_ingest", (245, 130, 30)),
    ("u_decoder", (215, 175, 0)),
    ("u_pose_history", (150, 100, 190)),
    ("u_pose_interp", (230, 120, 195)),
    ("u_transform", (210, 40, 40)),
    ("g_lane[0]", (40, 150, 40)),
    ("g_lane[1]", (130, 200, 80)),
    ("g_lane[2]", (0, 105, 80)),
    ("u_xbar", (140, 85, 70)),
    ("u_band_flush", (125, 125, 0)),
    ("g_depth[0]", (25, 60, 150)),
    ("g_depth[1]", (120, 175, 230)),
    ("g_depth[2]", (75, 45, 150)),
    ("g_depth[3]", (90, 200, 220)),
    ("g_depth[4]", (165, 155, 230)),
    ("g_depth[5]", (20, 110, 160)),
    ("g_depth[6]", (160, 215, 245)),
    ("g_depth[7]", (50, 50, 205)),
    ("u_status", (20, 20, 20)),
]
OTHER = len(UNITS)
OTHER_COLOUR = (195, 195, 195)
UNIT_INDEX = {name: index for index, (name, _) in enumerate(UNITS)}

REPAIR = re.compile(r"(hold|place|load_slew|wire|rebuffer|input|output|split)\d+$")

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0
die = block.getDieArea()
width = int(die.xMax() / units * scale) + 1
height = int(die.yMax() / units * scale) + 1
print(f"layout_picture: {width} x {height} pixels at {scale} pixels per um")

# Collect cells and their signal nets
names = []
boxes = []
label = []
assignable = []
is_macro = []
inputs = []
outputs = []
drivers = {}
sinks = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.isFiller():
        continue
    index = len(names)
    name = inst.getName().replace("\\", "")
    head = name.split(".")[0]
    names.append(name)
    boxes.append(inst.getBBox())
    is_macro.append(master.isBlock())
    label.append(UNIT_INDEX.get(head))
    assignable.append(head.startswith("_") or REPAIR.match(head) is not None or head.startswith("clone"))
    pins_in = []
    pins_out = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue

        # Skip scan pins, because the scan chain runs across units
        if iterm.getMTerm().getName() in ("SI", "SE"):
            continue

        if iterm.isOutputSignal():
            pins_out.append(net.getId())
            drivers[net.getId()] = index
        elif iterm.isInputSignal():
            pins_in.append(net.getId())
            sinks.setdefault(net.getId(), []).append(index)
    inputs.append(pins_in)
    outputs.append(pins_out)
named = sum(1 for value in label if value is not None)
print(f"layout_picture: {len(names)} cells and macros, {named} named after a unit")

# Spread unit labels over unnamed logic
# Synthesis keeps hierarchical names on flops and macros only, so every other cell takes the
# unit that most of its nearest named sinks belong to, or failing that its nearest sources.
def spread(frontier, neighbours):
    reached = 0
    while frontier:
        votes = {}
        for cell in frontier:
            for other in neighbours(cell):
                if label[other] is None and assignable[other]:
                    tally = votes.setdefault(other, {})
                    tally[label[cell]] = tally.get(label[cell], 0) + 1
        for cell, tally in votes.items():
            label[cell] = max(tally, key=tally.get)
        reached += len(votes)
        frontier = list(votes)
    return reached

def fanin(cell):
    return [drivers[net] for net in inputs[cell] if net in drivers]

def fanout(cell):
    return [sink for net in outputs[cell] for sink in sinks.get(net, ())]

seeds = [cell for cell, value in enumerate(label) if value is not None]
print(f"layout_picture: {spread(seeds, fanin)} cells labelled through their fanout")
seeds = [cell for cell, value in enumerate(label) if value is not None]
print(f"layout_picture: {spread(seeds, fanout)} cells labelled through their fanin")

# Draw clock tree and repair cells grey
for cell, name in enumerate(names):
    head = name.split(".")[0]
    if label[cell] is None or REPAIR.match(head):
        label[cell] = OTHER

# Sum cell area per unit and pixel
layers = [[0.0] * (width * height) for _ in range(OTHER + 1)]
spots = [[] for _ in range(OTHER + 1)]
for cell, box in enumerate(boxes):
    if is_macro[cell]:
        continue
    centre_x = (box.xMin() + box.xMax()) / 2 / units
    centre_y = (box.yMin() + box.yMax()) / 2 / units
    area = box.getDX() * box.getDY() / units / units
    spots[label[cell]].append((centre_x, centre_y, area))
    x = int(centre_x * scale)
    y = height - 1 - int(centre_y * scale)
    if 0 <= x < width and 0 <= y < height:
        layers[label[cell]][y * width + x] += area * scale * scale

# Report where each unit lies
print("layout_picture: unit, cells, centroid and 10-90 % box in um")
for unit, found in enumerate(spots):
    if not found:
        print(f"  {UNITS[unit][0]:15s} no cells found")
        continue
    total = sum(area for _, _, area in found)
    mean_x = sum(x * area for x, _, area in found) / total
    mean_y = sum(y * area for _, y, area in found) / total
    along_x = sorted(x for x, _, _ in found)
    along_y = sorted(y for _, y, _ in found)
    low = len(found) // 10
    high = len(found) * 9 // 10
    title = UNITS[unit][0] if unit < OTHER else "clock, repair"
    print(f"  {title:15s} {len(found):6d}  ({mean_x:6.1f}, {mean_y:6.1f})  "
          f"x {along_x[low]:6.1f}..{along_x[high]:6.1f}  y {along_y[low]:6.1f}..{along_y[high]:6.1f}")

# Smooth each layer with a box filter
radius = max(1, int(1.2 * scale))

def box_sum(line):
    prefix = [0.0]
    for value in line:
        prefix.append(prefix[-1] + value)
    size = len(line)
    return [prefix[min(size, place + radius + 1)] - prefix[max(0, place - radius)] for place in range(size)]

def smooth(values):
    across = [value for row in range(height) for value in box_sum(values[row * width:(row + 1) * width])]
    down = [box_sum(across[column::width]) for column in range(width)]
    return [down[column][row] for row in range(height) for column in range(width)]

layers = [smooth(layer) for layer in layers]
window = (2 * radius + 1) ** 2

# Colour each pixel by its largest unit, white where sparse
legend_rows = 5
legend_height = 12 * legend_rows + 8
canvas = [(255, 255, 255)] * (width * (height + legend_height))
for pixel in range(width * height):
    best = 0
    total = 0.0
    for unit in range(OTHER + 1):
        value = layers[unit][pixel]
        total += value
        if value > layers[best][pixel]:
            best = unit
    if total > 0.2 * window:
        canvas[pixel] = UNITS[best][1] if best < OTHER else OTHER_COLOUR

def paint(x, y, colour):
    if 0 <= x < width and 0 <= y < height + legend_height:
        canvas[y * width + x] = colour

def write(x, y, text, colour):
    draw_text(lambda px, py: paint(px, py, colour), x, y, text)

def shade(colour, factor):
    return tuple(int(channel * factor) for channel in colour)

def dark(colour):
    return 0.3 * colour[0] + 0.6 * colour[1] + 0.1 * colour[2] < 110

# Draw macros darker in their unit colour
for cell, box in enumerate(boxes):
    if not is_macro[cell]:
        continue
    colour = UNITS[label[cell]][1] if label[cell] < OTHER else OTHER_COLOUR
    fill = shade(colour, 0.75)
    x0 = int(box.xMin() / units * scale)
    x1 = int(box.xMax() / units * scale)
    y0 = height - 1 - int(box.yMax() / units * scale)
    y1 = height - 1 - int(box.yMin() / units * scale)
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            edge = x in (x0, x1) or y in (y0, y1)
            paint(x, y, (0, 0, 0) if edge else fill)

    # Tag lane and depth macros with their index
    index = re.match(r"g_\w+\[(\d+)\]", names[cell])
    if index:
        write((x0 + x1) // 2 - 2, (y0 + y1) // 2 - 3, index.group(1), (255, 255, 255) if dark(fill) else (0, 0, 0))

# Mark the signal pins on the die edge
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            x = int((box.xMin() + box.xMax()) / 2 / units * scale)
            y = height - 1 - int((box.yMin() + box.yMax()) / 2 / units * scale)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    paint(x + dx, y + dy, (0, 0, 0))

# Frame the die
for x in range(width):
    paint(x, 0, (0, 0, 0))
    paint(x, height - 1, (0, 0, 0))
for y in range(height):
    paint(0, y, (0, 0, 0))
    paint(width - 1, y, (0, 0, 0))

# Draw the legend below the die
entries = [(name, colour) for name, colour in UNITS] + [("clock, repair", OTHER_COLOUR)]
x = 6
for start in range(0, len(entries), legend_rows):
    column = entries[start:start + legend_rows]
    for row, (name, colour) in enumerate(column):
        y = height + 6 + 12 * row
        for dy in range(8):
            for dx in range(8):
                edge = dx in (0, 7) or dy in (0, 7)
                paint(x + dx, y + dy, (0, 0, 0) if edge else colour)
        write(x + 12, y, name, (0, 0, 0))
    x += 12 + 6 * max(len(name) for name, _ in column) + 14

png = png_bytes(width, height + legend_height, canvas,
                [("Software", "scripts/layout_picture.py"), ("Source", sys.argv[1])])
with open(sys.argv[2], "wb") as handle:
    handle.write(png)
print(f"layout_picture: wrote {sys.argv[2]}")
