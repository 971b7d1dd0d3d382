#!/usr/bin/env python3
# ==============================================================================
# eco2_costs.py
# Predicted against extracted cost of ECO 2's taps and joins
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_change_cost as model  # noqa: E402
import netlist  # noqa: E402

OUTPUTS = {"Y", "QN", "CON", "SN"}


def fail(message):
    sys.exit(f"eco2 costs: {message}")


def read_arrivals(path):
    arrivals = {}
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or not lines[0].startswith("pin\t"):
        fail(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}: cannot read '{line}'")
        if fields[1] == "missing":
            continue
        arrivals[fields[0]] = float(fields[1])
    return arrivals


def read_places(path):
    places = {}
    units = 1000.0
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units,
                                                                int(match.group(3)) / units)
    if not places:
        fail(f"{path} has no placed component")
    return places


def read_patch(path):
    gates, moves = [], []
    with open(path) as source:
        for line in source:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "gate":
                pins = dict(pair.split("=", 1) for pair in fields[4:])
                gates.append((fields[1], fields[3], pins))
            elif fields[0] == "move":
                cell, pin = fields[1].rsplit("/", 1)
                moves.append((cell, pin, fields[2], fields[3]))
            elif fields[0] != "dead":
                fail(f"{path}: cannot read '{line.strip()}'")
    return gates, moves


def main():
    parser = argparse.ArgumentParser(description="Predicted against extracted cost of ECO 2's taps and joins")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True, help="release 1.5 netlist")
    parser.add_argument("--eco-netlist", required=True, help="release 1.6 netlist")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--base", help="arrivals on the release 1.5 layout")
    parser.add_argument("--eco", help="arrivals on the release 1.6 layout")
    parser.add_argument("--pins", help="write the pins to time to this file and stop")
    parser.add_argument("--seq")
    parser.add_argument("--simple")
    parser.add_argument("--invbuf")
    args = parser.parse_args()

    gates, moves = read_patch(args.patch)
    base = netlist.read(args.netlist)
    eco = netlist.read(args.eco_netlist)
    driver = {}
    for instance in base.instances:
        for pin, net in instance.pins.items():
            if pin in OUTPUTS:
                driver[net] = (instance.name, instance.pins)
    eco_pins = {instance.name: instance.pins for instance in eco.instances}

    # Joins: a base pin moved onto a net that a base cell drives. Taps: a
    # base net that gains a kit input.
    items = []
    for cell, pin, old, new in moves:
        if new in driver:
            items.append(("join", new, f"{cell}/{pin}"))
    for spare, label, pins in gates:
        for pin, net in pins.items():
            if pin not in OUTPUTS and pin != "D" and net in driver and not net.startswith("eco2_"):
                items.append(("tap", net, f"{spare}/{pin}"))
    if not items:
        fail("the patch has no join or tap on a base net")

    pins = set()
    for kind, net, load in items:
        name, cell_pins = driver[net]
        for pin, value in cell_pins.items():
            if not value.startswith("{"):
                pins.add(f"{name}/{pin}")
        pins.add(load)
    if args.pins:
        with open(args.pins, "w") as out:
            out.write("\n".join(sorted(pins)) + "\n")
        return 0

    if not args.base or not args.eco:
        fail("--base and --eco are needed unless --pins is given")
    places = read_places(args.def_path)
    if not (args.seq and args.simple and args.invbuf):
        fail("--seq, --simple and --invbuf are needed for the predicted costs")
    base_arrival = read_arrivals(args.base)
    eco_arrival = read_arrivals(args.eco)
    flop = model.read_cell(args.seq, "SDFHx1_ASAP7_75t_R")
    nand = model.read_cell(args.simple, "NAND2x1_ASAP7_75t_R")
    buffer = model.read_cell(args.invbuf, "BUFx4_ASAP7_75t_R")
    buffer_pin = float(re.search(r"pin \(A\).*?capacitance : ([\d.]+);", buffer, re.S).group(1))
    nand_pin = float(re.search(r"pin \(A\).*?capacitance : ([\d.]+);", nand, re.S).group(1))

    print(f"{'kind':5s} {'net':12s} {'load':40s} {'um':>6s} {'predicted':>9s} {'extracted':>9s}")
    totals = {"tap": [], "join": []}
    for kind, net, load in items:
        name, cell_pins = driver[net]
        out_pin = next(pin for pin in cell_pins if pin in OUTPUTS and cell_pins[pin] == net)
        inputs = [f"{name}/{pin}" for pin, value in cell_pins.items() if pin not in OUTPUTS and not value.startswith("{")]
        cell = load.rsplit("/", 1)[0]
        if name not in places or cell not in places:
            fail(f"no place for {name} or {cell}")
        distance = abs(places[name][0] - places[cell][0]) + abs(places[name][1] - places[cell][1])
        output = f"{name}/{out_pin}"
        if output not in eco_arrival or output not in base_arrival or load not in eco_arrival:
            fail(f"no arrival at {output} or {load}")
        latest = [pin for pin in inputs if pin in eco_arrival and pin in base_arrival]
        if latest:
            eco_in = max(eco_arrival[pin] for pin in latest)
            base_in = max(base_arrival[pin] for pin in latest)
            slower = (eco_arrival[output] - eco_in) - (base_arrival[output] - base_in)
        else:
            slower = eco_arrival[output] - base_arrival[output]
        if kind == "join":
            extracted = slower + eco_arrival[load] - eco_arrival[output]
            length = distance
            wire_cap = length * model.WIRE_CAP_FF
            before = model.worst(nand, "Y", "A", 40.0, 2.0)
            after = model.worst(nand, "Y", "A", 40.0, 2.0 + wire_cap + nand_pin)
            wire = 0.5 * length * model.WIRE_RES_KOHM * wire_cap + length * model.WIRE_RES_KOHM * nand_pin
            predicted = after - before + wire
        else:
            extracted = slower
            tap_load = distance * model.WIRE_CAP_FF + buffer_pin
            predicted = model.worst(flop, "QN", "CLK", 50.0, 2.0 + tap_load) - model.worst(flop, "QN", "CLK", 50.0, 2.0)
        totals[kind].append((predicted, extracted))
        print(f"{kind:5s} {net:12s} {load:40s} {distance:6.1f} {predicted:9.1f} {extracted:9.1f}")
    for kind, rows in totals.items():
        if rows:
            mean_predicted = sum(row[0] for row in rows) / len(rows)
            mean_extracted = sum(row[1] for row in rows) / len(rows)
            print(f"{kind} mean over {len(rows)}: predicted {mean_predicted:.1f} ps, extracted {mean_extracted:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
