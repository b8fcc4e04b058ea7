# Deliberate test fault. The database written here is damaged on purpose: every standard cell is
# renamed, so the netlist written beside it from the undamaged database no longer matches it,
# the activity reaches almost none of its pins, and the power check must fail on it.
import sys

from openroad import Design, Tech

arguments = [argument for argument in sys.argv[1:] if argument != "--"]
if len(arguments) != 3:
    print("usage: power_ratios.py PLACED_DB NETLIST DAMAGED_DB")
    sys.exit(1)
source, netlist, damaged = arguments

tech = Tech()
design = Design(tech)
design.readDb(source)
design.evalTclString(f"write_verilog {netlist}")

renamed = 0
for inst in design.getBlock().getInsts():
    if not inst.getMaster().isBlock():
        inst.rename(f"cell_{renamed}")
        renamed += 1
print(f"renamed {renamed} cells")
design.writeDb(damaged)
