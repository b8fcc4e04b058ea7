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


# Spare cells stay off the chains, all but the spare scan flops on clk.
def stitched(inst):
    master = inst.getMaster().getName()
    if inst.getName().startswith("spare_"):
        return master.startswith("SDFH") and clock_port(inst) == "clk"
    return re.match(r"^(SDFH|DFF)", master) is not None


flops = [inst for inst in block.getInsts() if stitched(inst)]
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
    data = inst.findITerm("D").getNet()
    if data is not None and launching_clocks(data) - {domain[name]}:
        crossing.add(name)
        seconds = [iterm.getInst().getName() for iterm in loads(inst.findITerm("QN").getNet())
                   if iterm.getMTerm().getName() == "D" and iterm.getInst().getName() in by_name]
        if len(seconds) == 1 and domain[seconds[0]] == domain[name]:
            follower[name] = seconds[0]
        else:
            print(f"[WARNING SCAN] {name} takes data from the other clock but is no two-flop synchronizer")
second_stages = set(follower.values())


# clock branches
def branch_head(pin):
    # the clock gate or port above a clock pin, through repeaters and spare gates
    while True:
        start = source(pin)
        if isinstance(start, odb.dbBTerm):
            return start.getName()
        gate = start.getInst()
        if not gate.getName().startswith("spare_"):
            return gate.getName()
        pin = gate.findITerm("CLK")


parent = {}
depth = {}


def gate_depth(head):
    if head not in depth:
        gate = block.findInst(head)
        if gate is None:
            depth[head] = 0
        else:
            parent[head] = branch_head(gate.findITerm("CLK"))
            depth[head] = gate_depth(parent[head]) + 1
    return depth[head]


group_of = {inst.getName(): branch_head(inst.findITerm("CLK")) for inst in scan_flops}
split_pairs = [name for name, second in follower.items() if group_of[name] != group_of[second]]
groups = {}
for inst in scan_flops:
    name = inst.getName()
    if name not in second_stages:
        groups.setdefault(group_of[name], []).append([name] + ([follower[name]] if name in follower else []))
children = {}
for head in groups:
    gate_depth(head)
    while head in parent:
        children.setdefault(parent[head], set()).add(head)
        head = parent[head]
children = {head: sorted(below) for head, below in children.items()}


def location(unit):
    return by_name[unit[0]].getLocation()


def pin_point(term):
    _, x, y = term.getFirstPinLocation() if isinstance(term, odb.dbBTerm) else term.getAvgXY()
    return x, y


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def subtree_units(head):
    units = list(groups.get(head, []))
    for child in children.get(head, ()):
        units.extend(subtree_units(child))
    return units


def serpentine(units, position):
    # Stripes run along the long side of the group's box, walked up and down in turn. A stripe is
    # as wide as makes the walk shortest for the group's density, at most SCAN_STRIPE. Of the four
    # mirrored walks, the one that starts nearest the chain's last flop is taken.
    points = [location(unit) for unit in units]
    spans = [max(point[axis] for point in points) - min(point[axis] for point in points) for axis in (0, 1)]
    along = 1 if spans[1] >= spans[0] else 0
    across = 1 - along
    width = max(1, min(stripe_width, int((3 * max(spans[0], 1) * max(spans[1], 1) / len(units)) ** 0.5)))
    walks = []
    for flip_across in (1, -1):
        for flip_along in (1, -1):
            low = min(flip_across * point[across] for point in points)

            def key(index):
                offset = flip_across * points[index][across] - low
                stripe = offset // width
                height = flip_along * points[index][along]
                return (stripe, height if stripe % 2 == 0 else -height, offset)
            walks.append([units[index] for index in sorted(range(len(units)), key=key)])
    return min(walks, key=lambda walk: distance(location(walk[0]), position))


def arrange(head, position, ordered):
    # A gate's own flops and the subtrees of its child gates are items, taken nearest first. An
    # item is a group's name or the list of a child gate's items, so that every subtree stays in
    # one piece of the chain. The end position is returned.
    items = ([head] if head in groups else []) + [child for child in children.get(head, ())]
    centroids = {}
    for item in items:
        points = [location(unit) for unit in (groups[item] if item == head else subtree_units(item))]
        centroids[item] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    while items:
        item = min(items, key=lambda name: (distance(centroids[name], position), name))
        items.remove(item)
        if item == head or item not in children:
            groups[item] = serpentine(groups[item], position)
            ordered.append(item)
            position = location(groups[item][-1])
        else:
            below = []
            position = arrange(item, position, below)
            ordered.append(below if len(below) > 1 else below[0])
    return position


def flatten(sequence):
    for item in sequence:
        if isinstance(item, list):
            yield from flatten(item)
        else:
            yield item


def split(units, count):
    total = sum(len(unit) for unit in units)
    chains = [[] for _ in range(count)]
    filled = 0
    for unit in units:
        index = min(count - 1, filled * count // total)
        chains[index].append(unit)
        filled += len(unit)
    return chains


def chain_units(sequence, count):
    return split([unit for head in flatten(sequence) for unit in groups[head]], count)


# Chain ends face the scan ports, whose registers signoff measures against the clock's mean
# arrival. They are kept on flops at the gate depth that most of the clock's flops have. Each end
# counts the flops off that depth from it to the first flop at that depth, so that a move which
# shortens such a run counts even when it does not yet clear the end.
def off_typical_ends(sequence, count, typical):
    runs = 0
    for chain in chain_units(sequence, count):
        for walk in (chain, chain[::-1]):
            for unit in walk:
                if depth[group_of[unit[0]]] == typical:
                    break
                runs += 1
    return runs


def moves(sequence, typical):
    # each group off the typical depth to another place among the items of its parent, nearest first
    for item in sequence:
        if isinstance(item, list):
            yield from moves(item, typical)
    for index, item in enumerate(sequence):
        if not isinstance(item, list) and depth[item] != typical:
            for place in sorted(range(len(sequence)), key=lambda place: abs(place - index)):
                if place != index:
                    yield sequence, index, place


def move(items, index, place):
    items.insert(place, items.pop(index))


def settle_ends(sequence, count, typical):
    best = off_typical_ends(sequence, count, typical)
    while best:
        found = None
        for items, index, place in moves(sequence, typical):
            move(items, index, place)
            figure = off_typical_ends(sequence, count, typical)
            move(items, place, index)
            if figure < best:
                best, found = figure, (items, index, place)
        if found is None:
            break
        move(*found)


chains = {}
clock_groups = {}
stray_ends = 0
for ports, clock in ((core_chains, "clk"), (host_chains, "host_clk")):
    flop_depths = [depth[group_of[inst.getName()]] for inst in scan_flops if domain[inst.getName()] == clock]
    typical = max(sorted(set(flop_depths)), key=flop_depths.count)
    sequence = []
    arrange(clock, pin_point(block.findBTerm(f"scan_in[{ports[0]}]")), sequence)
    settle_ends(sequence, len(ports), typical)
    clock_groups[clock] = len(list(flatten(sequence)))
    for index, units in zip(ports, chain_units(sequence, len(ports))):
        chain = [name for unit in units for name in unit]
        if chain and chain[-1] in crossing:
            chain.insert(0, chain.pop())
        chains[index] = chain
        stray_ends += sum(depth[group_of[chain[end]]] != typical for end in (0, -1))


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


# half perimeter of each link, port to flop, flop to flop and flop to port
scan_wire = 0
group_changes = 0
for index, chain in chains.items():
    pins = [block.findBTerm(f"scan_in[{index}]")]
    for name in chain:
        pins += [by_name[name].findITerm("SI"), by_name[name].findITerm("QN")]
    pins.append(block.findBTerm(f"scan_out[{index}]"))
    scan_wire += sum(distance(pin_point(a), pin_point(b)) for a, b in zip(pins[::2], pins[1::2]))
    group_changes += sum(group_of[a] != group_of[b] for a, b in zip(chain, chain[1:]))

with open(os.environ["SCAN_STITCH_REPORT"], "w") as report:
    report.write(f"synchronizer_pairs {len(follower)}\n")
    report.write(f"other_crossings {len(crossing) - len(follower)}\n")
    report.write(f"synchronizer_pairs_across_gates {len(split_pairs)}\n")
    report.write(f"clock_groups {clock_groups['clk']} {clock_groups['host_clk']}\n")
    report.write(f"group_changes {group_changes}\n")
    report.write(f"chain_ends_off_typical_depth {stray_ends}\n")
    report.write(f"scan_wire_um {scan_wire / block.getDbUnitsPerMicron():.0f}\n")
    for index, chain in sorted(chains.items()):
        report.write(f"chain {index} {domain[chain[0]]} {len(chain)}\n")

design.writeDb(os.environ["PLACE_STITCH_DB"])
