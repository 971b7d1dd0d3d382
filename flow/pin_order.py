#!/usr/bin/env python3
# ==============================================================================
# pin_order.py
# Signal pin order by edge from the final DEF
# ==============================================================================

import argparse
import csv
import re
import sys

EDGES = ("south", "east", "north", "west")

PIN_START = re.compile(r"^\s*- (\S+) \+ NET \S+(.*)$")
DIRECTION = re.compile(r"\+ DIRECTION (\w+)")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_pins(path):
    """Die box and signal pins of a DEF: (name, direction, layer, x, y) in um."""
    die = None
    units = None
    pins = []
    current = None
    inside = False
    with open(path) as text:
        for line in text:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            start = PIN_START.match(line)
            if start:
                current = {"name": start.group(1).replace("\\", ""), "special": "+ SPECIAL" in line,
                           "direction": "", "layer": None, "box": None, "place": None}
                pins.append(current)
                line = start.group(2)
            if current is None:
                continue
            direction = DIRECTION.search(line)
            if direction:
                current["direction"] = direction.group(1).lower()
            layer = LAYER.search(line)
            if layer and current["layer"] is None:
                current["layer"] = layer.group(1)
                current["box"] = tuple(int(value) for value in layer.groups()[1:])
            place = PLACEMENT.search(line)
            if place:
                current["place"] = (int(place.group(1)), int(place.group(2)), place.group(3))
    if units is None or die is None or not inside:
        sys.exit(f"pin_order: {path} has no UNITS, DIEAREA or PINS section")

    signals = []
    for pin in pins:
        if pin["special"]:
            continue
        if pin["layer"] is None or pin["place"] is None:
            sys.exit(f"pin_order: pin {pin['name']} has no placed shape")
        x, y, orientation = pin["place"]
        if orientation != "N":
            sys.exit(f"pin_order: pin {pin['name']} is placed {orientation}, only N is read")
        x_low, y_low, x_high, y_high = pin["box"]
        center_x = (x + (x_low + x_high) / 2) / units
        center_y = (y + (y_low + y_high) / 2) / units
        signals.append((pin["name"], pin["direction"], pin["layer"], center_x, center_y))
    return tuple(value / units for value in die), signals


def edge_of(die, x, y):
    """Nearest die edge and the position along it, counted from the south-west corner."""
    gaps = {
        "south": (y - die[1], x),
        "east": (die[2] - x, y),
        "north": (die[3] - y, x),
        "west": (x - die[0], y),
    }
    edge = min(EDGES, key=lambda name: gaps[name][0])
    return edge, gaps[edge][1]


def interface(name):
    base = name.split("[")[0]
    for prefix in ("send_", "ack_", "sample_", "scan_"):
        if base.startswith(prefix):
            return prefix.rstrip("_")
    return base


def main():
    parser = argparse.ArgumentParser(description="Write the signal pin order of a DEF by edge.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--summary")
    arguments = parser.parse_args()

    die, signals = read_pins(arguments.def_file)
    rows = []
    for name, direction, layer, x, y in signals:
        edge, position = edge_of(die, x, y)
        rows.append((EDGES.index(edge), position, name, direction, edge, layer))
    rows.sort()

    with open(arguments.csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["order", "name", "direction", "edge", "layer", "position_um"])
        for order, (_, position, name, direction, edge, layer) in enumerate(rows, start=1):
            writer.writerow([order, name, direction, edge, layer, f"{position:.3f}"])

    groups = {}
    for _, position, name, direction, edge, layer in rows:
        group = groups.setdefault((edge, interface(name)), {"pins": 0, "layers": set(), "positions": []})
        group["pins"] += 1
        group["layers"].add(layer)
        group["positions"].append(position)

    lines = [f"{'edge':<6} {'interface':<10} {'pins':>5} {'from_um':>9} {'to_um':>9} {'pitch_um':>9}  layers"]
    for (edge, name), group in sorted(groups.items(), key=lambda item: (EDGES.index(item[0][0]), min(item[1]["positions"]))):
        first, last = min(group["positions"]), max(group["positions"])
        pitch = (last - first) / (group["pins"] - 1) if group["pins"] > 1 else 0.0
        lines.append(f"{edge:<6} {name:<10} {group['pins']:>5} {first:>9.3f} {last:>9.3f} {pitch:>9.3f}  "
                     + " ".join(sorted(group["layers"])))
    lines.append(f"{len(rows)} signal pins, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    if arguments.summary:
        with open(arguments.summary, "w") as out:
            out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
