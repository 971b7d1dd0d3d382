#!/usr/bin/env python3
# ==============================================================================
# picture_units.py
# Floorplan picture of the standard cells by unit
# ==============================================================================

import argparse
import collections
import math
import os
import re
import subprocess
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist as verilog  # noqa: E402

# ------------------------------------------------------------------------------
# Units and colours
# ------------------------------------------------------------------------------

# Legend order, which also settles a tie in the search
UNITS = [
    ("range walker", "#1f77b4"),
    ("ACK and send port buffers", "#9ecae9"),
    ("bank arbiter and append path", "#ff7f0e"),
    ("ECC and read rotator", "#d62728"),
    ("reduction", "#9467bd"),
    ("sample arithmetic and connection state", "#2ca02c"),
    ("configuration decoder", "#e377c2"),
    ("segment table", "#8c564b"),
    ("output queue", "#17becf"),
    ("transmit-bus stages", "#bcbd22"),
    ("reset tree", "#7b4173"),
]

NEUTRAL = [
    ("clock tree", "#303030"),
    ("scan-enable tree", "#767676"),
    ("hold buffers", "#b4b4b4"),
    ("spare cells", "#000000"),
    ("taps and fill", "#ebebeb"),
    ("unassigned", "#e3d3a8"),
]

# First match wins. The syndrome and parity registers of a bank hold the ECC
# check of its read row, so they count to ECC rather than to the arbiter.
REGISTER_UNITS = [
    (r"u_range_walker\.u_(ack|send)_port\.", "ACK and send port buffers"),
    (r"u_range_walker\.", "range walker"),
    (r"u_bank_arbiter\.gen_bank\[\d+\]\.s3_(syndrome|parity)", "ECC and read rotator"),
    (r"u_bank_arbiter\.|u_append\.", "bank arbiter and append path"),
    (r"u_read_lanes\.", "ECC and read rotator"),
    (r"u_reduction\.", "reduction"),
    (r"u_sample_arith\.", "sample arithmetic and connection state"),
    (r"u_config_decoder\.", "configuration decoder"),
    (r"u_segment_table\.", "segment table"),
    (r"u_sample_queue\.", "output queue"),
    (r"u_through_bus\.", "transmit-bus stages"),
    (r"u_reset_tree\.", "reset tree"),
]

NEUTRAL_NAMES = [
    (r"(clkbuf|macro_clock_buffer)", "clock tree"),
    (r"scan_enable_buffer", "scan-enable tree"),
    (r"hold\d", "hold buffers"),
    (r"spare_\d+_", "spare cells"),
]

# The scan and clock pins would join every register to its chain neighbour and
# to its clock leaf, so the search leaves them out.
SKIPPED_PINS = {"SI", "SE", "CLK"}

CAPTION = ("Registers and macros keep their RTL names. Every other cell takes the unit held by most of its "
           "neighbours one step nearer to a register, counted over shared nets without the scan and clock pins. "
           "A tie goes to the unit listed first. Repair buffers inside the clock and scan-enable trees count to the tree.")

FONT = "DejaVu-Sans"


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_components(path):
    """Die box and placed components (name, master, x, y, orient) of a DEF, in um."""
    place = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    scale, die, components = 1000.0, None, []
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) / scale for value in re.findall(r"-?\d+", line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = place.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    return die, components


def pin_nets(value):
    if value.startswith("{"):
        nets = [item for item in value.strip("{}").split(",") if item]
    else:
        nets = [value]
    return [net for net in nets if not re.match(r"^\d*'", net)]


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

def fixed_class(name, master):
    """Neutral class of a cell that the search never assigns, or None."""
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "taps and fill"
    for pattern, kind in NEUTRAL_NAMES:
        if re.match(pattern, name):
            return kind
    return None


def register_unit(name):
    for pattern, unit in REGISTER_UNITS:
        if re.match(pattern, name):
            return unit
    return None


def connections(instances):
    """Nets of every cell and cells of every net, without the skipped pins."""
    nets_of = {}
    members = collections.defaultdict(list)
    for instance in instances:
        nets = {net for pin, value in instance.pins.items() if pin not in SKIPPED_PINS for net in pin_nets(value)}
        nets_of[instance.name] = nets
        for net in nets:
            members[net].append(instance.name)
    return nets_of, members


def assign_units(graph, registers, searched):
    """Unit of every searched cell reached from the registers through nets."""
    nets_of, members = graph
    rank = {unit: index for index, (unit, _) in enumerate(UNITS)}
    unit = dict(registers)
    frontier = set(registers)
    steps = ties = 0
    while frontier:
        candidates = {cell for name in frontier for net in nets_of[name] for cell in members[net]
                      if cell in searched and cell not in unit}
        reached = {}
        for cell in candidates:
            nearer = {other for net in nets_of[cell] for other in members[net] if other in frontier}
            votes = collections.Counter(unit[other] for other in nearer)
            reached[cell] = min(votes, key=lambda name: (-votes[name], rank[name]))
            ties += list(votes.values()).count(votes[reached[cell]]) > 1
        unit.update(reached)
        frontier = set(reached)
        steps += bool(reached)
    return unit, steps, ties


def flood(graph, seeds, open_cells):
    """Cells of open_cells joined to the seeds through nets and other open cells."""
    nets_of, members = graph
    found, frontier = set(), set(seeds)
    while frontier:
        frontier = {cell for name in frontier for net in nets_of[name] for cell in members[net]
                    if cell in open_cells and cell not in found}
        found |= frontier
    return found


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

def rgb(colour):
    return tuple(int(colour[index:index + 2], 16) for index in (1, 3, 5))


def macro_label(name):
    bank = re.search(r"gen_bank\[(\d+)\]\.u_(low|high)\.", name)
    if bank:
        return [f"bank {bank.group(1)}", bank.group(2)]
    bank = re.search(r"gen_bank\[(\d+)\]\.u_sram\.", name)
    if bank:
        return [f"bank {bank.group(1)}"]
    copy = re.search(r"u_conn_state\.u_copy(\d+)\.", name)
    if copy:
        return ["connection", "state", f"copy {copy.group(1)}"]
    return [name.split(".")[-2]]


def box(image, left, top, right, bottom, colour, width=1):
    image[top:bottom, left:left + width] = colour
    image[top:bottom, right - width:right] = colour
    image[top:top + width, left:right] = colour
    image[bottom - width:bottom, left:right] = colour


def draw(die, placed, classes, sizes, resolution, path):
    oversample = 4
    fine = resolution / oversample
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    columns = math.ceil(die_width / resolution) * oversample
    rows = math.ceil(die_height / resolution) * oversample
    layout = numpy.full((rows, columns, 3), 255, numpy.uint8)
    colours = {name: rgb(colour) for name, colour in UNITS + NEUTRAL}

    # Cells at four samples per pixel
    macros = []
    for name, master, x, y, orient in placed:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master.startswith("fakeram"):
            macros.append((name, x, y, width, height))
            continue
        left, right = round((x - die[0]) / fine), round((x - die[0] + width) / fine)
        top, bottom = round((die[3] - y - height) / fine), round((die[3] - y) / fine)
        layout[top:bottom, left:right] = colours[classes[name]]
    samples = oversample * oversample
    layout = layout.reshape(rows // oversample, oversample, columns // oversample, oversample, 3)
    layout = ((layout.sum(axis=(1, 3), dtype=numpy.uint16) + samples // 2) // samples).astype(numpy.uint8)

    # Page with legend
    margin, swatch, line = 16, 18, 28
    legend = [UNITS[:6], UNITS[6:], NEUTRAL + [("macro", None)]]
    legend_rows = max(len(column) for column in legend)
    height, width = layout.shape[:2]
    legend_top = margin + height + 20
    caption_top = legend_top + legend_rows * line + 10
    page = numpy.full((caption_top + 70, width + 2 * margin, 3), 255, numpy.uint8)
    page[margin:margin + height, margin:margin + width] = layout
    box(page, margin - 1, margin - 1, margin + width + 1, margin + height + 1, (128, 128, 128))

    text = [f"font '{FONT}'", "font-size 13", "fill '#000000'", "text-anchor middle"]
    for name, x, y, macro_width, macro_height in macros:
        left = margin + round((x - die[0]) / resolution)
        right = margin + round((x - die[0] + macro_width) / resolution)
        top = margin + round((die[3] - y - macro_height) / resolution)
        bottom = margin + round((die[3] - y) / resolution)
        page[top:bottom, left:right] = 255
        box(page, left, top, right, bottom, (0, 0, 0), width=2)
        label = macro_label(name)
        middle = (top + bottom) / 2 - (len(label) - 1) * 8
        for index, part in enumerate(label):
            text.append(f"text {(left + right) / 2:.0f},{middle + index * 16 + 5:.0f} '{part}'")

    text += ["font-size 17", "text-anchor start"]
    column_width = width // len(legend)
    for column, entries in enumerate(legend):
        for row, (name, colour) in enumerate(entries):
            left = margin + column * column_width
            top = legend_top + row * line
            page[top:top + swatch, left:left + swatch] = rgb(colour) if colour else (255, 255, 255)
            box(page, left, top, left + swatch, top + swatch, (0, 0, 0), width=1 if colour else 2)
            text.append(f"text {left + swatch + 8},{top + swatch - 3} '{name}'")

    text.append("font-size 15")
    words, lines = CAPTION.split(), [""]
    for word in words:
        if len(lines[-1]) + len(word) + 1 > 160:
            lines.append("")
        lines[-1] = f"{lines[-1]} {word}".strip()
    for index, part in enumerate(lines):
        text.append(f"text {margin},{caption_top + 16 + index * 22} '{part}'")

    folder = os.path.dirname(os.path.abspath(path))
    with tempfile.NamedTemporaryFile(suffix=".ppm", dir=folder, delete=False) as raw:
        raw.write(f"P6\n{page.shape[1]} {page.shape[0]}\n255\n".encode())
        raw.write(page.tobytes())
    try:
        subprocess.run(["convert", raw.name, "-draw", "\n".join(text), path], check=True)
    finally:
        os.remove(raw.name)
    return page.shape[1], page.shape[0]


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def table(placed, classes, named, sizes):
    registers, logic, area = collections.Counter(), collections.Counter(), collections.Counter()
    fill_cells, fill_area = 0, 0.0
    for name, master, *_ in placed:
        if master.startswith("fakeram"):
            continue
        cell_area = sizes[master][0] * sizes[master][1]
        kind = classes[name]
        if master.startswith(("FILLER", "DECAP")):
            fill_cells += 1
            fill_area += cell_area
            continue
        if kind == "taps and fill":
            kind = "taps"
        if name in named:
            registers[kind] += 1
        else:
            logic[kind] += 1
        area[kind] += cell_area

    total = sum(area.values())
    names = [unit for unit, _ in UNITS] + ["clock tree", "scan-enable tree", "hold buffers", "spare cells", "taps",
                                           "unassigned"]
    rows = [(name, registers[name], logic[name], registers[name] + logic[name], area[name], area[name] / total)
            for name in names]
    rows.append(("all but fill", sum(registers.values()), sum(logic.values()),
                 sum(registers.values()) + sum(logic.values()), total, 1.0))
    rows.append(("fill", 0, fill_cells, fill_cells, fill_area, None))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Draw the standard cells of a final DEF by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist of the DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--png", required=True)
    parser.add_argument("--table", required=True, help="cells and area by unit, TSV")
    parser.add_argument("--resolution", type=float, default=0.2, help="um per pixel")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, placed = read_components(args.def_file)
    design = verilog.read(args.netlist)

    # Registers, neutral cells, search
    classes, registers = {}, {}
    for name, master, *_ in placed:
        kind = fixed_class(name, master)
        if kind:
            classes[name] = kind
        elif "." in name:
            unit = register_unit(name)
            if not unit:
                raise SystemExit(f"picture_units: no unit for {name}")
            registers[name] = unit
    # Hold buffers sit on data paths, so the search passes through them, but
    # they are drawn in their own colour.
    searched = {instance.name for instance in design.instances
                if instance.name not in registers and fixed_class(instance.name, instance.cell) in (None, "hold buffers")}
    graph = connections(design.instances)
    units, steps, ties = assign_units(graph, registers, searched)

    # The search never enters the scan-enable and clock trees, so the repair
    # buffers inside them are found from the tree cells instead.
    unreached = {name for name in searched if name not in units and not name.startswith("hold")}
    for tree in ("scan-enable tree", "clock tree"):
        seeds = [name for name, kind in classes.items() if kind == tree]
        for name in flood(graph, seeds, unreached):
            classes[name] = tree
    for name, *_ in placed:
        if name not in classes:
            classes[name] = units.get(name, "unassigned")

    width, height = draw(die, placed, classes, sizes, args.resolution, args.png)

    rows = table(placed, classes, set(registers), sizes)
    header = ("unit", "registers", "other_cells", "cells", "area_um2", "area_share")
    with open(args.table, "w") as tsv:
        tsv.write("\t".join(header) + "\n")
        for name, flops, others, cells, area, share in rows:
            tsv.write(f"{name}\t{flops}\t{others}\t{cells}\t{area:.2f}\t{'' if share is None else f'{share:.4f}'}\n")
    print(f"{'unit':<40}{'registers':>10}{'other':>8}{'cells':>8}{'area um2':>11}{'share':>8}")
    for name, flops, others, cells, area, share in rows:
        print(f"{name:<40}{flops:>10,}{others:>8,}{cells:>8,}{area:>11,.1f}{'' if share is None else f'{share:.1%}':>8}")
    unassigned = sum(1 for kind in classes.values() if kind == "unassigned")
    print(f"search: {len(searched):,} cells in {steps} steps, {ties:,} settled by a tie, {unassigned} unassigned")
    print(f"picture: {args.png} {width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
