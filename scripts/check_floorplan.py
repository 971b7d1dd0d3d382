#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Placed design held to the floorplan and scan targets
# ==============================================================================

import argparse
import json
import re
import sys

REGION_LIMIT = 0.65
SCAN_CHAINS = 8
BANK_CHANNEL = 10.0
CONN_CHANNEL = 14.0
CHANNEL_TOLERANCE = 0.2
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = ["M8", "M9"]

# Interfaces by die edge, and the pin layers of each edge.
PIN_SIDES = [
    (r"txbus_in\b", "west"),
    (r"txbus_out\b", "east"),
    (r"sample_", "north"),
    (r"(clk|rst_n|send_|ack_|scan_)", "south"),
]
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}

# DEF orientation names of the two orientations that the plan allows.
ALLOWED_ORIENT = {"N": "R0", "FN": "MY"}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"not a metal layer: {name}")
    return int(match.group(1))


# ------------------------------------------------------------------------------
# Readers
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


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(text):
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not place:
            components.append({"name": name, "master": master, "status": "UNPLACED"})
            continue
        status, x, y, orient = place.groups()
        components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                           "x": int(x) / scale, "y": int(y) / scale, "orient": orient})

    pins = []
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        name, net, rest = match.groups()
        if "+ USE POWER" in rest or "+ USE GROUND" in rest:
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        pins.append({"name": name.replace("\\", ""), "layer": layer.group(1) if layer else None,
                     "x": int(place.group(1)) / scale if place else None,
                     "y": int(place.group(2)) / scale if place else None})

    blockages = []
    for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES")):
        kind, *box = match.groups()
        blockages.append({"partial": "PARTIAL" in kind, "box": [int(v) / scale for v in box]})

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append([x / scale, y / scale, (x + count_x * step_x) / scale, y / scale])

    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+) \d+ \+ SHAPE STRIPE", section(text, "SPECIALNETS")))
    signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "NETS")))
    return {"die": die, "components": components, "pins": pins, "blockages": blockages, "rows": rows,
            "supply_layers": supply_layers, "signal_layers": signal_layers}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_chains(path):
    chains = []
    for line in open(path).read().splitlines()[1:]:
        words = line.split("\t")
        if len(words) != 4 or not words[1].isdigit():
            raise ValueError(f"unreadable chain line: {line!r}")
        chains.append(int(words[1]))
    return chains


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def check(design, plan, settings, chains, sizes):
    failures = []
    lines = []
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    macros = [c for c in design["components"] if c["master"].startswith("fakeram")]
    cells = [c for c in design["components"] if not c["master"].startswith("fakeram")]
    unplaced = [c["name"] for c in design["components"] if c["status"] == "UNPLACED"]
    if unplaced:
        failures.append(f"{len(unplaced)} instances are unplaced, such as {unplaced[0]}")
    missing = sorted({c["master"] for c in design["components"] if c["master"] not in sizes})
    if missing:
        failures.append(f"no LEF size for {missing[:5]}")
        return failures, lines

    # Utilization over the core and by region
    macro_area = sum(sizes[m["master"]][0] * sizes[m["master"]][1] for m in macros)
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells if c["status"] != "UNPLACED")
    lines.append(f"core utilization {100 * (cell_area + macro_area) / core_area:.1f}% "
                 f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    for region, box in plan["regions"].items():
        area = (box[2] - box[0]) * (box[3] - box[1])
        free = area - sum(overlap(box, macro_box(m, sizes)) for m in macros)
        used = 0.0
        for cell in cells:
            if cell["status"] == "UNPLACED":
                continue
            width, height = sizes[cell["master"]]
            used += overlap(box, [cell["x"], cell["y"], cell["x"] + width, cell["y"] + height])
        share = used / free if free > 0 else 1.0
        lines.append(f"region {region:18s} {100 * share:5.1f}% of {free:7.0f} um2 free")
        if share > REGION_LIMIT:
            failures.append(f"region {region} is {100 * share:.1f}% full, over {100 * REGION_LIMIT:.0f}%")

    # Macros: inside the die, fixed, R0 or MY, rows flush, pairs facing channels,
    # each in the role that the plan gives it
    die = design["die"]
    by_role = {}
    for macro in macros:
        box = macro_box(macro, sizes)
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            failures.append(f"macro {macro['name']} lies outside the die")
        if macro["status"] != "FIXED":
            failures.append(f"macro {macro['name']} is {macro['status']}, not FIXED")
        if macro["orient"] not in ALLOWED_ORIENT:
            failures.append(f"macro {macro['name']} is turned {macro['orient']}, only R0 or MY are allowed")
        if macro["name"] in plan["macros"]:
            by_role[macro["name"]] = (macro, box)
        else:
            failures.append(f"macro {macro['name']} has no role in the plan")
    if len(by_role) != len(plan["macros"]):
        failures.append(f"found {len(by_role)} of the plan's {len(plan['macros'])} macros by name")

    # Each pair of the plan faces its channel: pins sit on the left edge in R0,
    # so the west macro is mirrored to face east.
    for west_name, east_name, channel in plan["facing"]:
        role = plan["macros"][west_name]["role"].rsplit(" low", 1)[0]
        if west_name not in by_role or east_name not in by_role:
            failures.append(f"pair of {role} is incomplete")
            continue
        (west, west_box), (east, east_box) = by_role[west_name], by_role[east_name]
        if (west["orient"], east["orient"]) != ("FN", "N"):
            failures.append(f"pair of {role} does not face its channel: {west['orient']}, {east['orient']}")
        gap = east_box[0] - west_box[2]
        if abs(gap - channel) > CHANNEL_TOLERANCE or abs(east_box[1] - west_box[1]) > 0.01:
            failures.append(f"pair of {role} has a channel of {gap:.2f} um, planned {channel}")
    for name, edge in plan["flush"].items():
        if name not in by_role:
            continue
        box = by_role[name][1]
        if abs(box[3] - core[3]) > 0.01 if edge == "north" else abs(box[1] - core[1]) > 0.01:
            failures.append(f"{plan['macros'][name]['role']} is not flush with the {edge} core edge")

    # Keep-outs: a partial blockage in each bank channel, and no row near a macro
    channel_blockages = 0
    for box in plan["bank_channels"]:
        if any(b["partial"] and overlap(b["box"], box) > 0 for b in design["blockages"]):
            channel_blockages += 1
    if channel_blockages != len(plan["bank_channels"]):
        failures.append(f"{len(plan['bank_channels']) - channel_blockages} bank channels have no keep-out")
    halo_x = float(settings["macro_row_halo_x"])
    halo_y = float(settings["macro_row_halo_y"])
    for macro, box in by_role.values():
        keep = [box[0] - halo_x + 0.001, box[1] - halo_y + 0.001, box[2] + halo_x - 0.001, box[3] + halo_y - 0.001]
        for row in design["rows"]:
            row_box = [row[0], row[1], row[2], row[1] + 0.27]
            if overlap(keep, row_box) > 0:
                failures.append(f"a row enters the halo of {macro['name']}")
                break

    # Pins: interface edges and layers
    for pin in design["pins"]:
        if pin["x"] is None:
            failures.append(f"pin {pin['name']} is not placed")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1],
                     "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        expected = next((want for pattern, want in PIN_SIDES if re.match(pattern, pin["name"])), None)
        if expected is None:
            failures.append(f"pin {pin['name']} belongs to no interface")
        elif side != expected:
            failures.append(f"pin {pin['name']} is on the {side} edge, planned {expected}")
        elif pin["layer"] not in SIDE_LAYERS[side]:
            failures.append(f"pin {pin['name']} is on {pin['layer']}, the {side} edge takes {sorted(SIDE_LAYERS[side])}")
    for pin in design["pins"]:
        if pin["x"] is not None and re.match(PIN_SIDES[-1][0], pin["name"]) and pin["x"] < plan["south_pins_from"]:
            failures.append(f"pin {pin['name']} lies west of the end of the south bank row")

    # Scan chains
    flops = sum(1 for c in cells if c["master"].startswith("SDF"))
    plain = sum(1 for c in cells if c["master"].startswith("DFF"))
    lines.append(f"scan chains {chains} over {flops} scan flops")
    if plain:
        failures.append(f"{plain} flops have no scan")
    if len(chains) != SCAN_CHAINS:
        failures.append(f"{len(chains)} scan chains, planned {SCAN_CHAINS}")
    elif max(chains) - min(chains) > 1:
        failures.append(f"scan chains are unbalanced: {min(chains)} to {max(chains)} flops")
    if sum(chains) != flops:
        failures.append(f"the chains hold {sum(chains)} flops of {flops}")

    # Layers
    low, high = (layer_number(name) for name in settings["signal_layers"].split("-"))
    if low < 1 or high > layer_number(SIGNAL_TOP):
        failures.append(f"signal layers {settings['signal_layers']} leave M1 to {SIGNAL_TOP}")
    if settings["supply_layers"].split() != SUPPLY_LAYERS:
        failures.append(f"supply mesh on {settings['supply_layers']}, planned {SUPPLY_LAYERS}")
    top_supply = max(design["supply_layers"], key=layer_number, default=None)
    if not set(SUPPLY_LAYERS) <= design["supply_layers"] or layer_number(top_supply) > 9:
        failures.append(f"supply straps on {sorted(design['supply_layers'])}, the mesh needs {SUPPLY_LAYERS}")
    above = [name for name in design["signal_layers"] if layer_number(name) > layer_number(SIGNAL_TOP)]
    if above:
        failures.append(f"signal wires on {sorted(above)}, above {SIGNAL_TOP}")
    pin_layers = {pin["layer"] for pin in design["pins"] if pin["layer"]}
    if any(layer_number(name) > layer_number(SIGNAL_TOP) for name in pin_layers):
        failures.append(f"signal pins on {sorted(pin_layers)}, above {SIGNAL_TOP}")
    lines.append(f"layers: signal {settings['signal_layers']}, supply straps {sorted(design['supply_layers'], key=layer_number)}")
    return failures, lines


# ------------------------------------------------------------------------------
# Self-test on a small drawn design
# ------------------------------------------------------------------------------

def drawn_case():
    """A design of the plan's shape, small enough to draw here, that passes."""
    sizes = {"fakeram_256x64": (16.72, 42.0), "fakeram_256x128": (16.72, 84.0), "SDFHx1": (1.35, 0.27),
             "INVx1": (0.162, 0.27)}
    core = [2.16, 2.16, 292.16, 146.88]
    components = []
    channels = []
    roles = {}
    facing = []
    flush = {}
    for bank in range(8):
        x = 14.0 + (bank % 4) * 45.6
        y = core[3] - 42.0 if bank < 4 else core[1]
        low = f"u_bank_arbiter.gen_bank[{bank}].u_low.u_macro"
        high = f"u_bank_arbiter.gen_bank[{bank}].u_high.u_macro"
        components.append({"name": low, "master": "fakeram_256x64", "status": "FIXED", "x": x, "y": y, "orient": "FN"})
        components.append({"name": high, "master": "fakeram_256x64", "status": "FIXED", "x": x + 26.72, "y": y,
                           "orient": "N"})
        channels.append([x + 16.72, y, x + 26.72, y + 42.0])
        roles[low] = {"role": f"bank {bank} low"}
        roles[high] = {"role": f"bank {bank} high"}
        facing.append([low, high, 10.0])
        flush[low] = flush[high] = "north" if bank < 4 else "south"
    copies = []
    for copy, x in ((0, 210.0), (1, 240.72)):
        name = f"u_sample_arith.u_conn_state.u_copy{copy}.u_macro"
        components.append({"name": name, "master": "fakeram_256x128",
                           "status": "FIXED", "x": x, "y": 45.36, "orient": "FN" if copy == 0 else "N"})
        roles[name] = {"role": f"conn {copy}"}
        copies.append(name)
    facing.append(copies + [14.0])
    for index in range(80):
        components.append({"name": f"flop{index}", "master": "SDFHx1", "status": "PLACED",
                           "x": 200.0 + (index % 10) * 2, "y": 10.0 + (index // 10) * 10, "orient": "N"})
    pins = [{"name": "txbus_in[0]", "layer": "M4", "x": 0.0, "y": 50.0},
            {"name": "txbus_out[0]", "layer": "M6", "x": 294.32, "y": 50.0},
            {"name": "sample_valid", "layer": "M5", "x": 250.0, "y": 149.04},
            {"name": "ack_valid", "layer": "M7", "x": 230.0, "y": 0.0},
            {"name": "scan_in[0]", "layer": "M5", "x": 220.0, "y": 0.0}]
    design = {"die": [0.0, 0.0, 294.32, 149.04], "components": components, "pins": pins,
              "blockages": [{"partial": True, "box": box} for box in channels],
              "rows": [[2.16, 60.0, 194.0, 60.0]], "supply_layers": {"M1", "M2", "M5", "M8", "M9"},
              "signal_layers": set()}
    plan = {"core": core, "bank_channels": channels, "macros": roles, "facing": facing, "flush": flush,
            "south_pins_from": 14.0 + 3 * 45.6 + 43.44,
            "regions": {"middle_band": [2.16, 44.16, 194.0, 104.88], "controller": [194.0, 2.16, 292.16, 146.88]}}
    settings = {"macro_row_halo_x": "1.08", "macro_row_halo_y": "0.54", "signal_layers": "M2-M7",
                "supply_layers": "M8 M9"}
    return design, plan, settings, [10] * 8, sizes


def self_test():
    import copy
    cases = {
        "good": lambda d, p, s, c: None,
        "macro turned R180": lambda d, p, s, c: d["components"][0].update(orient="S"),
        "low half not mirrored": lambda d, p, s, c: d["components"][2].update(orient="N"),
        "channel too narrow": lambda d, p, s, c: d["components"][1].update(x=d["components"][1]["x"] - 3),
        "pin on the wrong edge": lambda d, p, s, c: d["pins"][0].update(x=147.0, y=0.0, layer="M5"),
        "pin on a wrong layer": lambda d, p, s, c: d["pins"][2].update(layer="M4"),
        "south pin over the bank row": lambda d, p, s, c: d["pins"][3].update(x=20.0),
        "bank off its edge": lambda d, p, s, c: d["components"][4].update(y=d["components"][4]["y"] - 2.0),
        "macro without a role": lambda d, p, s, c: d["components"][0].update(name="u_stray.u_macro"),
        "keep-out missing": lambda d, p, s, c: d["blockages"].pop(),
        "row under a macro": lambda d, p, s, c: d["rows"].append([2.16, 120.0, 292.16, 120.0]),
        "region over 65%": lambda d, p, s, c: d["components"].extend(
            {"name": f"fill{i}", "master": "SDFHx1", "status": "PLACED", "x": 196.0 + (i % 60) * 1.35,
             "y": 2.16 + (i // 60) * 0.27, "orient": "N"} for i in range(60 * 400)),
        "chains unbalanced": lambda d, p, s, c: c.__setitem__(0, 9) or c.__setitem__(1, 11),
        "seven chains": lambda d, p, s, c: c.pop() and c.__setitem__(0, 20),
        "signal above M7": lambda d, p, s, c: s.update(signal_layers="M2-M8"),
        "no M9 mesh": lambda d, p, s, c: d["supply_layers"].discard("M9"),
    }
    wrong = []
    for name, change in cases.items():
        design, plan, settings, chains, sizes = copy.deepcopy(drawn_case())
        change(design, plan, settings, chains)
        failures, _ = check(design, plan, settings, chains, sizes)
        if (name == "good") == bool(failures):
            wrong.append(f"{name}: {failures[:2] if failures else 'passed'}")
        else:
            print(f"self-test {name:28s} {'passes' if name == 'good' else 'fails: ' + failures[0]}")
    passed = len(cases) - len(wrong)
    for line in wrong:
        print(f"self-test WRONG {line}")
    print(f"{passed} passed, {len(wrong)} failed")
    return not wrong


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--self-test", action="store_true", help="check the checks on drawn good and bad designs")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--plan")
    parser.add_argument("--settings")
    parser.add_argument("--chains")
    args = parser.parse_args()

    if args.self_test:
        sys.exit(0 if self_test() else 1)
    if not all([args.def_file, args.lef, args.plan, args.settings, args.chains]):
        parser.error("--def, --lef, --plan, --settings and --chains are needed")

    sizes = read_lef_sizes(args.lef)
    design = read_def(open(args.def_file).read())
    plan = json.load(open(args.plan))
    settings = read_settings(args.settings)
    chains = read_chains(args.chains)
    failures, lines = check(design, plan, settings, chains, sizes)
    for line in lines:
        print(line)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {'passed' if not failures else f'{len(failures)} failures'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
