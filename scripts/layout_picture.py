# Layout picture by unit
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PNG [SCALE]
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_canvas import draw_text, png_bytes  # noqa: E402
from units import OTHER, UNITS, assign_units, unit_spots, unit_spread  # noqa: E402

OTHER_COLOUR = (195, 195, 195)

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0
die = block.getDieArea()
width = int(die.xMax() / units * scale) + 1
height = int(die.yMax() / units * scale) + 1
print(f"layout_picture: {width} x {height} pixels at {scale} pixels per um")

cells = assign_units(block, "layout_picture")
names = cells.names
boxes = cells.boxes
is_macro = cells.is_macro
label = cells.label

# Sum cell area per unit and pixel
spots = unit_spots(cells, units)
layers = [[0.0] * (width * height) for _ in range(OTHER + 1)]
for unit, found in enumerate(spots):
    for centre_x, centre_y, area in found:
        x = int(centre_x * scale)
        y = height - 1 - int(centre_y * scale)
        if 0 <= x < width and 0 <= y < height:
            layers[unit][y * width + x] += area * scale * scale

# Report where each unit lies
print("layout_picture: unit, cells, centroid and 10-90 % box in um")
for unit, found in enumerate(spots):
    if not found:
        print(f"  {UNITS[unit][0]:15s} no cells found")
        continue
    mean_x, mean_y, (x_low, y_low, x_high, y_high) = unit_spread(found)
    title = UNITS[unit][0] if unit < OTHER else "clock, repair"
    print(f"  {title:15s} {len(found):6d}  ({mean_x:6.1f}, {mean_y:6.1f})  "
          f"x {x_low:6.1f}..{x_high:6.1f}  y {y_low:6.1f}..{y_high:6.1f}")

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
