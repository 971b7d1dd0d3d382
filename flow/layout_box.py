#!/usr/bin/env python3
# ==============================================================================
# layout_box.py
# Wiring and cells of a DEF inside a box
# ==============================================================================

import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|RECT\s*\(\s*(?:-?\d+\s+){3}-?\d+\s*\)|([A-Za-z_][\w]*)")
VIA_LAYER = re.compile(r"^[Vv][Ii][Aa](\d)_?(\d)")
SKIPPED_WORDS = {"NEW", "ROUTED", "FIXED", "COVER", "SHAPE", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"}


def read_lef(paths):
    """Cell sizes of every LEF and default wire widths of the technology LEF, in um."""
    sizes, widths = {}, {}
    for index, path in enumerate(paths):
        master = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master and len(words) >= 4:
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
                elif index == 0 and words[0] == "LAYER":
                    layer = words[1]
                elif index == 0 and words[0] == "WIDTH" and layer and layer not in widths:
                    widths[layer] = float(words[1])
    return sizes, widths


def cell_class(name, master):
    if master.startswith("FILLER") or master.startswith("DECAP"):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("fakeram"):
        return "macro"
    for prefix, kind in (("hold", "hold buffer"), ("clkbuf", "clock tree"), ("macro_clock_buffer", "clock tree"),
                         ("scan_enable_buffer", "scan enable"), ("rebuffer", "repair buffer"),
                         ("remap", "repair buffer"), ("load_slew", "repair buffer"), ("port_buffer", "repair buffer")):
        if name.startswith(prefix):
            return kind
    return "register" if "." in name else "logic"


def clip(a0, a1, lo, hi):
    a0, a1 = min(a0, a1), max(a0, a1)
    return max(0.0, min(a1, hi) - max(a0, lo))


class Tally:
    def __init__(self, box):
        self.box = box
        self.length = collections.Counter()
        self.segments = collections.Counter()
        self.area = collections.Counter()
        self.vias = collections.Counter()
        self.nets = collections.defaultdict(set)

    def inside(self, x, y):
        x0, y0, x1, y1 = self.box
        return x0 <= x <= x1 and y0 <= y <= y1

    def segment(self, key, net, layer, width, start, end):
        x0, y0, x1, y1 = self.box
        if start[0] == end[0]:
            if not x0 <= start[0] <= x1:
                return
            length = clip(start[1], end[1], y0, y1)
        elif start[1] == end[1]:
            if not y0 <= start[1] <= y1:
                return
            length = clip(start[0], end[0], x0, x1)
        else:
            return
        if length <= 0:
            return
        self.length[key, layer] += length
        self.segments[key, layer] += 1
        self.area[key, layer] += length * width
        self.nets[key, layer].add(net)


def wiring(text, net, key, tally, widths, scale, special):
    """Adds the wire segments and vias of one ROUTED or NEW statement."""
    words = text.split()
    if len(words) < 2:
        return
    layer = words[1]
    rest = " ".join(words[2:])
    width = widths.get(layer, 0.0)
    if special:
        match = re.match(r"(\d+)\s*(.*)$", rest)
        if match:
            width = int(match.group(1)) / scale
            rest = match.group(2)
        shape = re.search(r"\+ SHAPE (\w+)", rest)
        key = shape.group(1) if shape else key
    previous = None
    for match in POINT.finditer(rest):
        x, y, word = match.groups()
        if word:
            if word in SKIPPED_WORDS or previous is None:
                continue
            via = VIA_LAYER.match(word)
            if via and tally.inside(*previous):
                tally.vias[key, f"V{min(int(via.group(1)), int(via.group(2)))}"] += 1
            continue
        if x is None:
            continue
        point = (previous[0] if x == "*" else int(x) / scale, previous[1] if y == "*" else int(y) / scale)
        if previous is not None and match.start() > 0 and rest[:match.start()].rstrip().endswith(")"):
            tally.segment(key, net, layer, width, previous, point)
        previous = point


def net_kind(connections, rules):
    for kind, pattern in rules:
        if any(pattern.search(item) for item in connections):
            return kind
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Count the wiring and cells of a DEF inside a box.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--kind", action="append", default=[], metavar="NAME=REGEX",
                        help="net class by a connected instance or pin, first match wins")
    args = parser.parse_args()

    sizes, widths = read_lef(args.lef)
    rules = [(item.split("=", 1)[0], re.compile(item.split("=", 1)[1])) for item in args.kind]
    box = args.box
    box_area = (box[2] - box[0]) * (box[3] - box[1])
    signal, power = Tally(box), Tally(box)
    cells = collections.Counter()
    cell_area = collections.Counter()
    scale = 1000.0
    section = None
    net = None
    connections = []

    with open(args.def_file) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                scale = float(stripped.split()[3])
            if re.match(r"^(COMPONENTS|SPECIALNETS|NETS) ", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue

            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                width, height = sizes.get(master, (0.0, 0.0))
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0, y0 = int(x) / scale, int(y) / scale
                overlap = clip(x0, x0 + width, box[0], box[2]) * clip(y0, y0 + height, box[1], box[3])
                if overlap > 0:
                    kind = cell_class(name.replace("\\", ""), master)
                    cells[kind] += 1
                    cell_area[kind] += overlap
                continue

            if section not in ("NETS", "SPECIALNETS"):
                continue
            if stripped.startswith("- "):
                net = stripped.split()[1]
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped)
            elif net and stripped.startswith("("):
                connections += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped)
            for part in re.split(r"(?=\+ ROUTED |\+ FIXED |\+ COVER |\bNEW )", stripped):
                head = part.lstrip("+ ").strip()
                if not re.match(r"(ROUTED|FIXED|COVER|NEW) ", head):
                    continue
                head = re.sub(r"^(ROUTED|FIXED|COVER)\s+", "ROUTED ", head)
                if section == "SPECIALNETS":
                    wiring(head.rstrip(";"), net, "supply", power, widths, scale, special=True)
                else:
                    kind = net_kind([" ".join(item).replace("\\", "") for item in connections], rules)
                    wiring(head.rstrip(";"), net, kind, signal, widths, scale, special=False)

    print(f"box {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} um, {box_area:.1f} um2")
    print()
    print(f"{'cells':<16}{'count':>8}{'area um2':>12}{'share':>8}")
    for kind, count in cells.most_common():
        print(f"{kind:<16}{count:>8}{cell_area[kind]:>12.1f}{cell_area[kind] / box_area:>8.1%}")
    for title, tally in (("signal wiring", signal), ("supply wiring", power)):
        print()
        print(f"{title:<16}{'layer':<7}{'segments':>9}{'nets':>7}{'length um':>11}{'cover':>8}")
        for key, layer in sorted(tally.length, key=lambda item: (item[0], int(item[1][1:]) if item[1][1:].isdigit() else 0)):
            print(f"{key:<16}{layer:<7}{tally.segments[key, layer]:>9}{len(tally.nets[key, layer]):>7}"
                  f"{tally.length[key, layer]:>11.1f}{tally.area[key, layer] / box_area:>8.1%}")
        layers = sorted({layer for _, layer in tally.length}, key=lambda name: int(name[1:]))
        for layer in layers:
            keys = [key for key, other in tally.length if other == layer]
            nets = set().union(*(tally.nets[key, layer] for key in keys))
            print(f"{'all':<16}{layer:<7}{sum(tally.segments[key, layer] for key in keys):>9}{len(nets):>7}"
                  f"{sum(tally.length[key, layer] for key in keys):>11.1f}"
                  f"{sum(tally.area[key, layer] for key in keys) / box_area:>8.1%}")
        for key, layer in sorted(tally.vias):
            print(f"{key:<16}{layer:<7}{tally.vias[key, layer]:>9} vias")
    return 0


if __name__ == "__main__":
    sys.exit(main())
