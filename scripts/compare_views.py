#!/usr/bin/env python3
"""Compare a tile's views written from a spare cell ECO with those of the level it starts from.

The abstract (fc_tile.lef) must be byte-equal, and each timing view (fc_tile_CORNER.lib) must have
the same cells, pins and arcs. The views' values are compared one by one: the report gives the
cell area's change, how many other values differ, and the largest change with its pin and arc.
The netlist and parasitics are not compared here, since the spares are new cells and the
router moved some wires.
"""
import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
CORNERS = ("slow", "fast", "typical")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="views folder of the start level")
    parser.add_argument("--new", required=True, help="views folder of the spare level")
    parser.add_argument("--out", required=True)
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
        old_lines = open(f"{options.old}/{name}").read().splitlines()
        new_lines = open(f"{options.new}/{name}").read().splitlines()
        old_shape = [NUMBER.sub("#", line) for line in old_lines]
        new_shape = [NUMBER.sub("#", line) for line in new_lines]
        if old_shape != new_shape:
            lines.append(f"FAIL lib {corner}: {name} differs in its cells, pins or arcs")
            failures += 1
            continue
        moved = 0
        largest = (0.0, "")
        context = {"pin": "", "related_pin": "", "timing_type": ""}
        for old_line, new_line in zip(old_lines, new_lines):
            for key in context:
                found = re.search(r"\b" + key + r"\s*[:(]\s*\"?([^\";)]+)", new_line)
                if found:
                    context[key] = found.group(1)
            if old_line == new_line:
                continue
            if re.match(r"\s*area\s*:", new_line):
                lines.append(f"lib {corner}: cell area {old_line.split(':')[1].strip(' ;')} -> "
                             f"{new_line.split(':')[1].strip(' ;')} um2")
                continue
            for a, b in zip(NUMBER.findall(old_line), NUMBER.findall(new_line)):
                change = abs(float(a) - float(b))
                if change:
                    moved += 1
                if change > largest[0]:
                    largest = (change, f"pin {context['pin']}, {context['timing_type'] or 'value'}"
                                       f"{' to ' + context['related_pin'] if context['related_pin'] else ''}")
        lines.append(f"lib {corner}: {moved} values differ, largest by {largest[0]:.3f} ps ({largest[1]})")
    lines.append(f"compare_views: {'FAIL' if failures else 'PASS'}, {failures} failures")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
