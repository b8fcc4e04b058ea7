# Deliberate test fault. The copy of the RTL written here is damaged on purpose: the egress's
# valid bits lose their reset, so export_valid powers up unknown and stays so, and the
# four-state reset check must fail on it.
import shutil
import sys

arguments = [argument for argument in sys.argv[1:] if argument != "--"]
if len(arguments) != 2:
    print("usage: reset_x.py RTL_FOLDER DAMAGED_FOLDER")
    sys.exit(1)
source, damaged = arguments

shutil.rmtree(damaged, ignore_errors=True)
shutil.copytree(source, damaged)
name = f"{damaged}/export_egress.sv"
with open(name) as rtl_file:
    text = rtl_file.read()
original = "    if (host_reset | queue_stop) begin\n      output_valid <= 1'b0;\n      spare_valid <= 1'b0;\n    end else if"
if text.count(original) != 1:
    print(f"[ERROR FAULT] {name} no longer has the lines that this fault changes")
    sys.exit(1)
with open(name, "w") as rtl_file:
    rtl_file.write(text.replace(original, "    if"))
