#!/usr/bin/env python3
# ==============================================================================
# metal_change_cost.py
# Delay cost of a spare-cell tap and join at SS
# ==============================================================================

import argparse
import gzip
import re
import sys

# Wire of a metal-only change, per um, from the platform's M2 and M3 values.
WIRE_CAP_FF = 0.173
WIRE_RES_KOHM = 0.0413


def read_cell(path, cell):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        text = library.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise ValueError(f"{path}: no cell {cell}")
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def table(block, pin, related, kind):
    pin_start = block.find(f"pin ({pin})")
    if pin_start < 0:
        raise ValueError(f"no pin {pin}")
    next_pin = block.find("\n    pin (", pin_start + 1)
    body = block[pin_start:next_pin if next_pin > 0 else len(block)]
    for text in body.split("timing () {")[1:]:
        if f'related_pin : "{related}"' not in text:
            continue
        match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                          r"\s*values \((.*?)\);", text, re.S)
        if not match:
            continue
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")]
                for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
        return slews, loads, rows
    raise ValueError(f"no {kind} from {related} to {pin}")


def interpolate(grid, slew, load):
    slews, loads, rows = grid

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    ts = (slew - slews[i]) / (slews[i + 1] - slews[i])
    tl = (load - loads[j]) / (loads[j + 1] - loads[j])
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * tl
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * tl
    return low + (high - low) * ts


def worst(block, pin, related, slew, load):
    return max(interpolate(table(block, pin, related, kind), slew, load) for kind in ("cell_rise", "cell_fall"))


def worst_slew(block, pin, related, slew, load):
    return max(interpolate(table(block, pin, related, kind), slew, load)
               for kind in ("rise_transition", "fall_transition"))


def read_kit(seq, simple, invbuf):
    flop = read_cell(seq, "SDFHx1_ASAP7_75t_R")
    nand = read_cell(simple, "NAND2x1_ASAP7_75t_R")
    buffer = read_cell(invbuf, "BUFx4_ASAP7_75t_R")
    return flop, nand, buffer


def costs(kit, reach, clock_slew=50.0, data_slew=40.0, register_load=2.0):
    flop, nand, buffer = kit
    buffer_pin = float(re.search(r"pin \(A\).*?capacitance : ([\d.]+);", buffer, re.S).group(1))
    nand_pin = float(re.search(r"pin \(A\).*?capacitance : ([\d.]+);", nand, re.S).group(1))

    # tap: a wire to the cluster and a buffer input on the register output
    tap_load = reach * WIRE_CAP_FF + buffer_pin
    before = worst(flop, "QN", "CLK", clock_slew, register_load)
    after = worst(flop, "QN", "CLK", clock_slew, register_load + tap_load)
    slew_before = worst_slew(flop, "QN", "CLK", clock_slew, register_load)
    slew_after = worst_slew(flop, "QN", "CLK", clock_slew, register_load + tap_load)

    # join: the data net runs to the cluster and back, and its driver (an
    # x1 gate, as most of the logic has) takes the wire and a kit input
    length = 2 * reach
    wire_cap = length * WIRE_CAP_FF
    gate_before = worst(nand, "Y", "A", data_slew, register_load)
    gate = worst(nand, "Y", "A", data_slew, register_load + wire_cap + nand_pin)
    wire = 0.5 * length * WIRE_RES_KOHM * wire_cap + length * WIRE_RES_KOHM * nand_pin
    return {
        "tap_load": tap_load, "before": before, "after": after, "slew_before": slew_before,
        "slew_after": slew_after, "tap": after - before, "join_load": wire_cap + nand_pin,
        "gate_before": gate_before, "gate": gate, "wire": wire, "join": gate - gate_before + wire,
    }


def main():
    parser = argparse.ArgumentParser(description="Delay cost of a spare-cell tap and join at SS.")
    parser.add_argument("--seq", required=True, help="SS Liberty with SDFHx1")
    parser.add_argument("--simple", required=True, help="SS Liberty with NAND2x1")
    parser.add_argument("--invbuf", required=True, help="SS Liberty with BUFx4")
    parser.add_argument("--reach", type=float, default=20.0, help="um from a register to its cluster")
    parser.add_argument("--clock-slew", type=float, default=50.0, help="ps at the register clock pin")
    parser.add_argument("--data-slew", type=float, default=40.0, help="ps at a gate input")
    parser.add_argument("--register-load", type=float, default=2.0, help="fF on a register output")
    args = parser.parse_args()

    try:
        kit = read_kit(args.seq, args.simple, args.invbuf)
        cost = costs(kit, args.reach, args.clock_slew, args.data_slew, args.register_load)
    except (OSError, ValueError, AttributeError) as error:
        print(f"metal_change_cost: FAIL, {error}")
        return 1

    print(f"tap of {args.reach:.0f} um: {cost['tap_load']:.2f} fF on SDFHx1 QN, delay {cost['before']:.1f} -> "
          f"{cost['after']:.1f} ps (+{cost['tap']:.1f}), slew {cost['slew_before']:.1f} -> {cost['slew_after']:.1f} ps")
    print(f"join at {args.reach:.0f} um: {cost['join_load']:.2f} fF more on an x1 driver, "
          f"delay {cost['gate_before']:.1f} -> {cost['gate']:.1f} ps, wire {cost['wire']:.1f} ps, +{cost['join']:.1f} ps")
    print(f"tap_cost_ps {cost['tap']:.1f}")
    print(f"join_cost_ps {cost['join']:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
