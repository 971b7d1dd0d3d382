#!/usr/bin/env python3
# ==============================================================================
# power_groups.py
# Sign-off power by group, clock gating and macros
# ==============================================================================

import argparse
import collections
import csv
import glob
import json
import math
import os
import re
import sys
import tempfile
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as verilog  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COMPONENTS = ("internal", "switching", "leakage", "total")

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# Names that the layout flow gives to the cells it inserts
CLOCK_TREE = ("clkbuf_",)
MACRO_CLOCK = ("macro_clock_buffer_",)
HOLD = ("hold",)
REPAIR = ("rebuffer", "remap", "load_slew", "port_buffer_")
SCAN_ENABLE = ("scan_enable_buffer_",)

# Rounding of the figures in the table
TOLERANCE_MW = 0.005

GROUP_TITLES = {
    "clock_tree": "clock tree buffers (clkbuf_*)",
    "macro_clock": "macro clock buffers",
    "clock_gate": "clock gates (ICG)",
    "flop_gated": "flops behind a clock gate",
    "flop_ungated": "flops on the ungated clock",
    "logic": "Combinational logic",
    "hold": "Hold buffers (hold*)",
    "repair": "Other repair buffers",
    "scan_enable": "Scan-enable tree",
    "physical": "Fill and tap cells",
}


class Failure(Exception):
    pass


def base_cell(cell):
    return STANDARD.sub("", cell)


def mw(watts):
    return watts * 1e3


def nets(value):
    """The nets of a pin connection, a concatenation split into its bits."""
    if value.startswith("{") and value.endswith("}"):
        return [net for net in re.sub(r"\s+", "", value[1:-1]).split(",") if net]
    return [value]


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}: header is {header}, expected {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Failure(f"{path}:{number}: {len(fields)} fields, {len(HEADER)} expected")
            name, cell = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()[:100]}'")
            if not name or not cell or not all(math.isfinite(value) and value >= 0 for value in values):
                raise Failure(f"{path}:{number}: cannot read '{line.strip()[:100]}'")
            if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * values[3]:
                raise Failure(f"{path}:{number}: {name} total is not the sum of its parts")
            if name in rows:
                raise Failure(f"{path}:{number}: {name} listed twice")
            rows[name] = (cell, dict(zip(COMPONENTS, values)))
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_activity(path, wanted):
    """Transitions per second and duty of the pins of the wanted instances."""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()[:100]}'")
            name = match.group(1).replace("\\", "")
            if name.rsplit(".", 1)[0] in wanted:
                activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]', text)


def liberty_group(tokens, position):
    """One group body from the token after '{' to its '}': attributes and subgroups."""
    group = {"attributes": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        if token == ";":
            position += 1
            continue
        name = token
        position += 1
        if tokens[position] == ":":
            end = tokens.index(";", position)
            group["attributes"][name] = " ".join(tokens[position + 1:end]).strip('"')
            position = end + 1
            continue
        if tokens[position] != "(":
            raise Failure(f"Liberty: unexpected '{tokens[position]}' after {name}")
        end = tokens.index(")", position)
        arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            body, position = liberty_group(tokens, position + 1)
            body["type"], body["arguments"] = name, arguments
            group["groups"].append(body)
        else:
            group["attributes"].setdefault(name, arguments)
    return group, position


def read_macro_liberty(path):
    """Clock pin energy, pin energies and leakage of each cell of a macro view."""
    with open(path) as source:
        tokens = liberty_tokens(source.read())
    top, _ = liberty_group(tokens, 0)
    libraries = [group for group in top["groups"] if group["type"] == "library"]
    if not libraries:
        raise Failure(f"{path}: no library group")
    library = libraries[0]
    load_unit = library["attributes"].get("capacitive_load_unit")
    # Energy tables are in capacitance unit times voltage squared, pJ here.
    if load_unit != ["1", "pf"] or library["attributes"].get("voltage_unit") != "1V":
        raise Failure(f"{path}: units {load_unit} and {library['attributes'].get('voltage_unit')}, "
                      f"expected pF and 1V")
    if library["attributes"].get("leakage_power_unit") != "1uW":
        raise Failure(f"{path}: leakage unit is not 1uW")
    cells = {}
    for cell in (group for group in library["groups"] if group["type"] == "cell"):
        pins = {}
        for pin in (group for group in cell["groups"] if group["type"] in ("pin", "bus")):
            energies = []
            for power in (group for group in pin["groups"] if group["type"] == "internal_power"):
                per_edge = []
                for table in power["groups"]:
                    if table["type"] in ("rise_power", "fall_power"):
                        values = table["attributes"].get("values")
                        if not values:
                            raise Failure(f"{path}: {cell['arguments'][0]}/{pin['arguments'][0]} "
                                          f"has a power table without values")
                        numbers = [float(value) for value in ",".join(values).split(",")]
                        per_edge.append(sum(numbers) / len(numbers))
                if per_edge:
                    energies.append((sum(per_edge) / len(per_edge), power["attributes"].get("when")))
            pins[pin["arguments"][0]] = {"kind": pin["type"], "energy_pj": energies,
                                         "clock": pin["attributes"].get("clock") == "true"}
        if "cell_leakage_power" not in cell["attributes"]:
            raise Failure(f"{path}: {cell['arguments'][0]} has no cell_leakage_power")
        cells[cell["arguments"][0]] = {"pins": pins,
                                       "leakage_mw": float(cell["attributes"]["cell_leakage_power"]) * 1e-3}
    if not cells:
        raise Failure(f"{path}: no cell")
    return cells


# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

class ClockNetwork:
    """The cells between the clock port and the register and macro clock pins."""

    def __init__(self, design, clock, macro_cells):
        alias = {}

        def find(net):
            while alias.get(net, net) != net:
                net = alias[net]
            return net

        for target, source in design.assigns:
            alias[find(target)] = find(source)

        loads = collections.defaultdict(list)
        for instance in design.instances:
            for pin, value in instance.pins.items():
                if pin not in OUTPUT_PINS and not pin.startswith("rd_out"):
                    for net in nets(value):
                        loads[find(net)].append((instance, pin))

        self.driver = {}
        self.sinks = {}
        self.cells = {}
        pending = [(find(clock), None)]
        faults = []
        while pending:
            net, driver = pending.pop()
            for instance, pin in loads[net]:
                cell = base_cell(instance.cell)
                if FLOP.match(cell) and pin == "CLK":
                    self.sinks[instance.name] = driver
                elif instance.cell in macro_cells and pin == "clk":
                    self.sinks[instance.name] = driver
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    self.add(instance, driver, "GCLK", find, pending, faults)
                elif REPEATER.match(cell) and pin == "A":
                    self.add(instance, driver, "Y", find, pending, faults)
                else:
                    faults.append(f"{instance.name} ({instance.cell}) pin {pin} is on a clock net")
        if faults:
            raise Failure("; ".join(faults[:5]))

    def add(self, instance, driver, output, find, pending, faults):
        if instance.name in self.cells:
            faults.append(f"{instance.name} is reached twice from the clock port")
            return
        self.cells[instance.name] = instance
        self.driver[instance.name] = driver
        if output not in instance.pins:
            faults.append(f"{instance.name} has no {output}")
            return
        pending.append((find(instance.pins[output]), instance.name))

    def chain(self, sink):
        """Clock cells from the sink's own driver back to the port."""
        cells = []
        driver = self.sinks[sink]
        while driver is not None:
            cells.append(driver)
            driver = self.driver[driver]
        return cells

    def attribute(self, power):
        """Each clock cell's power shared equally among the sinks below it."""
        below = collections.Counter()
        chains = {sink: self.chain(sink) for sink in self.sinks}
        for cells in chains.values():
            for cell in cells:
                below[cell] += 1
        shares = {}
        for sink, cells in chains.items():
            shares[sink] = sum(power[cell] / below[cell] for cell in cells)
        unattributed = sum(power[cell] for cell in self.cells if not below[cell])
        return shares, chains, unattributed


# ------------------------------------------------------------------------------
# Grouping
# ------------------------------------------------------------------------------

def register_group(name):
    """RTL register of a flop: generate indices kept as [*], bit indices dropped."""
    name = name.split("$", 1)[0]
    scope, _, register = name.rpartition(".")
    scope = re.sub(r"\[\d+\]", "[*]", scope)
    register = re.sub(r"\[\d+\]", "", register)
    return f"{scope}.{register}" if scope else register


def when_duty(when, duty):
    """Share of the time that a simple Liberty when condition holds."""
    if when is None:
        return 1.0
    condition = re.sub(r"[\s()]", "", when)
    inverted = condition.startswith("!")
    pin = condition.lstrip("!")
    if pin not in duty:
        raise Failure(f"cannot evaluate the condition '{when}'")
    return 1.0 - duty[pin] if inverted else duty[pin]


def gate_group(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\.u_cell$", "", name))


def classify(name, cell, macro_cells):
    if PHYSICAL.match(cell):
        return "physical"
    if cell in macro_cells:
        return f"macro:{cell}"
    if not STANDARD.search(cell):
        raise Failure(f"{name}: unknown cell {cell}")
    base = base_cell(cell)
    if CLOCK_GATE.match(base):
        return "clock_gate"
    if FLOP.match(base):
        return "flop"
    if name.startswith(CLOCK_TREE):
        return "clock_tree"
    if name.startswith(MACRO_CLOCK):
        return "macro_clock"
    if name.startswith(HOLD):
        return "hold"
    if name.startswith(REPAIR):
        return "repair"
    if name.startswith(SCAN_ENABLE):
        return "scan_enable"
    return "logic"


def add(total, power):
    for component in COMPONENTS:
        total[component] += power[component]


def empty():
    return dict.fromkeys(COMPONENTS, 0.0)


# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

def check_totals(figures, groups, stated):
    total = {component: mw(sum(power[component] for power in groups.values())) for component in COMPONENTS}
    macro_views = sum(mw(power["total"]) for key, power in groups.items() if key.startswith("macro:"))
    comparisons = [
        ("power_mw", total["total"] + sum(stated.values())),
        ("internal_power_mw", total["internal"]),
        ("switching_power_mw", total["switching"]),
        ("leakage_power_mw", total["leakage"]),
        ("macro_power_mw", macro_views + sum(stated.values())),
    ]
    for figure, value in comparisons:
        if figure not in figures:
            raise Failure(f"report has no {figure}")
        if abs(figures[figure] - value) > TOLERANCE_MW:
            raise Failure(f"groups add up to {value:.3f} mW, the sign-off {figure} is {figures[figure]:.3f} mW")
    return total, macro_views


def macro_figures(cell, names, view, instances, by_pin, stated):
    clock_pins = [pin for pin, data in view["pins"].items() if data["clock"] and data["energy_pj"]]
    if len(clock_pins) != 1:
        raise Failure(f"{cell}: no single clock pin with an energy table")
    entry = {"count": len(names), "stated_mw": stated, "liberty": empty(),
             "clock_energy_pj": sum(energy for energy, _ in view["pins"][clock_pins[0]]["energy_pj"]),
             "clock_pin_mw": 0.0, "scalar_pins_mw": 0.0, "bus_pins_mw": 0.0,
             "enable_duty": 0.0, "write_duty": 0.0, "enabled_clock_mw": 0.0, "clock_records": []}
    for name in names:
        add(entry["liberty"], instances[name][1])
        duty = {}
        for pin in ("ce_in", "we_in"):
            if not by_pin[f"{name}.{pin}"]:
                raise Failure(f"no activity for {name}.{pin}")
            duty[pin] = by_pin[f"{name}.{pin}"][0][1]

        # Energy in pJ times transitions per second, in mW
        for pin, data in view["pins"].items():
            if not data["energy_pj"]:
                continue
            bits = by_pin[f"{name}.{pin}"]
            if not bits:
                raise Failure(f"no activity for {name}.{pin}")
            energy = sum(value * when_duty(when, duty) for value, when in data["energy_pj"])
            power = sum(density for density, _ in bits) * energy * 1e-9
            if pin in clock_pins:
                entry["clock_pin_mw"] += power
                entry["clock_records"].append((power, sum(density for density, _ in bits), duty["ce_in"]))
            elif data["kind"] == "bus":
                entry["bus_pins_mw"] += power
            else:
                entry["scalar_pins_mw"] += power
        entry["enable_duty"] += duty["ce_in"] / len(names)
        entry["write_duty"] += duty["we_in"] / len(names)
    return entry


# Register and macro groups of the power-recovery measures: each sink's own
# power and its share of the clock network, gates and clock buffers included.
MEASURE_GROUPS = [
    ("Record-bank macros", r"^u_bank_arbiter\.gen_bank\[\d+\]\.u_(low|high|sram)\.u_macro$"),
    ("Segment table", r"^u_segment_table\."),
    ("Location table", r"^u_sample_arith\.u_conn_state\.(gen_location\[\d+\]\.group_)?location"),
    ("Reduction S5 and S6 registers", r"^u_reduction\.(pair|out)_"),
    ("Connection-state macros", r"^u_sample_arith\.u_conn_state\.u_copy\d\.u_macro$"),
    ("Transmit bus stages", r"^u_through_bus\."),
]


def measure_groups(instances, shares):
    result = []
    for title, pattern in MEASURE_GROUPS:
        expression = re.compile(pattern)
        names = [name for name in instances if expression.match(name)]
        own = sum(instances[name][1]["total"] for name in names)
        tree = sum(shares.get(name, 0.0) for name in names)
        result.append((title, len(names), own, tree))
    return result


def enabled_clock_power(macros):
    """Clock-pin power of each macro as if charged only in cycles with ce_in
    high. A pin whose clock is gated already toggles in those cycles alone, so
    each pin's edge rate is taken against the fastest macro clock pin, which
    an ungated macro has."""
    records = [record for entry in macros.values() for record in entry["clock_records"]]
    if not records:
        raise Failure("no macro clock pin with activity")
    fastest = max(density for _, density, _ in records)
    if fastest <= 0:
        raise Failure("no macro clock pin toggles")
    for entry in macros.values():
        for power, density, duty in entry["clock_records"]:
            entry["enabled_clock_mw"] += power * min(1.0, duty * fastest / density) if density else 0.0


def repeated_origin(instance, driver, design, macro_cells):
    """Register, macro, port or logic whose signal a chain of inserted buffers carries."""
    source = instance
    while classify(source.name, source.cell, macro_cells) in ("hold", "repair"):
        if not REPEATER.match(base_cell(source.cell)):
            return "remapped logic"
        net = source.pins.get("A")
        if net is None:
            raise Failure(f"{source.name} has no input A")
        if net not in driver:
            port = re.sub(r"\[\d+\]$", "", net)
            if port not in design.ports:
                raise Failure(f"{source.name} input {net} has no driver")
            return f"port {port}"
        source = driver[net]
    if FLOP.match(base_cell(source.cell)):
        return register_group(source.name)
    if source.cell in macro_cells:
        return source.cell
    return "logic"


def analyse(run, netlist_path, limits_path, clock, plan_mw):
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    with open(os.path.join(run, "report.json")) as source:
        figures = json.load(source)["figures"]
    if not figures.get("period_ns"):
        raise Failure("report has no period_ns")
    with open(limits_path, "rb") as source:
        stated_mw = tomllib.load(source).get("power", {}).get("macro_mw", {})
    libraries = {}
    for path in sorted(glob.glob(os.path.join(run, "power", "macro*.lib"))):
        libraries.update(read_macro_liberty(path))
    if not libraries:
        raise Failure(f"{run}/power: no macro views")
    macro_cells = set(libraries)

    # Same instances in the table and the netlist
    design = verilog.read(netlist_path)
    in_netlist = {instance.name for instance in design.instances}
    missing = [name for name, (cell, _) in instances.items()
               if name not in in_netlist and not PHYSICAL.match(cell)]
    extra = [name for name in in_netlist if name not in instances]
    if missing or extra:
        raise Failure(f"power table and netlist differ: {len(missing)} instances not in the netlist "
                      f"({', '.join(missing[:3])}), {len(extra)} not in the table ({', '.join(extra[:3])})")

    # Clock tree by connection, then by name
    network = ClockNetwork(design, clock, macro_cells)
    named = {name for name, (cell, _) in instances.items()
             if classify(name, cell, macro_cells) in ("clock_tree", "macro_clock", "clock_gate")}
    if named != set(network.cells):
        odd = sorted(named ^ set(network.cells))
        raise Failure(f"{len(odd)} cells differ between the clock tree by name and by connection "
                      f"({', '.join(odd[:3])})")
    gate_names = {name for name in network.cells if CLOCK_GATE.match(base_cell(network.cells[name].cell))}

    # Groups
    groups = collections.defaultdict(empty)
    counts = collections.Counter()
    flops = {}
    for name, (cell, power) in instances.items():
        group = classify(name, cell, macro_cells)
        if group == "flop":
            if name not in network.sinks:
                raise Failure(f"flop {name} has no clock from {clock}")
            flops[name] = any(cell_name in gate_names for cell_name in network.chain(name))
            group = "flop_gated" if flops[name] else "flop_ungated"
        add(groups[group], power)
        counts[group] += 1
    if sum(counts.values()) != len(instances):
        raise Failure("an instance was counted twice or not at all")

    stated = {}
    for cell in sorted(macro_cells):
        if cell not in stated_mw:
            raise Failure(f"{limits_path}: no stated power for {cell}")
        stated[cell] = stated_mw[cell] * counts[f"macro:{cell}"]
    table_total, macro_views = check_totals(figures, groups, stated)

    # Clock power carried by each sink
    clock_power = {name: instances[name][1]["total"] for name in network.cells}
    shares, chains, unattributed = network.attribute(clock_power)
    network_total = sum(clock_power.values())
    if abs(sum(shares.values()) + unattributed - network_total) > 1e-12:
        raise Failure("clock power shared out does not add up to the clock network")

    # Registers clocked every cycle
    registers = collections.defaultdict(lambda: {"flops": 0, "tree": 0.0, "own": 0.0})
    for name, gated in flops.items():
        if not gated:
            entry = registers[register_group(name)]
            entry["flops"] += 1
            entry["tree"] += shares[name]
            entry["own"] += instances[name][1]["total"]

    # Clock gates and their enables
    macro_names = {name for name, (cell, _) in instances.items() if cell in macro_cells}
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"), gate_names | macro_names)
    gates = collections.defaultdict(lambda: {"gates": 0, "flops": 0, "own": 0.0, "enable": []})
    for name, gated in flops.items():
        if gated:
            entry = gates[gate_group(next(cell for cell in chains[name] if cell in gate_names))]
            entry["flops"] += 1
            entry["own"] += instances[name][1]["total"]
    for gate in gate_names:
        if f"{gate}.ENA" not in activity:
            raise Failure(f"no activity for {gate}.ENA")
        entry = gates[gate_group(gate)]
        entry["gates"] += 1
        entry["enable"].append(activity[f"{gate}.ENA"][1])

    # Macros against their views
    by_pin = collections.defaultdict(list)
    for key, value in activity.items():
        by_pin[re.sub(r"\[\d+\]$", "", key)].append(value)
    macros = {}
    for cell in sorted(macro_cells):
        names = sorted(name for name in macro_names if instances[name][0] == cell)
        macros[cell] = macro_figures(cell, names, libraries[cell], instances, by_pin, stated_mw[cell])
    enabled_clock_power(macros)

    # Inserted buffers by what they repeat
    driver = {}
    for instance in design.instances:
        for pin, value in instance.pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                driver.update(dict.fromkeys(nets(value), instance))
    repeated = collections.defaultdict(lambda: {"cells": 0, "power": 0.0})
    for instance in design.instances:
        group = classify(instance.name, instance.cell, macro_cells)
        if group in ("hold", "repair"):
            entry = repeated[(group, repeated_origin(instance, driver, design, macro_cells))]
            entry["cells"] += 1
            entry["power"] += instances[instance.name][1]["total"]

    measures = measure_groups(instances, shares)

    return {"groups": groups, "counts": counts, "stated": stated, "figures": figures, "measures": measures,
            "table_total": table_total, "macro_liberty": macro_views, "registers": registers,
            "gates": gates, "network_total": network_total, "unattributed": unattributed,
            "macros": macros, "repeated": repeated, "plan_mw": plan_mw, "period_ns": figures["period_ns"],
            "gated": sum(flops.values()), "flops": len(flops)}


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def group_rows(result):
    groups, counts = result["groups"], result["counts"]

    def row(label, keys, level=0):
        power = empty()
        for key in keys:
            add(power, groups[key])
        return (label, sum(counts[key] for key in keys), {k: mw(v) for k, v in power.items()}, level)

    macro_keys = sorted(key for key in groups if key.startswith("macro:"))
    rows = [
        row("Clock network", ["clock_tree", "macro_clock", "clock_gate"]),
        row(GROUP_TITLES["clock_tree"], ["clock_tree"], 1),
        row(GROUP_TITLES["macro_clock"], ["macro_clock"], 1),
        row(GROUP_TITLES["clock_gate"], ["clock_gate"], 1),
        row("Sequential", ["flop_gated", "flop_ungated"]),
        row(GROUP_TITLES["flop_gated"], ["flop_gated"], 1),
        row(GROUP_TITLES["flop_ungated"], ["flop_ungated"], 1),
        row(GROUP_TITLES["logic"], ["logic"]),
        row(GROUP_TITLES["hold"], ["hold"]),
        row(GROUP_TITLES["repair"], ["repair"]),
        row(GROUP_TITLES["scan_enable"], ["scan_enable"]),
        row(GROUP_TITLES["physical"], ["physical"]),
        row("Macros, Liberty views", macro_keys),
    ]
    rows += [row(f"{key[6:]}, Liberty view", [key], 1) for key in macro_keys]
    for cell, value in sorted(result["stated"].items()):
        count = counts[f"macro:{cell}"]
        rows.append((f"{cell}, stated {value / count:.1f} mW each", count,
                     {"internal": None, "switching": None, "leakage": None, "total": value}, 1))
    return rows


def number(value, width, digits=2):
    return f"{'':>{width}}" if value is None else f"{value:{width},.{digits}f}"


def report(result):
    total = result["figures"]["power_mw"]
    rows = group_rows(result)
    lines = []
    say = lines.append

    say(f"Power by group in mW, sign-off total {total:.2f} mW")
    say(f"{'group':44} {'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}")
    for label, count, power, level in rows:
        name = ("  " * level + label)[:44]
        say(f"{name:44} {count:8,d} {number(power['internal'], 9)} {number(power['switching'], 9)} "
            f"{number(power['leakage'], 8)} {number(power['total'], 8)} {100 * power['total'] / total:5.1f}%")
    summed = result["table_total"]["total"] + sum(result["stated"].values())
    say(f"{'Total of the groups':44} {sum(result['counts'].values()):8,d} "
        f"{number(result['table_total']['internal'], 9)} {number(result['table_total']['switching'], 9)} "
        f"{number(result['table_total']['leakage'], 8)} {summed:8.2f} {100 * summed / total:5.1f}%")
    say(f"{'Sign-off power_mw':44} {'':8} {'':9} {'':9} {'':8} {total:8.2f}")
    figures, by_key = result["figures"], {row[0]: row[2]["total"] for row in rows}
    others = sum(by_key[GROUP_TITLES[key]] for key in ("logic", "hold", "repair", "scan_enable"))
    say(f"sign-off's own groups: clock {figures['clock_power_mw']:.2f} (here {by_key['Clock network']:.2f}), "
        f"sequential {figures['sequential_power_mw']:.2f} (here {by_key['Sequential']:.2f}), "
        f"combinational {figures['combinational_power_mw']:.2f} (here {others:.2f}) mW")
    say("")

    gated, flops = result["gated"], result["flops"]
    say(f"Flops behind a clock gate: {gated:,d} of {flops:,d} ({100 * gated / flops:.1f}%)")
    say(f"Clock network {mw(result['network_total']):.2f} mW, shared out to its sinks "
        f"({mw(result['unattributed']):.3f} mW on cells without a sink)")
    say("")

    say("Groups of the power-recovery measures, own power and share of the clock network (mW)")
    say(f"{'group':36} {'cells':>6} {'own':>8} {'tree':>7} {'total':>8}")
    for title, count, own, tree in result["measures"]:
        say(f"{title:36} {count:6,d} {mw(own):8.3f} {mw(tree):7.3f} {mw(own + tree):8.3f}")
    say("")

    say("Largest registers clocked every cycle without a gate")
    say(f"{'register':52} {'flops':>6} {'tree mW':>8} {'of tree':>8} {'flops mW':>9}")
    registers = sorted(result["registers"].items(), key=lambda item: (-item[1]["flops"], item[0]))
    for name, entry in registers[:10]:
        say(f"{name[:52]:52} {entry['flops']:6,d} {mw(entry['tree']):8.3f} "
            f"{100 * entry['tree'] / result['network_total']:7.1f}% {mw(entry['own']):9.3f}")
    ungated = [entry for _, entry in registers]
    say(f"{'all ungated flops':52} {sum(e['flops'] for e in ungated):6,d} "
        f"{mw(sum(e['tree'] for e in ungated)):8.3f} "
        f"{100 * sum(e['tree'] for e in ungated) / result['network_total']:7.1f}% "
        f"{mw(sum(e['own'] for e in ungated)):9.3f}")
    say("")

    say("Clock gates by enable duty")
    say(f"{'gate':52} {'gates':>6} {'flops':>6} {'enable':>7} {'flops mW':>9}")
    for name, entry in sorted(result["gates"].items(), key=lambda item: -item[1]["flops"]):
        duty = sum(entry["enable"]) / len(entry["enable"])
        say(f"{name[:52]:52} {entry['gates']:6d} {entry['flops']:6,d} {100 * duty:6.1f}% {mw(entry['own']):9.3f}")
    say("")

    say("Repair and hold buffers by the register or port that they repeat")
    say(f"{'group':8} {'source':44} {'cells':>6} {'mW':>7}")
    for (group, origin), entry in sorted(result["repeated"].items(), key=lambda item: -item[1]["power"])[:8]:
        say(f"{group:8} {origin[:44]:44} {entry['cells']:6,d} {mw(entry['power']):7.3f}")
    say("")

    say("Macro power per instance against the views (mW)")
    say(f"{'cell':16} {'count':>5} {'clk pJ':>7} {'clk pin':>8} {'ce, we':>7} {'buses':>7} {'Liberty':>8} "
        f"{'internal':>9} {'rest':>7} {'leakage':>8} {'stated':>7}")
    for cell, entry in result["macros"].items():
        count = entry["count"]
        liberty = {k: mw(v) / count for k, v in entry["liberty"].items()}
        say(f"{cell:16} {count:5d} {entry['clock_energy_pj']:7.3f} {entry['clock_pin_mw'] / count:8.3f} "
            f"{entry['scalar_pins_mw'] / count:7.4f} {entry['bus_pins_mw'] / count:7.3f} {liberty['total']:8.3f} "
            f"{liberty['internal']:9.4f} "
            f"{liberty['internal'] - (entry['clock_pin_mw'] + entry['scalar_pins_mw']) / count:7.4f} "
            f"{liberty['leakage']:8.3f} {entry['stated_mw']:7.2f}")
    say("")

    say("Macro accesses on the workload, share of cycles")
    say(f"{'cell':16} {'enabled':>8} {'written':>8} {'read':>8} {'clk pin mW':>11} {'enabled cycles only':>20}")
    for cell, entry in result["macros"].items():
        say(f"{cell:16} {100 * entry['enable_duty']:7.1f}% {100 * entry['write_duty']:7.1f}% "
            f"{100 * (entry['enable_duty'] - entry['write_duty']):7.1f}% {entry['clock_pin_mw']:11.2f} "
            f"{entry['enabled_clock_mw']:20.2f}")
    macros = result["macros"].values()
    say(f"clock pins {sum(e['clock_pin_mw'] for e in macros):.2f} mW of {result['macro_liberty']:.2f} mW "
        f"in the views ({sum(e['enabled_clock_mw'] for e in macros):.2f} mW if charged on enabled cycles only), "
        f"bus pin tables {sum(e['bus_pins_mw'] for e in macros):.2f} mW not in the figures, "
        f"stated {sum(result['stated'].values()):.2f} mW on top")
    say("")

    plan, stated = result["plan_mw"], sum(result["stated"].values())
    cells = result["table_total"]["total"] - result["macro_liberty"]
    say(f"Gap to the plan of {plan:.1f} mW: {total - plan:+.2f} mW")
    say(f"  macros, Liberty views on top of the stated {stated:.2f} mW  {result['macro_liberty']:+8.2f}")
    say(f"  standard cells, {cells:.2f} mW against {plan - stated:.2f} mW   {cells - (plan - stated):+8.2f}")

    print("\n".join(lines))


def write_tsv(result, out):
    total = result["figures"]["power_mw"]
    summed = result["table_total"]["total"] + sum(result["stated"].values())
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w", newline="") as table:
        writer = csv.writer(table, delimiter="\t", lineterminator="\n")
        writer.writerow(["table", "name", "count", "internal_mw", "switching_mw", "leakage_mw",
                         "total_mw", "clock_tree_mw", "share_pct"])
        for label, count, power, level in group_rows(result):
            writer.writerow(["group" if level == 0 else "subgroup", label, count]
                            + ["" if power[k] is None else f"{power[k]:.4f}" for k in COMPONENTS]
                            + ["", f"{100 * power['total'] / total:.2f}"])
        writer.writerow(["group", "Total of the groups", sum(result["counts"].values()),
                         *(f"{result['table_total'][k]:.4f}" for k in COMPONENTS[:3]),
                         f"{summed:.4f}", "", f"{100 * summed / total:.2f}"])

        for title, count, own, tree in result["measures"]:
            writer.writerow(["measure_group", title, count, "", "", "", f"{mw(own):.4f}", f"{mw(tree):.4f}", ""])

        # The share of an ungated register is of the clock network, not of the total.
        for name, entry in sorted(result["registers"].items(), key=lambda item: (-item[1]["flops"], item[0])):
            writer.writerow(["ungated_register", name, entry["flops"], "", "", "",
                             f"{mw(entry['own']):.4f}", f"{mw(entry['tree']):.4f}",
                             f"{100 * entry['tree'] / result['network_total']:.2f}"])


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

MACRO_VIEW = """library(fakeram_256x64) {
    voltage_unit : "1V";
    leakage_power_unit : "1uW";
    capacitive_load_unit (1,pf);
    cell(fakeram_256x64) {
        pin(clk) {
            direction : input;
            clock : true;
            internal_power(){
                rise_power(energy) { index_1 ("0.009, 0.227"); values ("1.345, 1.345") }
                fall_power(energy) { index_1 ("0.009, 0.227"); values ("1.345, 1.345") }
            }
        }
        pin(ce_in) { direction : input; }
        pin(we_in) { direction : input; }
        cell_leakage_power : 128.900;
    }
}
"""

SMALL_NETLIST = """module top (clk, scan_en, d, q);
 input clk;
 input scan_en;
 input d;
 output q;
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet_0));
 BUFx4_ASAP7_75t_R clkbuf_leaf_0 (.A(clknet_0), .Y(clknet_1));
 ICGx1_ASAP7_75t_R \\u_a.u_gate.u_cell  (.CLK(clknet_0), .ENA(d), .SE(scan_en), .GCLK(gated));
 SDFHx1_ASAP7_75t_R \\u_a.word[0]$_DFF_P_  (.CLK(gated), .D(d), .SE(scan_en), .SI(d), .QN(a0));
 SDFHx1_ASAP7_75t_R \\u_b.table[3][1]$_DFFE_PP_  (.CLK(clknet_1), .D(a0), .SE(scan_en), .SI(a0), .QN(b0));
 SDFHx1_ASAP7_75t_R \\u_b.table[4][1]$_DFFE_PP_  (.CLK(clknet_1), .D(b0), .SE(scan_en), .SI(b0), .QN(b1));
 BUFx4_ASAP7_75t_R macro_clock_buffer_0 (.A(clknet_0), .Y(macro_clock));
 fakeram_256x64 \\u_m.u_macro  (.clk(macro_clock), .ce_in(b1), .we_in(a0), .rd_out({r1, r0}));
 AND2x2_ASAP7_75t_R _1_ (.A(b1), .B(r0), .Y(n1));
 BUFx2_ASAP7_75t_R hold1 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_R rebuffer2 (.A(n2), .Y(q));
 BUFx2_ASAP7_75t_R scan_enable_buffer_0 (.A(scan_en), .Y(se1));
 TAPCELL_ASAP7_75t_R TAP_1 ();
endmodule
"""

SMALL_POWER = [
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0, 0, 0),
    ("TAP_1", "TAPCELL_ASAP7_75t_R", 0, 0, 0),
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", 40e-6, 20e-6, 1e-8),
    ("clkbuf_leaf_0", "BUFx4_ASAP7_75t_R", 30e-6, 20e-6, 1e-8),
    ("u_a.u_gate.u_cell", "ICGx1_ASAP7_75t_R", 1e-6, 1e-7, 1e-9),
    ("u_a.word[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 2e-7, 1e-7, 1e-9),
    ("u_b.table[3][1]$_DFFE_PP_", "SDFHx1_ASAP7_75t_R", 1e-6, 1e-7, 1e-9),
    ("u_b.table[4][1]$_DFFE_PP_", "SDFHx1_ASAP7_75t_R", 1e-6, 1e-7, 1e-9),
    ("macro_clock_buffer_0", "BUFx4_ASAP7_75t_R", 10e-6, 5e-6, 1e-8),
    ("u_m.u_macro", "fakeram_256x64", 3.0298e-3, 1e-5, 1.289e-4),
    ("_1_", "AND2x2_ASAP7_75t_R", 1e-7, 1e-7, 1e-9),
    ("hold1", "BUFx2_ASAP7_75t_R", 1e-7, 1e-7, 1e-9),
    ("rebuffer2", "BUFx2_ASAP7_75t_R", 1e-7, 1e-7, 1e-9),
    ("scan_enable_buffer_0", "BUFx2_ASAP7_75t_R", 0, 0, 1e-9),
]

SMALL_ACTIVITY = """set "::so::activity(u_a.u_gate.u_cell.ENA)" {1e+08 0.25}
set "::so::activity(u_m.u_macro.clk)" {2.24972e+09 0.5}
set "::so::activity(u_m.u_macro.ce_in)" {1e+08 0.2}
set "::so::activity(u_m.u_macro.we_in)" {5e+07 0.05}
"""


def write_case(folder, power_rows, netlist_text, total_offset=0.0):
    os.makedirs(os.path.join(folder, "run", "power"), exist_ok=True)
    os.makedirs(os.path.join(folder, "run", "activity"), exist_ok=True)
    sums = empty()
    with open(os.path.join(folder, "run", "power", "instances.tsv"), "w") as table:
        table.write("\t".join(HEADER) + "\n")
        for row in power_rows:
            if isinstance(row, str):
                table.write(row + "\n")
                continue
            name, cell, internal, switching, leakage = row
            values = dict(zip(COMPONENTS, (internal, switching, leakage, internal + switching + leakage)))
            add(sums, values)
            table.write("\t".join([name, cell] + [repr(values[k]) for k in COMPONENTS]) + "\n")
    macro = sum(row[2] + row[3] + row[4] for row in power_rows
                if not isinstance(row, str) and row[1].startswith("fakeram"))
    figures = {"power_mw": mw(sums["total"]) + 2.0 + total_offset, "internal_power_mw": mw(sums["internal"]),
               "switching_power_mw": mw(sums["switching"]), "leakage_power_mw": mw(sums["leakage"]),
               "macro_power_mw": mw(macro) + 2.0, "clock_power_mw": 0.0, "sequential_power_mw": 0.0,
               "combinational_power_mw": 0.0, "period_ns": 0.8}
    with open(os.path.join(folder, "run", "report.json"), "w") as source:
        json.dump({"figures": figures}, source)
    with open(os.path.join(folder, "run", "power", "macro0.lib"), "w") as source:
        source.write(MACRO_VIEW)
    with open(os.path.join(folder, "run", "activity", "activity.tcl"), "w") as source:
        source.write(SMALL_ACTIVITY)
    with open(os.path.join(folder, "limits.toml"), "w") as source:
        source.write("[power]\nmacro_mw.fakeram_256x64 = 2.0\n")
    with open(os.path.join(folder, "top.v"), "w") as source:
        source.write(netlist_text)


def self_test():
    unparsed = SMALL_POWER[:5] + ["u_a.word[0]$_DFF_P_\tSDFHx1_ASAP7_75t_R\t2e-7\tn/a\t1e-9\t3e-7"] \
        + SMALL_POWER[6:]
    short = SMALL_POWER[:5] + ["u_a.word[0]$_DFF_P_\tSDFHx1_ASAP7_75t_R\t2e-7\t1e-7\t1e-9"] + SMALL_POWER[6:]
    loose_clock = SMALL_NETLIST.replace(".CLK(gated)", ".CLK(n1)")
    cases = [
        ("good", SMALL_POWER, SMALL_NETLIST, 0.0, True),
        ("groups off the sign-off total by 0.1 mW", SMALL_POWER, SMALL_NETLIST, 0.1, False),
        ("unreadable power value", unparsed, SMALL_NETLIST, 0.0, False),
        ("line with five fields", short, SMALL_NETLIST, 0.0, False),
        ("instance missing from the table", SMALL_POWER[:-1], SMALL_NETLIST, 0.0, False),
        ("flop clocked from logic", SMALL_POWER, loose_clock, 0.0, False),
    ]
    passed = True
    for name, rows, netlist_text, offset, expected in cases:
        with tempfile.TemporaryDirectory() as folder:
            write_case(folder, rows, netlist_text, offset)
            print(f"self-test {name}:")
            result = run(os.path.join(folder, "run"), os.path.join(folder, "top.v"),
                         os.path.join(folder, "limits.toml"), "clk", 75.0, os.path.join(folder, "out.tsv"))
        if result != expected:
            print(f"self-test {name}: expected {'pass' if expected else 'fail'}")
            passed = False
    print(f"power_groups self-test: {'PASS' if passed else 'FAIL'}")
    return passed


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def run(run_folder, netlist_path, limits_path, clock, plan_mw, out):
    try:
        result = analyse(run_folder, netlist_path, limits_path, clock, plan_mw)
    except (Failure, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"power_groups: FAIL, {error}")
        return False
    report(result)
    if out:
        write_tsv(result, out)
    print("power_groups: PASS")
    return True


def main():
    parser = argparse.ArgumentParser(description="Sign-off power split by group, clock gating and macros.")
    parser.add_argument("--run", default="build/signoff/drs", help="sign-off output folder")
    parser.add_argument("--netlist", default="build/backend/final/drs.v")
    parser.add_argument("--limits", default="signoff/drs.limits.toml", help="holds the stated macro power")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--plan", type=float, default=75.0, help="planned total, mW")
    parser.add_argument("--out", help="TSV of the groups and of the ungated registers")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(0 if self_test() else 1)
    sys.exit(0 if run(args.run, args.netlist, args.limits, args.clock, args.plan, args.out) else 1)


if __name__ == "__main__":
    main()
