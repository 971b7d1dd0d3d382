#!/usr/bin/env python3
# ==============================================================================
# spare_report.py
# Spare-cell kit of a final layout against its record
# ==============================================================================

import argparse
import collections
import io
import json
import os
import re
import sys
import tempfile
from dataclasses import dataclass, field, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_chains  # noqa: E402
import netlist as verilog  # noqa: E402

PLATFORM = os.environ.get("PLATFORM") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]

REACH = 20.0
CAPACITY_REACH = 40.0
SCAN_CHAINS = 8
CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"
CLOCK_DEPTH = 64
SPLIT_SHARE = 0.5
LISTED = 12
WORST = 5

REGISTER = re.compile(r"^(SDFH|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(LO|HI)")
SPARE = re.compile(r"^spare_(\d+)_")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

KINDS = ["grid", "txbus_stage1", "txbus_stage2", "reach"]
REGIONS = ["west strip", "east strip", "bank channel", "conn channel", "output column", "controller",
           "middle band", "bank field north", "bank field south", "logic band", "bank row"]
CHECKS = ["record", "tie", "open", "reach", "clock", "scan"]
PLACEMENT = {"PLACED", "FIXED", "FIRM", "COVER"}
HELD = {"FIXED", "FIRM"}
RECORD_COLUMNS = ["cluster", "kind", "instance", "master", "x_um", "y_um", "orient"]
SLACK_COLUMNS = ["instance", "x_um", "y_um", "output_slack_ps", "input_slack_ps"]

# The record holds database orientations, the DEF holds their DEF names.
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
TURNED = {"W", "E", "FW", "FE"}


class InputError(ValueError):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

@dataclass
class Master:
    width: float = 0.0
    height: float = 0.0
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)


@dataclass
class Component:
    master: str
    status: str
    x: int
    y: int
    orient: str


@dataclass
class Layout:
    units: int
    components: dict
    view: "Connections"


@dataclass
class Spare:
    cluster: int
    kind: str
    instance: str
    master: str
    x: float
    y: float
    orient: str


@dataclass
class Cluster:
    number: int
    kind: str
    cells: list = field(default_factory=list)
    region: str = "missing"
    x: float = None
    y: float = None
    nearest: int = 0


@dataclass
class Register:
    name: str
    x: float
    y: float
    region: str
    cluster: Cluster = None
    distance: float = None


@dataclass
class Connections:
    name: str
    cells: dict
    pin_net: dict
    net_pins: dict
    ports: dict


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = master = pin = direction = use = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name, master = words[1], masters.setdefault(words[1], Master())
            elif master is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN" and len(words) > 1:
                pin, direction, use = words[1], None, None
            elif pin and words[0] == "DIRECTION" and len(words) > 1:
                direction = words[1]
            elif pin and words[0] == "USE" and len(words) > 1:
                use = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        if direction == "INPUT":
                            master.inputs.append(pin)
                        elif direction == "OUTPUT":
                            master.outputs.append(pin)
                    pin = None
                elif words[1] == name:
                    master = None
    if not masters:
        raise InputError(f"no MACRO in {', '.join(paths)}")
    return masters


def read_def(path):
    units = None
    components, nets, ports, pin_net = {}, {}, collections.defaultdict(list), {}
    declared, counted, closed = {}, collections.Counter(), set()
    section, statement, net, connecting = None, [], None, False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if section is None:
                words = line.split()
                if len(words) >= 4 and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif len(words) >= 2 and words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if line.startswith("END " + section):
                if statement or net is not None:
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                closed.add(section)
                section = None
                continue

            if section == "COMPONENTS":
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                if len(words) < 3 or words[0] != "-":
                    raise InputError(f"{path}:{number}: cannot read component '{line.strip()[:80]}'")
                status = x = y = orient = None
                for index, word in enumerate(words):
                    if word in PLACEMENT:
                        try:
                            status, x, y, orient = word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
                        except (IndexError, ValueError):
                            raise InputError(f"{path}:{number}: cannot read placement '{line.strip()[:80]}'")
                        break
                components[unescape(words[1])] = Component(words[2], status, x, y, orient)
                counted[section] += 1
                continue

            text = line.strip()
            if net is None:
                if not text:
                    continue
                if not text.startswith("- "):
                    raise InputError(f"{path}:{number}: cannot read net '{text[:80]}'")
                parts = text[2:].split(None, 1)
                net = unescape(parts[0])
                text = parts[1] if len(parts) > 1 else ""
                nets.setdefault(net, [])
                counted[section] += 1
                connecting = True
            if connecting:
                cut = min([position for position in (text.find("+"), text.find(";")) if position >= 0],
                          default=len(text))
                head = text[:cut]
                connecting = cut == len(text)
                for instance, pin in CONNECTION.findall(head):
                    if instance == "PIN":
                        ports[net].append(unescape(pin))
                    else:
                        instance = unescape(instance)
                        nets[net].append((instance, pin))
                        pin_net[(instance, pin)] = net
                if CONNECTION.sub("", head).strip():
                    raise InputError(f"{path}:{number}: cannot read connections '{head.strip()[:80]}'")
            if text.endswith(";"):
                net = None

    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "NETS"):
        if name not in closed:
            raise InputError(f"{path}: no complete {name} section")
        if counted[name] != declared[name]:
            raise InputError(f"{path}: {name} declares {declared[name]} and holds {counted[name]}")
    if len(components) != counted["COMPONENTS"]:
        raise InputError(f"{path}: {counted['COMPONENTS'] - len(components)} components named twice")
    cells = {name: component.master for name, component in components.items()}
    return Layout(units, components, Connections("layout", cells, pin_net, nets, dict(ports)))


def read_table(path, columns):
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        order = [header.index(column) for column in columns]
        for number, line in enumerate(source, 2):
            if not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise InputError(f"{path}:{number}: {len(words)} fields for {len(header)} columns")
            yield number, [words[index] for index in order]


def read_record(path):
    spares = []
    for number, (cluster, kind, instance, master, x, y, orient) in read_table(path, RECORD_COLUMNS):
        orient = DEF_ORIENT.get(orient, orient)
        if orient not in DEF_ORIENT.values() or not SPARE.match(instance):
            raise InputError(f"{path}:{number}: cannot read '{instance} {orient}'")
        try:
            spares.append(Spare(int(cluster), kind, instance, master, float(x), float(y), orient))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read cluster or place of {instance}")
    if not spares:
        raise InputError(f"{path}: no spare cell")
    return spares


def read_slack(path):
    rows = []
    for number, (instance, x, y, output_slack, input_slack) in read_table(path, SLACK_COLUMNS):
        try:
            rows.append((unescape(instance), float(x), float(y), float(output_slack), float(input_slack)))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read the place or slack of {instance}")
    if not rows:
        raise InputError(f"{path}: no register")
    return rows


def read_regions(path):
    plan = json.load(open(path))
    try:
        regions = plan["regions"]
        boxes = [[plan["strips"]["west"]], [plan["strips"]["east"]], plan["bank_channels"], [plan["conn_channel"]],
                 [regions["output_column"]], [regions["controller"]]]
        # Two bank rows with a band between them, or one row over one band
        if "middle_band" in regions:
            names = REGIONS[:9]
            boxes += [[regions["middle_band"]], [regions["bank_field_north"]], [regions["bank_field_south"]]]
        else:
            names = REGIONS[:6] + REGIONS[9:]
            boxes += [[regions["logic_band"]], [regions["bank_row"]]]
    except (KeyError, TypeError) as error:
        raise InputError(f"{path}: no {error} in the plan")
    try:
        boxes = [[[float(value) for value in box] for box in group] for group in boxes]
    except (TypeError, ValueError):
        raise InputError(f"{path}: a region box is not a list of numbers")
    if any(not group or any(len(box) != 4 for box in group) for group in boxes):
        raise InputError(f"{path}: a region box is not [x0, y0, x1, y1]")
    return list(zip(names, boxes))


def region_of(regions, x, y):
    for name, boxes in regions:
        for x0, y0, x1, y1 in boxes:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return name
    return "outside"


def netlist_connections(design, connectivity):
    pin_net, net_pins = {}, collections.defaultdict(list)
    for instance in design.instances:
        for pin, net in instance.pins.items():
            net = connectivity.find(net)
            pin_net[(instance.name, pin)] = net
            net_pins[net].append((instance.name, pin))
    ports = collections.defaultdict(list)
    for name in design.ports:
        for bit in design.port_bits(name):
            ports[connectivity.find(bit)].append(bit)
    cells = {instance.name: instance.cell for instance in design.instances}
    return Connections("netlist", cells, pin_net, net_pins, ports)


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def box_of(component, master, units):
    width, height = master.width, master.height
    if component.orient in TURNED:
        width, height = height, width
    x, y = component.x / units, component.y / units
    return x, y, x + width, y + height


def nearest(clusters, x, y):
    best, distance = None, None
    for cluster in clusters:
        length = abs(cluster.x - x) + abs(cluster.y - y)
        if distance is None or length < distance:
            best, distance = cluster, length
    return best, distance


# ------------------------------------------------------------------------------
# Clock and scan
# ------------------------------------------------------------------------------

def clock_path(net, drivers, connectivity, port_net):
    """Repeaters from a clock pin's net back to the clock port, and the reason
    when the port is not reached through repeaters alone."""
    stages = []
    net = connectivity.find(net)
    for _ in range(CLOCK_DEPTH):
        if net == port_net:
            return stages, None
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return stages, f"net {net} has {len(sources)} drivers"
        instance = sources[0]
        if CLOCK_GATE.match(check_chains.base_cell(instance.cell)):
            return stages, f"clock gate {instance.name} in the path"
        if not check_chains.is_repeater(instance.cell) or "A" not in instance.pins:
            return stages, f"{instance.name} ({instance.cell}) in the path"
        stages.append(instance)
        net = connectivity.find(instance.pins["A"])
    return stages, f"no port {CLOCK_PORT} within {CLOCK_DEPTH} stages"


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

@dataclass
class Inputs:
    def_file: str
    netlist: str
    spares: str
    plan: str
    lef: list
    reach: float = REACH
    slack: str = None
    tap_cost: float = None
    join_cost: float = None
    tsv: str = None
    reach_tsv: str = None
    used: str = None


@dataclass
class Result:
    failures: dict
    done: set = field(default_factory=set)
    clusters: dict = None
    registers: list = None

    @property
    def passed(self):
        return not any(self.failures.values()) and self.done >= set(self.failures)


def report(inputs, out):
    failures = {check: [] for check in CHECKS + (["slack"] if inputs.slack else [])}
    result = Result(failures)
    try:
        run_checks(inputs, out, result)
    except (OSError, ValueError) as error:
        failures["input"] = [str(error)]
        result.done.add("input")

    for check, messages in failures.items():
        verdict = "FAIL" if messages else "PASS" if check in result.done else "NOT RUN"
        print(f"{check:8s} {verdict}", file=out)
        for message in messages[:LISTED]:
            print(f"  FAIL {message}", file=out)
        if len(messages) > LISTED:
            print(f"  FAIL and {len(messages) - LISTED} more", file=out)
    print(f"spare_report: {'PASS' if result.passed else 'FAIL'}", file=out)
    return result


def run_checks(inputs, out, result):
    def show(text=""):
        print(text, file=out)

    masters = read_lef(inputs.lef)
    record = read_record(inputs.spares)
    regions = read_regions(inputs.plan)
    layout = read_def(inputs.def_file)
    design = verilog.read(inputs.netlist)
    connectivity = check_chains.Connectivity(design)
    # The tie and open checks read the DEF and the netlist alike, because a
    # metal-only change edits both and the two can drift apart.
    views = [layout.view, netlist_connections(design, connectivity)]

    result.clusters = check_record(record, layout, views, result.failures["record"])
    result.done.add("record")
    used = read_used(inputs.used, record) if inputs.used else set()
    if used:
        show_used(result.clusters, used, show)
    check_ties(result.clusters, views, masters, result.failures, used)
    result.done |= {"tie", "open"}
    place_clusters(result.clusters, layout, masters, regions, result.failures["reach"])
    show_clusters(result.clusters, layout, show)
    result.registers = check_reach(result.clusters, layout, masters, regions, inputs.reach,
                                   result.failures["reach"], show)
    result.done.add("reach")
    if result.registers:
        show_capacity(result.clusters, result.registers, show, used)
    check_flops(record, design, connectivity, layout, masters, result.failures, show)
    result.done |= {"clock", "scan"}
    if inputs.slack:
        slack_table(inputs, result, show)
        result.done.add("slack")
    if inputs.tsv:
        write_clusters(inputs.tsv, result.clusters, layout)


def check_record(record, layout, views, failures):
    clusters, recorded = {}, set()
    for spare in record:
        cluster = clusters.setdefault(spare.cluster, Cluster(spare.cluster, spare.kind))
        if cluster.kind != spare.kind:
            failures.append(f"{spare.instance}: kind {spare.kind} in cluster {spare.cluster} of kind {cluster.kind}")
        if spare.instance in recorded:
            failures.append(f"{spare.instance}: recorded twice")
        recorded.add(spare.instance)
        cluster.cells.append(spare)

    units = layout.units
    for cluster in clusters.values():
        lost = [view.name for view in views if not any(spare.instance in view.cells for spare in cluster.cells)]
        for name in lost:
            failures.append(f"cluster {cluster.number} ({cluster.kind}): all {len(cluster.cells)} cells are "
                            f"missing from the {name}")
        for spare in cluster.cells:
            differences = []
            for view in views:
                cell = view.cells.get(spare.instance)
                if cell is None and view.name not in lost:
                    differences.append(f"not in the {view.name}")
                elif cell is not None and cell != spare.master:
                    differences.append(f"master {cell} in the {view.name}")
            component = layout.components.get(spare.instance)
            if component is not None and component.status is None:
                differences.append("unplaced")
            elif component is not None:
                x, y = component.x / units, component.y / units
                if abs(x - spare.x) > 0.0005 or abs(y - spare.y) > 0.0005:
                    differences.append(f"at ({x:.3f}, {y:.3f}), not ({spare.x:.3f}, {spare.y:.3f})")
                if component.orient != spare.orient:
                    differences.append(f"orientation {component.orient}, not {spare.orient}")
                if component.status not in HELD:
                    differences.append(f"{component.status}, not fixed")
            if differences:
                failures.append(f"{spare.instance}: {', '.join(differences)}")

    for view in views:
        for name in view.cells:
            if SPARE.match(name) and name not in recorded:
                failures.append(f"{name}: spare cell in the {view.name} but not in the record")
    return clusters


# Spare cells that a metal-only change wired: the first column of the rows
# whose second column is "spare", as the change's stage lists them
def read_used(path, record):
    with open(path) as source:
        rows = [line.split("\t") for line in source.read().splitlines()[1:] if line.strip()]
    used = {row[0] for row in rows if len(row) > 1 and row[1] == "spare"}
    if not used:
        raise InputError(f"{path} lists no spare cell")
    known = {spare.instance for spare in record}
    unknown = sorted(used - known)
    if unknown:
        raise InputError(f"{path} names cells outside the kit: {', '.join(unknown[:3])}")
    return used


def show_used(clusters, used, show):
    by_master = collections.Counter()
    by_cluster = collections.Counter()
    for cluster in clusters.values():
        for spare in cluster.cells:
            if spare.instance in used:
                by_master[re.sub(r"_ASAP7_75t_\w+$", "", spare.master)] += 1
                by_cluster[cluster.number] += 1
    show(f"spare cells used by the change: {len(used)} in {len(by_cluster)} clusters")
    show("  by type: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    show("  by cluster: " + ", ".join(f"{number} {count}" for number, count in sorted(by_cluster.items(),
                                                                                    key=lambda item: int(item[0]))))
    show()


def check_ties(clusters, views, masters, failures, used=frozenset()):
    for view in views:
        for cluster in clusters.values():
            present = [spare for spare in cluster.cells if spare.instance in view.cells]
            if not present:
                continue
            ties = [spare for spare in present if TIE.match(view.cells[spare.instance])]
            if len(ties) != 1:
                failures["tie"].append(f"{view.name}: cluster {cluster.number} has {len(ties)} tie cells")
                continue
            tie = ties[0].instance
            tie_master = masters.get(view.cells[tie])
            if tie_master is None or len(tie_master.outputs) != 1:
                failures["tie"].append(f"{view.name}: no single output pin known for {tie} ({view.cells[tie]})")
                continue
            tie_net = view.pin_net.get((tie, tie_master.outputs[0]))
            if tie_net is None:
                failures["tie"].append(f"{view.name}: {tie}/{tie_master.outputs[0]} drives no net")
                continue

            for spare in present:
                if spare.instance == tie or spare.instance in used:
                    continue
                master = masters.get(view.cells[spare.instance])
                if master is None:
                    failures["tie"].append(f"{view.name}: no LEF for {spare.instance} ({view.cells[spare.instance]})")
                    continue
                flop = REGISTER.match(spare.master)
                pins = ["D"] if flop else master.inputs
                if not pins:
                    failures["tie"].append(f"{view.name}: no input pin known for {spare.instance}")
                for pin in pins:
                    net = view.pin_net.get((spare.instance, pin))
                    if net != tie_net:
                        failures["tie"].append(f"{view.name}: {spare.instance}/{pin} is on {net or 'no net'}, "
                                               f"not on the tie net {tie_net}")
                if flop:
                    continue
                for pin in master.outputs:
                    net = view.pin_net.get((spare.instance, pin))
                    if net is None:
                        continue
                    loads = [f"{name}/{load}" for name, load in view.net_pins.get(net, [])
                             if (name, load) != (spare.instance, pin)]
                    loads += [f"port {port}" for port in view.ports.get(net, [])]
                    if loads:
                        failures["open"].append(f"{view.name}: {spare.instance}/{pin} drives {net} with "
                                                f"{', '.join(loads[:3])}{' and more' if len(loads) > 3 else ''}")


def place_clusters(clusters, layout, masters, regions, failures):
    for cluster in clusters.values():
        boxes = []
        for spare in cluster.cells:
            component = layout.components.get(spare.instance)
            if component is None or component.status is None:
                continue
            master = masters.get(component.master)
            if master is None or not master.width:
                failures.append(f"no LEF size for {spare.instance} ({component.master})")
                continue
            boxes.append(box_of(component, master, layout.units))
        if boxes:
            cluster.x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
            cluster.y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
            cluster.region = region_of(regions, cluster.x, cluster.y)


def show_clusters(clusters, layout, show):
    recorded = sum(len(cluster.cells) for cluster in clusters.values())
    show(f"spare cells: {len(clusters)} clusters and {recorded} cells recorded")
    show()
    by_master = collections.Counter(component.master for name, component in layout.components.items()
                                    if SPARE.match(name))
    show(f"{'master':24s} {'cells':>6s}")
    for master, count in sorted(by_master.items()):
        show(f"{master:24s} {count:6d}")
    show(f"{'all':24s} {sum(by_master.values()):6d}")
    show()

    found = [region for region in REGIONS + ["outside", "missing"]
             if any(cluster.region == region for cluster in clusters.values())]
    kinds = KINDS + sorted({cluster.kind for cluster in clusters.values()} - set(KINDS))
    show(f"{'region':18s} {'clusters':>8s} {'cells':>6s}" + "".join(f" {kind:>12s}" for kind in kinds))
    for region in found:
        members = [cluster for cluster in clusters.values() if cluster.region == region]
        cells = sum(1 for cluster in members for spare in cluster.cells if spare.instance in layout.components)
        show(f"{region:18s} {len(members):8d} {cells:6d}"
             + "".join(f" {sum(1 for cluster in members if cluster.kind == kind):12d}" for kind in kinds))
    show()


def check_reach(clusters, layout, masters, regions, reach, failures, show):
    recorded = {spare.instance for cluster in clusters.values() for spare in cluster.cells}
    registers = []
    for name, component in layout.components.items():
        if not REGISTER.match(component.master) or SPARE.match(name) or name in recorded:
            continue
        master = masters.get(component.master)
        if component.status is None or master is None or not master.width:
            failures.append(f"{name}: unplaced or no LEF size")
            continue
        x0, y0, x1, y1 = box_of(component, master, layout.units)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        registers.append(Register(name, x, y, region_of(regions, x, y)))
    placed = [cluster for cluster in clusters.values() if cluster.x is not None]
    if not registers:
        failures.append("no register in the layout")
    if not placed:
        failures.append("no spare cluster placed in the layout")
    if not registers or not placed:
        return None

    for register in registers:
        register.cluster, register.distance = nearest(placed, register.x, register.y)
        register.cluster.nearest += 1
    registers.sort(key=lambda register: -register.distance)
    for register in registers:
        if register.distance <= reach:
            break
        failures.append(f"{register.name} at ({register.x:.2f}, {register.y:.2f}) is {register.distance:.2f} um "
                        f"from cluster {register.cluster.number}")

    show(f"register reach, limit {reach:g} um")
    show(f"{'region':18s} {'registers':>9s} {'largest um':>10s} {'mean um':>8s}")
    for region in REGIONS + ["outside", "all"]:
        distances = [register.distance for register in registers if region in ("all", register.region)]
        if distances:
            show(f"{region:18s} {len(distances):9d} {max(distances):10.2f} {sum(distances) / len(distances):8.2f}")
    show("farthest registers:")
    for register in registers[:WORST]:
        show(f"  {register.distance:6.2f} um  {register.name} ({register.x:.2f}, {register.y:.2f}) "
             f"in the {register.region}, cluster {register.cluster.number}")
    show()
    return registers


# A change is counted in the kit's own gates: every spare cell but the flop and
# the tie, in the clusters that stand within CAPACITY_REACH of a register.
def show_capacity(clusters, registers, show, used=frozenset()):
    placed = [cluster for cluster in clusters.values() if cluster.x is not None]
    gates = {cluster.number: sum(1 for spare in cluster.cells
                                 if not re.match(r"^(SDFH|TIE)", spare.master) and spare.instance not in used)
             for cluster in placed}
    show(f"capacity within {CAPACITY_REACH:g} um of a register, in kit gates (flops)")
    show(f"{'region':18s} {'registers':>9s} {'least':>11s} {'median':>11s}")
    for region in REGIONS + ["all"]:
        counts = []
        for register in registers:
            if region not in ("all", register.region):
                continue
            near = [cluster for cluster in placed
                    if abs(cluster.x - register.x) + abs(cluster.y - register.y) <= CAPACITY_REACH]
            counts.append((sum(gates[cluster.number] for cluster in near), len(near)))
        if counts:
            counts.sort()
            least, middle = counts[0], counts[len(counts) // 2]
            show(f"{region:18s} {len(counts):9d} {least[0]:6d} ({least[1]:2d}) {middle[0]:6d} ({middle[1]:2d})")
    show()


def check_flops(record, design, connectivity, layout, masters, failures, show):
    instances = {instance.name: instance for instance in design.instances}
    drivers = collections.defaultdict(list)
    for instance in design.instances:
        for net in connectivity.outputs.get(instance.name, {}).values():
            drivers[net].append(instance)
    for port, check in ((CLOCK_PORT, "clock"), (SCAN_ENABLE_PORT, "scan")):
        if port not in design.ports:
            failures[check].append(f"no port {port} in the netlist")
    clock_net = connectivity.find(CLOCK_PORT)

    def centre(name):
        component = layout.components.get(name)
        master = masters.get(component.master) if component else None
        if component is None or master is None or component.status is None:
            return None
        x0, y0, x1, y1 = box_of(component, master, layout.units)
        return (x0 + x1) / 2, (y0 + y1) / 2

    # Clock and scan enable
    flops = [spare.instance for spare in record if REGISTER.match(spare.master) and spare.instance in instances]
    leaf_distances = []
    for name in flops:
        instance = instances[name]
        if "CLK" not in instance.pins:
            failures["clock"].append(f"{name}/CLK is open")
        else:
            stages, reason = clock_path(instance.pins["CLK"], drivers, connectivity, clock_net)
            if reason:
                failures["clock"].append(f"{name}/CLK: {reason}")
            elif not stages:
                failures["clock"].append(f"{name}/CLK is on the port net, not on a clock tree leaf")
            # An odd count of inverters would clock the flop on the falling edge.
            elif sum(check_chains.is_inverter(stage.cell) for stage in stages) % 2:
                failures["clock"].append(f"{name}/CLK is inverted from port {CLOCK_PORT}")
            else:
                flop, leaf = centre(name), centre(stages[0].name)
                if flop and leaf:
                    leaf_distances.append(abs(flop[0] - leaf[0]) + abs(flop[1] - leaf[1]))
        if not connectivity.reaches(instance.pins.get("SE", ""), SCAN_ENABLE_PORT):
            failures["scan"].append(f"{name}/SE is not driven from port {SCAN_ENABLE_PORT}")

    # Chains
    walked, faults = check_chains.walk_chains(design, SCAN_CHAINS, SCAN_ENABLE_PORT)
    failures["scan"] += [f"scan chains: {fault}" for fault in faults]
    chain_of = {name: index for index, names, _ in walked for name in names}
    for name in flops:
        if name not in chain_of and f"{name} is in no chain" not in faults:
            failures["scan"].append(f"{name} is in no scan chain")
    if leaf_distances:
        show(f"spare flops on ungated leaves: {len(leaf_distances)}, leaf driver at most "
             f"{max(leaf_distances):.1f} um and on average {sum(leaf_distances) / len(leaf_distances):.1f} um away")
    spares_in = collections.Counter(chain_of[name] for name in flops if name in chain_of)
    show(f"spare flops in the scan chains: {sum(spares_in.values())} of {len(flops)}")
    show(f"{'chain':>5s} {'flops':>6s} {'spare':>6s}")
    for index, names, _ in walked:
        show(f"{index:5d} {len(names):6d} {spares_in[index]:6d}")
    show()


def write_clusters(path, clusters, layout):
    with open(path, "w") as table:
        table.write("cluster\tkind\tregion\tx_um\ty_um\tcells\tregisters\n")
        for cluster in clusters.values():
            cells = sum(1 for spare in cluster.cells if spare.instance in layout.components)
            place = f"{cluster.x:.3f}\t{cluster.y:.3f}" if cluster.x is not None else "-\t-"
            table.write(f"{cluster.number}\t{cluster.kind}\t{cluster.region}\t{place}\t{cells}\t{cluster.nearest}\n")


def unit_of(name, split):
    levels = name.split(".")
    if len(levels) < 2:
        return "(top)"
    if levels[0] not in split:
        return levels[0]
    second = re.sub(r"\$.*$", "", levels[1])
    if len(levels) == 2:
        second = re.sub(r"(\[\d+\])+$", "", second)
    return f"{levels[0]}.{second}"


def slack_table(inputs, result, show):
    failures = result.failures["slack"]
    rows = read_slack(inputs.slack)
    if result.registers is None:
        failures.append("no register distances to set against the slack table")
        return
    registers = {register.name: register for register in result.registers}
    known, moved = [], 0
    for name, x, y, output_slack, input_slack in rows:
        register = registers.get(name)
        if register is None:
            failures.append(f"{name}: in the slack table but not a register of the layout")
            continue
        if abs(register.x - x) > 0.5 or abs(register.y - y) > 0.5:
            moved += 1
        known.append((register, output_slack, input_slack))

    # A unit that holds most of the registers is split at its second level.
    counts = collections.Counter(unit_of(register.name, ()) for register, _, _ in known)
    split = {unit for unit, count in counts.items() if count > SPLIT_SHARE * len(known)}

    units = collections.defaultdict(lambda: {"registers": 0, "tap": [], "join": []})
    limited = []
    for register, output_slack, input_slack in known:
        unit = unit_of(register.name, split)
        entry = units[unit]
        entry["registers"] += 1
        limits = []
        if output_slack < inputs.tap_cost:
            entry["tap"].append(register.distance)
            limits.append("tap")
        if input_slack < inputs.join_cost:
            entry["join"].append(register.distance)
            limits.append("join")
        if limits:
            limited.append((register, unit, output_slack, input_slack, ",".join(limits)))

    def summary(distances):
        if not distances:
            return f"{0:6d} {'-':>8s} {'-':>8s}"
        return f"{len(distances):6d} {max(distances):8.2f} {sum(distances) / len(distances):8.2f}"

    show(f"registers short of slack to tap (output below {inputs.tap_cost:g} ps) "
         f"or join (input below {inputs.join_cost:g} ps), distances in um")
    columns = f"{'largest':>8s} {'mean':>8s}"
    show(f"{'unit':32s} {'regs':>6s} {'tap':>6s} {columns} {'join':>6s} {columns}")
    for unit in sorted(units):
        entry = units[unit]
        show(f"{unit:32s} {entry['registers']:6d} {summary(entry['tap'])} {summary(entry['join'])}")
    every_tap = [distance for entry in units.values() for distance in entry["tap"]]
    every_join = [distance for entry in units.values() for distance in entry["join"]]
    show(f"{'all':32s} {len(known):6d} {summary(every_tap)} {summary(every_join)}")
    if moved:
        show(f"note: {moved} registers of the slack table lie more than 0.5 um from their place in the layout")
    show()

    if inputs.reach_tsv:
        with open(inputs.reach_tsv, "w") as table:
            table.write("instance\tunit\toutput_slack_ps\tinput_slack_ps\tdistance_um\tcluster\tlimit\n")
            for register, unit, output_slack, input_slack, limits in limited:
                table.write(f"{register.name}\t{unit}\t{output_slack:.2f}\t{input_slack:.2f}\t"
                            f"{register.distance:.2f}\t{register.cluster.number}\t{limits}\n")


# ------------------------------------------------------------------------------
# Altered copies
# ------------------------------------------------------------------------------

def rewrite_def(source, target, dropped=frozenset(), moved=None, new_net=None):
    """Copies a DEF without the dropped cells, with the moved (instance, pin)
    on a new net of its own."""
    removed = taken = 0
    section, net_open, connecting, skipping = None, False, False, False

    def keep(match):
        nonlocal taken
        pair = (unescape(match.group(1)), match.group(2))
        if pair[0] in dropped or pair == moved:
            taken += 1
            return ""
        return match.group(0)

    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            words = line.split()
            if section is None:
                if len(words) >= 2 and words[0] == "COMPONENTS":
                    section, line = "COMPONENTS", f"COMPONENTS {int(words[1]) - len(dropped)} ;\n"
                elif len(words) >= 2 and words[0] == "NETS":
                    section, line = "NETS", f"NETS {int(words[1]) + bool(new_net)} ;\n"
            elif line.startswith("END " + section):
                if section == "NETS" and new_net:
                    outfile.write(f"    - {new_net} ( {moved[0]} {moved[1]} ) + USE SIGNAL ;\n")
                section = None
            elif section == "COMPONENTS":
                if skipping or (len(words) > 1 and words[0] == "-" and unescape(words[1]) in dropped):
                    removed += not skipping
                    skipping = not line.rstrip().endswith(";")
                    continue
            else:
                text = line.strip()
                if not net_open and text.startswith("- "):
                    net_open = connecting = True
                if connecting:
                    body = line.rstrip("\n")
                    cut = min([position for position in (body.find("+"), body.find(";")) if position >= 0],
                              default=len(body))
                    connecting = cut == len(body)
                    line = CONNECTION.sub(keep, line[:cut]) + line[cut:]
                if text.endswith(";"):
                    net_open = connecting = False
            outfile.write(line)
    if removed != len(dropped) or (moved and not taken):
        raise InputError(f"{source}: the cells or pin to alter were not all found")


def rewrite_netlist(source, target, dropped=frozenset(), moved=None, new_net=None):
    text = open(source).read()
    if dropped:
        names = "|".join(re.escape(name) for name in sorted(dropped))
        pattern = re.compile(rf"^[ \t]*\S+[ \t]+\\?(?:{names})(?=[ \t(])[ \t]*\(.*?\);[ \t]*\n", re.M | re.S)
        text, count = pattern.subn("", text)
        if count != len(dropped):
            raise InputError(f"{source}: found {count} of the {len(dropped)} cells to remove")
    if moved:
        instance, pin = moved
        pattern = re.compile(rf"^[ \t]*\S+[ \t]+\\?{re.escape(instance)}(?=[ \t(])[ \t]*\(.*?\);[ \t]*\n", re.M | re.S)
        match = pattern.search(text)
        if not match:
            raise InputError(f"{source}: no instance {instance}")
        statement, count = re.subn(rf"\.{pin}\s*\([^)]*\)", f".{pin}({new_net})", match.group(0))
        if count != 1:
            raise InputError(f"{source}: no pin {instance}/{pin}")
        text = text[:match.start()] + f" wire {new_net};\n" + statement + text[match.end():]
    with open(target, "w") as outfile:
        outfile.write(text)


# ------------------------------------------------------------------------------
# Drawn layout
# ------------------------------------------------------------------------------

KIT = [("inverter_0", "INVx2", 0.216), ("inverter_1", "INVx2", 0.216), ("buffer_0", "BUFx4", 0.378),
       ("buffer_1", "BUFx4", 0.378), ("nand2_0", "NAND2x1", 0.324), ("nand2_1", "NAND2x1", 0.324),
       ("nor2_0", "NOR2x1", 0.324), ("nor2_1", "NOR2x1", 0.324), ("aoi22_0", "AOI22x1", 0.432),
       ("oai22_0", "OAI22x1", 0.432), ("xor2_0", "XOR2x2", 0.54), ("xnor2_0", "XNOR2x2", 0.54),
       ("ao22_0", "AO22x1", 0.432), ("flop_0", "SDFHx1", 1.35), ("tie", "TIELOx1", 0.162)]
DRAWN_PINS = {"INVx2": ["A"], "BUFx4": ["A"], "BUFx2": ["A"], "NAND2x1": ["A", "B"], "NOR2x1": ["A", "B"],
              "XOR2x2": ["A", "B"], "XNOR2x2": ["A", "B"], "AOI22x1": ["A1", "A2", "B1", "B2"],
              "OAI22x1": ["A1", "A2", "B1", "B2"], "AO22x1": ["A1", "A2", "B1", "B2"],
              "SDFHx1": ["CLK", "D", "SE", "SI"], "TIELOx1": []}
SUFFIX = "_ASAP7_75t_R"


def draw_layout(folder):
    """A layout of two clusters and eight short chains on a 100 x 40 um die
    that passes every check, with a LEF of its own cells."""
    widths = {master: width for _, master, width in KIT}
    widths["BUFx2"] = 0.27
    with open(os.path.join(folder, "cells.lef"), "w") as lef:
        for master, inputs in DRAWN_PINS.items():
            output = "QN" if master == "SDFHx1" else "L" if master == "TIELOx1" else "Y"
            lef.write(f"MACRO {master}{SUFFIX}\n  SIZE {widths[master]} BY 0.27 ;\n")
            for pin, direction in [(pin, "INPUT") for pin in inputs] + [(output, "OUTPUT")]:
                lef.write(f"  PIN {pin}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n  END {pin}\n")
            lef.write(f"END {master}{SUFFIX}\n")

    cells = []
    record = []
    for number, (kind, x, y) in enumerate([("grid", 16.2, 10.8), ("reach", 76.2, 10.8)]):
        for role, master, width in KIT:
            name = f"spare_{number}_{role}"
            tie = f"spare_{number}_tie_low"
            if role == "tie":
                pins = {"L": tie}
            elif master == "SDFHx1":
                pins = {"CLK": "clknet_leaf_0_clk", "D": tie, "SE": "scan_enable_0", "SI": f"q_{number}_1",
                        "QN": f"{name}_scan"}
            else:
                pins = {pin: tie for pin in DRAWN_PINS[master]}
            cells.append((name, master + SUFFIX, x, y, "FIXED", pins))
            record.append(f"{number}\t{kind}\t{name}\t{master}{SUFFIX}\t{x:.3f}\t{y:.3f}\tR0")
            x = round(x + width, 3)
    for chain in range(SCAN_CHAINS):
        for position in range(2):
            x = 12.0 + 60.0 * (chain % 2) + 6.0 * position
            y = 5.13 + 4.05 * (chain // 2)
            scan_in = f"scan_in[{chain}]" if position == 0 else f"q_{chain}_0"
            cells.append((f"u_unit.r{chain}_{position}", "SDFHx1" + SUFFIX, x, y, "PLACED",
                          {"CLK": "clknet_leaf_0_clk", "D": f"q_{chain}_{position}", "SE": "scan_enable_0",
                           "SI": scan_in, "QN": f"q_{chain}_{position}"}))
    cells.append(("clkbuf_0_clk", "BUFx2" + SUFFIX, 50.0, 20.25, "PLACED", {"A": "clk", "Y": "clknet_leaf_0_clk"}))
    cells.append(("scan_enable_buffer_0", "BUFx2" + SUFFIX, 50.0, 21.06, "PLACED",
                  {"A": "scan_en", "Y": "scan_enable_0"}))
    scan_out = {chain: f"q_{chain}_1" for chain in range(SCAN_CHAINS)}
    scan_out.update({0: "spare_0_flop_0_scan", 1: "spare_1_flop_0_scan"})

    nets = collections.defaultdict(list)
    ports = collections.defaultdict(list)
    for name, master, x, y, status, pins in cells:
        for pin, net in pins.items():
            nets[net].append(f"( {name} {pin} )")
    input_ports = ["clk", "scan_en"] + [f"scan_in[{chain}]" for chain in range(SCAN_CHAINS)]
    for port in input_ports:
        ports[port].append(f"( PIN {port} )")
    for chain, net in scan_out.items():
        ports[net].append(f"( PIN scan_out[{chain}] )")
    with open(os.path.join(folder, "drawn.def"), "w") as layout:
        layout.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN drs ;\n"
                     "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 100000 40000 ) ;\n")
        layout.write(f"COMPONENTS {len(cells)} ;\n")
        for name, master, x, y, status, pins in cells:
            layout.write(f"    - {name} {master} + {status} ( {round(x * 1000)} {round(y * 1000)} ) N ;\n")
        layout.write(f"END COMPONENTS\nNETS {len(nets)} ;\n")
        for net in nets:
            layout.write(f"    - {net} {' '.join(ports[net] + nets[net])} + USE SIGNAL ;\n")
        layout.write("END NETS\nEND DESIGN\n")

    with open(os.path.join(folder, "drawn.v"), "w") as netlist:
        netlist.write("module drs (clk, scan_en, scan_in, scan_out);\n input clk;\n input scan_en;\n"
                      f" input [{SCAN_CHAINS - 1}:0] scan_in;\n output [{SCAN_CHAINS - 1}:0] scan_out;\n")
        for net in nets:
            if net not in input_ports:
                netlist.write(f" wire {net};\n")
        for name, master, x, y, status, pins in cells:
            connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                name = f"\\{name} "
            netlist.write(f" {master} {name} ({connections});\n")
        for chain, net in scan_out.items():
            netlist.write(f" assign scan_out[{chain}] = {net};\n")
        netlist.write("endmodule\n")

    with open(os.path.join(folder, "drawn_spares.tsv"), "w") as table:
        table.write("\t".join(RECORD_COLUMNS) + "\n" + "\n".join(record) + "\n")
    plan = {"die": [0, 0, 100, 40], "core": [0, 0, 100, 40],
            "strips": {"west": [0, 0, 8, 40], "east": [92, 0, 100, 40]},
            "bank_channels": [[30, 22, 34, 40], [30, 0, 34, 18]], "conn_channel": [84, 10, 88, 30],
            "regions": {"bank_field_north": [0, 22, 60, 40], "bank_field_south": [0, 0, 60, 18],
                        "middle_band": [0, 18, 60, 22], "controller": [60, 0, 100, 40],
                        "output_column": [60, 0, 64, 40]}}
    with open(os.path.join(folder, "drawn_plan.json"), "w") as table:
        json.dump(plan, table)
    return Inputs(os.path.join(folder, "drawn.def"), os.path.join(folder, "drawn.v"),
                  os.path.join(folder, "drawn_spares.tsv"), os.path.join(folder, "drawn_plan.json"),
                  [os.path.join(folder, "cells.lef")])


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def self_test(inputs):
    with tempfile.TemporaryDirectory(prefix="spare_report.") as folder:
        if inputs is None:
            print("self-test on a drawn layout")
            inputs = draw_layout(folder)
        inputs = replace(inputs, tsv=None, reach_tsv=None)

        output = io.StringIO()
        clean = report(inputs, output)
        verdicts = [("clean", clean.passed, True, "")]
        print(f"self-test clean: {'PASS' if clean.passed else 'FAIL'}")
        if not clean.passed or clean.registers is None:
            print(output.getvalue())
            print("spare_report self-test: FAIL")
            return False

        # One input cut from its tie net
        masters = read_lef(inputs.lef)
        target = next((spare for cluster in clean.clusters.values() for spare in cluster.cells
                       if not TIE.match(spare.master) and not REGISTER.match(spare.master)
                       and masters.get(spare.master) and masters[spare.master].inputs), None)
        if target is None:
            print("spare_report self-test: FAIL, no spare gate with a known input to cut")
            return False
        pin = masters[target.master].inputs[-1]
        new_net = f"{target.instance}_{pin}_eco"
        cut = replace(inputs, def_file=os.path.join(folder, "cut.def"), netlist=os.path.join(folder, "cut.v"))
        rewrite_def(inputs.def_file, cut.def_file, moved=(target.instance, pin), new_net=new_net)
        rewrite_netlist(inputs.netlist, cut.netlist, moved=(target.instance, pin), new_net=new_net)
        output = io.StringIO()
        result = report(cut, output)
        named = [message for message in result.failures["tie"] if f"{target.instance}/{pin} " in message]
        verdicts.append((f"{target.instance}/{pin} on {new_net}", result.passed, False,
                         "" if len(named) == 2 else "the tie check did not name the pin in layout and netlist"))
        show_case(verdicts[-1], result)

        # One cluster removed
        placed = [cluster for cluster in clean.clusters.values() if cluster.x is not None]
        stranded = collections.Counter()
        for register in clean.registers:
            others = [cluster for cluster in placed if cluster is not register.cluster]
            distance = nearest(others, register.x, register.y)[1]
            if distance is None or distance > inputs.reach:
                stranded[register.cluster.number] += 1
        number = max(clean.clusters, key=lambda key: (stranded[key], clean.clusters[key].nearest, -key))
        cluster = clean.clusters[number]
        dropped = frozenset(spare.instance for spare in cluster.cells)
        gone = replace(inputs, def_file=os.path.join(folder, "gone.def"), netlist=os.path.join(folder, "gone.v"))
        rewrite_def(inputs.def_file, gone.def_file, dropped=dropped)
        rewrite_netlist(inputs.netlist, gone.netlist, dropped=dropped)
        output = io.StringIO()
        result = report(gone, output)
        named = any(message.startswith(f"cluster {number} ") for message in result.failures["record"])
        reason = "" if named else "the record check did not name the cluster"
        if stranded[number] and not result.failures["reach"]:
            reason = f"{stranded[number]} registers beyond reach were expected"
        verdicts.append((f"cluster {number} ({cluster.kind}, {stranded[number]} registers left beyond reach) "
                         f"removed", result.passed, False, reason))
        show_case(verdicts[-1], result)

    good = all(passed == expected and not reason for _, passed, expected, reason in verdicts)
    print(f"spare_report self-test: {'PASS' if good else 'FAIL'}")
    return good


def show_case(verdict, result):
    name, passed, expected, reason = verdict
    print(f"self-test {name}: {'PASS' if passed else 'FAIL'}"
          f"{', as expected' if passed == expected and not reason else ', WRONG'}")
    for check, messages in result.failures.items():
        for message in messages[:2]:
            print(f"  {check:8s} {message}")
        if len(messages) > 2:
            print(f"  {check:8s} and {len(messages) - 2} more")
    if reason:
        print(f"  WRONG {reason}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the spare-cell kit of a final layout against its record.")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--spares", help="record of the kit as created")
    parser.add_argument("--plan")
    parser.add_argument("--lef", nargs="+", default=CELL_LEFS)
    parser.add_argument("--reach", type=float, default=REACH, help="largest register distance to a cluster, um")
    parser.add_argument("--slack", help="setup slack at register outputs and inputs")
    parser.add_argument("--tap-cost", type=float, help="ps")
    parser.add_argument("--join-cost", type=float, help="ps")
    parser.add_argument("--tsv", help="table of the clusters")
    parser.add_argument("--reach-tsv", help="table of the slack-limited registers")
    parser.add_argument("--used", help="cells of a metal-only change (cell and role columns)")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    given = [args.def_file, args.netlist, args.spares, args.plan]
    if args.slack and (args.tap_cost is None or args.join_cost is None):
        parser.error("--slack needs --tap-cost and --join-cost")
    if not args.slack and (args.tap_cost is not None or args.join_cost is not None or args.reach_tsv):
        parser.error("--tap-cost, --join-cost and --reach-tsv go with --slack")
    if any(given) and not all(given):
        parser.error("--def, --netlist, --spares and --plan go together")
    inputs = None
    if all(given):
        inputs = Inputs(args.def_file, args.netlist, args.spares, args.plan, args.lef, args.reach, args.slack,
                        args.tap_cost, args.join_cost, args.tsv, args.reach_tsv, args.used)

    if args.self_test:
        return 0 if self_test(inputs) else 1
    if inputs is None:
        parser.error("--def, --netlist, --spares and --plan are needed")
    return 0 if report(inputs, sys.stdout).passed else 1


if __name__ == "__main__":
    sys.exit(main())
