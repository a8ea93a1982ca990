#!/usr/bin/env python3
"""Compare a tile's views written from a spare cell ECO with those of the level it starts from.

The abstract (fc_tile.lef) must be byte-equal. Each timing view (fc_tile_CORNER.lib) is compared
value by value: the report lists how many numbers differ and the largest difference, and the
check fails where a view's cells, pins or arcs differ, or a value moves by more than --tolerance
(in the library's time and capacitance units). The netlist and parasitics are not compared
here, since the spares are new cells and the router moved some wires.
"""
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
CORNERS = ("slow", "fast", "typical")


def skeleton(text):
    """The text with every number replaced, and the numbers in order."""
    numbers = [float(value) for value in NUMBER.findall(text)]
    return NUMBER.sub("#", text), numbers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="views folder of the start level")
    parser.add_argument("--new", required=True, help="views folder of the spare level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=float, default=0.001)
    options = parser.parse_args()

    lines = [f"# Views of {options.new} against {options.old}, written by scripts/compare_views.py"]
    failures = 0
    old_lef = open(f"{options.old}/fc_tile.lef", "rb").read()
    new_lef = open(f"{options.new}/fc_tile.lef", "rb").read()
    if old_lef == new_lef:
        lines.append(f"lef: fc_tile.lef equal ({len(new_lef)} bytes)")
    else:
        lines.append("FAIL lef: fc_tile.lef differs")
        failures += 1
    for corner in CORNERS:
        name = f"fc_tile_{corner}.lib"
        old_text = open(f"{options.old}/{name}").read()
        new_text = open(f"{options.new}/{name}").read()
        old_shape, old_numbers = skeleton(old_text)
        new_shape, new_numbers = skeleton(new_text)
        if old_shape != new_shape or len(old_numbers) != len(new_numbers):
            lines.append(f"FAIL lib {corner}: {name} differs in its cells, pins or arcs")
            failures += 1
            continue
        moved = [abs(a - b) for a, b in zip(old_numbers, new_numbers) if a != b]
        largest = max(moved, default=0.0)
        verdict = "FAIL " if largest > options.tolerance else ""
        failures += bool(verdict)
        lines.append(f"{verdict}lib {corner}: {len(moved)} of {len(new_numbers)} values differ, "
                     f"largest by {largest:.6g} (tolerance {options.tolerance:g})")
    lines.append(f"compare_views: {'FAIL' if failures else 'PASS'}, {failures} failures")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
