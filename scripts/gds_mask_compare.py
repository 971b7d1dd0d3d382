#!/usr/bin/env python3
# ==============================================================================
# gds_mask_compare.py
# Layer-by-layer XOR of two GDS streams
# ==============================================================================

import argparse
import collections
import os
import re
import sys
import tempfile
import time

import klayout.db as db

PLATFORM = os.environ.get("PLATFORM") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7")
TECHNOLOGY = os.path.join(PLATFORM, "KLayout", "asap7.lyt")

METAL_ECO = "M1,M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6"
TILE = 20.0
THREADS = 2


class CompareError(Exception):
    pass


# ------------------------------------------------------------------------------
# Layer map
# ------------------------------------------------------------------------------

def read_layer_map(path):
    """Mask names by (layer, datatype) from the LEF/DEF layer map of a KLayout technology."""
    if not os.path.isfile(path):
        raise CompareError(f"no technology file {path}")
    technology = db.Technology()
    try:
        technology.load(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    # Keep the options object referenced while its map is read, because
    # KLayout frees it with the last reference and the map with it.
    options = technology.load_layout_options
    config = options.lefdef_config
    text = config.layer_map.to_string()

    names = {}
    for line in text.splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", line)
        if not match:
            raise CompareError(f"{path}: layer map entry not understood: {line.strip()}")
        names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    if not names:
        raise CompareError(f"{path}: the LEF/DEF layer map is empty")
    return names


def parse_allowed(text, names):
    numbers = {name: key for key, name in names.items()}
    allowed = set()
    for item in (part.strip() for part in text.split(",")):
        if not item:
            continue
        match = re.fullmatch(r"(\d+)/(\d+)", item)
        if match:
            allowed.add((int(match.group(1)), int(match.group(2))))
        elif item in numbers:
            allowed.add(numbers[item])
        else:
            raise CompareError(f"--allowed: {item} is neither a mask name of the layer map nor a layer/datatype")
    return allowed


# ------------------------------------------------------------------------------
# Streams
# ------------------------------------------------------------------------------

def read_stream(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path}: {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}), "
                               f"give --top")
        top = tops[0]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def labels(layout, top, index):
    """Flat labels of one layer as a multiset of (string, x, y)."""
    found = collections.Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


# ------------------------------------------------------------------------------
# Tiled XOR
# ------------------------------------------------------------------------------

class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


Row = collections.namedtuple("Row", "key name base_area revised_area xor_area xor_box base_labels "
                                    "revised_labels label_changes changed allowed")


def compare(base, revised, names, allowed, threads=THREADS, tile=TILE):
    base_layout, base_top, base_layers = base
    revised_layout, revised_top, revised_layers = revised
    if base_layout.dbu != revised_layout.dbu:
        raise CompareError(f"database units differ: {base_layout.dbu} and {revised_layout.dbu} um")
    keys = sorted(set(base_layers) | set(revised_layers))

    processor = db.TilingProcessor()
    processor.dbu = base_layout.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    areas, differences, empty = {}, {}, []
    for number, key in enumerate(keys):
        for side, (layout, top, layers) in (("a", base), ("b", revised)):
            if key in layers:
                processor.input(f"{side}{number}", layout, top.cell_index(), layers[key])
            else:
                empty.append(db.Region())
                processor.input(f"{side}{number}", empty[-1])
        areas[key] = (Total(), Total())
        differences[key] = db.Region()
        processor.output(f"area_a{number}", areas[key][0])
        processor.output(f"area_b{number}", areas[key][1])
        processor.output(f"xor{number}", differences[key])
        # A tile sees every shape that touches it, so each area is clipped to
        # its own tile. The XOR of the merged layers takes half the time of
        # the XOR of the raw shapes, whose overlaps it would merge again.
        processor.queue(f"var box = _tile.bbox; "
                        f"var merged_a = a{number}.merged; "
                        f"var merged_b = b{number}.merged; "
                        f"_output(area_a{number}, merged_a.area(box)); "
                        f"_output(area_b{number}, merged_b.area(box)); "
                        f"_output(xor{number}, (merged_a ^ merged_b) & _tile)")
    processor.execute("mask XOR")

    rows = []
    square = base_layout.dbu ** 2
    for key in keys:
        difference = differences[key]
        xor_area = difference.area()
        base_labels = labels(base_layout, base_top, base_layers[key]) if key in base_layers else collections.Counter()
        revised_labels = (labels(revised_layout, revised_top, revised_layers[key]) if key in revised_layers
                          else collections.Counter())
        label_changes = sum(((base_labels - revised_labels) + (revised_labels - base_labels)).values())
        box = difference.bbox().to_dtype(base_layout.dbu) if xor_area else None
        rows.append(Row(key, names.get(key, ""), areas[key][0].value * square, areas[key][1].value * square,
                        xor_area * square, box, sum(base_labels.values()), sum(revised_labels.values()),
                        label_changes, bool(xor_area or label_changes), key in allowed))
    return rows, differences


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def table(rows):
    lines = [f"{'layer':<8}{'mask':<10}{'base um2':>14}{'revised um2':>14}{'XOR um2':>12}"
             f"{'labels':>9}{'differ':>8}  {'status':<9}{'allowed':<9}XOR extent um"]
    for row in rows:
        extent = ""
        if row.xor_box:
            box = row.xor_box
            extent = f"({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})"
        lines.append(f"{row.key[0]:>3}/{row.key[1]:<4}{row.name or '-':<10}{row.base_area:>14.4f}"
                     f"{row.revised_area:>14.4f}{row.xor_area:>12.4f}{row.base_labels:>9}{row.label_changes:>8}  "
                     f"{'changed' if row.changed else 'same':<9}{'yes' if row.allowed else 'no':<9}{extent}".rstrip())
    return lines


def verdict(rows, base_path, revised_path):
    """Failure messages, empty when the revised stream keeps every held layer."""
    failures = []
    if not any(row.base_area for row in rows):
        failures.append(f"{base_path} has no polygons")
    if not any(row.revised_area for row in rows):
        failures.append(f"{revised_path} has no polygons")
    for row in rows:
        if row.changed and not row.allowed:
            label = f"{row.name} ({row.key[0]}/{row.key[1]})" if row.name else f"{row.key[0]}/{row.key[1]}"
            failures.append(f"held layer {label} changed, XOR {row.xor_area:.4f} um2, "
                            f"{row.label_changes} labels differ")
    return failures


def run(base_path, revised_path, technology, allowed_text, top_name=None, threads=THREADS, tile=TILE,
        output=sys.stdout, xor_path=None):
    start = time.time()
    names = read_layer_map(technology)
    allowed = parse_allowed(allowed_text, names)
    base = read_stream(base_path, top_name)
    revised = read_stream(revised_path, top_name)
    rows, differences = compare(base, revised, names, allowed, threads, tile)
    failures = verdict(rows, base_path, revised_path)

    lines = [f"base     {base_path} (top {base[1].name})",
             f"revised  {revised_path} (top {revised[1].name})",
             f"allowed  {', '.join(sorted(names.get(key, f'{key[0]}/{key[1]}') for key in allowed))}",
             ""]
    lines += table(rows)
    lines.append("")
    changed = [row for row in rows if row.changed]
    lines.append(f"{len(rows)} layers, {len(changed)} changed, {sum(not row.allowed for row in changed)} "
                 f"of them held, {time.time() - start:.0f} s on {threads} threads")
    lines += [f"FAIL {message}" for message in failures]
    lines.append("mask compare: FAIL" if failures else "mask compare: PASS")
    print("\n".join(lines), file=output)

    if xor_path:
        result = db.Layout()
        result.dbu = base[0].dbu
        cell = result.create_cell("xor")
        for key, difference in differences.items():
            if not difference.is_empty():
                cell.shapes(result.layer(key[0], key[1])).insert(difference)
        result.write(xor_path)
    return not failures, lines, rows


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def write_sample(path, changes=()):
    """Small stream with a placed cell, routing on M3 and M8, and fin and gate in the cell."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("drs")
    cell = layout.create_cell("INVx1_ASAP7_75t_R")
    cell.shapes(layout.layer(2, 0)).insert(db.DBox(0, 0, 0.216, 0.27))
    cell.shapes(layout.layer(7, 0)).insert(db.DBox(0.081, 0, 0.099, 0.27))
    cell.shapes(layout.layer(19, 0)).insert(db.DBox(0.02, 0.1, 0.2, 0.118))
    cell.shapes(layout.layer(19, 251)).insert(db.DText("A", 0.05, 0.11))
    for column in range(4):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(column * 0.216, 0)))
    top.shapes(layout.layer(30, 0)).insert(db.DBox(0.1, 0, 0.118, 2.0))
    top.shapes(layout.layer(80, 0)).insert(db.DBox(0, 1.0, 1.0, 1.04))

    for key, shape in changes:
        target = cell if key == (2, 0) else top
        target.shapes(layout.layer(*key)).insert(shape)
    layout.write(path)


def self_test(technology):
    allowed = parse_allowed(METAL_ECO, read_layer_map(technology))
    cases = [
        ("identical", [], set()),
        ("extra M3 wire", [((30, 0), db.DBox(0.4, 0, 0.418, 1.0))], {(30, 0)}),
        ("extra M8 wire", [((80, 0), db.DBox(0, 1.5, 1.0, 1.54))], {(80, 0)}),
        ("extra fin in the cell", [((2, 0), db.DBox(0, 0.3, 0.216, 0.32))], {(2, 0)}),
        ("M1 pin label added", [((19, 251), db.DText("Y", 0.5, 0.11))], {(19, 251)}),
    ]
    good = True
    with tempfile.TemporaryDirectory(prefix="gds_mask_compare.") as folder:
        base = os.path.join(folder, "base.gds")
        write_sample(base)
        for number, (name, changes, expected) in enumerate(cases):
            revised = os.path.join(folder, f"revised{number}.gds")
            write_sample(revised, changes)
            print(f"self-test {name}")
            passed, _, rows = run(base, revised, technology, METAL_ECO, threads=1, tile=0.5)
            found = {row.key for row in rows if row.changed}
            right = passed == expected.issubset(allowed) and found == expected
            good &= right
            print(f"self-test {name}: {'PASS' if passed else 'FAIL'}{', as expected' if right else ', WRONG'}\n")

        # Nothing to compare
        empty = os.path.join(folder, "empty.gds")
        layout = db.Layout()
        layout.dbu = 0.00025
        layout.create_cell("drs")
        layout.write(empty)
        missing = os.path.join(folder, "missing.gds")
        for name, revised in (("empty revised stream", empty), ("missing revised stream", missing)):
            print(f"self-test {name}")
            try:
                passed = run(base, revised, technology, METAL_ECO, threads=1, tile=0.5)[0]
            except CompareError as error:
                print(f"mask compare: FAIL, {error}")
                passed = False
            good &= not passed
            print(f"self-test {name}: {'PASS' if passed else 'FAIL'}{', WRONG' if passed else ', as expected'}\n")

    print(f"gds_mask_compare self-test: {'PASS' if good else 'FAIL'}")
    return good


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare two GDS streams layer by layer, flat, from the top cell.")
    parser.add_argument("--base")
    parser.add_argument("--revised")
    parser.add_argument("--allowed", default=METAL_ECO, help="mask names or layer/datatype pairs that may change")
    parser.add_argument("--tech", default=TECHNOLOGY, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--top", help="top cell, if a stream has more than one")
    parser.add_argument("--report")
    parser.add_argument("--xor", help="GDS of the differences")
    parser.add_argument("--threads", type=int, default=THREADS)
    parser.add_argument("--tile", type=float, default=TILE, help="tile edge, um")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.self_test:
        try:
            return 0 if self_test(args.tech) else 1
        except CompareError as error:
            print(f"gds_mask_compare self-test: FAIL, {error}")
            return 1
    if not args.base or not args.revised:
        parser.error("--base and --revised are needed")

    try:
        passed, lines, _ = run(args.base, args.revised, args.tech, args.allowed, args.top, args.threads, args.tile,
                            xor_path=args.xor)
    except CompareError as error:
        passed, lines = False, [f"mask compare: FAIL, {error}"]
        print(lines[0], file=sys.stderr)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 0 if passed else 1

if __name__ == "__main__":
    sys.exit(main())
