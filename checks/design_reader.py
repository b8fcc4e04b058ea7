import os

from openroad import Design, Tech

CELL_FLAVOURS = ("R", "L", "SL")

# the block lives only as long as its design
loaded = []


# a database, or a netlist linked against the kit's LEFs
def read_design(path, top=None):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"{path} does not exist")
    tech = Tech()
    design = Design(tech)
    if path.endswith(".odb"):
        design.readDb(path)
    elif path.endswith(".v"):
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
        tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
        for suffix in CELL_FLAVOURS:
            tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{suffix}_1x_220121a.lef")
        for macro in os.environ.get("MACRO_NAMES", "fakeram_256x128 fakeregfile_64x64").split():
            tech.readLef(f"{platform}/lef/{macro}.lef")
        design.readVerilog(path)
        design.link(top or os.environ.get("DESIGN_TOP", "reedling_tma"))
    else:
        raise ValueError(f"{path} is neither a database (.odb) nor a netlist (.v)")
    loaded.append((tech, design))
    block = design.getBlock()
    if block is None or not block.getInsts():
        raise ValueError(f"{path} holds no placed or linked cells")
    return block


# taps, fill and decap
def is_physical_only(master):
    name = master.getName()
    return (master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
            or name.startswith(("TAPCELL", "FILLER", "DECAP")))
