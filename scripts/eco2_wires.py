#!/usr/bin/env python3
# ==============================================================================
# eco2_wires.py
# Routed wire by layer around a metal-only change
# ==============================================================================

import argparse
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(message):
    sys.exit(f"eco2 wires: {message}")


def clip(a, b, low, high):
    lo, hi = max(min(a, b), low), min(max(a, b), high)
    return max(0.0, hi - lo)


# Length of each routed segment inside the window, by layer, for every net
# and for the nets listed
def wire_lengths(path, window, listed):
    x0, y0, x1, y1 = window
    totals = {layer: 0.0 for layer in LAYERS}
    changed = {layer: 0.0 for layer in LAYERS}
    units = None
    inside = False
    name = None
    layer = None
    last = None
    segments = 0
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                continue
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                inside = line.startswith("NETS")
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                layer = None
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)", stripped)
            if match:
                layer = match.group(1)
                last = None
            if layer is None:
                continue
            for point in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", stripped):
                xs, ys = point.group(1), point.group(2)
                if last is None:
                    x, y = float(xs), float(ys)
                else:
                    x = last[0] if xs == "*" else float(xs)
                    y = last[1] if ys == "*" else float(ys)
                if last is not None and layer in totals:
                    ax, ay = last[0] / units, last[1] / units
                    bx, by = x / units, y / units
                    if ay == by and y0 <= ay <= y1:
                        length = clip(ax, bx, x0, x1)
                    elif ax == bx and x0 <= ax <= x1:
                        length = clip(ay, by, y0, y1)
                    else:
                        length = 0.0
                    totals[layer] += length
                    if name in listed:
                        changed[layer] += length
                    segments += 1
                last = (x, y)
            if stripped.endswith(";"):
                layer = None
    if units is None or segments == 0:
        fail(f"{path} has no routed wire")
    return totals, changed


def main():
    parser = argparse.ArgumentParser(description="Routed wire by layer around a metal-only change")
    parser.add_argument("--base", required=True, help="DEF of the base")
    parser.add_argument("--revised", required=True, help="DEF after the change")
    parser.add_argument("--nets", required=True, help="the change's nets, first column, with a header")
    parser.add_argument("--window", required=True, help="x0,y0,x1,y1 in um")
    args = parser.parse_args()

    window = [float(value) for value in args.window.split(",")]
    if len(window) != 4:
        fail("the window needs four numbers")
    with open(args.nets) as source:
        listed = {line.split("\t")[0] for line in source.read().splitlines()[1:] if line.strip()}
    if not listed:
        fail(f"{args.nets} lists no net")
    base, _ = wire_lengths(args.base, window, set())
    revised, changed = wire_lengths(args.revised, window, listed)
    area = (window[2] - window[0]) * (window[3] - window[1])
    print(f"window {args.window} um ({area:.0f} um2), {len(listed)} nets of the change")
    print(f"{'layer':6s} {'base um':>10s} {'revised um':>11s} {'change %':>9s} {'change nets um':>15s}")
    for layer in LAYERS:
        if base[layer] == 0 and revised[layer] == 0:
            continue
        change = 100.0 * (revised[layer] - base[layer]) / base[layer] if base[layer] else 0.0
        print(f"{layer:6s} {base[layer]:10.1f} {revised[layer]:11.1f} {change:9.2f} {changed[layer]:15.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
