# Deliberate test fault. The copy of the RTL written here is damaged on purpose: each trie level
# enables the next level's SRAM for every valid token, resolved lookups and passing configuration
# tokens included, and the enable check must fail on it.
import shutil
import sys

arguments = [argument for argument in sys.argv[1:] if argument != "--"]
if len(arguments) != 2:
    print("usage: sram_enables.py RTL_FOLDER DAMAGED_FOLDER")
    sys.exit(1)
source, damaged = arguments

shutil.rmtree(damaged, ignore_errors=True)
shutil.copytree(source, damaged)
name = f"{damaged}/trie_level.sv"
with open(name) as rtl_file:
    text = rtl_file.read()
original = "assign next_sram_enable = (descend_q & ~overflow) | next_access_q;"
if text.count(original) != 1:
    print(f"[ERROR FAULT] {name} no longer has the line that this fault changes")
    sys.exit(1)
with open(name, "w") as rtl_file:
    rtl_file.write(text.replace(original, "assign next_sram_enable = (descend_q & ~overflow) | next_access_q | read_token.valid;"))
