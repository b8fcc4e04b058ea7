import os
import sys

from openroad import Design, Tech

database, output = sys.argv[1:3]
pitch = float(os.environ["BUMP_PITCH"])
offset = float(os.environ["BUMP_OFFSET"])
half = float(os.environ["BUMP_SIZE"]) / 2

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / dbu
height = die.dy() / dbu

# top straps of each supply
straps = {"VDD": [], "VSS": []}
for name in straps:
    for swire in block.findNet(name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                straps[name].append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))

# Each bump feeds the straps of its own net under its pad, at four points down each strap.
points = {"VDD": [], "VSS": []}
for i in range(int((width - offset) // pitch) + 1):
    for j in range(int((height - offset) // pitch) + 1):
        net = "VDD" if (i + j) % 2 == 0 else "VSS"
        x = offset + pitch * i
        y = offset + pitch * j
        for x_low, y_low, x_high, y_high in straps[net]:
            if x_high <= x - half or x_low >= x + half:
                continue
            for step in (-0.75, -0.25, 0.25, 0.75):
                point_y = y + step * half
                if y_low < point_y < y_high:
                    points[net].append(((x_low + x_high) / 2, point_y))

for net, found in points.items():
    if not found:
        sys.exit(f"[ERROR SOURCES] no bump of {net} lands on an M9 strap of {net}")

with open(output, "w") as stream:
    stream.write(f"# Written by flow/bump_sources.py from the power grid of {os.path.basename(database)}.\n")
    stream.write(f"# Bumps sit at ({offset:g} + {pitch:g}i, {offset:g} + {pitch:g}j) um, VDD where i + j is even, "
                 f"each a {2 * half:g} um pad on its own net's M9 straps.\n")
    stream.write("[power.sources]\n")
    for net, found in points.items():
        rows = ",\n".join(f'  ["M9", {x:.3f}, {y:.3f}]' for x, y in found)
        stream.write(f"{net} = [\n{rows},\n]\n")
print(f"[INFO SOURCES] {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points written to {output}")
