import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare import cell_differences, net_differences  # noqa: E402

# The finish stage runs on a base that the flow filled already, so its filler placement
# must add nothing, and nothing else may move or be rewired.
blocks = []
for name in (os.environ["ECO_PATCH_DB"], os.environ["ECO_FINAL_DB"]):
    db = odb.dbDatabase.create()
    odb.read_db(db, name)
    blocks.append(db.getChip().getBlock())
patched, final = blocks

cells, added, changed = cell_differences(patched, final)
nets, differ = net_differences(patched, final)
fillers = [name for name in added if final.findInst(name).getMaster().getType() == "CORE_SPACER"]
print(f"finish_check {len(added)} cells added ({len(fillers)} fillers), {len(changed)} of {cells} changed, "
      f"{len(differ)} of {nets} nets differ")
for line in [f"{name} added" for name in added[:10]] + changed[:10] + differ[:10]:
    print(f"[ERROR ECO] {line}")
if added or changed or differ:
    print("FAIL finish_check")
    sys.exit(1)
print("PASS finish_check")
