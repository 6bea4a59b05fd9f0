# Layout picture from a placed or routed database
# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PNG [SCALE]
import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
scale = float(sys.argv[3]) if len(sys.argv) > 3 else 3.0
die = block.getDieArea()
width = int(die.xMax() / units * scale) + 1
height = int(die.yMax() / units * scale) + 1
print(f"layout_picture: {width} x {height} pixels at {scale} pixels per um")

# Sum standard-cell area per pixel
density = [0.0] * (width * height)
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.isFiller():
        continue
    x = int((box.xMin() + box.xMax()) / 2 / units * scale)
    y = int((box.yMin() + box.yMax()) / 2 / units * scale)
    area = box.getDX() * box.getDY() / units / units
    if 0 <= x < width and 0 <= y < height:
        density[(height - 1 - y) * width + x] += area * scale * scale
print(f"layout_picture: {len(macros)} macros")

# Shade cells by density, white for empty
pixels = bytearray()
for row in range(height):
    pixels.append(0)
    for column in range(width):
        fill = min(1.0, density[row * width + column])
        pixels += bytes((int(255 - 175 * fill), int(255 - 150 * fill), int(255 - 60 * fill)))

def paint(x, y, colour):
    if 0 <= x < width and 0 <= y < height:
        offset = y * (3 * width + 1) + 1 + 3 * x
        pixels[offset:offset + 3] = bytes(colour)

# Draw macros filled, with a dark frame
for box in macros:
    x0 = int(box.xMin() / units * scale)
    x1 = int(box.xMax() / units * scale)
    y0 = height - 1 - int(box.yMax() / units * scale)
    y1 = height - 1 - int(box.yMin() / units * scale)
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
            edge = x in (x0, x1) or y in (y0, y1)
            paint(x, y, (90, 20, 20) if edge else (200, 120, 100))

# Mark the pins on the die edge
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            x = int((box.xMin() + box.xMax()) / 2 / units * scale)
            y = height - 1 - int((box.yMin() + box.yMax()) / 2 / units * scale)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    paint(x + dx, y + dy, (0, 140, 0))

# Frame the die
for x in range(width):
    paint(x, 0, (0, 0, 0))
    paint(x, height - 1, (0, 0, 0))
for y in range(height):
    paint(0, y, (0, 0, 0))
    paint(width - 1, y, (0, 0, 0))

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(bytes(pixels), 9)) + chunk(b"IEND", b"")
with open(sys.argv[2], "wb") as handle:
    handle.write(png)
print(f"layout_picture: wrote {sys.argv[2]}")
