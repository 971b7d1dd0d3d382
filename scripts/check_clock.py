#!/usr/bin/env python3
# ==============================================================================
# check_clock.py
# Clock arrival spread at registers and macros
# ==============================================================================

import argparse
import csv
import os
import sys
import tempfile

CORNERS = ("slow", "fast")
COLUMNS = ["pin", "kind", "port", "x_um", "y_um"] + [
    f"{corner}_{side}_ps" for corner in CORNERS for side in ("early", "late")]


def read_report(path):
    with open(path) as report:
        rows = list(csv.DictReader(report, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path}: no rows")
    missing = [column for column in COLUMNS if column not in rows[0]]
    if missing:
        raise ValueError(f"{path}: no column {', '.join(missing)}")
    for number, row in enumerate(rows, start=2):
        if row["kind"] not in ("register", "macro", "gate"):
            raise ValueError(f"{path}:{number}: unknown kind '{row['kind']}'")
        for column in COLUMNS[5:]:
            try:
                row[column] = float(row[column])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: {column} is '{row[column]}'")
    return rows


def middle(row, corner):
    return (row[f"{corner}_early_ps"] + row[f"{corner}_late_ps"]) / 2


def check(path, spread_limits, insertion_limit, macro_limit, macros_expected):
    try:
        rows = read_report(path)
    except (OSError, ValueError) as error:
        print(f"check_clock: FAIL, {error}")
        return False
    registers = [row for row in rows if row["kind"] == "register"]
    macros = [row for row in rows if row["kind"] == "macro"]
    faults = []
    if not registers:
        faults.append("no register clock pins in the report")
    if len(macros) != macros_expected:
        faults.append(f"{len(macros)} macro clock pins, {macros_expected} expected")

    print(f"{'corner':6} {'registers':>9} {'mean':>7} {'first':>7} {'last':>7} {'spread':>7} "
          f"{'macros from mean':>17} {'port registers from mean':>25}")
    for corner in CORNERS:
        if not registers:
            break
        arrivals = [middle(row, corner) for row in registers]
        mean = sum(arrivals) / len(arrivals)
        spread = max(arrivals) - min(arrivals)
        offsets = [(middle(row, corner) - mean, row["pin"]) for row in macros]
        ports = [middle(row, corner) - mean for row in registers if row["port"] == "1"]
        macro_text = f"{min(offsets)[0]:+7.1f} {max(offsets)[0]:+7.1f}" if offsets else f"{'-':>17}"
        port_text = f"{min(ports):+7.1f} {max(ports):+7.1f} ({len(ports)})" if ports else "-"
        print(f"{corner:6} {len(arrivals):9d} {mean:7.1f} {min(arrivals):7.1f} {max(arrivals):7.1f} "
              f"{spread:7.1f} {macro_text:>17} {port_text:>25}")
        if spread > spread_limits[corner]:
            faults.append(f"{corner}: registers spread over {spread:.1f} ps, limit {spread_limits[corner]:.1f}")
        if mean > insertion_limit:
            faults.append(f"{corner}: mean insertion delay {mean:.1f} ps, limit {insertion_limit:.1f}")
        for offset, pin in offsets:
            if abs(offset) > macro_limit:
                faults.append(f"{corner}: {pin} is {offset:+.1f} ps from the register mean, "
                              f"limit {macro_limit:.1f}")
    if registers and macros:
        means = {corner: sum(middle(row, corner) for row in registers) / len(registers) for corner in CORNERS}
        print()
        print(f"{'macro clock pin':52} " + " ".join(f"{corner + ' from mean':>16}" for corner in CORNERS))
        for row in sorted(macros, key=lambda row: row["pin"]):
            print(f"{row['pin']:52} " + " ".join(f"{middle(row, corner) - means[corner]:+16.1f}"
                                              for corner in CORNERS))
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_clock: {'FAIL' if faults else 'PASS'}")
    return not faults


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def self_test():
    def row(pin, kind, slow, fast, port=0):
        return [pin, kind, str(port), "0", "0", str(slow - 5), str(slow + 5), str(fast - 3), str(fast + 3)]

    good = [row(f"r{index}/CLK", "register", 300 + index, 180 + index, index % 2) for index in range(20)]
    good += [row("m0/clk", "macro", 305, 182), row("m1/clk", "macro", 290, 175)]
    cases = [("good", good, True),
             ("late macro", good[:-1] + [row("m1/clk", "macro", 380, 230)], False),
             ("wide spread", good + [row("late/CLK", "register", 390, 250)], False),
             ("spread of 37 ps", good + [row("late/CLK", "register", 337, 190)], False),
             ("macro 35 ps late", good[:-1] + [row("m1/clk", "macro", 345, 182)], False),
             ("missing macro", good[:-1], False),
             ("unreadable value", good[:-1] + [row("m1/clk", "macro", 290, 175)[:5] + ["-", "1", "2", "3"]],
              False)]
    passed = True
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "clock.tsv")
        for name, rows, expected in cases:
            with open(path, "w") as report:
                report.write("\t".join(COLUMNS) + "\n")
                for entry in rows:
                    report.write("\t".join(entry) + "\n")
            print(f"self-test {name}:")
            if check(path, {"slow": 35.0, "fast": 40.0}, 350.0, 30.0, 2) != expected:
                print(f"self-test {name}: expected {'pass' if expected else 'fail'}")
                passed = False
    print(f"check_clock self-test: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Clock arrival spread from the flow's clock report.")
    parser.add_argument("report", nargs="?")
    parser.add_argument("--spread", type=float, default=35.0,
                        help="largest spread of register arrivals at SS, ps")
    parser.add_argument("--spread-fast", type=float, default=40.0,
                        help="largest spread of register arrivals at FF, ps")
    parser.add_argument("--insertion", type=float, default=350.0,
                        help="largest mean insertion delay at the registers, ps")
    parser.add_argument("--macro-window", type=float, default=30.0,
                        help="largest distance of a macro from the register mean, ps")
    parser.add_argument("--macros", type=int, default=18, help="macro clock pins expected")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    if not args.report:
        parser.error("the report is required")
    limits = {"slow": args.spread, "fast": args.spread_fast}
    sys.exit(0 if check(args.report, limits, args.insertion, args.macro_window, args.macros) else 1)


if __name__ == "__main__":
    main()
