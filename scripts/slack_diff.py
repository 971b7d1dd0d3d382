#!/usr/bin/env python3
# ==============================================================================
# slack_diff.py
# Endpoint slack of two sign-off runs compared
# ==============================================================================

import argparse
import os
import sys

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]


# {(side, endpoint): (slack in ps, startpoint)} of one mode and corner
def read_slacks(run, mode, corner):
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        sys.exit(f"slack diff: no {path}")
    slacks = {}
    with open(path) as source:
        for line in source:
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack":
                continue
            side = "setup" if words[1] == "max" else "hold"
            slack, end, start = float(words[-3]) * 1000.0, words[-2], words[-1]
            key = (side, end)
            if key not in slacks or slack < slacks[key][0]:
                slacks[key] = (slack, start)
    if not slacks:
        sys.exit(f"slack diff: {path} has no slack lines")
    return slacks


def register_of(pin):
    return pin.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sign-off folder of the start layout")
    parser.add_argument("--after", required=True, help="sign-off folder of the changed layout")
    parser.add_argument("--leaves", required=True, help="cone file with the leaf registers")
    parser.add_argument("--endpoint", action="append", default=[], help="changed endpoint")
    parser.add_argument("--bound", type=float, default=2.0, help="ps")
    args = parser.parse_args()

    leaves = set()
    with open(args.leaves) as source:
        on = False
        for line in source:
            if line.startswith("leaf registers:"):
                on = True
            elif on and line.startswith("  "):
                leaves.add(line.strip())
    if not leaves:
        sys.exit(f"slack diff: no leaf registers in {args.leaves}")

    print("mode   corner  side   before_ps  after_ps  moved_over_bound")
    moved_all = []
    for mode in MODES:
        for corner in CORNERS:
            before = read_slacks(args.before, mode, corner)
            after = read_slacks(args.after, mode, corner)
            for side in ("setup", "hold"):
                old = min(value[0] for key, value in before.items() if key[0] == side)
                new = min(value[0] for key, value in after.items() if key[0] == side)
                moved = []
                for key, (slack, start) in after.items():
                    if key[0] != side or key not in before:
                        continue
                    change = slack - before[key][0]
                    if abs(change) > args.bound:
                        moved.append((change, key[1], start, before[key][0], slack))
                print(f"{mode:6s} {corner:6s}  {side:5s}  {old:9.1f}  {new:8.1f}  {len(moved)}")
                for change, end, start, old_slack, new_slack in moved:
                    moved_all.append((mode, corner, side, change, end, start, old_slack, new_slack))

    print()
    print("changed endpoints")
    for endpoint in args.endpoint:
        for mode in MODES:
            for corner in ("SS", "FF"):
                before = read_slacks(args.before, mode, corner)
                after = read_slacks(args.after, mode, corner)
                for side in ("setup", "hold"):
                    key = (side, endpoint)
                    if key in before and key in after:
                        print(f"  {endpoint} {mode} {corner} {side}: {before[key][0]:.1f} -> {after[key][0]:.1f} ps")

    print()
    print(f"endpoints whose slack moved by more than {args.bound} ps")
    print("mode   corner side   change_ps  before_ps  after_ps  start_is_leaf  endpoint  startpoint")
    for mode, corner, side, change, end, start, old_slack, new_slack in sorted(moved_all, key=lambda item: item[3]):
        leaf = "yes" if register_of(start) in leaves else "no"
        print(f"{mode:6s} {corner:6s} {side:5s}  {change:+8.1f}  {old_slack:9.1f}  {new_slack:8.1f}  {leaf:13s}  {end}  {start}")


if __name__ == "__main__":
    main()
