import json
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["PLACE_GLOBAL_DB"])
block = design.getBlock()

chain_count = int(os.environ["SCAN_CHAINS"])
host_chains = [chain_count - 1]
core_chains = list(range(chain_count - 1))
stripe_width = int(float(os.environ["SCAN_STRIPE"]) * block.getDbUnitsPerMicron())


def fail(message):
    print(f"[ERROR SCAN] {message}")
    sys.exit(1)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def is_repeater(master_name):
    return re.match(r"^(BUF|INV|HB|CKINV)", master_name) is not None


def source(iterm_or_net):
    # walk back through buffers and inverters to the first other driver
    net = iterm_or_net if isinstance(iterm_or_net, odb.dbNet) else iterm_or_net.getNet()
    while net is not None:
        start = driver(net)
        if start is None or isinstance(start, odb.dbBTerm):
            return start
        inst = start.getInst()
        if not is_repeater(inst.getMaster().getName()):
            return start
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return None


def loads(net):
    # forward through buffers and inverters to the first other inputs
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_repeater(inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found.extend(loads(output.getNet()))
        else:
            found.append(iterm)
    return found


def clock_port(inst):
    # through clock gates and repeaters up to the clock port
    pin = inst.findITerm("CLK")
    while True:
        start = source(pin)
        if start is None:
            return None
        if isinstance(start, odb.dbBTerm):
            return start.getName()
        gate = start.getInst()
        if not gate.getMaster().getName().startswith("ICG"):
            return None
        pin = gate.findITerm("CLK")


flops = [inst for inst in block.getInsts() if re.match(r"^(SDFH|DFF)", inst.getMaster().getName()) and not inst.getName().startswith("spare_")]
scan_flops = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
domain = {}
for inst in flops:
    port = clock_port(inst)
    if port not in ("clk", "host_clk"):
        fail(f"{inst.getName()} is clocked from {port}, which no chain serves")
    domain[inst.getName()] = port

launch_cache = {}


def launching_clocks(net):
    # clocks of the flops in the net's combinational fan-in, macros left out
    key = net.getId()
    if key not in launch_cache:
        launch_cache[key] = set()
        clocks = set()
        start = driver(net)
        if isinstance(start, odb.dbITerm):
            inst = start.getInst()
            if inst.getName() in domain:
                clocks = {domain[inst.getName()]}
            elif not inst.getMaster().isBlock():
                for iterm in inst.getITerms():
                    if iterm.isInputSignal() and iterm.getNet() is not None:
                        clocks |= launching_clocks(iterm.getNet())
        launch_cache[key] = clocks
    return launch_cache[key]


# A synchronizer's first stage is sampled from the other clock. It stays directly ahead of its
# second stage, so that no chain ends on it and its output feeds nothing else.
sys.setrecursionlimit(20000)
by_name = {inst.getName(): inst for inst in scan_flops}
follower = {}
crossing = set()
for inst in scan_flops:
    name = inst.getName()
    if launching_clocks(inst.findITerm("D").getNet()) - {domain[name]}:
        crossing.add(name)
        seconds = [iterm.getInst().getName() for iterm in loads(inst.findITerm("QN").getNet())
                   if iterm.getMTerm().getName() == "D" and iterm.getInst().getName() in by_name]
        if len(seconds) == 1 and domain[seconds[0]] == domain[name]:
            follower[name] = seconds[0]
        else:
            print(f"[WARNING SCAN] {name} takes data from the other clock but is no two-flop synchronizer")
second_stages = set(follower.values())


def serpentine(insts):
    # vertical stripes, walked up and down in turn
    def key(inst):
        x, y = inst.getLocation()
        stripe = x // stripe_width
        return (stripe, y if stripe % 2 == 0 else -y, x)
    units = []
    for inst in sorted(insts, key=key):
        name = inst.getName()
        if name in second_stages:
            continue
        units.append([name] + ([follower[name]] if name in follower else []))
    return units


def split(units, count):
    total = sum(len(unit) for unit in units)
    chains = [[] for _ in range(count)]
    filled = 0
    for unit in units:
        index = min(count - 1, filled * count // total)
        chains[index].extend(unit)
        filled += len(unit)
    return chains


chains = {}
for ports, clock in ((core_chains, "clk"), (host_chains, "host_clk")):
    members = [inst for inst in scan_flops if domain[inst.getName()] == clock]
    for index, chain in zip(ports, split(serpentine(members), len(ports))):
        if chain and chain[-1] in crossing:
            chain.insert(0, chain.pop())
        chains[index] = chain

# The tie low that drove each scan_out in the RTL, with the buffer that
# synthesis put before the port, drives nothing once the port is on its chain.
def remove_dead_drivers(net):
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads or net.getBTerms():
        return
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    odb.dbNet_destroy(net)
    for inst in drivers:
        if not inst.getMaster().getName().startswith(("TIE", "BUF")):
            fail(f"{inst.getName()} drove an old scan_out net")
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        odb.dbInst_destroy(inst)
        for upstream in inputs:
            remove_dead_drivers(upstream)


# stitching
for index, chain in sorted(chains.items()):
    if not chain:
        fail(f"chain {index} is empty")
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        fail(f"ports of chain {index} are missing")
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_in[{index}]")
        scan_in.connect(net)
    for name in chain:
        by_name[name].findITerm("SI").connect(net)
        net = by_name[name].findITerm("QN").getNet()
        if net is None:
            net = odb.dbNet_create(block, f"{name}_scan_qn")
            by_name[name].findITerm("QN").connect(net)
    old = scan_out.getNet()
    if old is not None:
        scan_out.disconnect()
        remove_dead_drivers(old)
    scan_out.connect(net)

with open(os.environ["SCAN_CHAINS_JSON"], "w") as listing:
    json.dump({str(index): {"clock": domain[chain[0]], "scan_in": f"scan_in[{index}]",
                            "scan_out": f"scan_out[{index}]", "inverting": True, "flops": chain}
               for index, chain in sorted(chains.items())}, listing, indent=1)
with open(os.environ["SCAN_STITCH_REPORT"], "w") as report:
    report.write(f"synchronizer_pairs {len(follower)}\n")
    report.write(f"other_crossings {len(crossing) - len(follower)}\n")
    for index, chain in sorted(chains.items()):
        report.write(f"chain {index} {domain[chain[0]]} {len(chain)}\n")

design.writeDb(os.environ["PLACE_STITCH_DB"])
