# Unit assignment of placed cells
import re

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
UNIT_INDEX = {name: index for index, (name, _) in enumerate(UNITS)}

REPAIR = re.compile(r"(hold|place|load_slew|wire|rebuffer|input|output|split)\d+$")


class Cells:
    def __init__(self):
        self.names = []
        self.insts = []
        self.boxes = []
        self.is_macro = []
        self.label = []


def assign_units(block, tag):
    cells = Cells()
    label = cells.label

    # Collect cells and their signal nets
    assignable = []
    inputs = []
    outputs = []
    drivers = {}
    sinks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.isFiller():
            continue
        index = len(cells.names)
        name = inst.getName().replace("\\", "")
        head = name.split(".")[0]
        cells.names.append(name)
        cells.insts.append(inst)
        cells.boxes.append(inst.getBBox())
        cells.is_macro.append(master.isBlock())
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
    print(f"{tag}: {len(cells.names)} cells and macros, {named} named after a unit")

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
    print(f"{tag}: {spread(seeds, fanin)} cells labelled through their fanout")
    seeds = [cell for cell, value in enumerate(label) if value is not None]
    print(f"{tag}: {spread(seeds, fanout)} cells labelled through their fanin")

    # Put clock tree and repair cells in no unit
    for cell, name in enumerate(cells.names):
        head = name.split(".")[0]
        if label[cell] is None or REPAIR.match(head):
            label[cell] = OTHER
    return cells


def unit_spots(cells, units_per_micron):
    spots = [[] for _ in range(OTHER + 1)]
    for cell, box in enumerate(cells.boxes):
        if cells.is_macro[cell]:
            continue
        centre_x = (box.xMin() + box.xMax()) / 2 / units_per_micron
        centre_y = (box.yMin() + box.yMax()) / 2 / units_per_micron
        area = box.getDX() * box.getDY() / units_per_micron / units_per_micron
        spots[cells.label[cell]].append((centre_x, centre_y, area))
    return spots


def unit_spread(found):
    total = sum(area for _, _, area in found)
    mean_x = sum(x * area for x, _, area in found) / total
    mean_y = sum(y * area for _, y, area in found) / total
    along_x = sorted(x for x, _, _ in found)
    along_y = sorted(y for _, y, _ in found)
    low = len(found) // 10
    high = len(found) * 9 // 10
    return mean_x, mean_y, (along_x[low], along_y[low], along_x[high], along_y[high])
