import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

from cell_models import flavour_wrappers, kit_model_files, kit_ports, model_modules, sequential_models, write_netlist

# the specification's power targets, and its macro figures at an access every cycle
WORKLOADS = ("full", "quarter", "idle")
IDLE_LIMIT_PCT = 15.0
QUARTER_LIMIT_PCT = 40.0
MACRO_MW = {"fakeram_256x128": 2.0, "fakeregfile_64x64": 0.8}

# sign-off's bar for the share of pins that the activity reaches
ANNOTATED_MIN_PCT = 95.0

parser = argparse.ArgumentParser(description="standard-cell power of the three workloads at SS")
parser.add_argument("database", help="placed or routed database")
parser.add_argument("--netlist", help="netlist to simulate, by default written from the database")
parser.add_argument("--spef", help="extracted parasitics, else estimated from placement")
parser.add_argument("--views", default="build/views", help="macro Liberty without power groups")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--design", default="design.json")
parser.add_argument("--period-ns", type=float, help="core clock period of the workloads, by default the design's")
parser.add_argument("--out", default="build/own_checks/power_ratios")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args([argument for argument in sys.argv[1:] if argument != "--"])

started = time.time()


def cannot_run(message):
    print(f"error: {message}")
    print("FAIL power_ratios cannot run")
    sys.exit(2)


macros = os.environ.get("MACRO_NAMES", " ".join(MACRO_MW)).split()
inputs = [arguments.database, arguments.sdc, arguments.design] + [f"{arguments.views}/{macro}.lib" for macro in macros]
inputs += [name for name in (arguments.netlist, arguments.spef) if name]
missing = [name for name in inputs if not os.path.isfile(name)]
if missing:
    cannot_run(f"missing inputs: {' '.join(missing)}")
os.makedirs(arguments.out, exist_ok=True)

with open(arguments.design) as design_file:
    design = json.load(design_file)
bench = design["bench"]
plusargs = {}
for entry in bench["plusargs"]:
    match = re.match(r"^\+test=(\w+)", entry)
    if match:
        plusargs[match.group(1)] = entry.split()
if any(name not in plusargs for name in WORKLOADS):
    cannot_run("the bench lacks one of the three workloads")
period_ns = arguments.period_ns or next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")

# netlist and its cell models: the kit's logic cells, and flops that keep edge semantics
netlist = arguments.netlist
if netlist is None:
    netlist = os.path.join(arguments.out, "netlist.v")
    problem = write_netlist(arguments.database, netlist)
    if problem:
        cannot_run(problem)
with open(netlist) as netlist_file:
    text = netlist_file.read()
sequential, unmodelled = sequential_models(text)
logic_files = [name for name in kit_model_files() if "_SEQ_" not in name]
project_models = sorted(os.path.join("tb/models", name) for name in os.listdir("tb/models") if name.endswith(".sv"))
known = model_modules(project_models) | set(re.findall(r"^module\s+(\w+)", sequential, re.MULTILINE))
wrappers, missing = flavour_wrappers(text, kit_ports(logic_files), known)
if unmodelled or missing:
    cannot_run(f"no model for {' '.join(unmodelled + missing)}")
cells = os.path.join(arguments.out, "cells.v")
with open(cells, "w") as cells_file:
    cells_file.write(sequential + "\n" + wrappers)

# bench on the netlist
binary = os.path.join(arguments.out, "obj", "Vreedling_tma_tb")
build_command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "--build-jobs", "4",
                 "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                 "-Wno-ZERODLY", "-Wno-MULTIDRIVEN", "--top-module", bench["top"],
                 "-Mdir", os.path.join(arguments.out, "obj"), "-o", "Vreedling_tma_tb"]
build_command += project_models + bench["files"] + [netlist, cells] + logic_files + ["checks/power_activity.sv"]
with open(os.path.join(arguments.out, "build.log"), "w") as log:
    try:
        built = subprocess.run(build_command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        cannot_run(f"verilator: {error}")
if built.returncode != 0 or not os.path.isfile(binary):
    cannot_run(f"the netlist bench did not build, see {arguments.out}/build.log")


def subtree(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(" and text[index - 1] != "\\":
            depth += 1
        elif text[index] == ")" and text[index - 1] != "\\":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    return None


# The workload runs to its end for its verdict and window, then again up to the window's end
# with its activity recorded over the window.
def activity(workload):
    command = [binary] + plusargs[workload] + [f"+period_ns={period_ns}"]
    whole = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    with open(os.path.join(arguments.out, f"{workload}.log"), "w") as log:
        log.write(whole.stdout + whole.stderr)
    verdict = [line for line in whole.stdout.splitlines() if line.startswith("BENCH ")]
    window = [int(value) for value in re.findall(r"^FIGURE window_(?:start|end)_ns (\d+)$", whole.stdout, re.MULTILINE)]
    if whole.returncode != 0 or verdict[-1:] != ["BENCH PASS"]:
        return f"the {workload} run fails on the netlist, see {arguments.out}/{workload}.log", None
    if len(window) != 2 or window[1] <= window[0]:
        return f"the {workload} run printed no window", None

    raw = os.path.join(arguments.out, f"{workload}.raw.saif")
    windowed = subprocess.run(command + [f"+activity_from_ns={window[0]}", f"+activity_to_ns={window[1]}",
                                         f"+activity_file={raw}"], capture_output=True, text=True,
                              timeout=arguments.timeout)
    if windowed.returncode != 0 or "ACTIVITY" not in windowed.stdout or not os.path.isfile(raw):
        return f"the {workload} activity run did not reach the window's end", None

    # The counts start at $dumpvars but the duration at time zero, so the duration becomes the
    # window's, and only the design's subtree is kept under the bench's scope.
    with open(raw) as saif_file:
        saif = saif_file.read()
    if "(TIMESCALE 1ps)" not in saif or "(INSTANCE dut" not in saif:
        return f"{raw} is not a SAIF of the bench in ps", None
    duration = (window[1] - window[0]) * 1000
    scope = subtree(saif, saif.index("(INSTANCE dut"))

    def fix(match):
        high, floating, unknown = int(match.group(1)), int(match.group(2)), int(match.group(3))
        return f"(T0 {duration - high - floating - unknown}) (T1 {high}) (TZ {floating}) (TX {unknown})"

    scope = re.sub(r"\(T0 \d+\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", fix, scope)
    header = re.sub(r"\(DURATION \d+\)", f"(DURATION {duration})", saif[:saif.index("(INSTANCE")])
    with open(os.path.join(arguments.out, f"{workload}.saif"), "w") as saif_file:
        saif_file.write(f"{header} (INSTANCE {bench['top']}\n{scope}\n )\n)\n")
    os.remove(raw)
    return None, window


def power(workload):
    environment = dict(os.environ, POWER_DB=arguments.database, POWER_SDC=arguments.sdc, POWER_MACROS=" ".join(macros),
                       PLATFORM_DIR=os.environ.get("PLATFORM_DIR", f"{os.environ.get('FLOW_HOME', '')}/platforms/asap7"),
                       POWER_SPEF=arguments.spef or "", POWER_VIEWS=arguments.views,
                       POWER_SCOPE=f"{bench['top']}/dut", POWER_SAIF=os.path.join(arguments.out, f"{workload}.saif"))
    run = subprocess.run(["openroad", "-threads", "4", "-no_init", "-exit", "checks/power_ratios.tcl"],
                         capture_output=True, text=True, env=environment, timeout=arguments.timeout)
    output = run.stdout + run.stderr
    with open(os.path.join(arguments.out, f"{workload}.power.log"), "w") as log:
        log.write(output)
    return run.returncode, output


with ThreadPoolExecutor(max_workers=3) as pool:
    activities = dict(zip(WORKLOADS, pool.map(activity, WORKLOADS)))
for workload, (problem, _) in activities.items():
    if problem:
        cannot_run(problem)
with ThreadPoolExecutor(max_workers=3) as pool:
    reports = dict(zip(WORKLOADS, pool.map(power, WORKLOADS)))

# macro instances by kind, for the estimate from their enable duty
macro_kinds = {name.replace("\\", ""): kind for kind, name in
               re.findall(r"^\s*(" + "|".join(MACRO_MW) + r")\s+(\\?\S+)\s*\(", text, re.MULTILINE)}

figures = {}
print(f"power_ratios at SS (0.63 V, 100 C) on {arguments.database}")
print(f"  {'workload':<9} {'window ns':>15} {'annotated pins':>16} {'cells mW':>9} {'internal':>9} "
      f"{'switching':>9} {'leakage':>9} {'macros mW':>10}")
for workload in WORKLOADS:
    status, output = reports[workload]
    window = activities[workload][1]
    annotated = re.search(r"^saif\s+(\d+)$", output, re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)$", output, re.MULTILINE)
    groups = {match.group(1): [float(value) for value in match.groups()[1:]] for match in
              re.finditer(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", output, re.MULTILINE)}
    if status != 0 or annotated is None or unannotated is None or len(groups) != 6:
        cannot_run(f"the power report of {workload} is incomplete, see {arguments.out}/{workload}.power.log")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    annotated_pct = 100.0 * int(annotated.group(1)) / max(pins, 1)
    if annotated_pct < ANNOTATED_MIN_PCT:
        print(f"  {workload}: activity reaches {annotated_pct:.1f}% of {pins} pins, below {ANNOTATED_MIN_PCT:.0f}%")
        print("power_ratios cannot be judged: the activity does not match the netlist")
        print("FAIL power_ratios")
        sys.exit(1)

    # standard cells only: total less macros and pads
    cell_mw = [1000.0 * (groups["Total"][k] - groups["Macro"][k] - groups["Pad"][k]) for k in range(4)]

    # the specification's macro power, scaled by each macro's enable duty in the window
    with open(os.path.join(arguments.out, f"{workload}.saif")) as saif_file:
        saif = saif_file.read()
    duration = (window[1] - window[0]) * 1000
    macro_mw = 0.0
    for name, kind in macro_kinds.items():
        position = saif.find(f"(INSTANCE {name}\n")
        block = subtree(saif, position) if position >= 0 else None
        duties = [int(high) / duration for high in
                  re.findall(r"\((?:ce_in|wen_in|ren_in) \(T0 \d+\) \(T1 (\d+)\)", block or "")]
        if not duties:
            cannot_run(f"no enable activity for macro {name} in {workload}")
        macro_mw += MACRO_MW[kind] * max(duties)
    figures[workload] = cell_mw[3]
    print(f"  {workload:<9} {window[0]:>7}-{window[1]:<7} {annotated_pct:>15.1f}% {cell_mw[3]:>9.3f} {cell_mw[0]:>9.3f} "
          f"{cell_mw[1]:>9.3f} {cell_mw[2]:>9.3f} {macro_mw:>10.2f}")

idle_pct = 100.0 * figures["idle"] / figures["full"]
quarter_pct = 100.0 * figures["quarter"] / figures["full"]
passed = idle_pct <= IDLE_LIMIT_PCT and quarter_pct <= QUARTER_LIMIT_PCT
if arguments.spef:
    print(f"  estimates: every figure rests on the macros' typical-only views for their pin loads, with "
          f"parasitics from {arguments.spef}")
else:
    print("  estimates: every figure rests on parasitics estimated from placement, clock nets without their tree, "
          "and the macros' typical-only views for their pin loads")
print(f"  estimates: macro power is the specification's {MACRO_MW['fakeram_256x128']} mW per 256x128 macro and "
      f"{MACRO_MW['fakeregfile_64x64']} mW per 1R1W macro, scaled by enable duty, and is left out of both ratios")
print(f"  idle/full {idle_pct:.1f}% (limit {IDLE_LIMIT_PCT:.0f}%), quarter/full {quarter_pct:.1f}% "
      f"(limit {QUARTER_LIMIT_PCT:.0f}%)")
print(f"power_ratios idle/full {idle_pct:.1f}%, quarter/full {quarter_pct:.1f}% of {figures['full']:.3f} mW, "
      f"{time.time() - started:.0f} s")
print(f"{'PASS' if passed else 'FAIL'} power_ratios")
sys.exit(0 if passed else 1)
