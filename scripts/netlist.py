# ==============================================================================
# netlist.py
# Reader of flat structural Verilog netlists
# ==============================================================================

import re
from dataclasses import dataclass, field


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict


@dataclass
class Netlist:
    top: str
    ports: dict = field(default_factory=dict)      # name: (direction, msb, lsb) or (direction, None, None)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)    # (target net, source net)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb > lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


_IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def net_name(text):
    """The canonical name of a net reference: escapes and spaces dropped."""
    text = text.strip()
    if text.startswith("\\"):
        body = text[1:].split()[0] if " " in text else text[1:]
        rest = text[len(body) + 1:].strip()
        return body + rest.replace(" ", "")
    return text.replace(" ", "")


def _statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    # Escaped identifiers end at white space and may hold ';' or '('.
    statement = []
    escaped = False
    for char in text:
        if escaped:
            statement.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            statement.append(char)
        elif char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)
    tail = "".join(statement).strip()
    if tail:
        yield tail


def _split_top_level(text, separator=","):
    parts, depth, current, escaped = [], 0, [], False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def read(path, top=None):
    """Reads the module named top (or the last module) of a flat netlist."""
    with open(path) as source:
        text = source.read()
    modules = {}
    for chunk in re.split(r"\bendmodule\b", text):
        statements = list(_statements(chunk))
        heads = [index for index, statement in enumerate(statements) if statement.startswith("module")]
        if not heads:
            continue
        head = statements[heads[0]]
        name = re.match(r"module\s+(\S+?)\s*(\(|$)", head).group(1)
        modules[name] = statements[heads[0] + 1:]
    if not modules:
        raise ValueError(f"{path}: no module")
    name = top or list(modules)[-1]
    if name not in modules:
        raise ValueError(f"{path}: no module {name}")
    netlist = Netlist(top=name)
    for statement in modules[name]:
        _parse_statement(netlist, statement, path)
    return netlist


def _parse_statement(netlist, statement, path):
    keyword = statement.split(None, 1)[0]
    if keyword in ("input", "output", "inout"):
        match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                         statement, flags=re.S)
        direction, msb, lsb, names = match.groups()
        for name in _split_top_level(names):
            bounds = (int(msb), int(lsb)) if msb is not None else (None, None)
            netlist.ports[net_name(name)] = (direction, *bounds)
        return
    if keyword in ("wire", "reg", "supply0", "supply1", "tri"):
        return
    if keyword == "assign":
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
        if not match:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        netlist.assigns.append((net_name(match.group(1)), net_name(match.group(2))))
        return
    match = re.match(rf"({_IDENTIFIER})\s+({_IDENTIFIER})\s*\((.*)\)\s*$", statement, flags=re.S)
    if not match:
        raise ValueError(f"{path}: cannot read '{statement[:80]}'")
    cell, name, connections = match.groups()
    pins = {}
    for connection in _split_top_level(connections):
        connection = connection.strip()
        if not connection:
            continue
        pin = re.match(r"\.\s*(\w+)\s*\((.*)\)\s*$", connection, flags=re.S)
        if not pin:
            raise ValueError(f"{path}: instance {name}: cannot read '{connection[:80]}'")
        value = pin.group(2).strip()
        if value:
            pins[pin.group(1)] = net_name(value)
    netlist.instances.append(Instance(net_name(name), cell, pins))

