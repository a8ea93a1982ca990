#!/usr/bin/env python3
"""Four-state reset of the cluster or the tile from all-X, on RTL or on netlists: no control output may stay unknown."""
import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
from gate_sim import CheckError  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tb" / "scan" / "reset_x_{}_tb.sv"
MACRO_MODELS = ROOT / "tb" / "macros"
DESIGNS = {"cluster": ROOT / "design.json", "tile": ROOT / "designs" / "tile.json"}
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def rtl_files(level, design_file=None):
    design = json.loads((pathlib.Path(design_file) if design_file else DESIGNS[level]).read_text())
    files = [ROOT / name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError("RTL files missing: " + " ".join(missing))
    options = [f"+incdir+{ROOT / folder}" for folder in design.get("inc", [])]
    return options, [str(path) for path in files]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*", help="the level's netlist, then those of its hardened blocks")
    parser.add_argument("--level", required=True, choices=sorted(DESIGNS))
    parser.add_argument("--rtl", action="store_true", help="simulate the level's RTL instead of netlists")
    parser.add_argument("--design", help="the design file whose RTL --rtl reads, where it is not the level's own")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    if options.rtl == bool(options.netlists):
        raise CheckError("give either --rtl or netlists")

    work = pathlib.Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # SOURCES
    if options.rtl:
        arguments, files = rtl_files(options.level, options.design)
        defined = set()
        for path in files:
            defined.update(MODULE.findall(pathlib.Path(path).read_text()))
    else:
        arguments = []
        files = []
        for path in options.netlists:
            if not pathlib.Path(path).is_file():
                raise CheckError(f"netlist missing: {path}")
            files.append(str(pathlib.Path(path).resolve()))
        defined = set(gate_sim.cell_models(options.netlists, work / "cells.v"))
        for path in options.netlists:
            defined.update(MODULE.findall(pathlib.Path(path).read_text()))
        files.append(str(work / "cells.v"))
    top = "fc_" + options.level
    if top not in defined:
        raise CheckError(f"module {top} not found in the sources")
    for model in sorted(MACRO_MODELS.glob("*.v")):
        if model.stem not in defined:
            files.append(str(model))
    files.append(str(HARNESS).format(options.level))
    (work / "files.f").write_text("\n".join(arguments + files) + "\n")

    # RUN
    harness = f"reset_x_{options.level}_tb"
    status, output, log = gate_sim.run(["-f", "files.f", "--top", harness], work, "reset_x.log", options.timeout)
    for line in re.findall(r"^reset: .*$", output, re.M):
        print(line)
    summary = re.search(r"^RESET X level (\w+) clk_samples (\d+) pclk_samples (\d+) unknown (\d+)", output, re.M)
    if not summary:
        print(output[-3000:])
        raise CheckError(f"the simulation printed no result, see {log}")
    print(summary.group(0))
    clk_samples, pclk_samples, unknown = map(int, summary.groups()[1:])
    if status != 0 or unknown or clk_samples == 0 or (options.level == "cluster" and pclk_samples == 0):
        raise CheckError(f"control outputs unknown after reset (exit {status}), see {log}")
    print("PASS: every control output is known after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
