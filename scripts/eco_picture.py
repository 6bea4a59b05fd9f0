# Picture of a functional ECO: the patch's nets before and after, side by side
# Run as: openroad -python -exit scripts/eco_picture.py BASE.odb ECO.odb NETS X1 Y1 X2 Y2 PNG [SCALE]
#
# NETS is a file with one net name a line (the stage's eco_route_nets.txt). The window is in um,
# SCALE in pixels per um (default 20). Each panel draws the cells in the window (grey), the cells
# that only that database has (red outline), and the wires of the listed nets in that database,
# coloured by layer, with their vias in black. Nets that only the base has and that joined a
# removed cell are drawn in the base's panel too. The router's small patches are not drawn.
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_canvas import draw_text, png_bytes  # noqa: E402

LAYER_COLOURS = {
    "M1": (120, 120, 255), "M2": (40, 170, 40), "M3": (230, 60, 60), "M4": (230, 150, 0),
    "M5": (150, 60, 200), "M6": (0, 160, 180), "M7": (160, 120, 60),
}

if len(sys.argv) < 9:
    sys.exit("usage: eco_picture.py BASE.odb ECO.odb NETS X1 Y1 X2 Y2 PNG [SCALE]")
base_path, eco_path, nets_path = sys.argv[1:4]
x1, y1, x2, y2 = (float(value) for value in sys.argv[4:8])
out_path = sys.argv[8]
scale = float(sys.argv[9]) if len(sys.argv) > 9 else 20.0
net_names = [line.strip() for line in open(nets_path) if line.strip()]


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None:
        sys.exit(f"eco_picture: {path} has no block")
    return block


blocks = [load(base_path), load(eco_path)]
units = blocks[0].getDbUnitsPerMicron()
panel_width = int((x2 - x1) * scale)
panel_height = int((y2 - y1) * scale)
title_height = 16
legend_height = 16
gap = 10
width = 2 * panel_width + gap
height = title_height + panel_height + legend_height
canvas = [(255, 255, 255)] * (width * height)


def paint(x, y, colour):
    if 0 <= x < width and 0 <= y < height:
        canvas[y * width + x] = colour


def to_pixels(panel, box):
    left = panel * (panel_width + gap)
    px0 = int((box.xMin() / units - x1) * scale)
    px1 = int((box.xMax() / units - x1) * scale)
    py0 = int((y2 - box.yMax() / units) * scale)
    py1 = int((y2 - box.yMin() / units) * scale)
    px0, px1 = max(px0, 0), min(px1, panel_width - 1)
    py0, py1 = max(py0, 0), min(py1, panel_height - 1)
    return left + px0, title_height + py0, left + px1, title_height + py1


def fill(panel, box, colour, outline=None):
    if box.xMax() / units < x1 or box.xMin() / units > x2 or box.yMax() / units < y1 or box.yMin() / units > y2:
        return
    a, b, c, d = to_pixels(panel, box)
    for y in range(b, d + 1):
        for x in range(a, c + 1):
            edge = x in (a, c) or y in (b, d)
            if outline is not None and edge:
                paint(x, y, outline)
            elif colour is not None:
                paint(x, y, colour)


names = [{inst.getName() for inst in block.getInsts()} for block in blocks]
drawn = [set(net_names), set(net_names)]
for panel, block in enumerate(blocks):
    other = names[1 - panel]
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() == "CORE_SPACER":
            continue
        box = inst.getBBox()
        if inst.getName() not in other:
            fill(panel, box, (255, 225, 225), (220, 0, 0))
            if panel == 0:
                for iterm in inst.getITerms():
                    net = iterm.getNet()
                    if net is not None and net.getSigType() not in ("POWER", "GROUND"):
                        drawn[0].add(net.getName())
        else:
            fill(panel, box, (235, 235, 235), (200, 200, 200))

missing = []
for panel, block in enumerate(blocks):
    shapes = []
    for name in sorted(drawn[panel]):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            if panel == 1 or name in net_names:
                missing.append(f"{name} in {'base' if panel == 0 else 'ECO'}")
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    shapes.append((9, shape.getBox(), (0, 0, 0)))
                else:
                    layer = shape.getTechLayer().getName()
                    shapes.append((int(layer[1:]) if layer[1:].isdigit() else 0, shape.getBox(),
                                   LAYER_COLOURS.get(layer, (90, 90, 90))))
    for _, box, colour in sorted(shapes, key=lambda item: item[0]):
        fill(panel, box, colour)
if missing:
    sys.exit(f"eco_picture: no wire for {', '.join(missing)}")

black = (0, 0, 0)
for panel, title in enumerate(("base: " + os.path.basename(base_path), "eco: " + os.path.basename(eco_path))):
    draw_text(lambda x, y: paint(x, y, black), panel * (panel_width + gap) + 4, 4, title)
x = 4
for layer, colour in LAYER_COLOURS.items():
    for dy in range(8):
        for dx in range(8):
            paint(x + dx, title_height + panel_height + 4 + dy, colour)
    draw_text(lambda px, py: paint(px, py, black), x + 11, title_height + panel_height + 4, layer)
    x += 40
draw_text(lambda px, py: paint(px, py, black), x + 10, title_height + panel_height + 4,
          f"window ({x1:g}, {y1:g}) to ({x2:g}, {y2:g}) um")
with open(out_path, "wb") as handle:
    handle.write(png_bytes(width, height, canvas, [("Software", "scripts/eco_picture.py"),
                                                   ("Source", f"{base_path} {eco_path}")]))
print(f"eco_picture: wrote {out_path}, {len(drawn[0])} nets in the base, {len(drawn[1])} in the ECO")
