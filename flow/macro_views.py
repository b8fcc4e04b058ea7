#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# The kit's views charge about 3 mW a macro to the clock pin alone. Power and IR
# analysis count each macro at the specification's figure instead, which sign-off
# adds per instance, so these copies keep the timing and drop all power data.
MACROS = ["fakeram_256x128", "fakeregfile_64x64"]
POWER_GROUPS = re.compile(r"[ \t]*\b(?:internal_power|leakage_power)\s*\([^)]*\)\s*\{")
LEAKAGE_ATTRIBUTE = re.compile(r"^[ \t]*cell_leakage_power\s*:[^;]*;[ \t]*\n", re.M)


def group_end(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces after offset %d" % opening)


def without_power(text):
    kept = []
    position = 0
    removed = 0
    for match in POWER_GROUPS.finditer(text):
        if match.start() < position:
            continue
        end = group_end(text, match.end() - 1)
        if end < len(text) and text[end] == "\n":
            end += 1
        kept.append(text[position:match.start()])
        position = end
        removed += 1
    kept.append(text[position:])
    stripped, attributes = LEAKAGE_ATTRIBUTE.subn("", "".join(kept))
    return stripped, removed, attributes


def main():
    parser = argparse.ArgumentParser(description="Write the macro Liberty views without power groups.")
    parser.add_argument("--out", default="build/views", help="folder for the copies")
    arguments = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("macro_views: FLOW_HOME is not set")
    source_folder = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    for name in MACROS:
        source = source_folder / f"{name}.lib"
        text = source.read_text()
        stripped, removed, attributes = without_power(text)

        # a view with nothing to strip means the kit's file has changed
        if removed == 0 or attributes == 0:
            sys.exit(f"macro_views: {source} has no power group to remove")
        if stripped.count("{") != stripped.count("}"):
            sys.exit(f"macro_views: the copy of {source} has unbalanced braces")
        if re.search(r"\b(?:internal_power|leakage_power)\b", stripped):
            sys.exit(f"macro_views: the copy of {source} still holds power data")

        target = out / f"{name}.lib"
        target.write_text(stripped)
        print(f"{target}: {removed} power groups and {attributes} leakage attribute removed")


if __name__ == "__main__":
    main()
