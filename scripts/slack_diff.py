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
    parser.add_argument("--write-endpoints", help="file of the moved endpoints for a path report")
    parser.add_argument("--path-nets", help="nets on the path to each moved endpoint")
    parser.add_argument("--cap-diff", help="nets whose extracted capacitance changed")
    parser.add_argument("--wire-changes", help="nets whose pins or wires the ECO changed")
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

    if args.write_endpoints:
        with open(args.write_endpoints, "w") as out:
            for mode, corner, side, change, end, start, old_slack, new_slack in moved_all:
                out.write(f"{'fast' if corner == 'FF' else 'slow'} {'min' if side == 'hold' else 'max'} {{{end}}}\n")

    path_nets, cap_changes, wire_changes = {}, {}, {}
    if args.path_nets:
        for line in open(args.path_nets).read().splitlines()[1:]:
            corner, side, end, nets = line.split("\t")
            path_nets[(corner, side, end)] = nets.split()
    if args.cap_diff:
        for line in open(args.cap_diff).read().splitlines()[1:]:
            net, before_ff, after_ff, change = line.split("\t")
            cap_changes[net] = float(change)
    if args.wire_changes:
        for line in open(args.wire_changes).read().splitlines()[1:]:
            net, kind = line.split("\t")
            wire_changes[net] = kind

    def cause(mode, corner, side, end, start):
        if end in args.endpoint:
            return "changed endpoint: its data now passes the join"
        if register_of(start) in leaves:
            return "start is a leaf register: its output drives one more pin (isolation buffer)"
        if not args.path_nets:
            return "not traced"
        key = ("fast" if corner == "FF" else "slow", "min" if side == "hold" else "max", end)
        if key not in path_nets:
            sys.exit(f"slack diff: no path nets for {key}")
        nets = path_nets[key]
        changed = [net for net in nets if net in wire_changes]
        if changed:
            return f"path net {changed[0]} was {wire_changes[changed[0]]} by the ECO"
        coupled = sorted(((abs(cap_changes[net]), net) for net in nets if net in cap_changes), reverse=True)
        if coupled:
            net = coupled[0][1]
            place = "clock" if net.startswith("clk") else "data"
            return f"coupling to new wires: {place} net {net} {cap_changes[net]:+.2f} fF, wires unchanged"
        return "no changed net found on the path"

    print()
    print(f"endpoints whose slack moved by more than {args.bound} ps")
    print("mode   corner side   change_ps  before_ps  after_ps  endpoint  startpoint  cause")
    causes = {}
    for mode, corner, side, change, end, start, old_slack, new_slack in sorted(moved_all, key=lambda item: item[3]):
        reason = cause(mode, corner, side, end, start)
        kind = reason.split(":")[0]
        causes.setdefault(kind, []).append(change)
        print(f"{mode:6s} {corner:6s} {side:5s}  {change:+8.1f}  {old_slack:9.1f}  {new_slack:8.1f}  "
              f"{end}  {start}  {reason}")

    print()
    print("moved endpoints by cause (all modes and corners)")
    for kind, changes in sorted(causes.items(), key=lambda item: -len(item[1])):
        print(f"  {kind:40s} {len(changes):5d}   worst {min(changes):+.1f} ps, best {max(changes):+.1f} ps")


if __name__ == "__main__":
    main()
