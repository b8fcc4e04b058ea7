# Deliberate test fault. The database written here is damaged on purpose: every RVT logic cell
# but the dont_touch spares becomes its SLVT twin, far past the specification's SLVT share, and
# the SLVT check must fail on it.
import re
import sys

from openroad import Design, Tech

arguments = [argument for argument in sys.argv[1:] if argument != "--"]
if len(arguments) != 2:
    print("usage: slvt_share.py PLACED_DB DAMAGED_DB")
    sys.exit(1)
source, damaged = arguments

tech = Tech()
design = Design(tech)
design.readDb(source)
db = design.getDb()

swapped = 0
for inst in design.getBlock().getInsts():
    name = inst.getMaster().getName()
    if not name.endswith("_ASAP7_75t_R") or re.match(r"^(TAPCELL|FILLER|DECAP)", name) or inst.isDoNotTouch():
        continue
    twin = db.findMaster(re.sub(r"_R$", "_SL", name))
    if twin is not None:
        inst.swapMaster(twin)
        swapped += 1
if swapped == 0:
    print(f"[ERROR FAULT] no RVT cell of {source} has an SLVT twin")
    sys.exit(1)
print(f"swapped {swapped} cells to SLVT")
design.writeDb(damaged)
