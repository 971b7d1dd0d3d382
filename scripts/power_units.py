#!/usr/bin/env python3
# ==============================================================================
# power_units.py
# Sign-off instance power of layouts by unit and cell class
# ==============================================================================

import argparse
import collections
import math
import os
import re
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "flow"))
import netlist as verilog  # noqa: E402
import picture_units as unit_map  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ("internal", "switching", "leakage", "total")

UNIT_ROWS = [unit for unit, _ in unit_map.UNITS] + [kind for kind, _ in unit_map.NEUTRAL]
CLASS_ROWS = ["registers", "clock gates", "clock-tree buffers", "hold buffers", "other buffers and inverters",
              "logic", "taps and fill"]

FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
MACRO = re.compile(r"^fakeram")

# Sums of 300,000 rows in another order differ by about 1e-16 W a row.
TOLERANCE_W = 1e-10


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def power_files(path):
    """The instance table and the log of a sign-off run folder or of a table."""
    if os.path.isdir(path):
        path = os.path.join(path, "power", "instances.tsv")
    log = os.path.join(os.path.dirname(path), "power.log")
    for name in (path, log):
        if not os.path.isfile(name):
            raise Failure(f"{name}: no such file")
    return path, log


def read_power(path, log):
    """Power of every instance in W, and the column sums of the table."""
    with open(log) as source:
        if "SCRIPT FINISHED" not in source.read().split("\n"):
            raise Failure(f"{log}: the power run did not finish, so {path} may be incomplete")
    with open(path) as source:
        text = source.read()
    if not text.endswith("\n"):
        raise Failure(f"{path}: the last line is cut short")
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path}: header is not {' '.join(HEADER)}")

    rows, sums, allowed = {}, [0.0] * len(PARTS), 0.0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Failure(f"{path}:{number}: cannot read '{line[:100]}'")
        name, cell = fields[0], fields[1]
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read '{line[:100]}'")
        if not name or not cell or not all(math.isfinite(value) and value >= 0 for value in values):
            raise Failure(f"{path}:{number}: cannot read '{line[:100]}'")
        # The timer adds the parts in single precision.
        margin = 1e-15 + 1e-6 * values[3]
        if abs(sum(values[:3]) - values[3]) > margin:
            raise Failure(f"{path}:{number}: total of {name} is not the sum of its parts")
        allowed += margin
        if name in rows:
            raise Failure(f"{path}:{number}: {name} is listed twice")
        rows[name] = (cell, values)
        sums = [total + value for total, value in zip(sums, values)]
    if not rows:
        raise Failure(f"{path}: no instances")
    if abs(sum(sums[:3]) - sums[3]) > allowed:
        raise Failure(f"{path}: the total column adds up to {sums[3] * 1e3:.6f} mW, "
                      f"its parts to {sum(sums[:3]) * 1e3:.6f} mW")
    return rows, sums


def netlist_of(def_path):
    path = os.path.splitext(def_path)[0] + ".v"
    if not os.path.isfile(path):
        raise Failure(f"{path}: no netlist beside the DEF")
    return path


# ------------------------------------------------------------------------------
# Units and classes
# ------------------------------------------------------------------------------

def assign_units(placed, design):
    """Unit of every placed cell as the unit picture draws it, and the unit
    that the search gave each hold buffer."""
    units, registers = {}, {}
    for name, master, *_ in placed:
        kind = unit_map.fixed_class(name, master)
        if kind:
            units[name] = kind
        elif "." in name:
            unit = unit_map.register_unit(name)
            if not unit:
                raise Failure(f"no unit for {name}")
            registers[name] = unit

    # The unit picture runs these steps inside its main, so they are repeated
    # here with its own functions and in its order.
    searched = {instance.name for instance in design.instances
                if instance.name not in registers
                and unit_map.fixed_class(instance.name, instance.cell) in (None, "hold buffers")}
    graph = unit_map.connections(design.instances)
    found, _, _ = unit_map.assign_units(graph, registers, searched)
    unreached = {name for name in searched if name not in found and not name.startswith("hold")}
    for tree in ("scan-enable tree", "clock tree"):
        seeds = [name for name, kind in units.items() if kind == tree]
        for name in unit_map.flood(graph, seeds, unreached):
            units[name] = tree
    for name, *_ in placed:
        if name not in units:
            units[name] = found.get(name, "unassigned")
    hold_units = {name: found.get(name, "unassigned") for name, unit in units.items() if unit == "hold buffers"}
    return units, hold_units


def cell_class(master, unit):
    if MACRO.match(master):
        return "macros"
    if unit == "taps and fill":
        return "taps and fill"
    if FLOP.match(master):
        return "registers"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if unit == "clock tree":
        return "clock-tree buffers"
    if unit == "hold buffers":
        return "hold buffers"
    if BUFFER.match(master):
        return "other buffers and inverters"
    return "logic"


class Run:
    def __init__(self, label, power_path, def_path):
        self.label = label
        self.power_path, log = power_files(power_path)
        if not os.path.isfile(def_path):
            raise Failure(f"{def_path}: no such file")
        self.def_path = def_path
        self.netlist_path = netlist_of(def_path)

        self.instances, self.sums = read_power(self.power_path, log)
        _, placed = unit_map.read_components(def_path)
        if not placed:
            raise Failure(f"{def_path}: no placed components")
        masters = {name: master for name, master, *_ in placed}
        missing = sorted(set(masters) - set(self.instances))
        extra = sorted(set(self.instances) - set(masters))
        if missing:
            raise Failure(f"{self.power_path}: {len(missing)} cells of the DEF have no power, as {missing[0]}")
        if extra:
            raise Failure(f"{self.power_path}: {len(extra)} instances are not in the DEF, as {extra[0]}")
        changed = [name for name, master in masters.items() if self.instances[name][0] != master]
        if changed:
            raise Failure(f"{self.power_path}: {changed[0]} is {self.instances[changed[0]][0]}, "
                          f"the DEF places {masters[changed[0]]}")

        design = verilog.read(self.netlist_path)
        self.units, self.hold_units = assign_units(placed, design)

        # Unit row, class row and power of every instance
        self.by_unit = collections.defaultdict(lambda: [0.0] * len(PARTS))
        self.by_class = collections.defaultdict(lambda: [0.0] * len(PARTS))
        self.by_both = collections.defaultdict(lambda: [0.0] * len(PARTS))
        self.unit_cells, self.class_cells = collections.Counter(), collections.Counter()
        self.rows = []
        for name, (master, values) in self.instances.items():
            kind = cell_class(master, self.units[name])
            unit = "macros" if kind == "macros" else self.units[name]
            for table, key in ((self.by_unit, unit), (self.by_class, kind), (self.by_both, (unit, kind))):
                table[key] = [total + value for total, value in zip(table[key], values)]
            self.unit_cells[unit] += 1
            self.class_cells[kind] += 1
            self.rows.append((name, master, unit, kind, self.hold_units.get(name, ""), values))

        unknown = set(self.by_unit) - set(UNIT_ROWS) - {"macros"}
        if unknown:
            raise Failure(f"unit {sorted(unknown)[0]} is not in the unit map")
        self.check_totals()

    def check_totals(self):
        for table, title in ((self.by_unit, "units"), (self.by_class, "classes")):
            for index, part in enumerate(PARTS):
                value = sum(row[index] for row in table.values())
                if abs(value - self.sums[index]) > TOLERANCE_W:
                    raise Failure(f"{self.label}: the {title} add up to {value * 1e3:.6f} mW {part}, "
                                  f"{self.power_path} to {self.sums[index] * 1e3:.6f} mW")
        if sum(self.unit_cells.values()) != len(self.instances):
            raise Failure(f"{self.label}: {sum(self.unit_cells.values())} cells in the units, "
                          f"{len(self.instances)} in {self.power_path}")


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def rst_table(headers, rows):
    """Simple reStructuredText table, the first column left and the others
    right aligned."""
    cells = [headers] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        parts = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def change(value):
    return f"{value * 1e3:+.3f}"


def summed(run, kind, members, index):
    table = run.by_unit if kind == "unit" else run.by_class
    return sum(table[member][index] for member in members if member in table)


def counted(run, kind, members):
    cells = run.unit_cells if kind == "unit" else run.class_cells
    return sum(cells[member] for member in members)


def row_groups(kind):
    """Each row with the rows it adds up, the totals last."""
    names = UNIT_ROWS if kind == "unit" else CLASS_ROWS
    groups = [(name, [name]) for name in names]
    return groups + [("standard cells", names), ("macros", ["macros"]), ("all cells", names + ["macros"])]


def total_table(runs, kind, with_parts):
    labels = [run.label for run in runs]
    headers = [kind] + [f"cells {label}" for label in labels] + [f"{label} mW" for label in labels]
    if len(runs) == 2:
        headers.append("change mW")
        if with_parts:
            headers += [f"{part} change" for part in PARTS[:3]]
    rows = []
    for name, members in row_groups(kind):
        values = [summed(run, kind, members, 3) for run in runs]
        row = [name] + [f"{counted(run, kind, members):,}" for run in runs] + [milliwatts(value) for value in values]
        if len(runs) == 2:
            row.append(change(values[1] - values[0]))
            if with_parts:
                row += [change(summed(runs[1], kind, members, index) - summed(runs[0], kind, members, index))
                        for index in range(3)]
        rows.append(row)
    return rst_table(headers, rows)


def part_table(runs, kind):
    labels = [run.label for run in runs]
    headers = [kind]
    for part in PARTS[:3]:
        headers += [f"{part} {label}" for label in labels] + ([f"{part} change"] if len(runs) == 2 else [])
    rows = []
    for name, members in row_groups(kind):
        row = [name]
        for index in range(3):
            values = [summed(run, kind, members, index) for run in runs]
            row += [milliwatts(value) for value in values]
            if len(runs) == 2:
                row.append(change(values[1] - values[0]))
        rows.append(row)
    return rst_table(headers, rows)


def cross_table(runs):
    headers = ["unit"] + CLASS_ROWS[:-1] + ["all"]
    rows = []
    for unit in UNIT_ROWS:
        values = [runs[1].by_both.get((unit, kind), [0.0] * len(PARTS))[3]
                  - runs[0].by_both.get((unit, kind), [0.0] * len(PARTS))[3] for kind in CLASS_ROWS]
        rows.append([unit] + [change(value) for value in values[:-1]] + [change(sum(values))])
    return rst_table(headers, rows)


def report(runs):
    labels = " and ".join(run.label for run in runs)
    print(f"The sign-off power at TT of {labels} is listed by unit of the unit picture, "
          f"with the macros on a row of their own.\n")
    print(total_table(runs, "unit", False))
    print("\nThe same power by unit is split into internal, switching and leakage power (mW).\n")
    print(part_table(runs, "unit"))
    print("\nBy cell class, the clock-tree and hold buffers are the cells of those units of the picture, "
          "and the other classes follow the cell masters (mW).\n")
    print(total_table(runs, "class", True))
    if len(runs) == 2:
        print(f"\nThe change from {runs[0].label} to {runs[1].label} of every unit is split by cell class (mW).\n")
        print(cross_table(runs))

    print()
    for run in runs:
        standard = summed(run, "unit", UNIT_ROWS, 3)
        print(f"{run.label}: {len(run.instances):,} instances in {run.power_path} add up to "
              f"{run.sums[3] * 1e3:.3f} mW, {standard * 1e3:.3f} mW in standard cells, and so do the units and classes")


def write_instances(runs, path):
    with open(path, "w") as table:
        table.write("run\tinstance\tcell\tunit\tclass\tsearch_unit\t" + "\t".join(HEADER[2:]) + "\n")
        for run in runs:
            for name, master, unit, kind, search, values in run.rows:
                table.write(f"{run.label}\t{name}\t{master}\t{unit}\t{kind}\t{search}\t"
                            + "\t".join(repr(value) for value in values) + "\n")


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

SMALL_NETLIST = """module top (clk, a, y);
 input clk;
 input a;
 output y;
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet));
 SDFHx1_ASAP7_75t_R \\u_range_walker.count[0]$_DFF_P_  (.CLK(clknet), .D(a), .QN(n1), .SE(1'b0), .SI(1'b0));
 NAND2x1_ASAP7_75t_R _10_ (.A(n1), .B(a), .Y(n2));
 BUFx2_ASAP7_75t_R hold1 (.A(n2), .Y(n3));
 SDFHx1_ASAP7_75t_R \\u_reduction.sum[0]$_DFF_P_  (.CLK(clknet), .D(n3), .QN(n4), .SE(1'b0), .SI(1'b0));
 INVx1_ASAP7_75t_R _11_ (.A(n4), .Y(y));
 fakeram_256x128 \\u_bank_arbiter.gen_bank[0].u_sram.u_macro  (.clk(clknet), .ce_in(n1));
endmodule
"""

SMALL_CELLS = [
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_R", 3e-6, 2e-6, 1e-8),
    ("u_range_walker.count[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 4e-6, 1e-6, 2e-8),
    ("_10_", "NAND2x1_ASAP7_75t_R", 1e-6, 5e-7, 1e-8),
    ("hold1", "BUFx2_ASAP7_75t_R", 2e-7, 1e-7, 1e-8),
    ("u_reduction.sum[0]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 4e-6, 1e-6, 2e-8),
    ("_11_", "INVx1_ASAP7_75t_R", 5e-7, 3e-7, 1e-8),
    ("u_bank_arbiter.gen_bank[0].u_sram.u_macro", "fakeram_256x128", 2e-4, 1e-6, 1e-4),
    ("TAP_1", "TAPCELL_ASAP7_75t_R", 0.0, 0.0, 0.0),
    ("FILLER_0_1", "FILLER_ASAP7_75t_R", 0.0, 0.0, 0.0),
]

# Unit and class that the small layout must give each cell
SMALL_EXPECTED = {
    "clkbuf_0_clk": ("clock tree", "clock-tree buffers"),
    "u_range_walker.count[0]$_DFF_P_": ("range walker", "registers"),
    "_10_": ("range walker", "logic"),
    "hold1": ("hold buffers", "hold buffers"),
    "u_reduction.sum[0]$_DFF_P_": ("reduction", "registers"),
    "_11_": ("reduction", "other buffers and inverters"),
    "u_bank_arbiter.gen_bank[0].u_sram.u_macro": ("macros", "macros"),
    "TAP_1": ("taps and fill", "taps and fill"),
    "FILLER_0_1": ("taps and fill", "taps and fill"),
}


def power_lines(cells):
    lines = ["\t".join(HEADER)]
    for name, master, internal, switching, leakage in cells:
        lines.append(f"{name}\t{master}\t{internal!r}\t{switching!r}\t{leakage!r}\t{internal + switching + leakage!r}")
    return lines


def write_small(folder, lines, log="SCRIPT FINISHED\n", cells=SMALL_CELLS):
    os.makedirs(os.path.join(folder, "power"))
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as table:
        table.write(lines)
    with open(os.path.join(folder, "power", "power.log"), "w") as source:
        source.write(log)
    with open(os.path.join(folder, "drs.v"), "w") as source:
        source.write(SMALL_NETLIST)
    with open(os.path.join(folder, "drs.def"), "w") as source:
        source.write("VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                     "DIEAREA ( 0 0 ) ( 20000 20000 ) ;\n")
        source.write(f"COMPONENTS {len(cells)} ;\n")
        for index, (name, master, *_) in enumerate(cells):
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            source.write(f"    - {escaped} {master} + PLACED ( {index * 1000} 0 ) N ;\n")
        source.write("END COMPONENTS\nEND DESIGN\n")


def self_test():
    good = "\n".join(power_lines(SMALL_CELLS)) + "\n"
    lines = power_lines(SMALL_CELLS)
    wrong_total = lines[:3] + [lines[3].rsplit("\t", 1)[0] + "\t9e-6"] + lines[4:]
    unreadable = lines[:5] + [lines[5].replace("\t1e-06\t", "\tn/a\t", 1)] + lines[6:]
    cases = [
        ("good", good, "SCRIPT FINISHED\n", True),
        ("table cut inside a line", good[:len(good) - 20], "SCRIPT FINISHED\n", False),
        ("table cut after a line", "\n".join(lines[:-2]) + "\n", "SCRIPT FINISHED\n", False),
        ("row total not the sum of its parts", "\n".join(wrong_total) + "\n", "SCRIPT FINISHED\n", False),
        ("unreadable power value", "\n".join(unreadable) + "\n", "SCRIPT FINISHED\n", False),
        ("power run not finished", good, "PINS 12\n", False),
        ("no table", None, "SCRIPT FINISHED\n", False),
    ]
    passed = True
    for name, text, log, expected in cases:
        with tempfile.TemporaryDirectory() as folder:
            write_small(folder, text or "", log)
            if text is None:
                os.remove(os.path.join(folder, "power", "instances.tsv"))
            try:
                run = Run("small", folder, os.path.join(folder, "drs.def"))
                result, message = True, f"{run.sums[3] * 1e3:.4f} mW"
                placed = {name: (unit, kind) for name, _, unit, kind, *_ in run.rows}
                if placed != SMALL_EXPECTED:
                    result, message = False, f"units and classes {placed}"
            except (Failure, OSError, ValueError) as error:
                result, message = False, str(error)
        verdict = "as expected" if result == expected else "NOT as expected"
        print(f"self-test {name}: {'pass' if result else 'fail'} ({message}), {verdict}")
        passed &= result == expected
    print(f"power_units self-test: {'PASS' if passed else 'FAIL'}")
    return passed


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Sign-off instance power of one or two layouts by unit and class.")
    parser.add_argument("--run", nargs=3, action="append", metavar=("LABEL", "POWER", "DEF"),
                        help="label, sign-off run folder or its instances.tsv, and the final DEF "
                             "(its netlist lies beside it); given twice, the second is compared with the first")
    parser.add_argument("--instances", help="TSV of every instance with its unit and class")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    if not args.run or len(args.run) > 2:
        parser.error("give --run once or twice")
    try:
        runs = [Run(label, power, def_path) for label, power, def_path in args.run]
    except (Failure, OSError, ValueError) as error:
        print(f"power_units: FAIL, {error}", file=sys.stderr)
        return 1
    report(runs)
    if args.instances:
        write_instances(runs, args.instances)
    return 0


if __name__ == "__main__":
    sys.exit(main())
