#!/usr/bin/env python3
# ==============================================================================
# floorplan.py
# Die, macro and pin positions from the netlist
# ==============================================================================

import argparse
import json
import math
import re
import sys

# ------------------------------------------------------------------------------
# Plan settings (um)
# ------------------------------------------------------------------------------

UTILIZATION = 0.52
MACRO_AREA = 14045.0              # 16 x 16.72 x 42.0 + 2 x 16.72 x 84.0
DIE_MARGIN = 2.16                 # core to die, on the row and M4 track grid

# The area-recovery outline, derived from the column budget and the track
# supply rather than from the cell area. The width is a whole number of sites
# and the height a multiple of 2.16 um, so both bank rows sit flush with the
# core edges on the row and M4 grids. Releases 1.0 to 1.3 used 288.576 x 144.72.
FROZEN_CORE = (268.272, 131.76)

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
MACRO_Y_GRID = 0.048              # macro pins land on M4 tracks
ROW_MACRO_GRID = 2.16             # on both the row grid and the M4 tracks

WEST_STRIP = 12.0
EAST_STRIP = 12.0
STRIP_HALO = 1.08                 # strip edge to the bank macros
STRIP_CLOCK_COLUMN = 2.16         # inner edge of a strip left to the clock leaves
BANK_CHANNEL = 10.0
BANK_GAP = 2.16                   # back to back, between neighbouring banks
CONN_CHANNEL = 14.0
CONN_BELOW_NORTH = 16.0
CONN_EAST_OF_FIELD = 16.0
SOUTH_PIN_GAP = 6.0               # south pins start this far east of the bank row
NORTH_PIN_EDGE = 4.0              # pins keep clear of the die corners
EAST_STRIP_GAP = 0.5              # least room between the pair and the east strip
STRAPS_PER_NET = 16               # full-height M9 supply pins of VDD and of VSS

# Layers and tracks (offset, pitch) across the edge that a pin sits on.
TRACKS = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}
SIDE_LAYERS = {"west": ("M4", "M6"), "east": ("M4", "M6"),
               "north": ("M5", "M7"), "south": ("M5", "M7")}

# South edge order, west to east; the clock sits between the two interfaces.
SOUTH_ORDER = ["scan_en", "scan_in", "scan_out", "ack_valid", "ack_data", "ack_ready",
               "clk", "rst_n", "send_valid", "send_data", "send_ready"]
NORTH_ORDER = ["sample_ready", "sample_valid", "sample_data"]

SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def snap(value, grid, mode="round"):
    nudge = {"round": 0.0, "floor": 1e-9, "ceil": -1e-9}[mode]
    steps = {"round": round, "floor": math.floor, "ceil": math.ceil}[mode](value / grid + nudge)
    return round(steps * grid, 4)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_netlist(path):
    ports = {}
    instances = []
    header = True
    port_re = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    inst_re = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($")
    for line in open(path):
        if header:
            match = port_re.match(line)
            if match:
                direction, high, low, name = match.groups()
                ports[name] = (direction, int(high) if high else None, int(low) if low else None)
                continue
            if line.lstrip().startswith(("wire", "assign")) or inst_re.match(line):
                header = False
        match = inst_re.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    return ports, instances


def port_bits(ports, name):
    direction, high, low = ports[name]
    if high is None:
        return [name]
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def cell_area(instances, sizes):
    area = 0.0
    missing = set()
    for master, _ in instances:
        if master.startswith("fakeram"):
            continue
        base, _, flavour = master.partition("_ASAP7_75t_")
        if base in SCAN_TWIN:
            master = f"{SCAN_TWIN[base]}_ASAP7_75t_{flavour}"
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        area += width * height
    if missing:
        sys.exit(f"floorplan: no LEF size for {sorted(missing)}")
    return area


def core_size(area):
    core_area = (area + MACRO_AREA) / UTILIZATION
    width, height = FROZEN_CORE
    return core_area, width, height


def find_macros(instances):
    """Record macros by bank (and half, for the pairs) and state macros by copy."""
    halves = {}
    banks = {}
    copies = {}
    for master, name in instances:
        if master == "fakeram_256x64":
            match = re.search(r"gen_bank\[(\d+)\]\.u_(low|high)\.", name)
            if not match:
                sys.exit(f"floorplan: record macro {name} has no bank and half in its name")
            halves[(int(match.group(1)), match.group(2))] = name
        elif master == "fakeram_256x128":
            bank = re.search(r"gen_bank\[(\d+)\]\.u_sram\.", name)
            copy = re.search(r"u_copy(\d)\.", name)
            if bank:
                banks[int(bank.group(1))] = name
            elif copy:
                copies[int(copy.group(1))] = name
            else:
                sys.exit(f"floorplan: macro {name} is neither a record bank nor a connection-state copy")
    if len(copies) != 2 or (len(halves), len(banks)) not in ((16, 0), (0, 8)):
        sys.exit(f"floorplan: found {len(halves)} record halves, {len(banks)} record banks "
                 f"and {len(copies)} connection-state macros")
    return halves, banks, copies


def place_macros(instances, sizes, core):
    x0, y0, x1, y1 = core
    low_w, low_h = sizes["fakeram_256x64"]
    conn_w, conn_h = sizes["fakeram_256x128"]
    bank_width = 2 * low_w + BANK_CHANNEL
    halves, banks, copies = find_macros(instances)

    macros = {}
    channels = []
    facing = []
    flush = {}
    field_x0 = x0 + WEST_STRIP
    if halves:
        # Banks 0-3 in the north row and 4-7 in the south row, west to east.
        # The low half is mirrored so that both halves open onto their channel.
        for bank in range(8):
            column = bank % 4
            north = bank < 4
            left = snap(field_x0 + column * (bank_width + BANK_GAP), SITE_WIDTH)
            bottom = snap(y1 - low_h, MACRO_Y_GRID, "floor") if north else snap(y0, MACRO_Y_GRID, "ceil")
            right_left = snap(left + low_w + BANK_CHANNEL, SITE_WIDTH)
            macros[halves[(bank, "low")]] = {"role": f"bank {bank} low", "x": left, "y": bottom, "orient": "MY",
                                             "w": low_w, "h": low_h}
            macros[halves[(bank, "high")]] = {"role": f"bank {bank} high", "x": right_left, "y": bottom,
                                              "orient": "R0", "w": low_w, "h": low_h}
            channels.append([round(left + low_w, 4), bottom, right_left, round(bottom + low_h, 4)])
            facing.append([halves[(bank, "low")], halves[(bank, "high")], BANK_CHANNEL])
            flush[halves[(bank, "low")]] = flush[halves[(bank, "high")]] = "north" if north else "south"
    else:
        # One row of whole banks flush with the north edge, two banks a column
        # facing its channel: the even bank mirrored on the west, the odd bank
        # on the east.
        bank_w, bank_h = conn_w, conn_h
        for column in range(4):
            left = snap(field_x0 + column * (bank_width + BANK_GAP), SITE_WIDTH)
            bottom = snap(y1 - bank_h, MACRO_Y_GRID, "floor")
            right_left = snap(left + bank_w + BANK_CHANNEL, SITE_WIDTH)
            west, east = banks[2 * column], banks[2 * column + 1]
            macros[west] = {"role": f"bank {2 * column}", "x": left, "y": bottom, "orient": "MY",
                            "w": bank_w, "h": bank_h}
            macros[east] = {"role": f"bank {2 * column + 1}", "x": right_left, "y": bottom, "orient": "R0",
                            "w": bank_w, "h": bank_h}
            channels.append([round(left + bank_w, 4), bottom, right_left, round(bottom + bank_h, 4)])
            facing.append([west, east, BANK_CHANNEL])
            flush[west] = flush[east] = "north"
    field_x1 = max(m["x"] + m["w"] for m in macros.values())

    # The connection-state pair faces its own channel below the north edge.
    pair_x0 = snap(field_x1 + CONN_EAST_OF_FIELD, SITE_WIDTH)
    pair_y0 = snap(y1 - CONN_BELOW_NORTH - conn_h, ROW_MACRO_GRID, "floor")
    copy1_x = snap(pair_x0 + conn_w + CONN_CHANNEL, SITE_WIDTH)
    macros[copies[0]] = {"role": "conn 0", "x": pair_x0, "y": pair_y0, "orient": "MY", "w": conn_w, "h": conn_h}
    macros[copies[1]] = {"role": "conn 1", "x": copy1_x, "y": pair_y0, "orient": "R0", "w": conn_w, "h": conn_h}
    conn_channel = [round(pair_x0 + conn_w, 4), pair_y0, copy1_x, round(pair_y0 + conn_h, 4)]
    facing.append([copies[0], copies[1], CONN_CHANNEL])

    # The column budget leaves little room east of the pair, so a wider field or
    # pair must fail here rather than overlap the east strip.
    if x1 - EAST_STRIP - (copy1_x + conn_w) < EAST_STRIP_GAP:
        sys.exit(f"floorplan: the pair ends at {copy1_x + conn_w:.3f} um, in the east strip from {x1 - EAST_STRIP:.3f} um")

    # The transmit bus stages stand in strips along the west and east edges.
    # Beside the one-row field, the inner edge of each strip stays out of the
    # stage regions, so that the clock leaves of the stages can stand next to
    # them rather than below the bank row.
    column = 0.0 if halves else STRIP_CLOCK_COLUMN
    strips = {
        "west": [x0, y0, round(field_x0 - STRIP_HALO - column, 4), y1],
        "east": [round(x1 - EAST_STRIP + column, 4), y0, x1, y1],
    }

    if halves:
        middle = [x0, y0 + low_h, field_x1, y1 - low_h]
        regions = {
            "bank_field_north": [x0, middle[3], field_x1, y1],
            "bank_field_south": [x0, y0, field_x1, middle[1]],
            "middle_band": [x0, middle[1], field_x1, middle[3]],
        }
    else:
        row_y0 = min(m["y"] for m in macros.values() if m["role"].startswith("bank"))
        regions = {
            "bank_row": [x0, row_y0, field_x1, y1],
            "logic_band": [x0, y0, field_x1, row_y0],
        }
    regions["controller"] = [field_x1, y0, x1, y1]
    regions["output_column"] = [field_x1, y0, pair_x0, y1]
    return macros, channels, conn_channel, strips, regions, field_x1, pair_x0, facing, flush


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def spread(names, side, start, end, die):
    """Evenly spaced pins, alternating the side's two layers, each on a track."""
    layers = SIDE_LAYERS[side]
    count = len(names)
    step = (end - start) / count
    pins = {}
    used = {layer: set() for layer in layers}
    for index, name in enumerate(names):
        layer = layers[index % 2]
        offset, pitch = TRACKS[layer]
        along = start + (index + 0.5) * step
        track = round((along - offset) / pitch)
        while track in used[layer]:
            track += 1
        used[layer].add(track)
        along = round(offset + track * pitch, 4)
        if side == "west":
            x, y = die[0], along
        elif side == "east":
            x, y = die[2], along
        elif side == "south":
            x, y = along, die[1]
        else:
            x, y = along, die[3]
        pins[name] = {"side": side, "layer": layer, "x": x, "y": y}
    minimum = min(TRACKS[layer][1] for layer in layers) * 2
    if step < minimum:
        sys.exit(f"floorplan: {count} pins on the {side} edge are {step:.3f} um apart, under {minimum:.3f}")
    return pins


def place_pins(ports, core, die, field_x1, south_row_x1):
    expected = set(SOUTH_ORDER + NORTH_ORDER + ["txbus_in", "txbus_out"])
    if set(ports) != expected:
        sys.exit(f"floorplan: ports differ from the plan: {sorted(set(ports) ^ expected)}")

    pins = {}
    south = [bit for name in SOUTH_ORDER for bit in port_bits(ports, name)]
    pins.update(spread(south, "south", south_row_x1 + SOUTH_PIN_GAP, core[2] - NORTH_PIN_EDGE, die))
    # The sample pins start over the column between the field and the pair,
    # where the output queue stands.
    north = [bit for name in NORTH_ORDER for bit in port_bits(ports, name)]
    pins.update(spread(north, "north", field_x1, core[2] - NORTH_PIN_EDGE, die))
    pins.update(spread(port_bits(ports, "txbus_in"), "west", core[1], core[3], die))
    pins.update(spread(port_bits(ports, "txbus_out"), "east", core[1], core[3], die))
    return pins


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def write_tcl(path, plan):
    lines = ["# Floorplan plan, written by flow/floorplan.py from the synthesized netlist", ""]
    lines.append(f"set plan_die  {{{' '.join(map(str, plan['die']))}}}")
    lines.append(f"set plan_core {{{' '.join(map(str, plan['core']))}}}")
    lines.append(f"set plan_straps_per_net {plan['straps_per_net']}")
    lines.append("")
    lines.append("set plan_macro [dict create]")
    for name, macro in sorted(plan["macros"].items(), key=lambda item: item[1]["role"]):
        lines.append(f"dict set plan_macro {{{macro['role']}}} {{{macro['x']} {macro['y']} {macro['orient']}}}")
    lines.append("")
    lines.append("set plan_channels {")
    for box in plan["bank_channels"]:
        lines.append(f"    {{{' '.join(map(str, box))}}}")
    lines.append("}")
    lines.append(f"set plan_conn_channel {{{' '.join(map(str, plan['conn_channel']))}}}")
    lines.append(f"set plan_west_strip {{{' '.join(map(str, plan['strips']['west']))}}}")
    lines.append(f"set plan_east_strip {{{' '.join(map(str, plan['strips']['east']))}}}")
    lines.append("")
    lines.append("set plan_pin [dict create]")
    for name, pin in plan["pins"].items():
        lines.append(f"dict set plan_pin {{{name}}} {{{pin['layer']} {pin['x']} {pin['y']}}}")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Compute the floorplan of the sampler.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    ports, instances = read_netlist(args.netlist)
    area = cell_area(instances, sizes)
    core_area, width, height = core_size(area)

    core = [DIE_MARGIN, DIE_MARGIN, round(DIE_MARGIN + width, 4), round(DIE_MARGIN + height, 4)]
    die = [0.0, 0.0, round(core[2] + DIE_MARGIN, 4), round(core[3] + DIE_MARGIN, 4)]
    macros, channels, conn_channel, strips, regions, field_x1, pair_x0, facing, flush = place_macros(instances, sizes, core)
    # The south pins start east of the south bank row, or of the field where
    # every bank stands in the north row, which ends at the same column.
    south_banks = [m["x"] + m["w"] for m in macros.values() if m["role"].startswith("bank") and m["y"] < core[1] + 1]
    south_row_x1 = max(south_banks) if south_banks else field_x1
    pins = place_pins(ports, core, die, field_x1, south_row_x1)

    plan = {
        "cell_area_um2": round(area, 1),
        "core_area_target_um2": round(core_area, 1),
        "utilization": UTILIZATION,
        "die": die,
        "core": core,
        "straps_per_net": STRAPS_PER_NET,
        "macros": macros,
        "bank_channels": channels,
        "conn_channel": conn_channel,
        "facing": facing,
        "flush": flush,
        "south_pins_from": south_row_x1,
        "strips": strips,
        "regions": regions,
        "pins": pins,
    }
    write_tcl(args.tcl, plan)
    json.dump(plan, open(args.json, "w"), indent=1)
    utilization = (area + MACRO_AREA) / (width * height)
    print(f"floorplan: cells {area:.0f} um2 with scan flops, core {width:.2f} x {height:.2f} um "
          f"(frozen, {100 * utilization:.1f}% utilized), die {die[2]:.2f} x {die[3]:.2f} um, {len(pins)} pins")


if __name__ == "__main__":
    main()
