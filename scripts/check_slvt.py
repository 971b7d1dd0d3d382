#!/usr/bin/env python3
# ==============================================================================
# check_slvt.py
# SLVT share of the standard cells
# ==============================================================================

import argparse
import collections
import os
import re
import sys
import tempfile

# Physical cells carry no logic and are left out of the count, as are macros.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def masters_from_def(path):
    masters = []
    in_components = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.append(match.group(1))
    if not in_components:
        raise ValueError(f"{path}: no COMPONENTS section")
    return masters


def masters_from_netlist(path):
    masters = []
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+\S", line)
            if match:
                masters.append(match.group(1))
    return masters


def check(masters, limit, source):
    counts = collections.Counter()
    others = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        flavor = FLAVOR.search(master)
        if flavor:
            counts[flavor.group(1)] += 1
        else:
            others[master] += 1
    total = sum(counts.values())
    if not total:
        print(f"check_slvt: FAIL, no standard cells found in {source}")
        return False
    share = 100.0 * counts["SL"] / total
    for flavor in ("R", "L", "SL"):
        print(f"{flavor:>3} {counts[flavor]:7d} {100.0 * counts[flavor] / total:6.2f} %")
    if others:
        print("left out: " + ", ".join(f"{count} {name}" for name, count in sorted(others.items())))
    passed = share <= limit
    print(f"check_slvt: SLVT {share:.2f} % of {total} cells, limit {limit:.0f} %, {'PASS' if passed else 'FAIL'}")
    return passed


def self_test():
    def netlist(counts):
        lines = ["module drs (a);", " input a;"]
        number = 0
        for master, count in counts.items():
            for _ in range(count):
                lines.append(f" {master} u{number} (.A(a));")
                number += 1
        return "\n".join(lines + ["endmodule"]) + "\n"

    cases = [("under the limit", {"INVx1_ASAP7_75t_R": 70, "INVx1_ASAP7_75t_SL": 30,
                                  "TAPCELL_ASAP7_75t_SL": 40, "fakeram_256x64": 2}, True),
             ("over the limit", {"INVx1_ASAP7_75t_R": 60, "INVx1_ASAP7_75t_SL": 40}, False),
             ("no cells", {"fakeram_256x64": 2}, False)]
    passed = True
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "cells.v")
        for name, counts, expected in cases:
            with open(path, "w") as source:
                source.write(netlist(counts))
            print(f"self-test {name}:")
            if check(masters_from_netlist(path), 32.0, path) != expected:
                print(f"self-test {name}: expected {'pass' if expected else 'fail'}")
                passed = False
    print(f"check_slvt self-test: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or DEF.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--limit", type=float, default=32.0, help="percent of cells")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    if args.netlist:
        masters = masters_from_netlist(args.netlist)
    elif args.def_file:
        masters = masters_from_def(args.def_file)
    else:
        parser.error("give --netlist or --def")
    sys.exit(0 if check(masters, args.limit, args.netlist or args.def_file) else 1)


if __name__ == "__main__":
    main()
