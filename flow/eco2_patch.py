#!/usr/bin/env python3
# ==============================================================================
# eco2_patch.py
# Spare-cell patch of ECO 2 from the base netlist
# ==============================================================================

import argparse
import csv
import gzip
import math
import os
import random
import re
import sys
import threading

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist  # noqa: E402

# Round-lost bits whose join takes a sum formed at the carry, for speed
FAST_SUMS = ()

# Bypassed lost bits whose select pins take the bypass register's own nets
BYPASS_SELECTS = (0, 1)

# Round-lost bits whose select drives the macro pins' hold buffers itself
PIN_BUFFERS_DROPPED = ()

# How far west of the adder the registers of the operand's low bits stand,
# bits 0 to 3, um: the later a bit enters the carry chain, the nearer to the
# reduction its register can be.
LOW_OPERAND_WEST = (20.0, 25.0, 55.0, 55.0)

# Round-lost bits whose macro pins take one kit buffer in place of their
# hold buffers: the pins keep over 35 ps of hold at FF, and the kit buffer is
# about 20 ps faster at SS.
PIN_HOLD_BUFFERS_SWAPPED = (10,)

# Figure bits whose late rising edge takes A1, the OAI22's fastest input
FIGURE_ON_FAST_PIN = (0,)

# Figure bits that leave the reduction through a base inverter: one kit
# inverter on that inverter's input carries the figure the whole way, in
# place of two kit stages behind the base inverter.
FIGURE_ONE_STAGE = (2,)

# Operand registers whose scan output to the next flop of the chain goes
# through a kit cell beside the register, so that the carry chain's first
# register does not drive the chain's wire
SCAN_LOADS_BUFFERED = (0,)

SEQUENTIAL = ("SDF", "DFF", "fakeram", "ICG", "TIE", "DLL", "DHL")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
ARITH = "u_sample_arith"
VECTORS = 4096


def fail(message):
    sys.exit(f"eco2 patch: {message}")


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


# ==============================================================================
# Inputs
# ==============================================================================

class Design:
    def __init__(self, netlist_path, def_path, spares_path, libraries):
        self.read_netlist(netlist_path)
        self.read_places(def_path)
        self.read_spares(spares_path)
        self.read_functions(libraries)

    def read_netlist(self, path):
        design = netlist.read(path)
        self.inst = {}
        self.driver = {}
        self.loads = {}
        for instance in design.instances:
            pins = {}
            for pin, net in instance.pins.items():
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = net
            instance.pins = pins
            self.inst[instance.name] = instance
            for pin, net in pins.items():
                if pin in OUTPUTS or pin.startswith("rd_out"):
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def read_places(self, path):
        self.place = {}
        units = 1000.0
        with open(path) as source:
            inside = False
            for line in source:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if match:
                        name = match.group(1).replace("\\", "")
                        self.place[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
        if not self.place:
            fail(f"{path} has no placed component")

    def read_spares(self, path):
        self.spares = {}
        self.cluster_cells = {}
        with open(path) as source:
            for row in csv.DictReader(source, delimiter="\t"):
                self.spares[row["instance"]] = row
                self.cluster_cells.setdefault(row["cluster"], []).append(row["instance"])
        if not self.spares:
            fail(f"{path} lists no spare cell")
        self.cluster_place = {}
        for cluster, names in self.cluster_cells.items():
            xs = [float(self.spares[name]["x_um"]) for name in names]
            ys = [float(self.spares[name]["y_um"]) for name in names]
            self.cluster_place[cluster] = (sum(xs) / len(xs), sum(ys) / len(ys))

    def read_functions(self, paths):
        self.functions = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source:
                text = source.read()
            for match in re.finditer(r"\n\s*cell \((\w+?)_ASAP7_75t_\w+\)", text):
                start = match.end()
                end = text.find("\n  cell (", start)
                body = text[start:end if end > 0 else len(text)]
                for pin in re.finditer(r'pin \((\w+)\)\s*\{[^{}]*?direction : output;[^{}]*?function : "([^"]+)"', body):
                    self.functions.setdefault(match.group(1), {})[pin.group(1)] = pin.group(2)
        if "FAx1" not in self.functions:
            fail("the Liberty files hold no full adder function")

    def find(self, name):
        if name not in self.inst:
            fail(f"no instance {name} in the netlist")
        return self.inst[name]

    def pin_net(self, name, pin):
        instance = self.find(name)
        if pin not in instance.pins:
            fail(f"instance {name} has no pin {pin}")
        return instance.pins[pin]

    def is_leaf(self, net):
        driver = self.driver.get(net)
        return driver is None or self.inst[driver[0]].cell.startswith(SEQUENTIAL)

    def output_pin(self, name):
        for pin in self.inst[name].pins:
            if pin in OUTPUTS:
                return pin
        fail(f"instance {name} has no output")


# ==============================================================================
# Cones and bit-parallel evaluation
# ==============================================================================

def cone_cells(design, nets):
    cells = set()
    seen = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if design.is_leaf(net):
            continue
        name, pin = design.driver[net]
        cells.add(name)
        pending.extend(other for key, other in design.inst[name].pins.items() if key != pin)
    return cells


class Evaluator:
    """Evaluates nets over random vectors; pins may be redirected to other nets."""

    def __init__(self, design, leaves, redirect=None, gates=None, forced=None):
        self.design = design
        self.values = dict(leaves)
        self.redirect = redirect or {}
        self.gates = gates or {}
        self.forced = forced or {}
        self.mask = (1 << VECTORS) - 1
        self.values.update(self.forced)

    def net(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.gates:
            function, inputs = self.gates[net]
            value = self.apply(function, {pin: self.net(source) for pin, source in inputs.items()})
        elif self.design.is_leaf(net):
            fail(f"leaf net {net} has no value")
        else:
            name, pin = self.design.driver[net]
            instance = self.design.inst[name]
            function = self.design.functions[base_cell(instance.cell)][pin]
            inputs = {}
            for key, source in instance.pins.items():
                if key != pin and re.search(rf"\b{key}\b", function):
                    inputs[key] = self.net(self.redirect.get((name, key), source))
            value = self.apply(function, inputs)
        self.values[net] = value
        return value

    def apply(self, function, inputs):
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        return eval(expression, {}, inputs) & self.mask


# ==============================================================================
# Analysis of the base netlist
# ==============================================================================

class Change:
    def __init__(self, design):
        self.design = design
        self.flops = {
            "kind": [f"{ARITH}.s6_kind[{index}]$_DFF_P_" for index in range(3)],
            "info": [f"{ARITH}.s6_info[{index}]$_DFF_P_" for index in range(13)],
            "bypass": f"{ARITH}.s6_bypass$_DFF_P_",
            "sample": f"{ARITH}.s6_sample$_DFF_P_",
            "segment": f"{ARITH}.s6_segment_valid$_DFF_P_",
            "figure": [f"u_reduction.out_uncorrectable[{index}]$_DFFE_PP_" for index in range(4)],
            "early_sample": f"{ARITH}.s5_sample$_DFF_P_",
            "early_segment": f"{ARITH}.s5_segment_valid$_DFF_P_",
            "early_info": [f"{ARITH}.s5_info[{index}]$_DFF_P_" for index in range(13)],
        }
        self.figure_next = [design.pin_net(name, "D") for name in self.flops["figure"]]
        self.registers = {}
        self.polarity = {}
        self.lost_flops = [f"{ARITH}.s7_word[{66 + index}]$_DFF_P_" for index in range(13)]
        self.round_flops = [f"{ARITH}.s7_word[{105 + index}]$_DFF_P_" for index in range(13)]
        self.flag_flop = f"{ARITH}.s7_word[118]$_DFF_P_"
        self.loss_round_flop = f"{ARITH}.s7_loss_round$_DFF_P_"
        self.lost_d = [design.pin_net(name, "D") for name in self.lost_flops]
        self.round_d = [design.pin_net(name, "D") for name in self.round_flops]
        self.flag_d = design.pin_net(self.flag_flop, "D")
        self.loss_round_d = design.pin_net(self.loss_round_flop, "D")

    # Kit flops that hold the range flag and the operand's low bits
    def take_registers(self, names, polarity):
        self.registers = dict(names)
        self.polarity = dict(polarity)
        self.leaf_values()

    def qn(self, name):
        return self.design.pin_net(name, "QN")

    # Random values on the QN nets of every register and macro output. A
    # third of the vectors hold mostly ones and a third mostly zeros, so
    # that wide terms such as a zero count take both values.
    def leaf_values(self):
        rng = random.Random(1)
        self.leaves = {}
        third = VECTORS // 3
        sparse_part = (1 << third) - 1
        dense_part = ((1 << (2 * third)) - 1) ^ sparse_part
        uniform_part = ((1 << VECTORS) - 1) ^ sparse_part ^ dense_part

        def draw():
            words = [rng.getrandbits(VECTORS) for _ in range(3)]
            return ((words[0] & words[1] & words[2] & sparse_part) | ((words[0] | words[1] | words[2]) & dense_part)
                    | (words[0] & uniform_part))
        nets = self.lost_d + self.round_d + [self.flag_d, self.loss_round_d]
        for name in [self.flops["sample"], self.flops["segment"], self.flops["early_sample"],
                     self.flops["early_segment"]] + self.flops["figure"] + self.flops["early_info"]:
            nets.append(self.qn(name))
        nets.extend(self.figure_next)
        for name in self.registers.values():
            nets.append(self.qn(name))
        for cell in sorted(cone_cells(self.design, nets)):
            for pin, net in sorted(self.design.inst[cell].pins.items()):
                if self.design.is_leaf(net) and net not in self.leaves:
                    self.leaves[net] = draw()
        for net in nets:
            if self.design.is_leaf(net) and net not in self.leaves:
                self.leaves[net] = draw()
        self.mask = (1 << VECTORS) - 1

    def true(self, name):
        return ~self.leaves[self.qn(name)] & self.mask

    def model_terms(self):
        mask = self.mask
        bypass = self.true(self.flops["bypass"])
        self.bypass = bypass
        self.state_lost = [(bypass & self.true(f"{ARITH}.s7_word[{66 + i}]$_DFF_P_"))
                           | (~bypass & mask & self.true(f"{ARITH}.s6_read_word[{66 + i}]$_DFF_P_"))
                           for i in range(13)]
        flag = 118
        self.state_flag = ((bypass & self.true(f"{ARITH}.s7_word[{flag}]$_DFF_P_"))
                           | (~bypass & mask & self.true(f"{ARITH}.s6_read_word[{flag}]$_DFF_P_")))
        self.count = [self.true(name) for name in self.flops["info"]]
        if not self.registers:
            return
        # Registered terms: the range flag register takes the flag, so its QN
        # is the complement, and an operand register's QN carries the operand
        # or its complement as its polarity says.
        self.range_slot = self.true(self.registers["range_slot"])
        self.operand = []
        for i in range(13):
            output = self.leaves[self.qn(self.registers[f"operand{i}"])]
            self.operand.append(output if self.polarity[i] == "+" else ~output & mask)
        self.low = self.operand[:4]
        self.lost_sum = []
        carry = 0
        for i in range(13):
            a, b = self.state_lost[i], self.operand[i]
            self.lost_sum.append(a ^ b ^ carry)
            carry = (a & b) | (a & carry) | (b & carry)
        self.round_source = list(self.lost_sum)
        nonzero = self.low[0] | self.low[1] | self.low[2] | self.low[3]
        self.new_flag = self.state_flag | (self.range_slot & nonzero)
        early_slot = self.true(self.flops["early_sample"]) & self.true(self.flops["early_segment"])
        self.early_slot = early_slot
        self.early_info = [self.true(name) for name in self.flops["early_info"]]

    def analyse(self):
        design = self.design
        self.model_terms()
        base = Evaluator(design, self.leaves)
        for net in self.lost_d + self.round_d + [self.flag_d, self.loss_round_d] + self.figure_next:
            base.net(net)
        self.figure_value = [base.net(net) for net in self.figure_next]

        # Nets of the state fields, found by value
        self.lost_cone = cone_cells(design, self.lost_d)
        self.state_lost_net = []
        for i in range(13):
            matches = [net for net, value in base.values.items()
                       if value == self.state_lost[i] and not design.is_leaf(net)]
            if len(matches) != 1:
                fail(f"lost bit {i}: {len(matches)} nets carry the bypassed state")
            self.state_lost_net.append(matches[0])
        matches = [net for net, value in base.values.items()
                   if value == self.state_flag and not design.is_leaf(net)]
        if len(matches) != 1:
            fail(f"loss-in-round flag: {len(matches)} nets carry the bypassed state")
        self.state_flag_net = matches[0]

        # Control inputs of the loss adder and lost select, and where they enter
        control = set(self.flops["kind"] + self.flops["info"])
        support = {}

        def support_of(net):
            if net in support:
                return support[net]
            support[net] = frozenset()
            if design.is_leaf(net):
                driver = design.driver.get(net)
                result = frozenset([driver[0]]) if driver else frozenset([("port", net)])
            else:
                name, pin = design.driver[net]
                result = frozenset()
                for key, other in design.inst[name].pins.items():
                    if key != pin:
                        result |= support_of(other)
            support[net] = result
            return result

        self.boundary = {}
        for cell in sorted(self.lost_cone):
            output = design.inst[cell].pins[design.output_pin(cell)]
            if support_of(output) <= control:
                continue
            for pin, net in design.inst[cell].pins.items():
                if pin == design.output_pin(cell):
                    continue
                found = support_of(net)
                if found and found <= control:
                    self.boundary.setdefault(net, []).append((cell, pin))

        # Each entry's value on a range slot: kind as a loss report, the info
        # field replaced by the figure in bits 3:0 and zeros above
        self.entries = []
        loss_kind = {0: 0, 1: 1, 2: 0}
        for net in sorted(self.boundary):
            found = support_of(net)
            kinds = [name for name in self.flops["kind"] if name in found]
            infos = [index for index, name in enumerate(self.flops["info"]) if name in found]
            value = base.net(net)
            if kinds and not infos:
                forced = {}
                for index, name in enumerate(self.flops["kind"]):
                    forced[self.qn(name)] = 0 if loss_kind[index] else self.mask
                probe = Evaluator(design, self.leaves, forced=forced)
                constant = probe.net(net)
                if constant not in (0, self.mask):
                    fail(f"entry {net} is not constant for a loss report")
                self.entries.append({"net": net, "kind": "select", "range": 1 if constant else 0})
            elif infos and not kinds and len(infos) == 1:
                index = infos[0]
                if value == self.count[index]:
                    polarity = "+"
                elif value == ~self.count[index] & self.mask:
                    polarity = "-"
                else:
                    fail(f"entry {net} is no plain copy of info bit {index}")
                self.entries.append({"net": net, "kind": "operand", "bit": index, "polarity": polarity})
            else:
                fail(f"entry {net} depends on {sorted(found)}")

        # Sum nets of the adder, for the round-lost join
        self.sum_net = []
        for i in range(13):
            matches = []
            for net, value in base.values.items():
                driver = design.driver.get(net)
                if not driver or driver[0] not in self.lost_cone:
                    continue
                if value == self.plain_sum(i):
                    matches.append(net)
            self.sum_net.append(sorted(matches)[0] if matches else None)

        # Carries into each bit, for the round-lost join
        self.carry_net = [None]
        self.carry_nets = [{}]
        carry = 0
        for i in range(12):
            a, b = self.state_lost[i], self.count[i]
            carry = (a & b) | (a & carry) | (b & carry)
            found = []
            for net, value in base.values.items():
                driver = design.driver.get(net)
                if not driver or driver[0] not in self.lost_cone:
                    continue
                inverter = base_cell(design.inst[driver[0]].cell).startswith("INV")
                if value == carry:
                    found.append((inverter, net, "+"))
                elif value == ~carry & self.mask:
                    found.append((inverter, net, "-"))
            if not found:
                fail(f"no net carries into lost bit {i + 1}")
            self.carry_net.append(sorted(found)[0][1:])
            nets = {}
            for _, net, polarity in sorted(found):
                nets.setdefault(polarity, net)
            self.carry_nets.append(nets)

        # Round-lost pins on the bypassed lost bits
        self.round_pins = []
        for i in range(13):
            cells = cone_cells(design, [self.round_d[i]])
            pins = [(cell, pin) for cell in sorted(cells) for pin, net in sorted(design.inst[cell].pins.items())
                    if net == self.state_lost_net[i] and pin != design.output_pin(cell)]
            if not pins:
                fail(f"round-lost bit {i} reads no bypassed lost bit")
            self.round_pins.append(pins)

        self.flag_pins = list(design.loads.get(self.state_flag_net, []))
        self.base = base

    def plain_sum(self, i):
        if not hasattr(self, "_plain"):
            self._plain = []
            carry = 0
            for k in range(13):
                a, b = self.state_lost[k], self.count[k]
                self._plain.append(a ^ b ^ carry)
                carry = (a & b) | (a & carry) | (b & carry)
        return self._plain[i]


# ==============================================================================
# Gates and spare assignment
# ==============================================================================

# Kit cells that can take each function, with the pin order of the function
IMPLEMENTATIONS = {
    "NOR2": [("NOR2x1", ["A", "B"]), ("AOI22x1", ["A1", "B1"], {"A2": "A1", "B2": "B1"})],
    "NAND2": [("NAND2x1", ["A", "B"]), ("OAI22x1", ["A1", "B1"], {"A2": "A1", "B2": "B1"})],
    "INV": [("INVx2", ["A"])],
    "BUF": [("BUFx4", ["A"])],
    "AO22": [("AO22x1", ["A1", "A2", "B1", "B2"])],
    "AOI22": [("AOI22x1", ["A1", "A2", "B1", "B2"])],
    "OAI22": [("OAI22x1", ["A1", "A2", "B1", "B2"])],
    "OR2": [("AO22x1", ["A1", "B1"], {"A2": "A1", "B2": "B1"})],
    "XOR2": [("XOR2x2", ["A", "B"])],
    "XNOR2": [("XNOR2x2", ["A", "B"])],
}

class Gate:
    def __init__(self, label, function, inputs, output, anchor):
        self.label = label
        self.function = function
        self.inputs = inputs
        self.output = output
        self.anchor = anchor
        self.spare = None
        self.master = None
        self.pins = None


class Patch:
    def __init__(self, design, change):
        self.design = design
        self.change = change
        self.gates = []
        self.moves = []
        self.used = set()

    def center(self, cells):
        points = [self.design.place[cell] for cell in cells if cell in self.design.place]
        if not points:
            fail(f"no placed cell among {cells[:3]}")
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def gate(self, label, function, inputs, anchor):
        output = f"eco2_{label}"
        self.gates.append(Gate(label, function, inputs, output, anchor))
        return output

    def move(self, cell, pin, new_net):
        old = self.design.pin_net(cell, pin)
        self.moves.append((cell, pin, old, new_net))

    def complement(self, net):
        """A net of the base that carries the complement of net, if one exists."""
        design = self.design
        driver = design.driver.get(net)
        if driver and base_cell(design.inst[driver[0]].cell).startswith("INV"):
            source = design.inst[driver[0]].pins["A"]
            return source
        for cell, pin in design.loads.get(net, []):
            if base_cell(design.inst[cell].cell).startswith("INV") and pin == "A":
                return design.inst[cell].pins["Y"]
        return None

    # The operand bits take kit flops nearest the adder, the low bits and the
    # bits with the tightest entries first, and the range flag last. A flop's
    # QN carries the operand where most of its entry pins want it so.
    def reserve_registers(self):
        design = self.design
        change = self.change
        self.adder = self.center([design.driver[net][0] for net in change.lost_d])
        free = sorted(name for name, row in design.spares.items() if base_cell(row["master"]) == "SDFHx1")
        order = [0, 1, 2, 3, 6, 10, 5, 7, 9, 8, 4, 12, 11]
        # The low bits' registers split the figure's path from the reduction:
        # their data must arrive within the S5 cycle, their outputs ahead of
        # the adder's carry chain.
        taken = {}
        for label in [f"operand{i}" for i in order] + ["range_slot"]:
            anchor = self.adder
            if label in ("operand0", "operand1", "operand2", "operand3"):
                anchor = (self.adder[0] - LOW_OPERAND_WEST[int(label[-1])], self.adder[1])
            best = min(free, key=lambda name: (abs(float(design.spares[name]["x_um"]) - anchor[0])
                                               + abs(float(design.spares[name]["y_um"]) - anchor[1]), name))
            free.remove(best)
            taken[label] = best
        self.registers = taken
        return taken

    def choose_polarity(self, entries):
        polarity = {}
        for i in range(13):
            pins = {"+": 0, "-": 0}
            for entry in entries:
                if entry["kind"] == "operand" and entry["bit"] == i:
                    pins[entry["polarity"]] += len(self.change.boundary[entry["net"]])
            polarity[i] = "+" if pins["+"] >= pins["-"] else "-"
        return polarity

    def register(self, label, data):
        name = self.registers[label]
        output = self.design.pin_net(name, "QN")
        gate = Gate(label + "_register", "FLOP", [data], output, self.design.place[name])
        gate.spare = name
        gate.master = self.design.spares[name]["master"]
        gate.cluster = self.design.spares[name]["cluster"]
        gate.pins = {"D": data, "QN": output}
        self.fixed.append(gate)
        return output

    def build(self):
        design = self.design
        change = self.change
        self.fixed = []
        adder = self.adder
        west = (adder[0] - LOW_OPERAND_WEST[0], adder[1])
        early = self.center([change.flops["early_sample"], change.flops["early_segment"]] + change.flops["early_info"])
        joins = self.center([cell for pins in change.round_pins for cell, _ in pins])

        # Range flag and operand one stage ahead, from the S5 flags and info
        # field and from the reduction's next figure
        early_flag = self.gate("early_range_flag", "NOR2", [change.qn(change.flops["early_sample"]),
                                                             change.qn(change.flops["early_segment"])], early)
        early_slot = self.gate("early_range_slot", "BUF", [early_flag], early)
        early_flag_n = self.gate("early_range_flag_n", "INV", [early_flag], early)
        early_slot_n = self.gate("early_range_slot_n", "BUF", [early_flag_n], early)
        not_slot_register = self.register("range_slot", early_slot)
        not_slot = self.gate("range_slot_n", "BUF", [not_slot_register], adder)
        slot = self.gate("range_slot", "INV", [not_slot_register], adder)

        self.outputs = {}
        for i in range(13):
            end = design.place[self.registers[f"operand{i}"]]
            info_n = change.qn(change.flops["early_info"][i])
            info = self.complement(info_n)
            if i < 4:
                name = change.flops["figure"][i]
                start = design.place[name]
                middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
                # Two inverting stages carry the figure true, one its complement.
                if change.polarity[i] == "+":
                    if info is None:
                        fail(f"S5 info bit {i} has no true net")
                    if i in FIGURE_ONE_STAGE:
                        driver, _ = design.driver[change.figure_next[i]]
                        if not base_cell(design.inst[driver].cell).startswith("INV"):
                            fail(f"figure bit {i} is not driven by an inverter")
                        figure = self.gate(f"figure{i}", "INV", [design.inst[driver].pins["A"]],
                                           design.place[driver])
                    else:
                        tap = self.gate(f"figure{i}_tap", "INV", [change.figure_next[i]], start)
                        figure = self.gate(f"figure{i}", "INV", [tap], middle)
                    if i in FIGURE_ON_FAST_PIN:
                        inputs = [figure, early_slot_n, early_slot, info]
                    else:
                        inputs = [early_slot, info, early_slot_n, figure]
                    data = self.gate(f"operand{i}_next_n", "OAI22", inputs, end)
                else:
                    tap = self.gate(f"figure{i}_tap", "INV", [change.figure_next[i]], start)
                    figure = self.gate(f"figure{i}_n", "BUF", [tap], middle)
                    data = self.gate(f"operand{i}_next", "AOI22", [early_slot, figure, early_slot_n, info_n], end)
            elif change.polarity[i] == "+":
                if info is None:
                    fail(f"S5 info bit {i} has no true net")
                data = self.gate(f"operand{i}_next_n", "NAND2", [early_slot_n, info], end)
            else:
                data = self.gate(f"operand{i}_next", "NOR2", [early_slot, info_n], end)
            self.outputs[i] = self.register(f"operand{i}", data)

        def operand_true(i, anchor):
            if change.polarity[i] == "+":
                return self.outputs[i]
            if ("inverse", i) not in self.outputs:
                self.outputs[("inverse", i)] = self.gate(f"operand{i}_inverse", "INV", [self.outputs[i]], anchor)
            return self.outputs[("inverse", i)]

        def operand_false(i, anchor):
            if change.polarity[i] == "-":
                return self.outputs[i]
            if ("inverse", i) not in self.outputs:
                self.outputs[("inverse", i)] = self.gate(f"operand{i}_inverse", "INV", [self.outputs[i]], anchor)
            return self.outputs[("inverse", i)]


        # The carry chain starts at the bypassed lost bits 0 and 1, whose
        # select comes through a buffer tree of 46 loads. Their select pins
        # move to the bypass register's own output and its first inverter,
        # which carry the same values.
        fast_false = change.qn(change.flops["bypass"])
        fast_true = self.complement(fast_false)
        if fast_true is None:
            fail("the bypass register has no inverter at its output")
        for i in BYPASS_SELECTS:
            name, _ = design.driver[change.state_lost_net[i]]
            for key, source in sorted(design.inst[name].pins.items()):
                if key in OUTPUTS or source in (fast_true, fast_false):
                    continue
                value = change.base.net(source)
                if value == change.bypass:
                    self.move(name, key, fast_true)
                elif value == ~change.bypass & change.mask:
                    self.move(name, key, fast_false)

        # Adder entries
        self.operand_net = {}
        for entry in change.entries:
            net = entry["net"]
            loads = change.boundary[net]
            anchor = self.center([cell for cell, _ in loads])
            remaining = [load for load in design.loads.get(net, []) if load not in loads]
            if entry["kind"] == "select":
                label = f"select_{net.strip('_')}"
                if entry["range"]:
                    new = self.gate(label, "OR2", [net, slot], anchor)
                else:
                    inverted = self.gate(label + "_n", "NAND2", [net, not_slot], anchor)
                    new = self.gate(label, "INV", [inverted], anchor)
            else:
                bit = entry["bit"]
                if entry["polarity"] == "+":
                    new = operand_true(bit, anchor)
                else:
                    new = operand_false(bit, anchor)
            for cell, pin in loads:
                self.move(cell, pin, new)

        # Loss-in-round flag, set by a range slot with a nonzero figure. The
        # figure is tested beside its registers, and the flag's loads lie
        # 35 um apart, so each group takes an OR of its own.
        low = [operand_true(i, west) for i in range(4)]
        zero_low = self.gate("figure_low_zero", "NOR2", low[0:2], west)
        zero_high = self.gate("figure_high_zero", "NOR2", low[2:4], west)
        nonzero = self.gate("figure_nonzero", "NAND2", [zero_low, zero_high], west)
        groups = {}
        for cell, pin in change.flag_pins:
            x, y = design.place[cell]
            groups.setdefault(round(y / 30.0), []).append((cell, pin))
        for key in sorted(groups):
            anchor = self.center([cell for cell, _ in groups[key]])
            flag = self.gate(f"loss_in_round{key}", "AO22", [slot, nonzero, change.state_flag_net,
                                                            change.state_flag_net], anchor)
            for cell, pin in groups[key]:
                self.move(cell, pin, flag)

        # Round-lost join at the adder's sum where it has a net of its own,
        # else at the lost select's output, ahead of any buffer to the
        # register and the macros
        self.from_select = []
        for i in range(13):
            anchor = self.center([cell for cell, _ in change.round_pins[i]])
            source = change.sum_net[i]
            if i in FAST_SUMS:
                # sum = carry ? !half : half, as one inverting gate on the late carry
                true_carry = change.carry_nets[i].get("+")
                false_carry = change.carry_nets[i].get("-")
                if true_carry is None:
                    true_carry = self.gate(f"round_lost{i}_carry", "INV", [false_carry], anchor)
                if false_carry is None:
                    false_carry = self.gate(f"round_lost{i}_carry_n", "INV", [true_carry], anchor)
                operand = operand_true(i, anchor)
                half = self.gate(f"round_lost{i}_half", "XOR2", [change.state_lost_net[i], operand], anchor)
                half_n = self.gate(f"round_lost{i}_half_n", "XNOR2", [change.state_lost_net[i], operand], anchor)
                source = self.gate(f"round_lost{i}", "AOI22", [true_carry, half, false_carry, half_n], anchor)
            elif source is None:
                source = change.lost_d[i]
                while base_cell(design.inst[design.driver[source][0]].cell).startswith("BUF"):
                    source = design.inst[design.driver[source][0]].pins["A"]
                self.from_select.append(i)
            for cell, pin in change.round_pins[i]:
                self.move(cell, pin, source)

    # Behind the round-lost select of the latest bits, a buffer feeds both
    # macro pins or their hold buffers. The select drives those directly, and
    # the buffer is left dead: that gives back its delay, and the macro pins'
    # hold keeps the margin at FF.
    def drop_pin_buffers(self):
        design = self.design
        for i in PIN_BUFFERS_DROPPED:
            net = self.change.round_d[i]
            buffers = [cell for cell, pin in design.loads.get(net, [])
                       if base_cell(design.inst[cell].cell).startswith("BUF")]
            if len(buffers) != 1:
                fail(f"round-lost bit {i} has {len(buffers)} buffers at its select")
            output = design.inst[buffers[0]].pins["Y"]
            loads = design.loads.get(output, [])
            if not loads or any(not (base_cell(design.inst[cell].cell).startswith("HB")
                                     or design.inst[cell].cell.startswith("fakeram")) for cell, _ in loads):
                fail(f"the buffer {buffers[0]} of round-lost bit {i} drives more than the macro pins")
            for cell, pin in loads:
                self.move(cell, pin, net)

    def priority(self, gate):
        exact = ["round_lost10", "round_lost6", "round_lost6_carry", "loss_in_round2", "round_lost10_carry", "round_lost6", "round_lost6_carry",
                 "round_lost12", "round_lost12_carry", "range_slot"]
        if gate.label in exact:
            return exact.index(gate.label)
        for rank, prefix in enumerate(["select_", "operand", "figure", "early", "round_lost"]):
            if gate.label.startswith(prefix):
                return len(exact) + rank
        return len(exact) + 5

    def assign(self):
        design = self.design
        self.free = {}
        for name, row in design.spares.items():
            master = base_cell(row["master"])
            self.free.setdefault(row["cluster"], {}).setdefault(master, []).append(name)
        for cluster in self.free.values():
            for names in cluster.values():
                names.sort()
        for gate in sorted(self.gates, key=self.priority):
            self.assign_gate(gate)

    def assign_gate(self, gate):
        design = self.design
        best = None
        for cluster, (x, y) in sorted(design.cluster_place.items()):
            distance = abs(x - gate.anchor[0]) + abs(y - gate.anchor[1])
            for rank, option in enumerate(IMPLEMENTATIONS[gate.function]):
                if self.free[cluster].get(option[0]):
                    key = (distance + 6.0 * rank, cluster, rank)
                    if best is None or key < best[0]:
                        best = (key, cluster, option)
                    break
        if best is None:
            fail(f"no kit cell left for {gate.label}")
        _, cluster, option = best
        master = option[0]
        gate.spare = self.free[cluster][master].pop(0)
        gate.master = design.spares[gate.spare]["master"]
        gate.cluster = cluster
        pins = {}
        for pin, net in zip(option[1], gate.inputs):
            pins[pin] = net
        for pin, same in (option[2] if len(option) > 2 else {}).items():
            pins[pin] = pins[same]
        pins["Y"] = gate.output
        gate.pins = pins

    # The scan loads of the listed operand registers move to a kit buffer of
    # the register's own cluster, ahead of the clusters' slot buffers.
    def buffer_scan_outputs(self):
        design = self.design
        for i in SCAN_LOADS_BUFFERED:
            name = self.registers[f"operand{i}"]
            output = self.outputs[i]
            scan_loads = [(cell, pin) for cell, pin in design.loads.get(output, []) if pin == "SI"]
            if not scan_loads:
                fail(f"operand register {i} drives no scan input")
            gate = Gate(f"scan_out_operand{i}", "BUF", [output], f"eco2_scan_out_operand{i}", design.place[name])
            self.assign_gate(gate)
            self.gates.append(gate)
            for cell, pin in scan_loads:
                self.move(cell, pin, gate.output)

    def swap_pin_hold_buffers(self):
        design = self.design
        for i in PIN_HOLD_BUFFERS_SWAPPED:
            net = self.change.round_d[i]
            buffers = [cell for cell, pin in design.loads.get(net, [])
                       if base_cell(design.inst[cell].cell).startswith("BUF")]
            if len(buffers) != 1:
                fail(f"round-lost bit {i} has {len(buffers)} buffers at its select")
            source = design.inst[buffers[0]].pins["Y"]
            holds = [cell for cell, _ in design.loads.get(source, [])]
            if not holds or any(not base_cell(design.inst[cell].cell).startswith("HB") for cell in holds):
                fail(f"the buffer {buffers[0]} of round-lost bit {i} drives more than hold buffers")
            pins = []
            for cell in holds:
                loads = design.loads.get(design.inst[cell].pins["Y"], [])
                if len(loads) != 1 or not design.inst[loads[0][0]].cell.startswith("fakeram"):
                    fail(f"the hold buffer {cell} of round-lost bit {i} drives more than one macro pin")
                pins.extend(loads)
            gate = Gate(f"round_lost{i}_pins", "BUF", [source], f"eco2_round_lost{i}_pins", self.center(holds))
            self.assign_gate(gate)
            self.gates.append(gate)
            for cell, pin in pins:
                self.move(cell, pin, gate.output)

    # The S5 range flags reach the data gates of every operand register, which
    # lie in a dozen clusters, so each cluster takes them through a buffer of
    # its own.
    def localize(self, net):
        design = self.design
        groups = {}
        for gate in self.gates + self.fixed:
            if gate.output == net:
                home = gate.cluster
        for gate in self.gates + self.fixed:
            for pin, value in gate.pins.items():
                if value == net and pin not in ("Y", "QN"):
                    groups.setdefault(gate.cluster, []).append((gate, pin))
        for cluster in sorted(groups):
            if cluster == home:
                continue
            buffer = Gate(f"{net[len('eco2_'):]}_{cluster}", "BUF", [net], f"{net}_{cluster}",
                          design.cluster_place[cluster])
            self.assign_gate(buffer)
            self.gates.append(buffer)
            for gate, pin in groups[cluster]:
                gate.pins[pin] = buffer.output

    # ==========================================================================
    # Check against the rule
    # ==========================================================================

    def check(self):
        design = self.design
        change = self.change
        redirect = {(cell, pin): new for cell, pin, old, new in self.moves}
        gates = {}
        for gate in self.gates:
            function = design.functions[base_cell(gate.master)]["Y"]
            inputs = {pin: net for pin, net in gate.pins.items() if pin != "Y"}
            for pin in re.findall(r"\b[A-Z]\w*\b", function):
                inputs.setdefault(pin, "eco2_tie_low")
            gates[gate.output] = (function, inputs)
        leaves = dict(change.leaves)
        leaves["eco2_tie_low"] = 0
        patched = Evaluator(design, leaves, redirect=redirect, gates=gates)
        mask = change.mask
        failures = []

        # Release 1.5 terms with the operand taken from the registers
        forced = {change.qn(change.flops["info"][i]): ~change.operand[i] & mask for i in range(13)}
        low_base = Evaluator(design, change.leaves, forced=forced)
        for i in range(13):
            got = patched.net(change.lost_d[i])
            want = (change.range_slot & change.lost_sum[i]) | (~change.range_slot & mask & low_base.net(change.lost_d[i]))
            if got != want:
                failures.append(f"lost bit {i}")
        for i in range(13):
            got = patched.net(change.round_d[i])
            if i in self.from_select:
                source = (change.range_slot & change.lost_sum[i]) | (~change.range_slot & mask & low_base.net(change.lost_d[i]))
            else:
                source = change.lost_sum[i]
            want = Evaluator(design, change.leaves, forced={change.state_lost_net[i]: source}).net(change.round_d[i])
            if got != want:
                failures.append(f"round-lost bit {i}")
        for flop, net, label in ((change.flag_flop, change.flag_d, "loss-in-round flag"),
                                 (change.loss_round_flop, change.loss_round_d, "loss-round register")):
            got = patched.net(redirect.get((flop, "D"), net))
            want = Evaluator(design, change.leaves, forced={change.state_flag_net: change.new_flag}).net(net)
            if got != want:
                failures.append(label)

        # Next state of the registers, one stage ahead
        for gate in self.fixed:
            got = patched.net(gate.pins["D"])
            if gate.label == "range_slot_register":
                want = change.early_slot
            else:
                i = int(gate.label[len("operand"):-len("_register")])
                figure = change.figure_value[i] if i < 4 else 0
                value = (change.early_slot & figure) | (~change.early_slot & mask & change.early_info[i])
                want = ~value & mask if change.polarity[i] == "+" else value
            if got != want:
                failures.append(gate.label)
        return failures

    # Nets of the base that lose every load are reported, since their driver would be left dead.
    def dead_drivers(self):
        lost = {}
        for cell, pin, old, new in self.moves:
            lost.setdefault(old, set()).add((cell, pin))
        gained = {net for gate in self.gates + self.fixed for pin, net in gate.pins.items() if pin not in ("Y", "QN")}
        dead = []
        for net, pins in lost.items():
            if net in gained:
                continue
            if set(self.design.loads.get(net, [])) <= pins:
                dead.append(net)
        return dead

    # A base gate left without loads keeps its place: its output is opened
    # and its inputs go to the tie net of the nearest kit cluster.
    def dead_gates(self, nets):
        design = self.design
        gates = []
        for net in nets:
            name, pin = design.driver[net]
            x, y = design.place[name]
            cluster = min(design.cluster_place, key=lambda key: (abs(design.cluster_place[key][0] - x)
                                                                 + abs(design.cluster_place[key][1] - y), key))
            tie = [cell for cell in design.cluster_cells[cluster] if base_cell(design.spares[cell]["master"]) == "TIELOx1"]
            if len(tie) != 1:
                fail(f"cluster {cluster} has {len(tie)} tie cells")
            inputs = {key: value for key, value in design.inst[name].pins.items() if key != pin}
            gates.append((name, pin, net, inputs, design.inst[tie[0]].pins["L"]))
        return gates

    def write(self, path, sources):
        with open(path, "w") as out:
            out.write("# ==============================================================================\n")
            out.write(f"# {os.path.basename(path)}\n")
            out.write("# Spare-cell patch of ECO 2, generated\n")
            out.write("# ==============================================================================\n")
            out.write(f"# Generated by flow/eco2_patch.py from {', '.join(sources)}.\n")
            out.write("# gate: kit cell, master, label, pins (new nets start with eco2_)\n")
            out.write("# move: base pin, the net it leaves, the net it joins\n")
            out.write("# dead: base gate left without loads, its output net, and the tie net for its inputs\n\n")
            for gate in self.fixed + self.gates:
                pins = " ".join(f"{pin}={net}" for pin, net in sorted(gate.pins.items()))
                out.write(f"gate {gate.spare} {gate.master} {gate.label} {pins}\n")
            out.write("\n")
            for cell, pin, old, new in self.moves:
                out.write(f"move {cell}/{pin} {old} {new}\n")
            if self.dead:
                out.write("\n")
            for name, pin, net, inputs, tie in self.dead:
                out.write(f"dead {name} {pin}={net} {tie}\n")


# The rule check must fail on a patch that leaves one operand entry on the
# info field, and on one that leaves the loss flag's pins where they were.
def self_test(patch):
    moves = list(patch.moves)
    cases = [
        ("an operand entry left on the info field",
         next(move for move in moves if move[3].startswith("eco2_operand") or move[3] in patch.outputs.values())),
        ("the loss flag left without the range's figure",
         next(move for move in moves if move[3].startswith("eco2_loss_in_round"))),
    ]
    for label, undone in cases:
        patch.moves = [move for move in moves if move is not undone]
        failures = patch.check()
        patch.moves = moves
        if not failures:
            fail(f"self-test: the check passes with {label}")
        print(f"eco2 patch self-test: {label} fails the check at {', '.join(failures[:3])}")


def main():
    parser = argparse.ArgumentParser(description="Spare-cell patch of ECO 2")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rtl-patch", required=True,
                        help="the RTL patch, whose operand register polarity must be the patch's")
    parser.add_argument("--self-test", action="store_true",
                        help="also check that the rule check fails on two broken copies of the patch")
    args = parser.parse_args()

    design = Design(args.netlist, args.def_path, args.spares, args.liberty)
    change = Change(design)
    patch = Patch(design, change)
    change.leaf_values()
    change.analyse()
    registers = patch.reserve_registers()
    polarity = patch.choose_polarity(change.entries)
    change.take_registers(registers, polarity)
    inverted = "".join("1" if polarity[i] == "+" else "0" for i in reversed(range(13)))
    with open(args.rtl_patch) as source:
        found = re.search(r"OPERAND_HELD_INVERTED = 13'b([01]{13})", source.read())
    if not found or found.group(1) != inverted:
        fail(f"the RTL patch must hold the operand inverted at 13'b{inverted}, "
             f"not {found.group(1) if found else 'nowhere'}")
    change.analyse()
    patch.build()
    patch.drop_pin_buffers()
    patch.assign()
    patch.buffer_scan_outputs()
    patch.localize("eco2_early_range_slot")
    patch.localize("eco2_early_range_slot_n")
    patch.swap_pin_hold_buffers()
    failures = patch.check()
    if args.self_test:
        self_test(patch)
    dead = patch.dead_drivers()
    patch.dead = patch.dead_gates(dead)

    with open(args.report, "w") as report:
        report.write(f"entries of the adder and select: {len(change.entries)}\n")
        for entry in change.entries:
            report.write(f"  {entry}\n")
        for i in range(13):
            report.write(f"lost bit {i}: state {change.state_lost_net[i]}, sum {change.sum_net[i]}, "
                         f"round-lost pins {change.round_pins[i]}\n")
        report.write(f"loss-in-round state {change.state_flag_net}, pins {change.flag_pins}\n")
        for gate in patch.fixed + patch.gates:
            x, y = design.cluster_place[gate.cluster]
            report.write(f"gate {gate.label:24s} {gate.function:6s} {gate.spare:28s} cluster {gate.cluster:>3s} "
                         f"({x:.1f}, {y:.1f}) anchor ({gate.anchor[0]:.1f}, {gate.anchor[1]:.1f})\n")
        report.write(f"moves: {len(patch.moves)}\n")
        report.write(f"dead drivers: {dead}\n")
        report.write(f"check against the rule over {VECTORS} random vectors: "
                     f"{'pass' if not failures else 'FAIL ' + ', '.join(failures)}\n")
    if failures:
        fail(f"the patch differs from the rule at {', '.join(failures)}")

    patch.write(args.output, [os.path.basename(args.netlist), os.path.basename(args.def_path),
                              os.path.basename(args.spares)])
    print(f"eco2 patch: {len(patch.gates) + len(patch.fixed)} kit cells, {len(patch.moves)} moved pins, "
          f"checked over {VECTORS} vectors")


def run():
    try:
        main()
    except SystemExit as stop:
        run.status = stop.code if isinstance(stop.code, int) else 1
        if not isinstance(stop.code, int):
            print(stop.code, file=sys.stderr)
    except Exception:
        import traceback
        traceback.print_exc()
        run.status = 1


if __name__ == "__main__":
    threading.stack_size(512 * 1024 * 1024)
    sys.setrecursionlimit(200000)
    run.status = 0
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(run.status)
