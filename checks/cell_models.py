import glob
import os
import re
import subprocess


def kit_model_files():
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    return sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))


def kit_ports(files):
    # ports of every kit cell, in order, with their directions
    ports = {}
    for name in files:
        with open(name) as kit_file:
            text = kit_file.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.MULTILINE):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports[match.group(1)] = [(port.strip(), directions.get(port.strip())) for port in match.group(2).split(",")]
    return ports


def rvt_twin(master):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


# The kit models each cell once, in RVT. Other flavours get a wrapper around their RVT twin, and
# taps, fill and decap an empty module. Masters with neither are returned as missing.
def flavour_wrappers(netlist_text, ports, known_modules):
    masters = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", netlist_text, re.MULTILINE))
    masters -= set(re.findall(r"^module\s+(\w+)", netlist_text, re.MULTILINE)) | {"module"}
    wrappers = []
    missing = []
    for master in sorted(masters - set(known_modules) - set(ports)):
        twin = rvt_twin(master)
        if re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            wrappers.append(f"module {master};\nendmodule\n")
        elif twin in ports and all(direction for _, direction in ports[twin]):
            lines = [f"module {master} ({', '.join(port for port, _ in ports[twin])});"]
            lines += [f"  {direction} {port};" for port, direction in ports[twin]]
            lines.append(f"  {twin} u_cell ({', '.join(f'.{port}({port})' for port, _ in ports[twin])});")
            lines.append("endmodule\n")
            wrappers.append("\n".join(lines))
        else:
            missing.append(master)
    return "\n".join(wrappers), missing


def model_modules(files):
    modules = set()
    for name in files:
        with open(name) as model_file:
            modules |= set(re.findall(r"^module\s+(\w+)", model_file.read(), re.MULTILINE))
    return modules


def write_netlist(database, netlist, timeout=600):
    script = netlist[:-2] + ".tcl"
    with open(script, "w") as tcl:
        tcl.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    written = subprocess.run(["openroad", "-threads", "4", "-no_init", "-exit", script],
                             capture_output=True, text=True, timeout=timeout)
    if written.returncode != 0 or not os.path.isfile(netlist):
        return f"write_verilog failed: {written.stdout[-500:]}{written.stderr[-500:]}"
    return None


# The kit's flops are UDP tables, which Verilator settles together with the logic, so a flop on
# a gated clock took its driver's new value in the same edge. These models keep edge semantics.
SEQUENTIAL_MODELS = {
    r"^SDFHx\d_": ("(QN, D, SE, SI, CLK)", "output reg QN;\n  input D, SE, SI, CLK;",
                   "always @(posedge CLK)\n    QN <= ~(SE ? SI : D);"),
    r"^DFFHQNx\d_": ("(QN, D, CLK)", "output reg QN;\n  input D, CLK;",
                     "always @(posedge CLK)\n    QN <= ~D;"),
    r"^DFFASRHQNx\d_": ("(QN, D, RESETN, SETN, CLK)", "output reg QN;\n  input D, RESETN, SETN, CLK;",
                        "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                        "    if (!RESETN)\n      QN <= 1'b1;\n    else if (!SETN)\n      QN <= 1'b0;\n"
                        "    else\n      QN <= ~D;"),
    # The latch assigns without blocking: with a blocking one and some 60 gates on the root clock,
    # Verilator 5.046 stopped with an internal error in V3Localize at the bench's clock.
    r"^ICGx\d+(p\d+)?(DC)?_": ("(GCLK, ENA, SE, CLK)", "output GCLK;\n  input ENA, SE, CLK;\n  reg enable_latch;",
                  "always @(CLK or ENA or SE)\n    if (!CLK)\n      enable_latch <= ENA | SE;\n"
                  "  assign GCLK = CLK & enable_latch;"),
}


def sequential_models(netlist_text):
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\\?\S+\s*\(", netlist_text, re.MULTILINE))
    models = []
    missing = []
    for master in sorted(masters):
        model = next((body for pattern, body in SEQUENTIAL_MODELS.items() if re.match(pattern, master)), None)
        if model is not None:
            ports, declarations, behaviour = model
            models.append(f"module {master} {ports};\n  {declarations}\n  {behaviour}\nendmodule\n")
        elif re.match(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)", master):
            missing.append(master)
    return "\n".join(models), missing
