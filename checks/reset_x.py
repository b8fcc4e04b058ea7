import argparse
import json
import os
import re
import subprocess
import sys
import time

# This latch model stands in for the kit's, whose timing blocks Icarus reads only in part. It keeps
# the cell's four-state behaviour, so an unknown enable gives an unknown clock.
ICG_MODEL = """module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

parser = argparse.ArgumentParser(description="four-state reset simulation in Icarus")
parser.add_argument("--design", default="design.json")
parser.add_argument("--rtl", help="folder that replaces rtl/ in the design's file list")
parser.add_argument("--models", default="tb/models")
parser.add_argument("--bench", default="checks/reset_x_tb.sv")
parser.add_argument("--out", default="build/own_checks/reset_x")
parser.add_argument("--timeout", type=int, default=300)
arguments = parser.parse_args([argument for argument in sys.argv[1:] if argument != "--"])

started = time.time()


def cannot_run(message):
    print(f"error: {message}")
    print("FAIL reset_x cannot run")
    sys.exit(2)


with open(arguments.design) as design_file:
    files = json.load(design_file)["files"]
if arguments.rtl:
    files = [os.path.join(arguments.rtl, os.path.relpath(name, "rtl")) if name.startswith("rtl/") else name
             for name in files]
models = sorted(os.path.join(arguments.models, name) for name in os.listdir(arguments.models)
                if name.endswith((".sv", ".v")))
missing = [name for name in files + models + [arguments.bench] if not os.path.isfile(name)]
if missing:
    cannot_run(f"missing sources: {' '.join(missing)}")

os.makedirs(arguments.out, exist_ok=True)
icg_model = os.path.join(arguments.out, "icg_model.v")
with open(icg_model, "w") as model_file:
    model_file.write(ICG_MODEL)

# compile
image = os.path.join(arguments.out, "reset_x.vvp")
compile_command = ["iverilog", "-g2012", "-o", image, "-s", "reset_x_tb"] + files + models + [icg_model, arguments.bench]
try:
    compiled = subprocess.run(compile_command, capture_output=True, text=True, timeout=arguments.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    cannot_run(f"iverilog: {error}")
with open(os.path.join(arguments.out, "compile.log"), "w") as log:
    log.write(" ".join(compile_command) + "\n" + compiled.stdout + compiled.stderr)
if compiled.returncode != 0:
    # Icarus names each construct that it cannot read, file and line first
    errors = [line for line in (compiled.stdout + compiled.stderr).splitlines()
              if re.search(r"(error|sorry|syntax)", line, re.IGNORECASE) and "constant selects" not in line]
    for line in errors[:20]:
        print(f"  {line}")
    cannot_run(f"Icarus cannot read the RTL, {len(errors)} messages, see {arguments.out}/compile.log")

# simulate
try:
    simulated = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=arguments.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    cannot_run(f"vvp: {error}")
output = simulated.stdout + simulated.stderr
with open(os.path.join(arguments.out, "simulation.log"), "w") as log:
    log.write(output)

resets = re.findall(r"^RESET (.+): unknown (\d+), desc_ready rose after (-?\d+) cycles, export_valid high in (\d+) host cycles$",
                    output, re.MULTILINE)
summary = re.search(r"^SUMMARY samples (\d+) unknown (\d+) errors (\d+)$", output, re.MULTILINE)
for line in output.splitlines():
    if line.startswith(("UNKNOWN", "ERROR", "RESET")):
        print(f"  {line}")
if simulated.returncode != 0 or summary is None or len(resets) != 3:
    cannot_run(f"the simulation did not finish its three resets, see {arguments.out}/simulation.log")

samples, unknown, errors = (int(value) for value in summary.groups())
passed = unknown == 0 and errors == 0 and samples > 0
print(f"reset_x {unknown} unknown samples of {samples} after {len(resets)} resets, {errors} other errors, "
      f"{time.time() - started:.1f} s")
print(f"{'PASS' if passed else 'FAIL'} reset_x")
sys.exit(0 if passed else 1)
