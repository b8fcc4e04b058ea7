import argparse
import csv
import os
import re
import subprocess
import sys
import time
import tomllib
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

WORKLOADS = ("full", "quarter", "idle")
FLAVOURS = ("R", "L", "SL")
BRANCHES = (("trunk", "Clock trunk"), ("gate", "Gate branches"), ("macro", "Macro clock branches"))

parser = argparse.ArgumentParser(description="power of the three workloads by group, from the power check's activity")
parser.add_argument("database", help="final database")
parser.add_argument("--spef", required=True, help="parasitics extracted from the database")
parser.add_argument("--check-log", required=True, help="log of check-power on the same database")
parser.add_argument("--activity", required=True, help="output folder of check-power, with its SAIF files")
parser.add_argument("--views", default="build/views")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--limits", default="signoff/reedling_tma.limits.toml")
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", default="build/reports")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--fresh", action="store_true", help="only say whether the check's log and activity fit the database")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

started = time.time()


def cannot_run(message):
    print(f"error: {message}")
    print("FAIL power_report cannot run")
    sys.exit(2)


# The check's figures serve only when it ran on this database and these parasitics, after both
# were last written, and reached its verdict.
def check_problem():
    if not os.path.isfile(arguments.check_log):
        return f"{arguments.check_log} is missing"
    with open(arguments.check_log) as log_file:
        text = log_file.read()
    if not text.startswith(f"power_ratios at SS (0.63 V, 100 C) on {arguments.database}\n"):
        return f"{arguments.check_log} is not of {arguments.database}"
    if f"with parasitics from {arguments.spef}" not in text:
        return f"{arguments.check_log} is not with the parasitics of {arguments.spef}"
    if not re.search(r"^(PASS|FAIL) power_ratios$", text, re.MULTILINE):
        return f"{arguments.check_log} has no verdict"
    inputs = [arguments.database, arguments.spef]
    saifs = [os.path.join(arguments.activity, f"{workload}.saif") for workload in WORKLOADS]
    missing = [name for name in inputs + saifs if not os.path.isfile(name)]
    if missing:
        return f"missing {' '.join(missing)}"
    newest_input = max(os.path.getmtime(name) for name in inputs)
    if min(os.path.getmtime(name) for name in saifs + [arguments.check_log]) < newest_input:
        return f"{arguments.check_log} or its activity is older than {' or '.join(inputs)}"
    return None


problem = check_problem()
if arguments.fresh:
    print(f"check-power: {problem}" if problem else f"check-power: {arguments.check_log} fits {arguments.database}")
    sys.exit(1 if problem else 0)
if problem:
    cannot_run(problem)

# the check's own figures, to be matched
with open(arguments.check_log) as log_file:
    check_text = log_file.read()
check_rows = {match.group(1): match.groups()[1:] for match in re.finditer(
    r"^  (full|quarter|idle)\s+(\d+)-(\d+)\s+[\d.]+%\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+([\d.]+)$",
    check_text, re.MULTILINE)}
check_ratios = re.search(r"^  idle/full ([\d.]+)% \(limit (\d+)%\), quarter/full ([\d.]+)% \(limit (\d+)%\)$",
                         check_text, re.MULTILINE)
check_verdict = re.search(r"^(PASS|FAIL) power_ratios$", check_text, re.MULTILINE).group(1)
if len(check_rows) != 3 or check_ratios is None:
    cannot_run(f"{arguments.check_log} lacks a workload row or the ratios")

with open(arguments.limits, "rb") as limits_file:
    macro_mw = tomllib.load(limits_file).get("power", {}).get("macro_mw", {})
macros = os.environ.get("MACRO_NAMES", "").split()
if not macros or any(macro not in macro_mw for macro in macros):
    cannot_run(f"power.macro_mw in {arguments.limits} lacks one of the macros {' '.join(macros) or '(MACRO_NAMES unset)'}")
if not os.environ.get("PLATFORM_DIR"):
    cannot_run("PLATFORM_DIR is unset; run through make")

folder = os.path.join(arguments.out, "power")
os.makedirs(folder, exist_ok=True)


def session(workload):
    instances = os.path.join(folder, f"{workload}.instances.tsv")
    if os.path.exists(instances):
        os.remove(instances)
    environment = dict(os.environ, POWER_DB=arguments.database, POWER_SDC=arguments.sdc, POWER_MACROS=" ".join(macros),
                       POWER_SPEF=arguments.spef, POWER_VIEWS=arguments.views, POWER_SCOPE="reedling_tma_tb/dut",
                       POWER_SAIF=os.path.join(arguments.activity, f"{workload}.saif"), REPORT_THREADS="1",
                       REPORT_INSTANCES=instances)
    log_name = os.path.join(folder, f"{workload}.log")
    with open(log_name, "w") as log:
        try:
            run = subprocess.run(["openroad", "-threads", "1", "-no_init", "-exit", "flow/power_report.tcl"],
                                 stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=arguments.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            return f"openroad: {error}"
    with open(log_name) as log:
        text = log.read()
    if run.returncode != 0 or not text.rstrip().endswith("end of report"):
        return f"the {workload} session stopped (exit {run.returncode}), see {log_name}"
    return text


with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    logs = dict(zip(WORKLOADS, pool.map(session, WORKLOADS)))
for workload, text in logs.items():
    if not text.rstrip().endswith("end of report"):
        cannot_run(text)

figures = {}
macro_rows = defaultdict(dict)
for workload in WORKLOADS:
    text = logs[workload]
    groups = {match.group(1): [1000.0 * float(value) for value in match.groups()[1:]] for match in
              re.finditer(r"^(Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.MULTILINE)}
    annotated = re.search(r"^saif\s+(\d+)$", text, re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.MULTILINE)
    if len(groups) != 3 or annotated is None or unannotated is None:
        cannot_run(f"the {workload} session printed no power groups or annotation")

    # standard cells by group and branch, leakage by threshold flavour
    sums = defaultdict(float)
    with open(os.path.join(folder, f"{workload}.instances.tsv")) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    for row in rows:
        if row["group"] == "macro":
            continue
        dynamic = 1000.0 * (float(row["internal_w"]) + float(row["switching_w"]))
        leakage = 1000.0 * float(row["leakage_w"])
        sums[row["group"]] += dynamic
        if row["group"] == "clock":
            sums[f"clock {row['branch']}"] += dynamic
            if row["instance"].startswith("macro_clock_buffer_") and row["branch"] != "macro":
                cannot_run(f"{row['instance']} is on the clock {row['branch']}, not a macro clock branch")
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", row["cell"])
        if flavour is None:
            cannot_run(f"{row['instance']} ({row['cell']}) has no threshold flavour")
        sums["leakage"] += leakage
        sums[f"leakage {flavour.group(1)}"] += leakage
        if re.match(r"^spare_\d+_", row["instance"]):
            sums["spare leakage uw"] += 1000.0 * leakage
            sums["spare cells"] += 1
    # report_power adds its groups in single precision, some 1e-5 of the total apart from these sums
    cells = sums["clock"] + sums["register"] + sums["combinational"] + sums["leakage"]
    tool_cells = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
    if abs(cells - tool_cells) > 1e-4 * tool_cells:
        cannot_run(f"the {workload} instances add up to {cells:.6f} mW, report_power to {tool_cells:.6f} mW")
    sums["cells"] = cells

    # each macro's figure for an access every cycle, scaled by its busiest enable's duty
    duties = defaultdict(list)
    kinds = {}
    for name, kind, port, duty, origin in re.findall(r"^ENABLE (\S+) (\S+) (\S+) ([\d.]+) (\S+)$", text, re.MULTILINE):
        if origin != "saif":
            cannot_run(f"the {port} activity of {name} in {workload} comes from {origin}, not the workload")
        duties[name].append(float(duty))
        kinds[name] = kind
    macro_names = sorted(row["instance"] for row in rows if row["group"] == "macro")
    if not macro_names or sorted(duties) != macro_names:
        cannot_run(f"the {workload} session gave the enables of {len(duties)} of {len(macro_names)} macros")
    for name in macro_names:
        duty = max(duties[name])
        macro_rows[name]["kind"] = kinds[name]
        macro_rows[name][workload] = (duty, macro_mw[kinds[name]] * duty)
    sums["macros"] = sum(macro_rows[name][workload][1] for name in macro_names)

    # each instance's power in W for drop analysis, macros at their estimate
    with open(os.path.join(folder, f"{workload}.load.tsv"), "w") as load:
        load.write("instance\tpower_w\n")
        for row in rows:
            if row["group"] == "macro":
                watts = macro_rows[row["instance"]][workload][1] / 1000.0
            else:
                watts = float(row["internal_w"]) + float(row["switching_w"]) + float(row["leakage_w"])
            load.write(f"{row['instance']}\t{watts!r}\n")
    sums["total"] = cells + sums["macros"]
    sums["annotated_pct"] = 100.0 * int(annotated.group(1)) / max(int(annotated.group(1)) + int(unannotated.group(1)), 1)
    figures[workload] = sums

ratios = {workload: 100.0 * figures[workload]["cells"] / figures["full"]["cells"] for workload in ("idle", "quarter")}
limits = {"idle": float(check_ratios.group(2)), "quarter": float(check_ratios.group(4))}

# The check prints its cell totals to 1 uW and its ratios to 0.1%, from report_power's groups.
mismatches = []
for workload in WORKLOADS:
    if abs(figures[workload]["cells"] - float(check_rows[workload][2])) > 0.0005 + 1e-4 * figures[workload]["cells"]:
        mismatches.append(f"{workload} cells {figures[workload]['cells']:.3f} mW, check-power {check_rows[workload][2]} mW")
    if abs(figures[workload]["macros"] - float(check_rows[workload][3])) > 0.02:
        mismatches.append(f"{workload} macros {figures[workload]['macros']:.2f} mW, check-power {check_rows[workload][3]} mW")
for workload, value in (("idle", check_ratios.group(1)), ("quarter", check_ratios.group(3))):
    if abs(ratios[workload] - float(value)) > 0.051:
        mismatches.append(f"{workload}/full {ratios[workload]:.1f}%, check-power {value}%")

rows = [("Clock network", "clock")] + [(f"   {label}", f"clock {key}") for key, label in BRANCHES]
rows += [("Registers", "register"), ("Combinational logic", "combinational"), ("Leakage", "leakage")]
rows += [(f"   {flavour} cells", f"leakage {flavour}") for flavour in FLAVOURS]
rows += [("   Spare cells (uW)", "spare leakage uw")]
rows += [("Standard cells", "cells"), ("Macros, estimate", "macros"), ("Total", "total")]

# table and CSV
with open(os.path.join(arguments.out, "power.csv"), "w", newline="") as csv_file:
    writer = csv.writer(csv_file)
    writer.writerow(["figure"] + [f"{workload}_mw" for workload in WORKLOADS])
    for label, key in rows:
        writer.writerow([label.strip()] + [f"{figures[workload][key]:.4f}" for workload in WORKLOADS])
    writer.writerow(["window_ns"] + [f"{check_rows[workload][0]}-{check_rows[workload][1]}" for workload in WORKLOADS])
    writer.writerow(["ratio_to_full_pct", "100.0", f"{ratios['quarter']:.1f}", f"{ratios['idle']:.1f}"])
    for name, row in sorted(macro_rows.items()):
        writer.writerow([f"{name} duty"] + [f"{row[workload][0]:.3f}" for workload in WORKLOADS])

windows = {workload: f"{check_rows[workload][0]} to {check_rows[workload][1]}" for workload in WORKLOADS}
lines = ["Power of the final layout", "=========================", "",
         f"The figures are at SS, 0.63 V and 100 C, on ``{arguments.database}`` with the parasitics of "
         f"``{arguments.spef}``. Each workload's activity is the one that the power check recorded from the bench "
         "over the workload's window, on the netlist of the same database. Figures are in mW.", "",
         ".. list-table:: Power by group", "   :header-rows: 1", "   :stub-columns: 1", "",
         "   * - Group", "     - Full load", "     - Quarter load", "     - Idle"]
for label, key in rows:
    lines += [f"   * - {label.strip()}"]
    lines += [f"     - {figures[workload][key]:.3f}" for workload in WORKLOADS]
lines += ["   * - Window (ns)"] + [f"     - {windows[workload]}" for workload in WORKLOADS]
lines += ["   * - Annotated pins (%)"] + [f"     - {figures[workload]['annotated_pct']:.1f}" for workload in WORKLOADS]
lines += ["   * - Standard cells to full load (%)", "     - 100.0", f"     - {ratios['quarter']:.1f}",
          f"     - {ratios['idle']:.1f}", ""]
lines += ["The clock network counts the internal and switching power of every cell whose output carries a clock. "
          "The clock trunk is the ungated root tree, the gate branches are the clock gates and every cell below "
          "them, and a macro clock branch is a cell whose clock reaches macro clock pins and no register. "
          "Registers, combinational logic and the clock network are dynamic power, and leakage is given for all "
          "standard cells by threshold flavour. The spare cells row gives, in uW, the leakage of the "
          f"{int(figures['full']['spare cells'])} spare cells, which the flavour rows include.", ""]
lines += ["Macro power is an estimate. Each macro counts its figure for an access every cycle from the locked "
          f"limits ({', '.join(f'{macro} {macro_mw[macro]} mW' for macro in macros)}), scaled by the duty of its "
          "busiest enable in the workload's window. The Liberty views carry no macro power.", ""]
lines += [".. list-table:: Macro enable duty and estimated power", "   :header-rows: 1", "",
          "   * - Macro", "     - Cell"] + [f"     - {workload.capitalize()} duty, mW" for workload in WORKLOADS]
for name, row in sorted(macro_rows.items()):
    lines += [f"   * - ``{name}``", f"     - {row['kind']}"]
    lines += [f"     - {row[workload][0]:.3f}, {row[workload][1]:.2f}" for workload in WORKLOADS]
lines += ["", f"The power check gives idle at {check_ratios.group(1)}% of full load (limit {limits['idle']:.0f}%) and "
          f"quarter load at {check_ratios.group(3)}% (limit {limits['quarter']:.0f}%), standard cells only, and its "
          f"verdict is {check_verdict}."]
if mismatches:
    lines += ["", f"These figures differ from the power check's: {'; '.join(mismatches)}."]
lines += [""]
with open(os.path.join(arguments.out, "power.rst"), "w") as rst_file:
    rst_file.write("\n".join(lines))

print(f"power_report at SS (0.63 V, 100 C) on {arguments.database} with {arguments.spef}")
print(f"  {'mW':<24}" + "".join(f"{workload:>10}" for workload in WORKLOADS))
for label, key in rows:
    print(f"  {label:<24}" + "".join(f"{figures[workload][key]:>10.3f}" for workload in WORKLOADS))
print(f"  idle/full {ratios['idle']:.1f}% (limit {limits['idle']:.0f}%), quarter/full {ratios['quarter']:.1f}% "
      f"(limit {limits['quarter']:.0f}%); check-power {check_ratios.group(1)}% and {check_ratios.group(3)}%, {check_verdict}")
for mismatch in mismatches:
    print(f"  differs from check-power: {mismatch}")
print(f"power_report {arguments.out}/power.rst, {time.time() - started:.0f} s")
sys.exit(1 if mismatches else 0)
