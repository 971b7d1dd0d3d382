#!/usr/bin/env python3
# ==============================================================================
# liberty_diff.py
# Arc and pin changes between two block timing models
# ==============================================================================

import argparse
import re
import sys

TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|"
                   r"fall_constraint)\s*\(")
VALUES = re.compile(r'"([^"]*)"')


# Each table is read at one operating point: a 20 ps transition on either pin
# and the specification's port load of 5 fF.
POINT = {"input_net_transition": 20.0, "related_pin_transition": 20.0,
         "constrained_pin_transition": 20.0, "total_output_net_capacitance": 5.0}


def numbers_of(text):
    return [float(word) for group in VALUES.findall(text) for word in group.split(",") if word.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    low, high = axis[upper - 1], axis[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def table_value(template, local, values):
    if template is None:
        return values[0]
    variables = template["variables"]
    axes = [local.get(name, template.get(name)) for name in ("index_1", "index_2")]
    points = [POINT[name] for name in variables]
    if len(variables) == 1:
        return interpolate(axes[0], values, points[0])
    width = len(axes[1])
    rows = [interpolate(axes[1], values[row * width:(row + 1) * width], points[1])
            for row in range(len(axes[0]))]
    return interpolate(axes[0], rows, points[0])


# Each pin's timing groups, in file order, as {(pin, related pin, type, index):
# {table: value at the point}}, and each pin's capacitance.
def read_model(path):
    templates, arcs, caps = {}, {}, {}
    pin = related = kind = template = None
    index = {}
    table = None
    text = ""
    with open(path) as source:
        lines = source.readlines()
    position = 0
    while position < len(lines):
        line = lines[position]
        position += 1
        match = re.match(r"\s*lu_table_template\((\w+)\)", line)
        if match:
            name = match.group(1)
            templates[name] = {"variables": []}
            while "}" not in lines[position]:
                body = lines[position]
                variable = re.match(r"\s*variable_\d\s*:\s*(\w+);", body)
                if variable:
                    templates[name]["variables"].append(variable.group(1))
                axis = re.match(r"\s*(index_\d)\(", body)
                if axis:
                    templates[name][axis.group(1)] = numbers_of(body)
                position += 1
            continue
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*capacitance\s*:\s*([\d.]+);", line)
        if match and pin and pin not in caps:
            caps[pin] = float(match.group(1))
            continue
        if re.match(r"\s*timing\(\)", line):
            related = kind = None
            continue
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(\w+);", line)
        if match:
            kind = match.group(1)
            key = (pin, related, kind)
            index[key] = index.get(key, 0) + 1
            continue
        match = TABLE.match(line)
        if match and pin and kind:
            table = match.group(1)
            template = re.search(r"\((\w+)\)", line).group(1)
            text = ""
            continue
        if table is not None:
            text += line
            if "}" in line:
                local = {}
                for axis in ("index_1", "index_2"):
                    found = re.search(axis + r"\(([^)]*)\)", text)
                    if found:
                        local[axis] = numbers_of(found.group(1))
                values = numbers_of(re.search(r"values\((.*?)\)", text, re.S).group(1))
                key = (pin, related, kind, index[(pin, related, kind)])
                arcs.setdefault(key, {})[table] = table_value(templates.get(template) if template != "scalar" else None, local, values)
                table = None
    return arcs, caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", type=int, default=8)
    parser.add_argument("--by-interface", action="store_true",
                        help="largest and smallest value of each arc kind per port prefix")
    args = parser.parse_args()

    before, before_caps = read_model(args.before)
    after, after_caps = read_model(args.after)
    if not before or not after:
        sys.exit("liberty diff: a model has no timing arcs")
    if set(before) != set(after):
        missing = sorted(set(before) ^ set(after))
        print(f"arcs differ in presence: {len(missing)}, such as {missing[0]}")
        sys.exit(1)

    changes = []
    for key in before:
        if set(before[key]) != set(after[key]):
            sys.exit(f"liberty diff: tables differ for {key}")
        worst = 0.0
        for table, value in before[key].items():
            if abs(after[key][table] - value) > abs(worst):
                worst = after[key][table] - value
        changes.append((abs(worst), worst, key))
    changes.sort(reverse=True)

    cap_changes = [(pin, before_caps[pin], after_caps.get(pin)) for pin in before_caps
                   if after_caps.get(pin) != before_caps[pin]]
    moved = [change for change in changes if change[0] > 0.0]
    print(f"arcs: {len(changes)} at 20 ps and 5 fF, changed: {len(moved)}, "
          f"over 0.5 ps: {sum(1 for change in changes if change[0] > 0.5)}, "
          f"largest change {changes[0][1]:+.2f} ps")
    print(f"pin capacitances changed: {len(cap_changes)} of {len(before_caps)}")
    for size, worst, (pin, related, kind, number) in moved[:args.top]:
        print(f"  {pin:24s} from {related or '-':8s} {kind:24s} {worst:+.2f} ps")
    for pin, old, new in cap_changes[:args.top]:
        print(f"  {pin:24s} capacitance {old} -> {new}")
    if args.by_interface:
        print_by_interface(before, after)


def print_by_interface(before, after):
    """Range of each arc kind over the ports of one prefix, before and after,
    each arc at the largest of its tables."""
    ranges = {}
    for key in before:
        pin, _, kind, _ = key
        prefix = re.sub(r"(_.*|\[\d+\])$", "", pin) + "_" if "_" in pin else pin
        for side, model in (("before", before), ("after", after)):
            value = max(model[key].values())
            entry = ranges.setdefault((prefix, kind), {}).setdefault(side, [value, value])
            entry[0] = min(entry[0], value)
            entry[1] = max(entry[1], value)
    print(f"{'ports':10s} {'arc':16s} {'before ps':>19s} {'after ps':>19s}")
    for (prefix, kind), entry in sorted(ranges.items()):
        low_b, high_b = entry["before"]
        low_a, high_a = entry["after"]
        print(f"{prefix:10s} {kind:16s} {low_b:8.1f} to {high_b:7.1f} {low_a:8.1f} to {high_a:7.1f}")


if __name__ == "__main__":
    main()
