#!/usr/bin/env python3
"""List the DRC windows that sign-off runs checked, and count their union at each level."""
import argparse
import glob
import json
import math
import os
import re
import sys

# Sign-off cuts the die into a grid of windows about 10 um square and streams each window it checks,
# with a halo, as drc/windowN.gds. Every shape and cell that touches the window is kept whole, and the
# die outline (layer 235) too. Vias from V2 up are small and never inside a cell, so their extent
# lies within the window and its halo, and gives the window; layer 235 gives the grid.
DIE_LAYER = 235
VIA_LAYERS = (25, 35, 45, 55, 65, 75)
WINDOW_UM = 10.0
HALO_UM = 1.2


def grid(die):
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    return columns, rows


def window(path):
    """(column, row, columns, rows) of one streamed window."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    clipped = db.DBox()
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if box.empty():
            continue
        if layout.get_info(layer).layer == DIE_LAYER:
            die = box
        elif layout.get_info(layer).layer in VIA_LAYERS:
            clipped += box
    if die is None or clipped.empty():
        raise SystemExit(f"drc_windows: {path} has no die outline or no vias above V1")
    columns, rows = grid(die)
    centre = clipped.center()
    width = die.width() / columns
    height = die.height() / rows
    column = int((centre.x - die.left) // width)
    row = int((centre.y - die.bottom) // height)
    # The vias must lie in that window and its halo alone, or the window is not told apart from its neighbour.
    def holds(column, row):
        box = db.DBox(die.left + column * width, die.bottom + row * height,
                      die.left + (column + 1) * width, die.bottom + (row + 1) * height).enlarged(HALO_UM, HALO_UM)
        return box.contains(clipped.p1) and box.contains(clipped.p2)

    fits = [(c, r) for c in range(column - 1, column + 2) for r in range(row - 1, row + 2) if holds(c, r)]
    if fits != [(column, row)]:
        raise SystemExit(f"drc_windows: {path}: vias at {clipped} fit windows {fits}")
    return column, row, columns, rows


def note_count(report):
    """The window count that the run's report gives, as (checked, total)."""
    data = json.load(open(report))
    checks = data["checks"]
    drc = checks["drc"] if isinstance(checks, dict) else next(c for c in checks if c.get("name") == "drc")
    for note in drc.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            return int(found.group(1)), int(found.group(2)), drc["status"], drc.get("seconds")
    raise SystemExit(f"drc_windows: {report} gives no window count")


def record(run, out, label):
    """Write the windows of one run's drc folder as 'column row' lines, after checking them against its report."""
    checked, total, status, seconds = note_count(os.path.join(run, "report.json"))
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    found = set()
    for path in files:
        column, row, columns, rows = window(path)
        if columns * rows != total:
            raise SystemExit(f"drc_windows: {path} gives a {columns} by {rows} grid, the report {total} windows")
        found.add((column, row))
    if len(files) != checked or len(found) != checked:
        raise SystemExit(f"drc_windows: {run} reports {checked} windows, {len(files)} files give {len(found)}")
    with open(out, "w") as handle:
        handle.write(f"# {label}: drc {status}, {checked} of {total} windows ({columns} by {rows}), {seconds} s\n")
        handle.write(f"# written by scripts/drc_windows.py from {os.path.basename(os.path.normpath(run))}\n")
        for column, row in sorted(found):
            handle.write(f"{column} {row}\n")
    print(f"{label}: {checked} of {total} windows, drc {status}")


def read_list(path):
    header = open(path).readline()
    found = re.search(r"drc (\w+), (\d+) of (\d+) windows \((\d+) by (\d+)\)", header)
    if not found:
        raise SystemExit(f"drc_windows: {path} has no header line")
    status, checked, total, columns, rows = found.groups()
    cells = set()
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        column, row = map(int, line.split())
        cells.add((column, row))
    if len(cells) != int(checked):
        raise SystemExit(f"drc_windows: {path} lists {len(cells)} windows, its header {checked}")
    return status, int(total), int(columns), cells


def union(paths):
    """Print the running union; exit 1 if any draw failed or the lists disagree on the grid."""
    seen = set()
    totals = set()
    failed = []
    for path in paths:
        status, total, columns, cells = read_list(path)
        totals.add(total)
        new = cells - seen
        seen |= cells
        if status != "pass":
            failed.append(path)
        print(f"{os.path.basename(path)}\t{len(cells)}\t{len(new)}\t{len(seen)}")
    if len(totals) != 1:
        raise SystemExit(f"drc_windows: the lists give different grids: {sorted(totals)}")
    total = totals.pop()
    print(f"union: {len(seen)} of {total} windows ({100.0 * len(seen) / total:.1f}%), "
          f"{total - len(seen)} never checked")
    if failed:
        print("drc failed in: " + ", ".join(failed))
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("record", help="list the windows of one sign-off run folder")
    one.add_argument("run")
    one.add_argument("--out", required=True)
    one.add_argument("--label", required=True)
    many = sub.add_parser("union", help="count the union of window lists")
    many.add_argument("lists", nargs="+")
    args = parser.parse_args()
    if args.command == "record":
        record(args.run, args.out, args.label)
        return 0
    return union(args.lists)


if __name__ == "__main__":
    sys.exit(main())
