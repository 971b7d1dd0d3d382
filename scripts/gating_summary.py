#!/usr/bin/env python3
# ==============================================================================
# gating_summary.py
# Worst clock-gating check slack by mode and corner
# ==============================================================================

import argparse
import csv
import os
import sys
import tempfile

EXPECTED = {("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")}
COLUMNS = ["gate", "mode", "corner", "setup_ns", "hold_ns"]


def read(paths):
    rows = []
    for path in paths:
        with open(path) as source:
            reader = csv.DictReader(source, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                raise ValueError(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
            for row in reader:
                rows.append({"gate": row["gate"], "mode": row["mode"], "corner": row["corner"],
                             "setup": float(row["setup_ns"]), "hold": float(row["hold_ns"])})
    return rows


def summarize(rows):
    """Prints the worst setup and hold slack of each mode and corner, and
    returns the problems found: a missing mode or corner, a gate missing from
    one of them, or a negative slack."""
    problems = []
    found = {(row["mode"], row["corner"]) for row in rows}
    for missing in sorted(EXPECTED - found):
        problems.append(f"no gates reported for {missing[0]} {missing[1]}")
    gates = {row["gate"] for row in rows}
    print(f"{'mode':6s} {'corner':6s} {'gates':>5s}  {'worst setup ns':>14s}  {'worst hold ns':>13s}  gate of the worst")
    for mode, corner in sorted(found):
        group = [row for row in rows if row["mode"] == mode and row["corner"] == corner]
        absent = gates - {row["gate"] for row in group}
        if absent:
            problems.append(f"{mode} {corner}: {len(absent)} gates not reported, e.g. {sorted(absent)[0]}")
        setup = min(group, key=lambda row: row["setup"])
        hold = min(group, key=lambda row: row["hold"])
        print(f"{mode:6s} {corner:6s} {len(group):5d}  {setup['setup']:14.4f}  {hold['hold']:13.4f}  "
              f"{setup['gate']} / {hold['gate']}")
        for row in group:
            if row["setup"] < 0 or row["hold"] < 0:
                problems.append(f"{mode} {corner}: {row['gate']} setup {row['setup']} hold {row['hold']}")
    return problems


def self_test():
    passed = True
    with tempfile.TemporaryDirectory() as folder:
        def write(name, lines):
            path = os.path.join(folder, name)
            with open(path, "w") as target:
                target.write("\t".join(COLUMNS) + "\n" + "".join(line + "\n" for line in lines))
            return path

        good = [write(f"{mode}_{corner}.tsv", [f"g{index}\t{mode}\t{corner}\t0.1\t0.05" for index in range(3)])
                for mode, corner in sorted(EXPECTED)]
        cases = [("clean", good, False)]
        negative = good[:-1] + [write("negative.tsv", ["g0\tshift\tSS\t0.1\t-0.002", "g1\tshift\tSS\t0.1\t0.05",
                                                        "g2\tshift\tSS\t0.1\t0.05"])]
        cases.append(("negative hold", negative, True))
        cases.append(("missing corner", good[:-1], True))
        short = good[:-1] + [write("short.tsv", ["g0\tshift\tSS\t0.1\t0.05"])]
        cases.append(("gate missing", short, True))
        for name, paths, fails in cases:
            problems = summarize(read(paths))
            if bool(problems) != fails:
                print(f"self-test {name}: expected {'a failure' if fails else 'no failure'}, got {problems}")
                passed = False
            else:
                print(f"self-test {name}: {'fails' if fails else 'passes'} as expected")
    print(f"gating_summary self-test: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Summarize the clock-gating check slack.")
    parser.add_argument("tables", nargs="*")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    if not args.tables:
        parser.error("no tables given")
    problems = summarize(read(args.tables))
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"gating: {'FAIL' if problems else 'PASS'}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
