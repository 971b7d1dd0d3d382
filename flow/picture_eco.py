#!/usr/bin/env python3
# ==============================================================================
# picture_eco.py
# Picture of the cells that an ECO added
# ==============================================================================

import argparse
import math
import os
import subprocess
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_units import box, read_components, read_lef_sizes, rgb  # noqa: E402

FONT = "DejaVu-Sans"
CLASSES = [
    ("standard cells of release 1.0", "#d0d0d0"),
    ("leaf registers of the cone", "#1f5fd0"),
    ("cone cells, repaired", "#f08000"),
    ("isolation buffers", "#10a040"),
    ("join and the changed register", "#e00000"),
]


def cell_class(name, start, leaves, register):
    if name.startswith("eco1_isolation"):
        return 3
    if name == "eco1_interval_join" or name == register:
        return 4
    if name not in start:
        return 2
    if name in leaves:
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cone", required=True, help="cone report with the leaf registers")
    parser.add_argument("--register", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--resolution", type=float, default=0.25, help="um per pixel")
    args = parser.parse_args()

    leaves = set()
    with open(args.cone) as source:
        on = False
        for line in source:
            if line.startswith("leaf registers:"):
                on = True
            elif on and line.startswith("  "):
                leaves.add(line.strip())
    sizes = read_lef_sizes(args.lef)
    die, components = read_components(args.def_file)
    start = {item[0] for item in read_components(args.start)[1]}

    scale = args.resolution
    columns = math.ceil((die[2] - die[0]) / scale)
    rows = math.ceil((die[3] - die[1]) / scale)
    layout = numpy.full((rows, columns, 3), 255, numpy.uint8)
    colours = [rgb(colour) for _, colour in CLASSES]
    counts = [0] * len(CLASSES)

    # Background first, then the ECO's cells over it
    macros = []
    ordered = sorted(components, key=lambda item: cell_class(item[0], start, leaves, args.register))
    for name, master, x, y, orient in ordered:
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros.append((x, y, width, height))
            continue
        kind = cell_class(name, start, leaves, args.register)
        counts[kind] += 1
        grow = 0 if kind == 0 else 2
        left = max(round((x - die[0]) / scale) - grow, 0)
        right = round((x - die[0] + width) / scale) + grow
        top = max(round((die[3] - y - height) / scale) - grow, 0)
        bottom = round((die[3] - y) / scale) + grow
        layout[top:bottom, left:right] = colours[kind]
    if counts[2] == 0:
        sys.exit(f"eco picture: no ECO cell in {args.def_file}")
    for x, y, width, height in macros:
        left, right = round((x - die[0]) / scale), round((x - die[0] + width) / scale)
        top, bottom = round((die[3] - y - height) / scale), round((die[3] - y) / scale)
        box(layout, left, top, right, bottom, (0, 0, 0), width=2)

    margin, swatch, line = 16, 18, 26
    height, width = layout.shape[:2]
    legend_top = margin + height + 16
    page = numpy.full((legend_top + len(CLASSES) * line + 40, width + 2 * margin, 3), 255, numpy.uint8)
    page[margin:margin + height, margin:margin + width] = layout
    box(page, margin - 1, margin - 1, margin + width + 1, margin + height + 1, (128, 128, 128))
    text = [f"font '{FONT}'", "font-size 17", "fill '#000000'"]
    for row, (label, colour) in enumerate(CLASSES):
        top = legend_top + row * line
        page[top:top + swatch, margin:margin + swatch] = rgb(colour)
        text.append(f"text {margin + swatch + 8},{top + swatch - 3} '{label} ({counts[row]:,})'")
    text.append(f"text {margin},{legend_top + len(CLASSES) * line + 20} "
                f"'ECO cells drawn 0.5 um larger on each side; macros outlined; {scale} um per pixel'")

    folder = os.path.dirname(os.path.abspath(args.png))
    with tempfile.NamedTemporaryFile(suffix=".ppm", dir=folder, delete=False) as raw:
        raw.write(f"P6\n{page.shape[1]} {page.shape[0]}\n255\n".encode())
        raw.write(page.tobytes())
    try:
        subprocess.run(["convert", raw.name, "-draw", "\n".join(text), args.png], check=True)
    finally:
        os.remove(raw.name)
    print(f"eco picture: {counts[2]} cone cells, {counts[3]} isolation buffers, {counts[1]} leaf registers")


if __name__ == "__main__":
    main()
