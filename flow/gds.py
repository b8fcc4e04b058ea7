import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN_TOP"]
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])
vt_tags = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
tags = [vt_tags[vt] for vt in os.environ["SYNTH_VT"].split()]

# The platform's technology brings the LEF/DEF layer map with pin and label datatypes. Its LEF
# list is relative to the DEF's folder, so it is replaced by absolute paths here.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in os.environ["MACRO_NAMES"].split()]
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(os.environ["FINAL_DEF"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"[ERROR GDS] {design} is not in {os.environ['FINAL_DEF']}")

# cell views from LEF are cleared and replaced by the kit's layouts; vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in tags:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

# the design's tree alone, into a fresh layout
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"[INFO GDS] {cell.name} has no layout and stays an empty cell")
        else:
            print(f"[ERROR GDS] {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"[ERROR GDS] {cell.name} is not placed in {design}")
        errors += 1

stream.write(os.environ["FINAL_GDS"])
print(f"[INFO GDS] wrote {os.environ['FINAL_GDS']} with {stream.cells()} cells")
sys.exit(1 if errors else 0)
