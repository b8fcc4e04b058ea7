import os
import re
import runpy
import sys

import odb

database, output, sources = sys.argv[1:4]

# The bump sites and the M9 straps under them come from the IR analysis's own script, which
# writes its feed points to a scratch file here.
sys.argv = ["flow/bump_sources.py", database, sources]
bumps = runpy.run_path("flow/bump_sources.py")
design = bumps["design"]
block = bumps["block"]
dbu = bumps["dbu"]
width = bumps["width"]
height = bumps["height"]
pitch = bumps["pitch"]
offset = bumps["offset"]
half = bumps["half"]

raw = output + ".raw"
design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {raw}")
with open(raw) as stream:
    text = stream.read()

# keep-out from the flow's setting, which must match the database's blockages
keepout_width, keepout_height, fraction_x, fraction_y = (float(value) for value in os.environ["KEEPOUT"].split())
keepout = (fraction_x * width, fraction_y * height, fraction_x * width + keepout_width, fraction_y * height + keepout_height)
open_layers = ["M1", "M2", "M3", "M4"]


def microns(box):
    return tuple(round(value / dbu, 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def same(first, second):
    return all(abs(a - b) <= 1.0 / dbu for a, b in zip(first, second))


placement = [microns(blockage.getBBox()) for blockage in block.getBlockages()]
routing = {}
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    routing.setdefault(box.getTechLayer().getName(), []).append(microns(box))
if not any(same(box, keepout) for box in placement):
    sys.exit(f"[ERROR VIEWS] no placement blockage at the keep-out {keepout} in {database}")
for layer in open_layers:
    if not any(same(box, keepout) for box in routing.get(layer, [])):
        sys.exit(f"[ERROR VIEWS] no {layer} routing blockage at the keep-out {keepout} in {database}")

# Each bump lands on its own net's M9 straps, and a supply pin is a strap under the pad.
landings = {}
for net, found in bumps["points"].items():
    shapes = set()
    for x, y in found:
        center_x = offset + pitch * round((x - offset) / pitch)
        center_y = offset + pitch * round((y - offset) / pitch)
        for x_low, y_low, x_high, y_high in bumps["straps"][net]:
            if x_low <= x <= x_high and y_low <= y <= y_high:
                shapes.add((max(x_low, center_x - half), max(y_low, center_y - half),
                            min(x_high, center_x + half), min(y_high, center_y + half)))
    landings[net] = sorted(shapes)


def pin(net, use):
    rows = "".join(f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" for x0, y0, x1, y1 in landings[net])
    return (f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER M9 ;\n{rows}"
            f"    END\n  END {net}\n")


for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    text, count = re.subn(rf"  PIN {net}\n.*?  END {net}\n", lambda match: pin(net, use), text, flags=re.S)
    if count != 1:
        sys.exit(f"[ERROR VIEWS] write_abstract_lef wrote {count} pins {net}")

# Shapes of the block on the layers above M4, taken near where the abstract gives them. The path
# iterator returns no wire patches. Their points and layers come from the decoder, and their
# offsets from the raw operands of the wire's patch opcode, which run in the same order.
keepout_box = tuple(round(value * dbu) for value in keepout)
die_box = (0, 0, round(width * dbu), round(height * dbu))
window_layers = ["M5", "M6", "M7"]
strap_layers = ["M8", "M9"]
regions = {layer: keepout_box for layer in window_layers} | {layer: die_box for layer in strap_layers}
tech = block.getTech()
for layer in regions:
    if tech.findLayer(layer) is None:
        sys.exit(f"[ERROR VIEWS] the technology has no layer {layer}")
spacing = {layer: tech.findLayer(layer).getSpacing() for layer in regions}
shapes = {layer: [] for layer in regions}


# Python holds no destructor for odb's polygon sets and logs each one it drops as a leak. They
# are handed to odb instead and freed with the process.
def kept(polygons):
    polygons.disown()
    return polygons


def add(layer, x_low, y_low, x_high, y_high):
    if layer not in regions:
        return
    region_x_low, region_y_low, region_x_high, region_y_high = regions[layer]
    margin = spacing[layer]
    if (x_low < region_x_high + margin and x_high > region_x_low - margin
            and y_low < region_y_high + margin and y_high > region_y_low - margin):
        shapes[layer].append(kept(odb.newSetFromRect(x_low, y_low, x_high, y_high)))


def add_via(via, x, y):
    for box in via.getBoxes():
        add(box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())


patch_opcode = 14

for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                add_via(box.getTechVia() or box.getBlockVia(), *box.getViaXY())
            else:
                add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    wire = net.getWire()
    if wire is None:
        continue

    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                add_via(shape.getTechVia() or shape.getVia(), *shape.getViaXY())
            else:
                add(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

    patches = iter([[wire.getData(index + operand) for operand in range(4)]
                    for index in range(wire.length()) if wire.getOpcode(index) & 0x1f == patch_opcode])
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            x_low, y_low, x_high, y_high = next(patches)
            add(decoder.getLayer().getName(), x + x_low, y + y_low, x + x_high, y + y_high)
        opcode = decoder.next()

# M8 and M9 are obstructed by their straps and vias as drawn, and M5 to M7 over the keep-out by
# their shapes there, each grown by the layer's minimum spacing and cut at the keep-out's edge.
outlines = {}
for layer, found in shapes.items():
    if not found:
        where = tuple(round(value / dbu, 3) for value in regions[layer])
        sys.exit(f"[ERROR VIEWS] no {layer} shape in {where} in {database}")
    merged = kept(odb.orSets(found))
    if layer in window_layers:
        merged = kept(odb.bloatSet(merged, spacing[layer]))
    clip = kept(odb.newSetFromRect(*regions[layer]))
    merged = kept(odb.andSet(merged, clip))
    outlines[layer] = [microns(box) for box in odb.getRectangles(merged)]

# The bloated abstract covers every used layer over the whole block. M1 to M4 are opened over
# the keep-out, where the chip places its monitor, M5 to M7 keep only the block's shapes there,
# and M8 and M9 keep only the block's shapes everywhere.
die = f"0 0 {width:g} {height:g}"
x0, y0, x1, y1 = keepout
around = [(0, 0, width, y0), (0, y1, width, height), (0, y0, x0, y1), (x1, y0, width, y1)]
obstructions = {layer: around for layer in open_layers}
obstructions |= {layer: around + outlines[layer] for layer in window_layers}
obstructions |= {layer: outlines[layer] for layer in strap_layers}
for layer, boxes in obstructions.items():
    rows = "".join(f"     RECT {a:.3f} {b:.3f} {c:.3f} {d:.3f} ;\n" for a, b, c, d in boxes)
    text, count = re.subn(rf"(    LAYER {layer} ;\n)     RECT\s+{re.escape(die)} ;\n", lambda match: match.group(1) + rows, text)
    if count != 1:
        sys.exit(f"[ERROR VIEWS] the abstract has no single {layer} obstruction over the die ({die})")

with open(output, "w") as stream:
    stream.write(text)
os.remove(raw)
print(f"[INFO VIEWS] {output}: {len(landings['VDD'])} VDD and {len(landings['VSS'])} VSS bump landings on M9, "
      f"M1 to M4 open over the keep-out at {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}")
for layer in window_layers + strap_layers:
    where = "the keep-out" if layer in window_layers else "the block"
    print(f"[INFO VIEWS] {layer} obstructed by {len(outlines[layer])} rectangles of the block's shapes over {where}")
