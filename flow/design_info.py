import json
import sys

with open(sys.argv[1]) as file:
    design = json.load(file)
key = sys.argv[2]

if key == "period_ps":
    print(round(design["clocks"][0]["period_ns"] * 1000.0, 3))
elif key == "flow_sdc":
    print(" ".join(design["flow"]["sdc"]))
elif key in ("files", "inc"):
    print(" ".join(design.get(key) or []))
else:
    print(design[key])
