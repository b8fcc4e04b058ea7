# Deliberate test faults. Every database written here is damaged on purpose, and the floorplan
# rules must fail on each one with the rule that checks.mk names for it.
import json
import sys

import odb
from openroad import Design, Tech

arguments = [argument for argument in sys.argv[1:] if argument != "--"]
if len(arguments) != 4:
    print("usage: floorplan_faults.py PLACED_DB CHAINS_JSON FAULT DAMAGED_DB")
    sys.exit(1)
source, chains_file, fault, damaged = arguments

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def fail(message):
    print(f"[ERROR FAULT] {message}")
    sys.exit(1)


def find(name):
    inst = next((inst for inst in block.getInsts() if inst.getName().replace("\\", "") == name), None)
    if inst is None:
        fail(f"{name} is not in {source}")
    return inst


def keepout():
    hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    if not hard:
        fail(f"{source} has no hard placement blockage")
    return hard[0]


def keepout_cell():
    # a buffer moved into the keep-out
    box = keepout()
    cell = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("BUF") and inst.isPlaced())
    cell.setLocation((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def keepout_rail():
    # a VDD rail drawn across the keep-out on M2
    box = keepout()
    rail = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    odb.dbSBox_create(rail, block.getTech().findLayer("M2"), box.xMin() - 1000, box.yMin() + 1000,
                      box.xMax() + 1000, box.yMin() + 1018, "STRIPE")


def port_edge():
    # desc_valid moved from the west edge to the east edge
    port = block.findBTerm("desc_valid")
    die = block.getDieArea()
    old = port.getBPins()[0].getBoxes()[0]
    layer, height, depth = old.getTechLayer(), old.yMax() - old.yMin(), old.xMax() - old.xMin()
    for pin in list(port.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(port)
    odb.dbBox_create(pin, layer, die.xMax() - depth, 20000, die.xMax(), 20000 + height)
    pin.setPlacementStatus("FIRM")


def macro_turned():
    # trie level 1 turned in place, so that its pins face away from the channel
    macro = find("u_trie_level[1].u_level.u_sram.u_macro")
    x, y = macro.getBBox().xMin(), macro.getBBox().yMin()
    status = macro.getPlacementStatus()
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R180" if macro.getOrient() == "MX" else "MX")
    macro.setLocation(x, y)
    macro.setPlacementStatus(status)


def chain_cut():
    # chain 3 cut in the middle, at a flop's shift-data input
    with open(chains_file) as listing:
        chain = json.load(listing)["3"]["flops"]
    find(chain[len(chain) // 2].replace("\\", "")).findITerm("SI").disconnect()


faults = {function.__name__: function for function in (keepout_cell, keepout_rail, port_edge, macro_turned, chain_cut)}
if fault not in faults:
    fail(f"unknown fault {fault}, known: {' '.join(faults)}")
faults[fault]()
design.writeDb(damaged)
print(f"wrote {damaged} with fault {fault}")
