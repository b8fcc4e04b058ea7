import argparse
import json
import os
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="figures of a final database for the integration notes' tables")
parser.add_argument("database")
parser.add_argument("--chains", required=True, help="chain listing of the scan stitch")
parser.add_argument("--clock-summary", help="summary of the clock report on the same layout")
parser.add_argument("--out", help="file for the figures, written only when every table is filled")
arguments = parser.parse_args([argument for argument in sys.argv[1:] if argument != "--"])


def bus(name, first, last):
    return [f"{name}[{bit}]" for bit in range(first, last + 1)]


# the pin map's rows in the notes' order, a bus as its first and last bit, other ports each by name
PIN_GROUPS = [
    ("West", bus("desc_data", 0, 64), True),
    ("West", ["clk"], False),
    ("West", bus("desc_data", 65, 127), True),
    ("West", ["desc_ready", "desc_valid", "rst_n"], False),
    ("East", bus("export_data", 0, 64), True),
    ("East", ["host_clk"], False),
    ("East", bus("export_data", 65, 127), True),
    ("East", ["export_ready", "export_valid", "host_rst_n"], False),
    ("South", ["scan_en"], False),
    ("South", bus("scan_in", 0, 14), True),
    ("South", bus("scan_out", 0, 14), True),
    ("South", ["scan_in[15]", "scan_out[15]"], False),
]
RESET_SYNCHRONIZERS = ("u_core_reset_sync.", "u_host_reset_sync.")
SPARE_NAME = re.compile(r"^spare_\d+_")
CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["clk", "host_clk"]

lines = []
unfilled = []


def say(text=""):
    lines.append(text)
    print(text, flush=True)


def cannot_fill(table, reason):
    unfilled.append(f"{table}: {reason}")
    say(f"cannot fill {table}: {reason}")


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"flow setting {name} is not in the environment")
    return value


def plain(name):
    return name.replace("\\", "")


def um(value):
    return value / dbu


def point(x, y):
    return f"({um(x):.3f}, {um(y):.3f})"


def box_text(box):
    return f"{point(box[0], box[1])} to {point(box[2], box[3])}"


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


if not os.path.isfile(arguments.database):
    sys.exit(f"no database {arguments.database}")
keepout_setting = [float(value) for value in setting("KEEPOUT").split()]
chain_count = int(setting("SCAN_CHAINS"))

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = rect(block.getDieArea())
core = rect(block.getCoreArea())
instances = list(block.getInsts())

say(f"integration figures of {arguments.database}")
say(f"chain listing {arguments.chains}")
if arguments.clock_summary:
    say(f"clock summary {arguments.clock_summary}")

# outline
say()
say("Outline")
rows = list(block.getRows())
if not rows:
    cannot_fill("Outline", "the database has no rows")
else:
    site = rows[0].getSite()
    sites, site_rest = divmod(core[2] - core[0], site.getWidth())
    row_count, row_rest = divmod(core[3] - core[1], site.getHeight())
    die_area = um(die[2] - die[0]) * um(die[3] - die[1])
    say(f"die          {um(die[2] - die[0]):.3f} x {um(die[3] - die[1]):.3f} um, {die_area:,.1f} um2, {box_text(die)}")
    say(f"core         {box_text(core)}, {sites:,} sites by {row_count:,} rows"
        + (f", {um(site_rest):.3f} um and {um(row_rest):.3f} um off the grid" if site_rest or row_rest else ""))

# Utilization is the floorplan rule check's, cells, taps and macros over the core with the filler
# left out. The notes call it placed or routed after the database it was read from.
areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
for inst in instances:
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.getType() == "CORE_SPACER":
        continue
    if master.isBlock():
        areas["macros"] += area
    elif master.isEndCap() or master.getName().startswith("TAPCELL"):
        areas["taps"] += area
    else:
        areas["cells"] += area
core_area = um(core[2] - core[0]) * um(core[3] - core[1])
routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND"))
say(f"utilization  {100 * sum(areas.values()) / core_area:.1f}% {'routed' if routed else 'placed'}, "
    f"cells {areas['cells']:,.1f}, taps {areas['taps']:,.1f} and macros {areas['macros']:,.1f} um2 "
    f"of {core_area:,.1f} um2, filler left out")

# pin map
say()
say("Pin map")
say(f"{'edge':<6} {'ports':<40} {'layer':<5} {'position along the edge':<30} {'pitch':<5} direction")


def pin_place(bterm):
    # edge, layer and centre along the edge of a port's one pin
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        return None
    box = boxes[0]
    edges = []
    if box.xMin() <= die[0]:
        edges.append(("West", (box.yMin() + box.yMax()) / 2))
    if box.xMax() >= die[2]:
        edges.append(("East", (box.yMin() + box.yMax()) / 2))
    if box.yMin() <= die[1]:
        edges.append(("South", (box.xMin() + box.xMax()) / 2))
    if box.yMax() >= die[3]:
        edges.append(("North", (box.xMin() + box.xMax()) / 2))
    if len(edges) != 1:
        return None
    return edges[0][0], box.getTechLayer().getName(), edges[0][1]


def direction(bterm):
    return {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(bterm.getIoType(), bterm.getIoType().lower())


signal_ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
grouped = set()
for edge, ports, is_bus in PIN_GROUPS:
    label = f"{ports[0]} to {ports[-1]}" if is_bus else ", ".join(ports)
    grouped.update(ports)
    missing = [name for name in ports if name not in signal_ports]
    if missing:
        cannot_fill("Pin map", f"{label} lacks {', '.join(missing[:4])}" + (" and more" if len(missing) > 4 else ""))
        continue
    places = [pin_place(signal_ports[name]) for name in ports]
    unplaced = [name for name, place in zip(ports, places) if place is None]
    if unplaced:
        cannot_fill("Pin map", f"{', '.join(unplaced[:4])} of {label} not one pin on one die edge")
        continue
    elsewhere = sorted({place[0] for place in places if place[0] != edge})
    layers = sorted({place[1] for place in places})
    if elsewhere or len(layers) != 1:
        cannot_fill("Pin map", f"{label} is on {', '.join(elsewhere or [edge])}, layers {', '.join(layers)}, "
                    f"not on one layer of the {edge.lower()} edge")
        continue
    positions = [place[2] for place in places]
    steps = {round(second - first) for first, second in zip(positions, positions[1:])}
    if len(steps) > 1 or 0 in steps:
        cannot_fill("Pin map", f"{label} is not in order at one pitch, steps "
                    f"{', '.join(f'{um(step):.3f}' for step in sorted(steps))} um")
        continue
    axis = "x" if edge in ("South", "North") else "y"
    if is_bus:
        where = f"{axis} = {um(positions[0]):.3f} to {um(positions[-1]):.3f}"
    else:
        where = f"{axis} = " + ", ".join(f"{um(position):.3f}" for position in positions)
    pitch = f"{um(abs(steps.pop())):.2f}" if steps else ""
    directions = [direction(signal_ports[name]) for name in ports]
    if is_bus and len(set(directions)) == 1:
        directions = directions[:1]
    directions = ", ".join(directions)
    say(f"{edge:<6} {label:<40} {layers[0]:<5} {where:<30} {pitch:<5} {directions[0].upper() + directions[1:]}")
ungrouped = sorted(set(signal_ports) - grouped)
if ungrouped:
    cannot_fill("Pin map", f"{len(ungrouped)} ports in no row, {', '.join(ungrouped[:4])}")

# keep-out, the hard placement blockage over the monitor site
say()
say("Keep-out")
width, height, x_fraction, y_fraction = keepout_setting
aim = (die[0] + x_fraction * (die[2] - die[0]), die[1] + y_fraction * (die[3] - die[1]))
aim = (aim[0], aim[1], aim[0] + width * dbu, aim[1] + height * dbu)
windows = [rect(blockage.getBBox()) for blockage in block.getBlockages()
           if not blockage.isSoft() and blockage.getMaxDensity() == 0 and blockage.getInstance() is None]
windows = [box for box in windows if box[0] < aim[2] and aim[0] < box[2] and box[1] < aim[3] and aim[1] < box[3]]
if len(windows) != 1:
    cannot_fill("Keep-out", f"{len(windows)} hard placement blockages over the KEEPOUT site, not one")
else:
    window = windows[0]
    layers = sorted({obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                     if obstruction.getInstance() is None and obstruction.getBBox().getTechLayer() is not None
                     and rect(obstruction.getBBox()) == window},
                    key=lambda name: block.getTech().findLayer(name).getRoutingLevel())
    say(f"window       {box_text(window)}, {um(window[2] - window[0]):.3f} x {um(window[3] - window[1]):.3f} um")
    say(f"obstructions {', '.join(layers) if layers else 'none'} over the window")

# scan chains from the stitch's listing, which must name this database's flops
say()
say("Scan chains")
listing = None
if not os.path.isfile(arguments.chains):
    cannot_fill("Scan chains", f"no chain listing {arguments.chains}")
else:
    try:
        with open(arguments.chains) as source:
            listing = {int(index): entry for index, entry in json.load(source).items()}
    except (ValueError, AttributeError) as error:
        cannot_fill("Scan chains", f"{arguments.chains} is no chain listing ({error})")
if listing is not None:
    by_name = {inst.getName() for inst in instances}
    problems = []
    if sorted(listing) != list(range(chain_count)):
        problems.append(f"chains {' '.join(str(index) for index in sorted(listing))}, not 0 to {chain_count - 1}")
    for index, entry in sorted(listing.items()):
        if not isinstance(entry, dict) or not entry.get("flops") or entry.get("clock") not in CLOCKS:
            problems.append(f"chain {index} has no flops or no clock")
            continue
        if (entry.get("scan_in"), entry.get("scan_out")) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            problems.append(f"chain {index} runs from {entry.get('scan_in')} to {entry.get('scan_out')}")
        absent = [name for name in entry["flops"] if name not in by_name]
        if absent:
            problems.append(f"chain {index} names {len(absent)} flops not in the database, first {plain(absent[0])}")
    if problems:
        cannot_fill("Scan chains", "; ".join(problems[:4]))
    else:
        rows_by_size = {}
        for index, entry in sorted(listing.items()):
            rows_by_size.setdefault((CLOCKS.index(entry["clock"]), -len(entry["flops"])), []).append(index)
        say(f"{'chains':<44} {'clock':<9} flops each")
        for (clock, size), indices in sorted(rows_by_size.items()):
            say(f"{', '.join(str(index) for index in indices):<44} {CLOCKS[clock]:<9} {-size}")
        lengths = [len(entry["flops"]) for entry in listing.values()]
        say(f"flops        {sum(lengths):,} on {len(lengths)} chains, {min(lengths)} to {max(lengths)} a chain")

        # flops off the chains by kind
        stitched = {name for entry in listing.values() for name in entry["flops"]}
        kinds = {"reset synchronizer": [], "spare": [], "other": []}
        for inst in instances:
            master = inst.getMaster()
            if master.isBlock() or master.getName().startswith("ICG") or inst.getName() in stitched:
                continue
            if not (master.isSequential() or re.match(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)", master.getName())):
                continue
            name = plain(inst.getName())
            kind = "reset synchronizer" if name.startswith(RESET_SYNCHRONIZERS) else \
                "spare" if SPARE_NAME.match(name) else "other"
            kinds[kind].append(name)
        say(f"off chains   {len(kinds['reset synchronizer'])} reset synchronizer flops, {len(kinds['spare'])} spare flops, "
            f"{len(kinds['other'])} others")
        if kinds["other"]:
            cannot_fill("Scan chains", f"{len(kinds['other'])} flops neither on a chain nor reset synchronizers nor "
                        f"spares, first {sorted(kinds['other'])[0]}")


def clock_means(path):
    # mean register arrival of each clock at each corner, functional mode
    with open(path) as summary:
        text = summary.read().splitlines()
    header = next((line.split() for line in text if line.split()[:3] == ["mode", "corner", "clock"]), None)
    if header is None or "mean" not in header:
        return None, "no table header with a mean column"
    means = {}
    for line in text:
        fields = line.split()
        if len(fields) == len(header) and fields[0] == "func":
            means[(fields[1], fields[2])] = float(fields[header.index("mean")])
    return means, None


if arguments.clock_summary:
    say()
    say("Clock latency at each corner, mean register arrival in the func mode (ps)")
    if not os.path.isfile(arguments.clock_summary):
        cannot_fill("Clock latency", f"no clock summary {arguments.clock_summary}")
    elif os.path.getmtime(arguments.clock_summary) < os.path.getmtime(arguments.database):
        cannot_fill("Clock latency", f"{arguments.clock_summary} is older than the database")
    else:
        means, reason = clock_means(arguments.clock_summary)
        lacking = [f"{clock} {corner}" for corner in CORNERS for clock in CLOCKS if means and (corner, clock) not in means]
        if reason or lacking:
            cannot_fill("Clock latency", reason or f"no func row for {', '.join(lacking)}")
        else:
            say(f"{'corner':<6} " + " ".join(f"{clock:>9}" for clock in CLOCKS))
            for corner in CORNERS:
                say(f"{corner:<6} " + " ".join(f"{means[(corner, clock)]:>9.1f}" for clock in CLOCKS))

say()
tables = sorted({reason.split(":")[0] for reason in unfilled})
say(f"{'FAIL' if unfilled else 'PASS'} integration figures, {len(tables)} tables not filled"
    + (f", {', '.join(tables)}" if tables else ""))
if arguments.out:
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    if not unfilled:
        with open(arguments.out, "w") as figures:
            figures.write("\n".join(lines) + "\n")
sys.exit(1 if unfilled else 0)
