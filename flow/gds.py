#!/usr/bin/env python3
# ==============================================================================
# gds.py
# Final DEF merged with the kit's cell layouts
# ==============================================================================

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="Write the GDS of a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="^fakeram", help="cells that may have no layout")
    parser.add_argument("--top", default="drs")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Layer map and LEF/DEF options from the platform. Its LEF paths count from
    # the DEF's folder, so absolute ones replace them, or the vias go missing.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = list(args.lef)
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds.py: no cell {args.top} in {args.def_file}")

    # Cell abstracts
    library_cells = set()
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())

    masters = lef_macros(args.lef)
    allow_empty = re.compile(args.allow_empty)
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in used & masters
                     if name not in library_cells and not allow_empty.search(name))
    if missing:
        sys.exit(f"gds.py: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # The abstracts are emptied and the kit's layouts read over them, so that
    # every cell stays an instance. Via cells keep the shapes that the DEF gave.
    for name in used & masters:
        layout.cell(name).clear()
    for path in args.cells:
        layout.read(path)

    # Only the design's tree is written, without the library's unused cells.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != args.top)
    for name in empty:
        if not allow_empty.search(name):
            sys.exit(f"gds.py: cell {name} is empty")
    # Without dates the stream repeats byte for byte from the same DEF.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.output, options)
    print(f"gds.py: wrote {args.output}: {result.cells()} cells, "
          f"{len(empty)} allowed empty ({', '.join(empty)})")


if __name__ == "__main__":
    main()
