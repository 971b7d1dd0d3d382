#!/usr/bin/env python3
# ==============================================================================
# cell_classes.py
# Standard-cell area of a final layout by class
# ==============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as verilog  # noqa: E402

# First match wins: (class, instance name pattern, master pattern). Names are
# those that the flow's stages give the cells they insert.
CLASSES = [
    ("fill",              None,                                  r"^(FILLER|DECAP)"),
    ("macros",            None,                                  r"^fakeram"),
    ("taps",              None,                                  r"^TAPCELL"),
    ("spare cells",       r"^spare_",                            None),
    ("scan flops",        None,                                  r"^SDF"),
    ("clock gates",       None,                                  r"^ICG"),
    ("clock tree",        r"^(clkbuf|macro_clock_buffer|clkload)", None),
    ("scan-enable tree",  r"^scan_enable_buffer",                None),
    ("hold buffers",      r"^hold\d",                            None),
    ("repair buffers",    r"^(rebuffer|load_slew|split|wire|max_cap|max_length|port_buffer|input\d|output\d)", r"^(BUF|HB|INV|CKINV)"),
    ("logic",             None,                                  None),
]
REPORTED = ["logic", "scan flops", "repair buffers", "hold buffers", "clock tree", "scan-enable tree",
            "clock gates", "spare cells", "taps"]

BUS_SOURCE = re.compile(r"^u_through_bus\.stage1\[(\d+)\]")
BUS_TARGET = re.compile(r"^u_through_bus\.stage2\[(\d+)\]")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
                master = None
    return sizes


def read_components(path):
    component = re.compile(r"^\s*- (\S+) (\S+)")
    inside, components = False, []
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match:
                components.append((match.group(1).replace("\\", ""), match.group(2)))
    if not components:
        raise ValueError(f"{path}: no COMPONENTS")
    return components


def class_of(name, master):
    for kind, name_pattern, master_pattern in CLASSES:
        if name_pattern and not re.search(name_pattern, name):
            continue
        if master_pattern and not re.search(master_pattern, master):
            continue
        return kind
    raise ValueError(f"no class for {name} ({master})")


def bus_buffers(design):
    """Buffers and inverters on the wires from the first bus stage to the second."""
    drivers, loads = {}, collections.defaultdict(list)
    for instance in design.instances:
        for pin, net in instance.pins.items():
            if pin in ("Y", "QN", "Q"):
                drivers[net] = instance
            else:
                loads[net].append((instance, pin))
    found, reached = set(), set()
    for instance in design.instances:
        if not BUS_SOURCE.match(instance.name):
            continue
        net = instance.pins.get("QN") or instance.pins.get("Q")
        frontier = [net]
        while frontier:
            net = frontier.pop()
            for load, pin in loads.get(net, []):
                if BUS_TARGET.match(load.name) and pin == "D":
                    reached.add(load.name)
                elif BUFFER.match(load.cell) and load.name not in found:
                    found.add(load.name)
                    frontier.append(load.pins["Y"])
    return found, reached


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of a final layout by class.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tsv")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    components = read_components(args.def_file)
    missing = sorted({master for _, master in components if master not in sizes})
    if missing:
        print(f"cell_classes: no LEF size for {missing[:5]}", file=sys.stderr)
        return 1
    cells, area = collections.Counter(), collections.Counter()
    for name, master in components:
        kind = class_of(name, master)
        cells[kind] += 1
        area[kind] += sizes[master]

    design = verilog.read(args.netlist)
    on_bus, reached = bus_buffers(design)
    if len(reached) != 528:
        print(f"cell_classes: the bus search reached {len(reached)} of 528 second-stage flops", file=sys.stderr)
        return 1
    masters = {instance.name: instance.cell for instance in design.instances}
    bus_area = sum(sizes[masters[name]] for name in on_bus)

    total_cells = sum(cells[kind] for kind in REPORTED)
    total_area = sum(area[kind] for kind in REPORTED)
    rows = [(kind, cells[kind], area[kind]) for kind in REPORTED]
    rows.append(("all standard cells", total_cells, total_area))
    print(f"{'class':24s} {'cells':>8s} {'area um2':>10s} {'share':>7s}")
    for kind, count, value in rows:
        print(f"{kind:24s} {count:8,d} {value:10.1f} {100 * value / total_area:6.1f}%")
    print(f"{'fill (not counted)':24s} {cells['fill']:8,d} {area['fill']:10.1f}")
    print(f"bus stage-to-stage buffers: {len(on_bus)} cells, {bus_area:.1f} um2, on the wires to {len(reached)} flops")
    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("class\tcells\tarea_um2\n")
            for kind, count, value in rows:
                table.write(f"{kind}\t{count}\t{value:.2f}\n")
            table.write(f"bus stage-to-stage buffers\t{len(on_bus)}\t{bus_area:.2f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
