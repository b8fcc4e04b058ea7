import os
import re
import sys
from collections import Counter

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["PDN_DB"])
db = design.getDb()
block = design.getBlock()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    print("[ERROR SCAN] the netlist has no scan_en port")
    sys.exit(1)
scan_enable = scan_enable.getNet()

# every DFFHQN becomes the SDFH of its size and Vt
swapped = Counter()
kept = Counter()
for inst in list(block.getInsts()):
    master_name = inst.getMaster().getName()
    match = re.match(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$", master_name)
    if not match:
        if re.match(r"^(DFF|SDF|DHL|DLL)", master_name):
            kept[master_name] += 1
        continue
    twin = db.findMaster(f"SDFHx{match.group(1)}_{match.group(2)}")
    if twin is None:
        print(f"[ERROR SCAN] {master_name} has no scan twin in the loaded libraries")
        sys.exit(1)
    name = inst.getName()
    connections = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, twin, name)
    for pin, net in connections.items():
        scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped[twin.getName()] += 1

# Only the reset synchronizers' flops, which need an asynchronous clear, may stay off the chains.
unexpected = {name: count for name, count in kept.items() if not name.startswith("DFFASRHQN")}
with open(os.environ["SCAN_REPORT"], "w") as report:
    for name, count in sorted(swapped.items()):
        report.write(f"swapped {name} {count}\n")
    for name, count in sorted(kept.items()):
        report.write(f"kept {name} {count}\n")
if unexpected:
    print(f"[ERROR SCAN] flops without a scan twin: {unexpected}")
    sys.exit(1)

design.writeDb(os.environ["SCAN_DB"])
