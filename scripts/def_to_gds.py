"""Streams a routed DEF to GDS through the platform's KLayout technology.

Cells take their layout from the given GDS files. Only a cell that matches
--allow-empty, such as a macro that ships an abstract alone, may stay empty.
"""
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout .lyt")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def_to_gds: no top cell {args.top} in {args.def_file}")

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"def_to_gds: {cell.name} has no layout and stays an empty cell")
                continue
            empty.append(cell.name)
    if empty:
        sys.exit(f"def_to_gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()

    layout.write(args.out)
    print(f"def_to_gds: wrote {args.out} with {len(list(top.each_child_cell()))} kinds of cells")


if __name__ == "__main__":
    main()
