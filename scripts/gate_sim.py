"""Cell models and simulator runs for the scan and reset checks."""
import os
import pathlib
import re
import shlex
import subprocess

KIT_FILES = ("asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\s+\S", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^\s*primitive\s+(\w+)\b.*?^\s*endprimitive\b", re.M | re.S)


class CheckError(Exception):
    pass


def platform():
    if "FC_PLATFORM" in os.environ:
        return pathlib.Path(os.environ["FC_PLATFORM"])
    if "FLOW_HOME" in os.environ:
        return pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    raise CheckError("neither FC_PLATFORM nor FLOW_HOME is set")


def cell_models(netlists, out_file):
    """Write models of every kit cell that the netlists use, all threshold flavors renamed from the RVT models."""
    used = set()
    for netlist in netlists:
        used.update(CELL.findall(pathlib.Path(netlist).read_text()))
    if not used:
        raise CheckError("no kit cells found in " + " ".join(map(str, netlists)))

    # RVT MODELS OF THE KIT
    folder = platform() / "verilog" / "stdcell"
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        path = folder / name
        if not path.exists():
            raise CheckError(f"cell model file missing: {path}")
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))

    # Only RVT models ship, and the flavors differ in timing alone, so LVT and SLVT cells take renamed copies.
    out = ["`timescale 1ns/10ps", "`celldefine"]
    out += [text for _, text in sorted(primitives.items())]
    missing = []
    for cell in sorted(used):
        stem, flavor = re.match(r"(\w+_ASAP7_75t_)(\w+)$", cell).groups()
        model = modules.get(stem + "R")
        if model is None:
            missing.append(cell)
            continue
        out.append(re.sub(r"\b" + stem + r"R\b", cell, model, count=1))
    out.append("`endcelldefine")
    if missing:
        raise CheckError("no simulation model for " + " ".join(missing))
    pathlib.Path(out_file).write_text("\n".join(out) + "\n")
    return sorted(used)


def simulator():
    command = os.environ.get("SIM", "").strip()
    if not command:
        raise CheckError("SIM is not set (the simulator command, as tools/tools.mk gives it)")
    return shlex.split(command)


def run(arguments, work, log_name, timeout):
    """Run the simulator in the work folder; returns its printout, which the caller must judge."""
    log = pathlib.Path(work) / log_name
    command = simulator() + arguments
    try:
        result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"simulator not found: {command[0]}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation ran past {timeout} s, see {log}")
    log.write_text(" ".join(command) + "\n" + result.stdout)
    return result.returncode, result.stdout, log
