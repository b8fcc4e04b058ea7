import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

WORKLOADS = ("full", "quarter", "idle")

parser = argparse.ArgumentParser(description="SRAM enables against the accesses that need them")
parser.add_argument("--design", default="design.json")
parser.add_argument("--rtl", help="folder that replaces rtl/ in the design's file list")
parser.add_argument("--monitor", default="checks/sram_enables_monitor.sv")
parser.add_argument("--out", default="build/own_checks/sram_enables")
parser.add_argument("--period-ns", default="0.909")
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args([argument for argument in sys.argv[1:] if argument != "--"])

started = time.time()


def cannot_run(message):
    print(f"error: {message}")
    print("FAIL sram_enables cannot run")
    sys.exit(2)


with open(arguments.design) as design_file:
    design = json.load(design_file)
rtl = design["files"]
if arguments.rtl:
    rtl = [os.path.join(arguments.rtl, os.path.relpath(name, "rtl")) if name.startswith("rtl/") else name
           for name in rtl]
models = sorted(os.path.join("tb/models", name) for name in os.listdir("tb/models") if name.endswith(".sv"))
cells = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
bench = design["bench"]
sources = rtl + models + bench["files"] + [cells, arguments.monitor]
missing = [name for name in sources + bench["data"] if not os.path.isfile(name)]
if missing:
    cannot_run(f"missing sources: {' '.join(missing)}")

plusargs = {}
for entry in bench["plusargs"]:
    match = re.match(r"^\+test=(\w+)", entry)
    if match:
        plusargs[match.group(1)] = entry.split()
absent = [name for name in WORKLOADS if name not in plusargs]
if absent:
    cannot_run(f"the bench has no run for {' '.join(absent)}")

# bench with the monitors bound in
os.makedirs(arguments.out, exist_ok=True)
binary = os.path.join(arguments.out, "obj", "Vreedling_tma_tb")
build_command = ["verilator", "--binary", "--timing", "--build-jobs", "4", "--timescale", "1ns/1ps",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-ZERODLY",
                 "--top-module", bench["top"], "-Mdir", os.path.join(arguments.out, "obj"),
                 "-o", "Vreedling_tma_tb"] + sources
with open(os.path.join(arguments.out, "build.log"), "w") as log:
    try:
        built = subprocess.run(build_command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        cannot_run(f"verilator: {error}")
if built.returncode != 0 or not os.path.isfile(binary):
    cannot_run(f"the monitored bench did not build, see {arguments.out}/build.log")

failed = False
outcome = {}
for workload in WORKLOADS:
    command = [binary] + plusargs[workload] + [f"+period_ns={arguments.period_ns}"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        cannot_run(f"{workload} did not finish in {arguments.timeout} s")
    output = run.stdout + run.stderr
    with open(os.path.join(arguments.out, f"{workload}.log"), "w") as log:
        log.write(" ".join(command) + "\n" + output)

    verdict = [line for line in output.splitlines() if line.startswith("BENCH ")]
    enables = {}
    spans = defaultdict(list)
    judged = {}
    reset_clears = 0
    for line in output.splitlines():
        match = re.match(r"^ENABLES (\S+)\.u_(\w+)_count (\d+)$", line)
        if match:
            enables[(match.group(1), match.group(2))] = int(match.group(3))
        match = re.match(r"^SPAN (\S+)\.u_(\w+)_count ([\d.]+) ([\d.]+) (\d+)$", line)
        if match:
            spans[(match.group(1), match.group(2))].append(
                (float(match.group(3)), float(match.group(4)), int(match.group(5))))
        match = re.match(r"^JUDGED (\S+) needed (\d+) violations (\d+)", line)
        if match:
            judged[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        match = re.search(r"clear writes while reset was held (\d+)", line)
        if match:
            reset_clears += int(match.group(1))
    violations = sum(count for _, count in judged.values())

    # fourteen macros, the queue's two banks each with a write and a read port
    if run.returncode != 0 or verdict[-1:] != ["BENCH PASS"] or len(enables) != 16 or len(judged) != 10:
        print(f"  {workload}: bench {verdict[-1:] or 'no verdict'}, exit {run.returncode}, "
              f"{len(enables)} enable counters and {len(judged)} judges reported")
        cannot_run(f"the {workload} run did not complete, see {arguments.out}/{workload}.log")

    # every enabled cycle that a counter saw must have been judged
    for judge, (needed, flagged) in judged.items():
        unit = judge.rsplit(".", 1)[0] + "."
        counted = sum(count for (path, _), count in enables.items() if path.startswith(unit))
        if needed + flagged < counted:
            cannot_run(f"{judge} judged {needed + flagged} of the {counted} enabled cycles in {workload}")

    # no enable at all in the idle window, which starts once the table is populated
    quiet = 0
    if workload == "idle":
        window = [int(value) for value in re.findall(r"^FIGURE window_(?:start|end)_ns (\d+)$", output, re.MULTILINE)]
        if len(window) != 2:
            cannot_run("the idle run printed no window")
        for key, found_spans in spans.items():
            for first, last, count in found_spans:
                if first <= window[1] and last >= window[0]:
                    quiet += count
                    print(f"    enabled in the idle window: {key[0]} {key[1]} {first:.0f} to {last:.0f} ns")

    print(f"  {workload}: {sum(enables.values())} enable cycles, {violations} violations"
          + (f", {quiet} enable cycles in the idle window {window[0]} to {window[1]} ns" if workload == "idle" else ""))
    print(f"    table clear writes while rst_n was held, taken as the clear walk: {reset_clears}")
    for (path, port), count in sorted(enables.items()):
        name = re.sub(r"^\w+\.dut\.", "", path)
        print(f"    {name:<44} {port:<7} {count:>8}")
    for line in [line for line in output.splitlines() if line.startswith("VIOLATION")][:10]:
        print(f"    {line.replace('.flag ', ' ')}")
    outcome[workload] = violations + quiet
    if violations or quiet:
        failed = True

print(f"sram_enables violations {', '.join(f'{name} {count}' for name, count in outcome.items())}, "
      f"{time.time() - started:.1f} s")
print(f"{'FAIL' if failed else 'PASS'} sram_enables")
sys.exit(1 if failed else 0)
