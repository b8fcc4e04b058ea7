import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["PLACE_GLOBAL_DB"])
db = design.getDb()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# One group, west to east in one row. The kit has no 2:1 mux, so AO22 with the group's inverter
# on the select takes its place.
GROUP = [("inv0", "INVx1"), ("inv1", "INVx1"), ("nand2", "NAND2x1"), ("nor2", "NOR2x1"), ("aoi21", "AOI21x1"),
         ("tie", "TIELOx1"), ("mux2", "AO22x1"), ("buf", "BUFx2"), ("flop", "DFFHQNx1")]
FLAVOUR = "_ASAP7_75t_R"
CHANNEL_GROUPS = 5
BAND_GROUPS = 6
EAST_GROUPS = 4


def fail(message):
    print(f"[ERROR SPARES] {message}")
    sys.exit(1)


def um(value):
    return value / dbu


masters = {}
for kind, cell in GROUP:
    masters[kind] = db.findMaster(cell + FLAVOUR)
    if masters[kind] is None:
        fail(f"{cell}{FLAVOUR} is not in the loaded libraries")
group_width = sum(master.getWidth() for master in masters.values())

# macros by role, as the floorplan placed them
halo = round(float(os.environ["MACRO_HALO"]) * dbu)
core = block.getCoreArea()
clusters = {"first trie": [], "second trie": [], "table": []}
banks = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName().replace("\\", "")
    level = re.match(r"^u_trie_level\[(\d+)\]\.", name)
    if level:
        clusters["first trie" if int(level.group(1)) < 4 else "second trie"].append(inst.getBBox())
    elif name.startswith("u_table.way["):
        clusters["table"].append(inst.getBBox())
    elif name.startswith("u_export_queue.bank["):
        banks.append(inst.getBBox())
if any(len(boxes) != 4 for boxes in clusters.values()) or len(banks) != 2:
    fail(f"macros found: {', '.join(f'{label} {len(boxes)}' for label, boxes in clusters.items())}, queue {len(banks)}")

# the logic areas, each as x and y spans with the macro halo kept clear
middle = (core.yMin() + core.yMax()) // 2
fakerams = [box for boxes in clusters.values() for box in boxes]
band = (max(box.yMax() for box in fakerams if box.yMax() < middle) + halo,
        min(box.yMin() for box in fakerams if box.yMin() > middle) - halo)
full_height = (core.yMin(), core.yMax())
targets = []
for label, boxes in clusters.items():
    west = min(box.xMin() for box in boxes)
    east = max(box.xMin() for box in boxes)
    span = (max(box.xMax() for box in boxes if box.xMin() == west) + halo, east - halo)
    for index in range(CHANNEL_GROUPS):
        y = core.yMin() + (2 * index + 1) * (core.yMax() - core.yMin()) // (2 * CHANNEL_GROUPS)
        targets.append((f"{label} channel", (span[0] + span[1]) // 2, y, span, full_height))
columns = sorted({(box.xMin(), box.xMax()) for box in fakerams})
if len(columns) != BAND_GROUPS:
    fail(f"{len(columns)} macro columns, not {BAND_GROUPS}")
for low, high in columns:
    targets.append(("middle band", (low + high) // 2, (band[0] + band[1]) // 2, (low, high), band))
gap = (max(box.xMax() for box in clusters["table"]) + halo, min(box.xMin() for box in banks) - halo)
for index in range(EAST_GROUPS):
    y = core.yMin() + (2 * index + 1) * (core.yMax() - core.yMin()) // (2 * EAST_GROUPS)
    targets.append(("east gap", (gap[0] + gap[1]) // 2, y, gap, full_height))

# fixed cells and hard blockages that a group must clear
obstacles = [inst.getBBox() for inst in block.getInsts() if inst.isFixed()]
obstacles += [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]


def clear(x0, y0, x1, y1):
    return not any(x0 < box.xMax() and box.xMin() < x1 and y0 < box.yMax() and box.yMin() < y1 for box in obstacles)


def nearest_slot(x, y, span, height):
    # the row and site nearest the target where the whole group fits inside the area
    rows = [row for row in block.getRows()
            if height[0] <= row.getBBox().yMin() and row.getBBox().yMax() <= height[1]]
    rows.sort(key=lambda row: abs((row.getBBox().yMin() + row.getBBox().yMax()) // 2 - y))
    best = None
    for row in rows:
        box = row.getBBox()
        rise = abs((box.yMin() + box.yMax()) // 2 - y)
        if best is not None and rise >= best[0]:
            break
        site = row.getSite().getWidth()
        first = box.xMin() + -(-(max(box.xMin(), span[0]) - box.xMin()) // site) * site
        last = box.xMin() + (min(box.xMax(), span[1]) - group_width - box.xMin()) // site * site
        lefts = sorted(range(first, last + 1, site), key=lambda left: abs(left + group_width // 2 - x))
        for left in lefts:
            if clear(left, box.yMin(), left + group_width, box.yMax()):
                distance = rise + abs(left + group_width // 2 - x)
                if best is None or distance < best[0]:
                    best = (distance, row, left)
                break
    return best


# groups, each tied low by its own tie cell, outputs left open
vdd, vss = block.findNet("VDD"), block.findNet("VSS")
report = []
for number, (area, x, y, span, height) in enumerate(targets, start=1):
    slot = nearest_slot(x, y, span, height)
    if slot is None:
        fail(f"no row in the {area} holds a group near ({um(x):.2f}, {um(y):.2f}) um")
    _, row, left = slot
    group = f"spare_{number:02d}"
    tie_net = odb.dbNet_create(block, f"{group}_tie_low")
    cells = []
    for kind, _ in GROUP:
        inst = odb.dbInst_create(block, masters[kind], f"{group}_{kind}")
        inst.setOrient(row.getOrient())
        inst.setLocation(left, row.getBBox().yMin())
        inst.setPlacementStatus("LOCKED")
        left += masters[kind].getWidth()
        for iterm in inst.getITerms():
            if iterm.getSigType() == "POWER":
                iterm.connect(vdd)
            elif iterm.getSigType() == "GROUND":
                iterm.connect(vss)
            elif iterm.isInputSignal() or kind == "tie":
                iterm.connect(tie_net)
        cells.append(inst)
        obstacles.append(inst.getBBox())

    # Supply pins are connected first, since global_connect skips dont_touch cells. A dont_touch
    # flop stops the tree builder, so the flop stays free.
    for inst in cells:
        if not inst.getMaster().isSequential():
            inst.setDoNotTouch(True)
    tie_net.setDoNotTouch(True)
    box = cells[0].getBBox()
    report.append(f"{group} {area} {um(box.xMin()):.3f} {um(box.yMin()):.3f} {row.getName()}")

# every supply pin connected
unconnected = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
               if inst.getName().startswith("spare_") for iterm in inst.getITerms()
               if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
if unconnected:
    fail(f"supply pins on no net: {' '.join(unconnected[:4])}")

with open(os.environ["SPARE_REPORT"], "w") as output:
    output.write(f"groups {len(targets)}\n")
    output.write(f"cells {len(targets) * len(GROUP)}\n")
    output.write("\n".join(report) + "\n")
print(f"[INFO SPARES] {len(targets)} groups of {len(GROUP)} cells, {um(group_width):.3f} um each")
design.writeDb(os.environ["PLACE_SPARES_DB"])
