import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the layouts of its cells into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", action="extend", required=True, help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--gds", nargs="+", action="extend", required=True, help="cell libraries first, then hardened blocks")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths count from the DEF's folder, so they are given in full here, and the
    # technology file's own list is replaced.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # Cells that come first are kept. A block's GDS carries the library cells again,
    # and these would otherwise be drawn twice.
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        layout.read(path, cell_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout, as allowed")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1

    merged.write(args.out)
    cells = sum(1 for _ in merged.each_cell())
    print(f"gds: {args.out}, {cells} cells, {errors} without layout")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
