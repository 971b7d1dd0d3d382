#!/usr/bin/env python3
# ==============================================================================
# route_congestion.py
# Global-route demand by layer and floorplan region
# ==============================================================================

import argparse
import collections
import json
import sys

# Routing tracks of the platform, preferred direction and pitch (um). M2 has
# six tracks in each 0.27 um row.
TRACKS = {
    "M2": ("horizontal", 0.045),
    "M3": ("vertical",   0.036),
    "M4": ("horizontal", 0.048),
    "M5": ("vertical",   0.048),
    "M6": ("horizontal", 0.064),
    "M7": ("vertical",   0.064),
}
MACRO_BLOCKED = {"M1", "M2", "M3", "M4"}


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def read_guides(path, scale=1000.0):
    boxes = []
    nets = 0
    with open(path) as guide:
        for line in guide:
            words = line.split()
            if len(words) == 5:
                x0, y0, x1, y1 = (int(value) / scale for value in words[:4])
                boxes.append((words[4], (x0, y0, x1, y1)))
            elif len(words) == 1 and words[0] not in "()":
                nets += 1
            elif words and words[0] not in "()":
                raise ValueError(f"{path}: cannot read {line!r}")
    if not boxes:
        raise ValueError(f"{path}: no guides")
    return nets, boxes


def regions_of(plan):
    """Named lists of boxes: the bank channels, the macro rows without them,
    the band or bands of logic and the controller."""
    macros = [[m["x"], m["y"], m["x"] + m["w"], m["y"] + m["h"]] for m in plan["macros"].values()]
    banks = [box for box, m in zip(macros, plan["macros"].values()) if m["role"].startswith("bank")]
    if "middle_band" in plan["regions"]:
        north = [box for box in banks if box[3] > plan["regions"]["middle_band"][3]]
        south = [box for box in banks if box[1] < plan["regions"]["middle_band"][1]]
        rows = {"over the north bank row": north, "over the south bank row": south,
                "middle band": [plan["regions"]["middle_band"]]}
    else:
        rows = {"over the bank row": banks, "logic band": [plan["regions"]["logic_band"]]}
    return {
        "bank channels": plan["bank_channels"],
        **rows,
        "connection-state channel": [plan["conn_channel"]],
        "controller": [plan["regions"]["controller"]],
    }, macros


def demand_and_supply(boxes, regions, macros, gcell):
    demand = collections.defaultdict(float)
    for layer, box in boxes:
        if layer not in TRACKS:
            continue
        direction, _ = TRACKS[layer]
        along = box[2] - box[0] if direction == "horizontal" else box[3] - box[1]
        # A box of one gcell is a via stack or a pin access, not a wire.
        if along < 1.5 * gcell:
            continue
        for name, parts in regions.items():
            for part in parts:
                area = overlap(box, part)
                if area:
                    # Track length in the region: the box's area over one gcell
                    # across the preferred direction.
                    demand[(name, layer)] += area / gcell
    supply = {}
    for name, parts in regions.items():
        for layer, (direction, pitch) in TRACKS.items():
            free = 0.0
            for part in parts:
                area = (part[2] - part[0]) * (part[3] - part[1])
                if layer in MACRO_BLOCKED:
                    area -= sum(overlap(part, macro) for macro in macros)
                free += area
            supply[(name, layer)] = free / pitch
    return demand, supply


def main():
    parser = argparse.ArgumentParser(description="Global-route demand by layer and floorplan region.")
    parser.add_argument("--guide", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--tsv")
    args = parser.parse_args()
    try:
        nets, boxes = read_guides(args.guide)
        plan = json.load(open(args.plan))
        regions, macros = regions_of(plan)
    except (OSError, ValueError, KeyError) as error:
        print(f"route_congestion: {error}", file=sys.stderr)
        return 1
    sizes = collections.Counter(round(min(box[2] - box[0], box[3] - box[1]), 3) for _, box in boxes)
    gcell = sizes.most_common(1)[0][0]
    demand, supply = demand_and_supply(boxes, regions, macros, gcell)

    layers = list(TRACKS)
    print(f"guides of {nets} nets, gcell {gcell} um; wire demand (guides longer than a gcell) as a share "
          f"of the track length, power straps not taken off")
    print(f"{'region':26s}" + "".join(f"{layer + ' ' + TRACKS[layer][0][0].upper():>9s}" for layer in layers))
    rows = []
    for name in regions:
        cells = []
        for layer in layers:
            available = supply[(name, layer)]
            share = demand[(name, layer)] / available if available > 0 else None
            cells.append(share)
            rows.append((name, layer, demand[(name, layer)], available, share))
        print(f"{name:26s}" + "".join(f"{'blocked':>9s}" if share is None else f"{100 * share:8.1f}%"
                                      for share in cells))
    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("region\tlayer\tdemand_um\ttrack_um\tshare\n")
            for name, layer, used, available, share in rows:
                table.write(f"{name}\t{layer}\t{used:.1f}\t{available:.1f}\t{'' if share is None else f'{share:.4f}'}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
