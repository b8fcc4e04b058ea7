import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

# the specification's bound on port registers, as a share of their clock's functional period
PORT_SKEW_PCT = 5.0

# The macro clock window is held at the slow and fast corners. The typical corner is only reported.
WINDOW_CORNERS = ("SS", "FF")

parser = argparse.ArgumentParser(description="clock insertion delay, port register skew and macro clock offset")
parser.add_argument("database", help="routed database")
parser.add_argument("--spef", required=True, help="parasitics extracted from the database")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--port-skew-pct", type=float, default=PORT_SKEW_PCT)
parser.add_argument("--design", default="design.json")
parser.add_argument("--constraints", default="constraints", help="folder of the mode constraints, MODE.sdc each")
parser.add_argument("--jobs", type=int, default=3, help="openroad sessions at once")
parser.add_argument("--out", default="build/own_checks/clock_report")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args([argument for argument in sys.argv[1:] if argument != "--"])

started = time.time()


def cannot_run(message):
    print(f"error: {message}")
    print("FAIL clock_report cannot run")
    sys.exit(2)


sdc_files = {mode: os.path.join(arguments.constraints, f"{mode}.sdc") for mode in arguments.modes}
missing = [name for name in [arguments.database, arguments.spef, arguments.design, *sdc_files.values()]
           if not os.path.isfile(name)]
if missing:
    cannot_run(f"missing inputs: {' '.join(missing)}")
unset = [name for name in ("PLATFORM_DIR", "SYNTH_VT", "MACRO_NAMES", "MACRO_CLOCK_LEAD") if not os.environ.get(name)]
if unset:
    cannot_run(f"unset: {' '.join(unset)}; run through make")
os.makedirs(arguments.out, exist_ok=True)

with open(arguments.design) as design_file:
    clocks = json.load(design_file)["clocks"]
bounds = {clock["port"]: clock["period_ns"] * 1000.0 * arguments.port_skew_pct / 100.0 for clock in clocks}
try:
    window_min, window_max = (float(value) for value in os.environ["MACRO_CLOCK_LEAD"].split())
except ValueError:
    cannot_run(f"MACRO_CLOCK_LEAD is '{os.environ['MACRO_CLOCK_LEAD']}', not a least and a most lead in ps")


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def session(mode, corner):
    report = os.path.join(arguments.out, f"{mode}_{corner}.txt")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, CLOCK_DB=arguments.database, CLOCK_SPEF=arguments.spef, CLOCK_MODE=mode,
                       CLOCK_CORNER=corner, CLOCK_SDC=sdc_files[mode], CLOCK_REPORT=report,
                       CLOCK_BOUNDS=" ".join(f"{name} {bound:g}" for name, bound in bounds.items()))
    with open(os.path.join(arguments.out, f"{mode}_{corner}.log"), "w") as log:
        try:
            run = subprocess.run(["openroad", "-threads", "4", "-no_init", "-exit", "checks/clock_report.tcl"],
                                 stdout=log, stderr=subprocess.STDOUT, env=environment, timeout=arguments.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            return f"openroad: {error}"
    if run.returncode != 0:
        return f"the session stopped with exit {run.returncode}"
    return None


# Each report's tables, keyed by clock or macro pin, and the problems found in it.
def read_report(mode, corner):
    report = os.path.join(arguments.out, f"{mode}_{corner}.txt")
    if not os.path.isfile(report):
        return None, ["no report written"]
    with open(report) as report_file:
        lines = report_file.read().splitlines()
    tables = {"insertion": {}, "port": {}, "macro": {}, "clocked": "", "tied": ""}
    problems = [line[len("error: "):] for line in lines if line.startswith("error: ")]
    if lines[-1:] != ["end of report"]:
        problems.append("the report is cut short")
    section = None
    for line in lines:
        if line.startswith("insertion delay"):
            section = "insertion"
        elif line.startswith("port registers"):
            section = "port"
        elif line.startswith("macro clock pins"):
            section = "macro"
        elif line.startswith("clocked registers and macros: "):
            tables["clocked"] = line.split(": ", 1)[1]
        elif line.startswith("spare flops with a tied clock: "):
            tables["tied"] = line.split(": ", 1)[1]
        elif not line.strip():
            section = None
        elif section and not line.startswith(("clock ", "pin ")):
            fields = line.split()
            try:
                if section == "insertion":
                    tables[section][fields[0]] = [int(fields[1])] + [float(value) for value in fields[2:6]]
                elif section == "port":
                    tables[section][fields[0]] = [int(fields[1])] + [float(value) for value in fields[2:5]] + \
                        [int(fields[5]), fields[6]]
                else:
                    tables[section][fields[0]] = [fields[1], int(fields[2])] + \
                        [float(value) for value in fields[3:6]] + [" ".join(fields[6:])]
            except (IndexError, ValueError):
                problems.append(f"unparsed line: {line}")
    for section, table in tables.items():
        if not table:
            problems.append(f"no {section} table")
    return tables, problems


sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
    stopped = dict(zip(sessions, pool.map(lambda pair: session(*pair), sessions)))

rows = []
clocked = []
problems = []
violations = []
for mode, corner in sessions:
    tables, found = read_report(mode, corner)
    if stopped[(mode, corner)]:
        found.insert(0, f"{stopped[(mode, corner)]}, see {arguments.out}/{mode}_{corner}.log")
    problems += [f"{mode} {corner}: {problem}" for problem in found]
    if tables is None:
        continue
    clocked.append(f"{mode} {corner}: {tables['clocked']} registers and macros clocked, "
                   f"{tables['tied']} spare flops with a tied clock")
    for clock, (registers, least, mean, most, spread) in tables["insertion"].items():
        row = [mode, corner, clock, str(registers)] + [f"{value:.1f}" for value in (least, mean, most, spread)]
        if clock in tables["port"]:
            count, _, worst, bound, over, register = tables["port"][clock]
            row += [str(count), f"{worst:+.1f}", f"{bound:.2f}"]
            if over:
                side = "after" if worst > 0 else "before"
                violations.append(f"{mode} {corner} {clock}: port register {register} arrives {abs(worst):.1f} ps "
                                  f"{side} the mean, bound {bound:.2f} ps, {over} over")
        else:
            row += ["-", "-", "-"]
        macros = {pin: values for pin, values in tables["macro"].items() if values[0] == clock}
        offsets = [values[4] for values in macros.values()]
        if macros:
            row += [str(len(macros)), f"{min(offsets):.1f}", f"{max(offsets):.1f}",
                    str(sum(1 for values in macros.values() if values[5]))]
        else:
            row += ["0", "-", "-", "-"]
        for pin, values in macros.items():
            if values[5] == "late":
                violations.append(f"{mode} {corner} {clock}: macro clock {pin} arrives {-values[4]:.1f} ps after "
                                  f"its registers' mean")
            elif values[5] == "outside plan" and corner in WINDOW_CORNERS:
                violations.append(f"{mode} {corner} {clock}: macro clock {pin} leads its registers by "
                                  f"{values[4]:.1f} ps, outside the window of {window_min:g} to {window_max:g} ps")
            elif values[5] not in ("", "outside plan"):
                problems.append(f"{mode} {corner}: unknown note '{values[5]}' on macro clock {pin}")
        rows.append(row)

header = ["mode", "corner", "clock", "registers", "min", "mean", "max", "spread", "ports", "worst", "bound",
          "macros", "least", "most", "outside"]
widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
table = [" ".join(value.ljust(width) if index < 3 else value.rjust(width)
                  for index, (value, width) in enumerate(zip(line, widths))) for line in [header] + rows]
with open(os.path.join(arguments.out, "summary.txt"), "w") as summary:
    summary.write(f"clock_report on {arguments.database} with {arguments.spef}\n")
    summary.write(f"Times are in ps. A register's arrival is midway between its early and late clock arrival, "
                  f"and min, mean, max and spread are over the clock's registers, macros left out. Ports counts "
                  f"the port registers, and worst is the farthest one's distance from the mean, bounded to "
                  f"{arguments.port_skew_pct:g}% of the functional period. Macros counts the macro clock pins, least "
                  f"and most are their offsets ahead of their registers' mean, and outside counts those late or "
                  f"outside the window of {window_min:g} to {window_max:g} ps. A late macro clock fails at every "
                  f"corner, and one outside the window fails at {' and '.join(WINDOW_CORNERS)}.\n\n")
    summary.write("\n".join(table) + "\n\n")
    summary.write("\n".join(clocked) + "\n")
    for line in problems + violations:
        summary.write(f"\n{line}")
    summary.write("\n")

print(f"clock_report on {arguments.database} with {arguments.spef}")
for line in table + clocked:
    print(f"  {line}")
for line in problems + violations:
    print(f"  {line}")

if problems:
    print(f"clock_report {plural(len(problems), 'problem')} in {plural(len(sessions), 'session')}, "
          f"{time.time() - started:.0f} s")
    print("FAIL clock_report cannot run")
    sys.exit(2)
worst = max((row for row in rows if row[9] != "-"), key=lambda row: abs(float(row[9])) / float(row[10]))
least = min((row for row in rows if row[12] != "-"), key=lambda row: float(row[12]))
most = max((row for row in rows if row[13] != "-"), key=lambda row: float(row[13]))
print(f"clock_report worst port register {worst[9]} ps of {worst[10]} ({worst[2]}, {worst[0]} {worst[1]}), "
      f"macro clock offsets from {least[12]} ps ({least[2]}, {least[0]} {least[1]}) "
      f"to {most[13]} ps ({most[2]}, {most[0]} {most[1]}), window {window_min:g} to {window_max:g} ps, "
      f"{plural(len(sessions), 'session')}, "
      f"{time.time() - started:.0f} s")
print(f"{'PASS' if not violations else 'FAIL'} clock_report")
sys.exit(0 if not violations else 1)
