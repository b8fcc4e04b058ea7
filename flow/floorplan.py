import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["FLOOR_INIT_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def to_um(value):
    return value / dbu


def snap(value, pitch, offset=0, up=False):
    steps = (value - offset) / pitch
    steps = -int(-steps // 1) if up else int(steps // 1)
    return offset + steps * pitch


def fail(message):
    print(f"[ERROR FLOOR] {message}")
    sys.exit(1)


die = block.getDieArea()
core = block.getCoreArea()
die_width = die.xMax() - die.xMin()
die_height = die.yMax() - die.yMin()

# macros by master and instance name
trie_levels = {}
table_ways = {}
queue_banks = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    name = inst.getName().replace("\\", "")
    level = re.search(r"trie_level[\W_]*(\d+)[\W_]", name)
    way = re.search(r"table[\W_].*way[\W_]*(\d+)[\W_]", name)
    bank = re.search(r"export_queue[\W_].*bank[\W_]*(\d+)[\W_]", name)
    if master.getName() == "fakeram_256x128" and level:
        trie_levels[int(level.group(1))] = inst
    elif master.getName() == "fakeram_256x128" and way:
        table_ways[int(way.group(1))] = inst
    elif master.getName() == "fakeregfile_64x64" and bank:
        queue_banks[int(bank.group(1))] = inst
    else:
        fail(f"macro {name} of {master.getName()} has no place in the floorplan")

if sorted(trie_levels) != list(range(8)):
    fail(f"trie levels found: {sorted(trie_levels)}")
if sorted(table_ways) not in [list(range(n)) for n in (2, 3, 4)]:
    fail(f"table ways found: {sorted(table_ways)}")
if sorted(queue_banks) != [0, 1]:
    fail(f"export queue banks found: {sorted(queue_banks)}")

# monitor keep-out
keepout_width, keepout_height, keepout_x, keepout_y = (float(v) for v in os.environ["KEEPOUT"].split())
keepout = odb.Rect(
    die.xMin() + to_dbu(to_um(die_width) * keepout_x),
    die.yMin() + to_dbu(to_um(die_height) * keepout_y),
    die.xMin() + to_dbu(to_um(die_width) * keepout_x + keepout_width),
    die.yMin() + to_dbu(to_um(die_height) * keepout_y + keepout_height),
)
odb.dbBlockage_create(block, keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax())
for layer_name in ["M1", "M2", "M3", "M4"]:
    layer = block.getTech().findLayer(layer_name)
    odb.dbObstruction_create(block, layer, keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax())

# rows cut at the keep-out
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMax() <= keepout.yMin() or box.yMin() >= keepout.yMax():
        continue
    if box.xMax() <= keepout.xMin() or box.xMin() >= keepout.xMax():
        continue
    site = row.getSite()
    site_width = site.getWidth()
    name, orient, origin_y = row.getName(), row.getOrient(), box.yMin()
    left_sites = (keepout.xMin() - box.xMin()) // site_width
    right_x = box.xMin() + -(-(keepout.xMax() - box.xMin()) // site_width) * site_width
    right_sites = (box.xMax() - right_x) // site_width
    odb.dbRow_destroy(row)
    if left_sites > 0:
        odb.dbRow_create(block, name + "_west", site, box.xMin(), origin_y, orient, "HORIZONTAL", left_sites, site_width)
    if right_sites > 0:
        odb.dbRow_create(block, name + "_east", site, right_x, origin_y, orient, "HORIZONTAL", right_sites, site_width)

# Both macros have their pins on the west edge in R0, with read data at the bottom. MX and R180
# origins sit 24 nm above the 48 nm grid of R0 and MY, so that the flipped M4 pins stay on track.
m4_pitch = to_dbu(0.048)
track_offset = {"R0": 0, "MY": 0, "MX": to_dbu(0.024), "R180": to_dbu(0.024)}
ram = trie_levels[0].getMaster()
ram_width = ram.getWidth()
ram_height = ram.getHeight()
channel = to_dbu(float(os.environ["MACRO_CHANNEL"]))
cluster_width = 2 * ram_width + channel
min_gap = to_dbu(14.0)

placed = []


def place(inst, x, y, orient, tier):
    offset = track_offset[orient]
    if tier == "south":
        y = snap(y, m4_pitch, offset, up=True)
    else:
        y = snap(y, m4_pitch, offset)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    placed.append(inst)


def place_cluster(members, x, orients):
    south = core.yMin()
    north = core.yMax() - ram_height
    slots = [(x, south, "south"), (x + ram_width + channel, south, "south"),
             (x + ram_width + channel, north, "north"), (x, north, "north")]
    for inst, (slot_x, slot_y, tier), orient in zip(members, slots, orients):
        place(inst, slot_x, slot_y, orient, tier)


# Each level's read data faces the next level's address pins, in the order south-west,
# south-east, north-east, north-west. Every way's read data faces the middle band.
trie_orients = ["MY", "MX", "MX", "MY"]
way_orients = ["R180", "MX", "R0", "MY"]

# cluster positions
first_trie_x = snap(keepout.xMin() - cluster_width, to_dbu(0.054), core.xMin())
second_trie_x = snap(keepout.xMax(), to_dbu(0.054), core.xMin(), up=True)
queue_width = queue_banks[0].getMaster().getWidth()
queue_height = queue_banks[0].getMaster().getHeight()
queue_x = snap(core.xMax() - queue_width, to_dbu(0.054), core.xMin())

west_gap = first_trie_x - core.xMin()
east_space = queue_x - (second_trie_x + cluster_width) - cluster_width
if west_gap < min_gap:
    fail(f"only {to_um(west_gap):.2f} um west of the first trie cluster, the core must be wider")

# The table cluster abuts the second trie cluster when the core has no room for two 14 um gaps.
if east_space >= 2 * min_gap:
    table_x = second_trie_x + cluster_width + snap(east_space // 2, to_dbu(0.054))
elif east_space >= min_gap:
    table_x = second_trie_x + cluster_width
else:
    fail(f"only {to_um(east_space):.2f} um east of the trie clusters, the core must be wider")

# clusters
place_cluster([trie_levels[k] for k in range(4)], first_trie_x, trie_orients)
place_cluster([trie_levels[k] for k in range(4, 8)], second_trie_x, trie_orients)
place_cluster([table_ways[w] for w in sorted(table_ways)], table_x, way_orients)

# export queue banks
queue_top = core.yMax()
for bank in [0, 1]:
    place(queue_banks[bank], queue_x, queue_top - queue_height, "R0", "north")
    queue_top = queue_banks[bank].getBBox().yMin()

# macro checks
if core.yMax() - core.yMin() <= 2 * ram_height:
    fail("the tiers overlap, the core must be taller")


def overlap(first, second):
    return (first.xMax() > second.xMin() and first.xMin() < second.xMax()
            and first.yMax() > second.yMin() and first.yMin() < second.yMax())


for index, inst in enumerate(placed):
    box = inst.getBBox()
    if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
        fail(f"{inst.getName()} lies outside the core")
    if overlap(box, keepout):
        fail(f"{inst.getName()} overlaps the monitor keep-out")
    for other in placed[index + 1:]:
        if overlap(box, other.getBBox()):
            fail(f"{inst.getName()} overlaps {other.getName()}")

# pins by edge
edges = [
    (r"^(desc_.*|clk|rst_n)$", "west"),
    (r"^(export_.*|host_clk|host_rst_n)$", "east"),
    (r"^scan_.*$", "south"),
]


def bit_key(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


sides = {"west": [], "east": [], "south": []}
for bterm in block.getBTerms():
    if bterm.getSigType() in ["POWER", "GROUND"]:
        continue
    side = next((side for pattern, side in edges if re.match(pattern, bterm.getName())), None)
    if side is None:
        fail(f"port {bterm.getName()} has no edge")
    sides[side].append(bterm)

pin_pitch = to_dbu(float(os.environ["PIN_PITCH"]))
pin_depth = to_dbu(0.24)


def add_pin(bterm, layer, x1, y1, x2, y2):
    if bterm.getBPins():
        fail(f"port {bterm.getName()} is placed already")
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, x1, y1, x2, y2)
    pin.setPlacementStatus("FIRM")


def place_side_pins(bterms, side, center, low, high):
    # clock in the middle
    clocks = [bterm for bterm in bterms if bterm.getName() in ("clk", "host_clk")]
    others = sorted((bterm for bterm in bterms if bterm not in clocks), key=lambda bterm: bit_key(bterm.getName()))
    ordered = others[: len(others) // 2] + clocks + others[len(others) // 2:]
    span = (len(ordered) - 1) * pin_pitch
    start = max(low, min(center - span // 2, high - span))
    if start < low:
        fail(f"{len(ordered)} pins do not fit on the {side} edge")
    if side in ("west", "east"):
        layer = block.getTech().findLayer("M4")
        half = layer.getWidth() // 2
        track_pitch = to_dbu(0.048)
        for i, bterm in enumerate(ordered):
            y = snap(start + i * pin_pitch, track_pitch, to_dbu(0.012))
            if side == "west":
                add_pin(bterm, layer, die.xMin(), y - half, die.xMin() + pin_depth, y + half)
            else:
                add_pin(bterm, layer, die.xMax() - pin_depth, y - half, die.xMax(), y + half)
    else:
        layer = block.getTech().findLayer("M5")
        half = layer.getWidth() // 2
        track_pitch = to_dbu(0.048)
        for i, bterm in enumerate(ordered):
            x = snap(start + i * pin_pitch, track_pitch, to_dbu(0.012))
            add_pin(bterm, layer, x - half, die.yMin(), x + half, die.yMin() + pin_depth)


# descriptor pins
place_side_pins(sides["west"], "west", (core.yMin() + core.yMax()) // 2, core.yMin(), core.yMax())

# export pins below the queue banks
queue_bottom = queue_top
place_side_pins(sides["east"], "east", (core.yMin() + queue_bottom) // 2, core.yMin(), queue_bottom)

# scan pins, the host chain's in the host-clock logic's gap
host_scan = [bterm for bterm in sides["south"] if re.match(r"^scan_(in|out)\[15\]$", bterm.getName())]
core_scan = [bterm for bterm in sides["south"] if bterm not in host_scan]
place_side_pins(core_scan, "south", (core.xMin() + first_trie_x) // 2, core.xMin(), first_trie_x)
host_gap_low = table_x + cluster_width
place_side_pins(host_scan, "south", (host_gap_low + queue_x) // 2, host_gap_low, queue_x)

# report
with open(os.environ["FLOOR_MACRO_REPORT"], "w") as report:
    report.write(f"keepout_um {to_um(keepout.xMin()):.3f} {to_um(keepout.yMin()):.3f} "
                 f"{to_um(keepout.xMax()):.3f} {to_um(keepout.yMax()):.3f}\n")
    for inst in placed:
        box = inst.getBBox()
        report.write(f"macro {inst.getName()} {inst.getOrient()} {to_um(box.xMin()):.3f} {to_um(box.yMin()):.3f} "
                     f"{to_um(box.xMax()):.3f} {to_um(box.yMax()):.3f}\n")

design.writeDb(os.environ["FLOOR_MACRO_DB"])
