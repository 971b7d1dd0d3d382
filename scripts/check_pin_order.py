#!/usr/bin/env python3
# ==============================================================================
# check_pin_order.py
# Pin sides and order against release 1.0, size against the plan
# ==============================================================================

import argparse
import csv
import io
import json
import re
import sys

EDGES = ("south", "east", "north", "west")
SIZE_TOLERANCE = 0.001


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_pins(text):
    """Pin names by edge, in the order along the edge, from a pins.csv text."""
    lines = [line for line in text.splitlines() if line and not line.startswith("#")]
    rows = list(csv.DictReader(io.StringIO("\n".join(lines))))
    if not rows or set(rows[0]) != {"order", "name", "direction", "edge", "layer", "position_um"}:
        raise ValueError("not a pins.csv table")
    edges = {edge: [] for edge in EDGES}
    for row in rows:
        if row["edge"] not in edges:
            raise ValueError(f"pin {row['name']} is on an unknown edge {row['edge']!r}")
        edges[row["edge"]].append((int(row["order"]), row["name"]))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def read_lef_size(text):
    match = re.search(r"^MACRO drs\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S | re.M)
    if not match:
        raise ValueError("no SIZE of MACRO drs in the abstract")
    return float(match.group(1)), float(match.group(2))


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(pins, reference, size, die):
    failures = []
    for edge in EDGES:
        built, wanted = pins[edge], reference[edge]
        if built == wanted:
            continue
        if sorted(built) != sorted(wanted):
            extra = sorted(set(built) - set(wanted))
            missing = sorted(set(wanted) - set(built))
            failures.append(f"{edge} edge: {len(extra)} pins not of release 1.0 there {extra[:3]}, "
                            f"{len(missing)} missing {missing[:3]}")
            continue
        index = next(i for i, (a, b) in enumerate(zip(built, wanted)) if a != b)
        failures.append(f"{edge} edge: pin {index + 1} is {built[index]}, release 1.0 has {wanted[index]}")
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > SIZE_TOLERANCE or abs(size[1] - height) > SIZE_TOLERANCE:
        failures.append(f"abstract is {size[0]} x {size[1]} um, the plan's die {width} x {height} um")
    return failures


# ------------------------------------------------------------------------------
# Self-test on drawn pins
# ------------------------------------------------------------------------------

def drawn_table(order):
    lines = ["order,name,direction,edge,layer,position_um"]
    for index, (name, edge) in enumerate(order, 1):
        lines.append(f"{index},{name},input,{edge},M5,{index * 0.5:.3f}")
    return "\n".join(lines)


def self_test():
    order = [("scan_en", "south"), ("ack_valid", "south"), ("clk", "south"), ("send_valid", "south"),
             ("txbus_out[0]", "east"), ("txbus_out[1]", "east"), ("sample_ready", "north"),
             ("sample_valid", "north"), ("txbus_in[0]", "west"), ("txbus_in[1]", "west")]
    reference = read_pins(drawn_table(order))
    die = [0.0, 0.0, 272.592, 136.08]
    swapped = list(order)
    swapped[1], swapped[3] = swapped[3], swapped[1]
    moved = list(order)
    moved[7] = ("sample_valid", "east")
    cases = {
        "good": (order, (272.592, 136.08)),
        "two south pins swapped": (swapped, (272.592, 136.08)),
        "a north pin on the east edge": (moved, (272.592, 136.08)),
        "a pin missing": (order[:-1], (272.592, 136.08)),
        "size of release 1.3": (order, (292.896, 149.04)),
    }
    wrong = 0
    for name, (pins, size) in cases.items():
        failures = check(read_pins(drawn_table(pins)), reference, size, die)
        if (name == "good") == bool(failures):
            wrong += 1
            print(f"self-test WRONG {name}: {failures[:1] or 'passed'}")
        else:
            print(f"self-test {name:30s} {'passes' if name == 'good' else 'fails: ' + failures[0]}")
    print(f"{len(cases) - wrong} passed, {wrong} failed")
    return wrong == 0


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off pins to release 1.0's order and the plan's size.")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--pins", help="pins.csv of the build")
    parser.add_argument("--reference", help="pins.csv of release 1.0")
    parser.add_argument("--lef", help="abstract of the build")
    parser.add_argument("--plan", help="plan.json of the floorplan")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    if not all([args.pins, args.reference, args.lef, args.plan]):
        parser.error("--pins, --reference, --lef and --plan are needed")
    try:
        pins = read_pins(open(args.pins).read())
        reference = read_pins(open(args.reference).read())
        size = read_lef_size(open(args.lef).read())
        die = json.load(open(args.plan))["die"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1
    failures = check(pins, reference, size, die)
    for edge in EDGES:
        print(f"{edge:6s} {len(pins[edge]):4d} pins, release 1.0 {len(reference[edge]):4d}")
    print(f"abstract {size[0]} x {size[1]} um, plan die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"pin check: {'passed' if not failures else f'{len(failures)} failures'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
