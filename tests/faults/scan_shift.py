# Deliberate test fault. The netlist written here is damaged on purpose: one flop in the middle
# of chain 5 is skipped, its follower's scan input taken from the flop before it, so the chain
# is one flop shorter than its listing and the scan shift check must fail on it.
import json
import os
import re
import subprocess
import sys

arguments = [argument for argument in sys.argv[1:] if argument != "--"]
if len(arguments) != 3:
    print("usage: scan_shift.py NETLIST CHAINS_JSON DAMAGED_NETLIST")
    sys.exit(1)
source, chains_file, damaged = arguments
CHAIN = "5"

# a database is written out as its netlist first
if source.endswith(".odb"):
    script = damaged[:-2] + ".write.tcl"
    with open(script, "w") as tcl:
        tcl.write(f"read_db {source}\nwrite_verilog {damaged}\n")
    if subprocess.run(["openroad", "-threads", "4", "-no_init", "-exit", script]).returncode != 0:
        print(f"[ERROR FAULT] could not write the netlist of {source}")
        sys.exit(1)
    source = damaged

with open(source) as netlist_file:
    text = netlist_file.read()
with open(chains_file) as listing:
    flops = json.load(listing)[CHAIN]["flops"]
skipped, follower = flops[len(flops) // 2], flops[len(flops) // 2 + 1]


def instance(name):
    clean = name.replace("\\", "")
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(clean) + r"\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if match is None:
        print(f"[ERROR FAULT] {clean} is not in {source}")
        sys.exit(1)
    return match


scan_input = re.search(r"\.SI\(([^)]*)\)", instance(skipped).group(1)).group(1)
block = instance(follower)
connections = re.sub(r"\.SI\([^)]*\)", f".SI({scan_input})", block.group(1))
text = text[:block.start(1)] + connections + text[block.end(1):]
with open(damaged, "w") as netlist_file:
    netlist_file.write(text)
print(f"chain {CHAIN}: {follower.replace(chr(92), '')} now takes {scan_input.strip()}, skipping {skipped.replace(chr(92), '')}")
