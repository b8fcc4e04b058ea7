import re
import sys
import time
from collections import Counter

from design_reader import is_physical_only, read_design

# the specification's Vt mix
SLVT_LIMIT_PCT = 28.0

started = time.time()
arguments = [argument for argument in sys.argv[1:] if argument != "--"]
if len(arguments) != 1:
    print("usage: slvt_share.py DATABASE_OR_NETLIST")
    print("FAIL slvt_share cannot run")
    sys.exit(2)
source = arguments[0]

try:
    block = read_design(source)
except Exception as error:
    print(f"error: {error}")
    print("FAIL slvt_share cannot run")
    sys.exit(2)

# count standard cells by the flavor in their names
flavors = Counter()
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or is_physical_only(master):
        continue
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master.getName())
    if match is None:
        unknown.append(master.getName())
        continue
    flavors[{"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}[match.group(1)]] += 1

total = sum(flavors.values())
print(f"slvt_share on {source}")
for flavor in ("RVT", "LVT", "SLVT", "SRAM"):
    if flavors[flavor] or flavor != "SRAM":
        print(f"  {flavor:<5} {flavors[flavor]:>7} {100.0 * flavors[flavor] / max(total, 1):6.2f}%")
if unknown:
    print(f"error: {len(unknown)} cells of no known flavor, first {sorted(set(unknown))[:5]}")
    print("FAIL slvt_share cannot run")
    sys.exit(2)
if total == 0:
    print("error: no standard cells found")
    print("FAIL slvt_share cannot run")
    sys.exit(2)

share = 100.0 * flavors["SLVT"] / total
passed = share <= SLVT_LIMIT_PCT
print(f"slvt_share {share:.2f}% of {total} standard cells, limit {SLVT_LIMIT_PCT:.0f}%, {time.time() - started:.1f} s")
print(f"{'PASS' if passed else 'FAIL'} slvt_share")
sys.exit(0 if passed else 1)
