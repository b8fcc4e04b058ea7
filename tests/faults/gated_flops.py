# Deliberate test fault. The database written here is damaged on purpose: every clock gate is
# bypassed, its loads moved onto its input clock, and the clock gating check must fail on it.
import sys

from openroad import Design, Tech

arguments = [argument for argument in sys.argv[1:] if argument != "--"]
if len(arguments) != 2:
    print("usage: gated_flops.py PLACED_DB DAMAGED_DB")
    sys.exit(1)
source, damaged = arguments

tech = Tech()
design = Design(tech)
design.readDb(source)

bypassed = 0
for gate in [inst for inst in design.getBlock().getInsts() if inst.getMaster().getName().startswith("ICG")]:
    clock = gate.findITerm("CLK").getNet()
    gated = gate.findITerm("GCLK").getNet()
    if clock is None or gated is None:
        continue
    for load in list(gated.getITerms()):
        if load.isInputSignal():
            load.disconnect()
            load.connect(clock)
    bypassed += 1
if bypassed == 0:
    print(f"[ERROR FAULT] {source} has no clock gate to bypass")
    sys.exit(1)
print(f"bypassed {bypassed} clock gates")
design.writeDb(damaged)
