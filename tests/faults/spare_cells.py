# Deliberate test fault. The database written here is damaged on purpose: spare group 13, its
# cells and its tie net, is removed, and the floorplan rules, the clock gating check and the scan
# shift check must each fail on the missing group.
import sys

import odb
from openroad import Design, Tech

arguments = [argument for argument in sys.argv[1:] if argument != "--"]
if len(arguments) != 2:
    print("usage: spare_cells.py PLACED_DB DAMAGED_DB")
    sys.exit(1)
source, damaged = arguments
GROUP = "spare_13"

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

cells = [inst for inst in block.getInsts() if inst.getName().startswith(GROUP + "_")]
net = block.findNet(GROUP + "_tie_low")
if not cells or net is None:
    print(f"[ERROR FAULT] {source} has no group {GROUP}")
    sys.exit(1)
net.setDoNotTouch(False)
for inst in cells:
    inst.setDoNotTouch(False)
    odb.dbInst_destroy(inst)
odb.dbNet_destroy(net)
print(f"removed {len(cells)} cells of {GROUP} and its tie net")
design.writeDb(damaged)
