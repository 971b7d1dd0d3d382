#!/usr/bin/env python3
# ==============================================================================
# picture_metal_eco.py
# Picture of the spare cells and wires of a metal-only ECO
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

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_units import box, read_components, read_lef_sizes, rgb  # noqa: E402

FONT = "DejaVu-Sans"
CLASSES = [
    ("standard cells", "#d0d0d0"),
    ("spare cells of the kit", "#686868"),
    ("base cells with rewired pins", "#f08000"),
    ("spare cells used by the ECO", "#e00000"),
]
WIRES = ("routed wires and vias of the ECO nets", "#1f5fd0")
KIT, REWIRED, USED = 1, 2, 3

DIE_RESOLUTION = 0.25
WINDOW_PIXELS = 1400
GROW_PIXELS = 2
THINNEST_PIXELS = 2
VIA_PIXELS = 3
ROW_HEIGHT = 0.27
OUTLINE_ROW_PIXELS = 12
OUTLINE = (150, 150, 150)
ROUTING_TYPES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

Route = collections.namedtuple("Route", "wires patches vias")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_list(path):
    """First column of every line, without blank and comment lines."""
    if not os.path.isfile(path):
        sys.exit(f"metal eco picture: no file {path}")
    names = []
    with open(path) as source:
        for line in source:
            words = line.split("\t")[0].split()
            if words and not words[0].startswith("#"):
                names.append(words[0].replace("\\", ""))
    if not names:
        sys.exit(f"metal eco picture: no names in {path}")
    return names


def without_header(names, known, path):
    """Drop a first entry that is a heading (a bare lowercase word) rather than a name of the DEF."""
    if names[0] not in known and re.fullmatch(r"[a-z]+", names[0]):
        names = names[1:]
    if not names:
        sys.exit(f"metal eco picture: no names in {path}")
    return names


def read_wire_widths(paths):
    """Default width of every routing layer of the LEFs, in um."""
    widths = {}
    for path in paths:
        layer, routing = None, False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "LAYER":
                    layer, routing = words[1], False
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    routing = True
                elif layer and routing and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                    widths[layer] = float(words[1])
                elif words[:1] == ["END"] and words[1:2] == [layer]:
                    layer = None
    return widths


def read_routes(path, wanted):
    """Wires, patches and vias of the wanted nets, in um."""
    scale = 1000.0
    statements = {}
    inside = False
    keep = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if keep is None:
                if not stripped:
                    continue
                if not stripped.startswith("- "):
                    sys.exit(f"metal eco picture: {path} line {number} is not the start of a net: {stripped[:60]}")
                name = stripped.split()[1].replace("\\", "")
                keep = name in wanted
                if keep:
                    statements[name] = []
            if keep:
                statements[name].append(stripped)
            if stripped.endswith(";"):
                keep = None
    if not inside:
        sys.exit(f"metal eco picture: no NETS section in {path}")

    routes = {}
    for name, lines in statements.items():
        tokens = " ".join(lines).replace("(", " ( ").replace(")", " ) ").split()
        try:
            routes[name] = parse_wiring(tokens, scale)
        except (ValueError, IndexError) as error:
            sys.exit(f"metal eco picture: net {name}: {error or 'routing ends early'}")
    return routes


def parse_wiring(tokens, scale):
    route = Route([], [], [])
    position = 0
    count = len(tokens)

    def values(start):
        if tokens[start] != "(":
            raise ValueError(f"( expected at {' '.join(tokens[start:start + 4])}")
        end = tokens.index(")", start)
        return tokens[start + 1:end], end + 1

    def coordinate(value, previous):
        if value != "*":
            return int(value) / scale
        if previous is None:
            raise ValueError("* without an earlier point")
        return previous

    while position < count:
        if tokens[position] != "+" or position + 1 >= count or tokens[position + 1] not in ROUTING_TYPES:
            position += 1
            continue

        # One wiring statement up to the next attribute
        position += 2
        layer, last = None, None
        while position < count and tokens[position] not in ("+", ";"):
            token = tokens[position]
            if layer is None or token == "NEW":
                position += token == "NEW"
                layer, last = tokens[position], None
                position += 1
                while position < count and tokens[position] in ("TAPER", "TAPERRULE", "STYLE"):
                    position += 1 if tokens[position] == "TAPER" else 2
            elif token == "(":
                point, position = values(position)
                if len(point) not in (2, 3):
                    raise ValueError(f"point ( {' '.join(point)} ) not understood")
                x = coordinate(point[0], last and last[0])
                y = coordinate(point[1], last and last[1])
                if last is not None:
                    if x != last[0] and y != last[1]:
                        raise ValueError(f"diagonal wire from {last} to {(x, y)} on {layer}")
                    route.wires.append((layer, last[0], last[1], x, y))
                last = (x, y)
            elif token == "RECT":
                offsets, position = values(position + 1)
                if len(offsets) != 4 or last is None:
                    raise ValueError(f"RECT ( {' '.join(offsets)} ) not understood")
                left, bottom, right, top = (int(value) / scale for value in offsets)
                route.patches.append((last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
            elif token == "VIRTUAL":
                point, position = values(position + 1)
                last = (coordinate(point[0], last and last[0]), coordinate(point[1], last and last[1]))
            elif token == "MASK":
                position += 2
            elif re.fullmatch(r"[A-Za-z_][\w.\-]*", token) and last is not None:
                route.vias.append((layer, last[0], last[1]))
                position += 1
                if position < count and tokens[position] in ORIENTATIONS:
                    position += 1
            else:
                raise ValueError(f"routing token {token} not understood")
    return route


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------

class Canvas:
    def __init__(self, window, scale):
        self.window = window
        self.scale = scale
        self.columns = math.ceil((window[2] - window[0]) / scale)
        self.rows = math.ceil((window[3] - window[1]) / scale)
        self.image = numpy.full((self.rows, self.columns, 3), 255, numpy.uint8)

    def pixels(self, left, bottom, right, top, grow=0, thinnest=0):
        """Clipped pixel box of an um box, or None when it lies outside."""
        column_left = (left - self.window[0]) / self.scale
        column_right = (right - self.window[0]) / self.scale
        row_top = (self.window[3] - top) / self.scale
        row_bottom = (self.window[3] - bottom) / self.scale
        pad_x = max(grow, (thinnest - (column_right - column_left)) / 2)
        pad_y = max(grow, (thinnest - (row_bottom - row_top)) / 2)
        first_column = max(math.floor(column_left - pad_x), 0)
        last_column = min(math.ceil(column_right + pad_x), self.columns)
        first_row = max(math.floor(row_top - pad_y), 0)
        last_row = min(math.ceil(row_bottom + pad_y), self.rows)
        if first_column >= last_column or first_row >= last_row:
            return None
        return first_column, first_row, last_column, last_row

    def fill(self, colour, *corners, grow=0, thinnest=0):
        found = self.pixels(*corners, grow=grow, thinnest=thinnest)
        if found:
            left, top, right, bottom = found
            self.image[top:bottom, left:right] = colour
        return found is not None


def cell_box(x, y, width, height, orient):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def write_png(page, text, path):
    folder = os.path.dirname(os.path.abspath(path))
    with tempfile.NamedTemporaryFile(suffix=".ppm", dir=folder, delete=False) as raw:
        raw.write(f"P6\n{page.shape[1]} {page.shape[0]}\n255\n".encode())
        raw.write(page.tobytes())
    try:
        subprocess.run(["convert", raw.name, "-draw", "\n".join(text), path], check=True)
    finally:
        os.remove(raw.name)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw the spare cells, rewired cells and nets of a metal-only ECO.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True,
                        help="cell and macro LEFs, with the technology LEF for the wire widths")
    parser.add_argument("--used", required=True, help="spare instances that the ECO used, first column")
    parser.add_argument("--rewired", required=True, help="base instances whose pins the ECO rewired, first column")
    parser.add_argument("--nets", required=True, help="nets of the ECO, first column")
    parser.add_argument("--output", required=True, help="PNG")
    parser.add_argument("--window", help="x0,y0,x1,y1 in um")
    parser.add_argument("--resolution", type=float, help="um per pixel")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"metal eco picture: no file {path}")
    sizes = read_lef_sizes(args.lef)
    widths = read_wire_widths(args.lef)
    die, components = read_components(args.def_file)
    if die is None or not components:
        sys.exit(f"metal eco picture: no die area or placed cells in {args.def_file}")
    placed = {name: (master, x, y, orient) for name, master, x, y, orient in components}

    # ECO lists against the layout
    used = without_header(read_list(args.used), placed, args.used)
    rewired = without_header(read_list(args.rewired), placed, args.rewired)
    problems = [f"{name} is not placed" for name in used + rewired if name not in placed]
    problems += [f"{name} is listed as used but is no spare cell" for name in used if not name.startswith("spare_")]
    problems += [f"{name} is listed as rewired but is a spare cell other than a flop" for name in rewired
                 if name.startswith("spare_") and "_flop_" not in name]
    problems += [f"{name} has no size in the LEFs" for name in used + rewired
                 if name in placed and placed[name][0] not in sizes]
    if problems:
        sys.exit("metal eco picture: " + "\n  ".join([f"{len(problems)} list errors"] + problems[:10]))

    nets = read_list(args.nets)
    routes = read_routes(args.def_file, set(nets))
    nets = without_header(nets, routes, args.nets)
    missing = [name for name in nets if name not in routes]
    unrouted = [name for name in nets if name in routes and not routes[name].wires and not routes[name].vias]
    problems = [f"{name} is not in {args.def_file}" for name in missing]
    problems += [f"{name} has no routed wires" for name in unrouted]
    if problems:
        sys.exit("metal eco picture: " + "\n  ".join([f"{len(problems)} net errors"] + problems[:10]))

    # Window and scale
    window = die
    if args.window:
        try:
            window = tuple(float(value) for value in args.window.split(","))
        except ValueError:
            window = ()
        if len(window) != 4 or window[0] >= window[2] or window[1] >= window[3]:
            sys.exit(f"metal eco picture: --window {args.window} is not x0,y0,x1,y1 with x0 < x1 and y0 < y1")
    scale = args.resolution
    if scale is not None and scale <= 0:
        sys.exit(f"metal eco picture: --resolution {scale} is not positive")
    if scale is None and args.window:
        scale = max(window[2] - window[0], window[3] - window[1]) / WINDOW_PIXELS
    elif scale is None:
        scale = DIE_RESOLUTION
    canvas = Canvas(window, scale)

    # Cells, background first
    kinds = {name: KIT for name in placed if name.startswith("spare_")}
    kinds.update({name: REWIRED for name in rewired})
    kinds.update({name: USED for name in used})
    colours = [rgb(colour) for _, colour in CLASSES]
    counts = [0] * len(CLASSES)
    macros = []
    outline = ROW_HEIGHT / scale >= OUTLINE_ROW_PIXELS
    for name, master, x, y, orient in sorted(components, key=lambda item: kinds.get(item[0], 0)):
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if master not in sizes:
            sys.exit(f"metal eco picture: no size for {master} of {name} in the LEFs")
        corners = cell_box(x, y, *sizes[master], orient)
        if master.startswith("fakeram"):
            macros.append(corners)
            continue
        kind = kinds.get(name, 0)
        grow = GROW_PIXELS if kind >= REWIRED else 0
        if canvas.fill(colours[kind], *corners, grow=grow):
            counts[kind] += 1
            if outline:
                box(canvas.image, *canvas.pixels(*corners, grow=grow), OUTLINE)
    for corners in macros:
        found = canvas.pixels(*corners)
        if found:
            box(canvas.image, *found, (0, 0, 0), width=2)

    # Wires and vias on top
    wire_colour = rgb(WIRES[1])
    length, shown = 0.0, 0
    for name in nets:
        route = routes[name]
        for layer, x0, y0, x1, y1 in route.wires:
            half = widths.get(layer, 0.0) / 2
            corners = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            shown += canvas.fill(wire_colour, *corners, thinnest=THINNEST_PIXELS)
            length += abs(x1 - x0) + abs(y1 - y0)
        for corners in route.patches:
            shown += canvas.fill(wire_colour, *corners, thinnest=THINNEST_PIXELS)
        for layer, x, y in route.vias:
            half = widths.get(layer, 0.0) / 2
            shown += canvas.fill(wire_colour, x - half, y - half, x + half, y + half, thinnest=VIA_PIXELS)
    if not (shown or counts[USED] or counts[REWIRED]):
        sys.exit(f"metal eco picture: no part of the ECO lies in the window {window}")

    # Page with legend
    margin, swatch, line = 16, 18, 26
    height, width = canvas.image.shape[:2]
    legend = CLASSES + [WIRES]
    labels = [f"{label} ({count:,})" for (label, _), count in zip(CLASSES, counts)]
    labels.append(f"{WIRES[0]} ({len(nets)} {'net' if len(nets) == 1 else 'nets'}, {length:,.1f} um)")
    legend_top = margin + height + 16
    page_width = max(width + 2 * margin, 760)
    page = numpy.full((legend_top + len(legend) * line + 40, page_width, 3), 255, numpy.uint8)
    page[margin:margin + height, margin:margin + width] = canvas.image
    box(page, margin - 1, margin - 1, margin + width + 1, margin + height + 1, (128, 128, 128))
    text = [f"font '{FONT}'", "font-size 17", "fill '#000000'"]
    for row, ((_, colour), label) in enumerate(zip(legend, labels)):
        top = legend_top + row * line
        page[top:top + swatch, margin:margin + swatch] = rgb(colour)
        text.append(f"text {margin + swatch + 8},{top + swatch - 3} '{label}'")
    area = f"window ({window[0]:g} {window[1]:g}) ({window[2]:g} {window[3]:g}) um" if args.window else "whole die"
    text.append(f"text {margin},{legend_top + len(legend) * line + 20} "
                f"'{area}, {scale:.4g} um per pixel. ECO cells drawn {GROW_PIXELS} pixels larger on each side, "
                f"{'cells and macros' if outline else 'macros'} outlined'")
    write_png(page, text, args.output)

    print(f"metal eco picture: {counts[USED]} used spares, {counts[REWIRED]} rewired cells, "
          f"{len(nets)} nets with {length:,.1f} um of wire, {area}, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
