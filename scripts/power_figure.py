#!/usr/bin/env python3
# ==============================================================================
# power_figure.py
# Block power from a sign-off run's instance table
# ==============================================================================

import argparse
import csv
import os
import sys
import tempfile
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class Failure(Exception):
    pass


def read_instances(path):
    if not os.path.exists(path):
        raise Failure(f"no instance table at {path}")
    with open(path) as source:
        rows = list(csv.reader(source, delimiter="\t"))
    if not rows or rows[0] != COLUMNS:
        raise Failure(f"{path}: header is not {' '.join(COLUMNS)}")
    instances = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            raise Failure(f"{path}, line {number}: {len(row)} columns")
        try:
            instances.append((row[0], row[1], float(row[5])))
        except ValueError:
            raise Failure(f"{path}, line {number}: total {row[5]!r} is not a number")
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


# Every instance's analysed power plus the limits' figure for each macro that
# the layout holds, in mW. A macro type without a figure fails.
def block_power(instances, stated_mw):
    cells = sum(total for _, _, total in instances) * 1e3
    macros = {}
    for name, cell, _ in instances:
        if cell.startswith("fakeram"):
            if cell not in stated_mw:
                raise Failure(f"macro {name} ({cell}) has no stated figure")
            macros[cell] = macros.get(cell, 0) + 1
    stated = sum(stated_mw[cell] * count for cell, count in macros.items())
    return cells, stated, macros


def report(instances, stated_mw, bound):
    cells, stated, macros = block_power(instances, stated_mw)
    total = cells + stated
    print(f"analysed power of {len(instances)} instances {cells:.3f} mW")
    for cell, count in sorted(macros.items()):
        print(f"stated figure of {count} x {cell}: {count * stated_mw[cell]:.1f} mW")
    print(f"power_mw {total:.3f} (at most {bound})")
    if total > bound:
        raise Failure(f"power {total:.3f} mW is over {bound} mW")
    return total


def self_test():
    good = [COLUMNS, ["u_a", "INVx2_ASAP7_75t_R", "1e-3", "1e-3", "0", "2e-3"],
            ["u_m", "fakeram_256x128", "1e-3", "0", "0", "1e-3"]]
    cases = [
        ("good", good, {"fakeram_256x128": 3.5}, 10.0, True),
        ("over the bound", good, {"fakeram_256x128": 3.5}, 6.0, False),
        ("macro without figure", good, {"fakeram_256x64": 2.0}, 10.0, False),
        ("unparsed total", good[:2] + [["u_m", "fakeram_256x128", "1e-3", "0", "0", "high"]],
         {"fakeram_256x128": 3.5}, 10.0, False),
        ("no instances", good[:1], {"fakeram_256x128": 3.5}, 10.0, False),
    ]
    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, rows, stated, bound, passes in cases:
            path = os.path.join(folder, "instances.tsv")
            with open(path, "w") as table:
                table.write("\n".join("\t".join(row) for row in rows) + "\n")
            try:
                report(read_instances(path), stated, bound)
                result = True
            except Failure as failure:
                result = False
                print(f"self-test {name}: fails: {failure}")
            if result != passes:
                wrong += 1
                print(f"self-test {name}: WRONG, {'passed' if result else 'failed'}")
    print(f"power_figure self-test: {'PASS' if not wrong else 'FAIL'}")
    return not wrong


def main():
    parser = argparse.ArgumentParser(description="Block power from a sign-off run's instance table.")
    parser.add_argument("--run", help="sign-off run folder")
    parser.add_argument("--limits", help="limits file with [power] macro_mw")
    parser.add_argument("--max", type=float, help="bound in mW")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    if not (args.run and args.limits and args.max):
        parser.error("--run, --limits and --max are needed")
    try:
        with open(args.limits, "rb") as source:
            stated_mw = tomllib.load(source).get("power", {}).get("macro_mw", {})
        report(read_instances(os.path.join(args.run, "power", "instances.tsv")), stated_mw, args.max)
    except (Failure, OSError, tomllib.TOMLDecodeError) as failure:
        print(f"power_figure: FAIL, {failure}")
        sys.exit(1)
    print("power_figure: PASS")


if __name__ == "__main__":
    main()
