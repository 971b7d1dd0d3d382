#!/usr/bin/env python3
# ==============================================================================
# spef_diff.py
# Net capacitance of two extractions compared
# ==============================================================================

import argparse
import re
import sys


# {net: total capacitance in fF} of a SPEF file
def read_caps(path):
    names, caps = {}, {}
    unit = 1.0
    in_names = False
    with open(path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"FF": 1.0, "PF": 1000.0}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_names = True
            elif in_names and line.startswith("*") and not line.startswith("*D_NET"):
                match = re.match(r"^\*(\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                elif line.strip() and not line.startswith("*PORTS") and not line.startswith("*POWER"):
                    in_names = False
            if line.startswith("*D_NET"):
                in_names = False
                words = line.split()
                key = words[1].lstrip("*")
                caps[names.get(key, words[1])] = float(words[2]) * unit
    if not caps:
        sys.exit(f"spef diff: no nets in {path}")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--bound", type=float, default=0.1, help="fF")
    parser.add_argument("--out", required=True, help="table of the nets that changed")
    args = parser.parse_args()

    before, after = read_caps(args.before), read_caps(args.after)
    changed = sorted(((after[net] - before[net], net) for net in before if net in after
                      and abs(after[net] - before[net]) > args.bound), reverse=True)
    new = [net for net in after if net not in before]
    with open(args.out, "w") as out:
        out.write("net\tbefore_ff\tafter_ff\tchange_ff\n")
        for change, net in changed:
            out.write(f"{net}\t{before[net]:.3f}\t{after[net]:.3f}\t{change:+.3f}\n")
    print(f"nets: {len(before)} before, {len(after)} after, {len(new)} new, "
          f"{len(changed)} changed by more than {args.bound} fF")
    for change, net in changed[:10]:
        print(f"  {net:48s} {before[net]:8.3f} -> {after[net]:8.3f} fF")


if __name__ == "__main__":
    main()
