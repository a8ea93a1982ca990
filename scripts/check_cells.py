#!/usr/bin/env python3
"""Cells, flops, area and the SLVT share of a gate netlist, held to the specification's SLVT limit."""
import argparse
import gzip
import pathlib
import re
import sys

SLVT_LIMIT = 0.25
CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)


def liberty_areas(folder):
    areas = {}
    for path in sorted(pathlib.Path(folder).glob("*SS*.lib*")) + sorted(pathlib.Path(folder).glob("fake*.lib")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.eE+-]+)", text):
            areas.setdefault(match.group(1), float(match.group(2)))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib-dir", required=True, help="folder of the kit's NLDM Liberty files")
    parser.add_argument("--out", help="file for the summary, beside the printout")
    options = parser.parse_args()

    text = pathlib.Path(options.netlist).read_text()
    areas = liberty_areas(options.lib_dir)
    if not areas:
        print(f"no Liberty cells found in {options.lib_dir}")
        return 1

    cells = flops = slvt = macros = 0
    cell_area = macro_area = 0.0
    unknown = set()
    for master, _ in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if CELL.search(master):
            if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            cells += 1
            flops += bool(FLOP.match(master))
            slvt += master.endswith("_SL")
            cell_area += areas.get(master, 0.0)
        elif master in areas:
            macros += 1
            macro_area += areas[master]
        else:
            unknown.add(master)
            continue
        if master not in areas:
            unknown.add(master)

    if cells == 0:
        print(f"{options.netlist}: no standard cells found")
        return 1
    share = slvt / cells
    lines = [
        f"netlist      {options.netlist}",
        f"cells        {cells}",
        f"flops        {flops}",
        f"macros       {macros}",
        f"cell_area    {cell_area:.1f} um2",
        f"macro_area   {macro_area:.1f} um2",
        f"slvt_cells   {slvt}",
        f"slvt_share   {share:.3f} (limit {SLVT_LIMIT:.2f})",
    ]
    if unknown:
        lines.append("not in Liberty " + " ".join(sorted(unknown)))
    summary = "\n".join(lines) + "\n"
    print(summary, end="")
    if options.out:
        pathlib.Path(options.out).write_text(summary)
    if share > SLVT_LIMIT:
        print(f"FAIL: SLVT share {share:.3f} is over {SLVT_LIMIT:.2f}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
