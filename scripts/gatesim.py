# ==============================================================================
# gatesim.py
# Cell models and simulator runs for gate-level checks
# ==============================================================================

import os
import re
import shlex
import subprocess

FLAVORS = ("R", "L", "SL")

# The kit's flop and clock gate models are tables that sample their inputs in
# the same step as their outputs change, so a zero-delay shift races through
# two flops at once. These cells get models of their own with nonblocking
# updates, and all other cells keep the kit's models.
SEQUENTIAL = {
    "SDFH": """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
""",
    "DFFHQN": """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule
""",
    "ICG": """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;
  assign GCLK = CLK & open;
endmodule
""",
}


def sequential_kind(cell):
    match = re.match(r"(SDFH|DFFHQN|ICG)x\d+_ASAP7_75t_(R|L|SL)$", cell)
    return match.group(1) if match else None


def prepare_models(kit_models, cells, work):
    """Writes the models for the cells of a netlist into work and returns their
    files. Kit models are copied once for each threshold flavor."""
    os.makedirs(work, exist_ok=True)
    files = []
    defined = set()
    for path in kit_models:
        if "_SEQ_" in os.path.basename(path):
            continue
        with open(path) as source:
            text = source.read()
        for flavor in FLAVORS:
            flavored = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            target = os.path.join(work, f"{flavor}_{os.path.basename(path)}")
            with open(target, "w") as copy:
                copy.write(flavored)
            files.append(target)
            defined.update(re.findall(r"^\s*module\s+(\w+)", flavored, flags=re.M))
    own = os.path.join(work, "sequential_cells.v")
    with open(own, "w") as models:
        models.write("`timescale 1ns/1ps\n")
        for cell in sorted(cells):
            kind = sequential_kind(cell)
            if kind:
                models.write(SEQUENTIAL[kind].format(name=cell))
                defined.add(cell)
    files.append(own)
    return files, defined


def missing_models(cells, defined):
    return sorted(cell for cell in cells if cell not in defined)


def run(simulator, files, top, work, log):
    """Runs the simulator command, in which {files} and {top} are filled in, and
    returns its exit code and output."""
    file_list = os.path.abspath(os.path.join(work, "files.f"))
    with open(file_list, "w") as listing:
        listing.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    command = shlex.split(simulator.format(files=file_list, top=top))
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        with open(log, "w") as record:
            record.write(f"{' '.join(command)}\n{error}\n")
        return 1, str(error)
    output = result.stdout + result.stderr
    with open(log, "w") as record:
        record.write(" ".join(command) + "\n" + output)
    return result.returncode, output


def port_declarations(design):
    """Testbench declarations for every port of the netlist's top."""
    lines = []
    for name, (direction, msb, lsb) in design.ports.items():
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in design.ports)
    return "\n".join(lines), connections
