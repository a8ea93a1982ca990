#!/usr/bin/env python3
"""Standard-cell power of the idle and full-load windows of the workload run, held to the idle limit."""
import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

IDLE_LIMIT = 0.15
SCRIPT = pathlib.Path(__file__).resolve().parent / "idle_power.tcl"
UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


class CheckError(Exception):
    pass


def windows(log):
    text = pathlib.Path(log).read_text()
    figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.eE+]+)\s*$", text, re.M))
    names = ("idle_from_ns", "idle_to_ns", "full_from_ns", "full_to_ns")
    missing = [name for name in names if name not in figures]
    if missing:
        raise CheckError(f"{log} has no FIGURE line for " + " ".join(missing))
    idle = (float(figures["idle_from_ns"]), float(figures["idle_to_ns"]))
    full = (float(figures["full_from_ns"]), float(figures["full_to_ns"]))
    for name, (start, end) in (("idle", idle), ("full", full)):
        if not end > start >= 0:
            raise CheckError(f"the {name} window {start} to {end} ns is empty")
    return {"idle": idle, "full": full}


def cut_vcd(source, spans, folder):
    """Writes one VCD for each window, starting at time 0 with every value as it stood at the window's start."""
    header = []
    scale = None
    with open(source) as handle:
        for line in handle:
            header.append(line)
            if "$timescale" in line or (scale is None and header[-2:-1] and "$timescale" in header[-2]):
                match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", line)
                if match:
                    scale = int(match.group(1)) * UNITS[match.group(2)]
            if "$enddefinitions" in line:
                break
        else:
            raise CheckError(f"{source} has no $enddefinitions")
        if scale is None:
            raise CheckError(f"{source} has no timescale")

        ticks = {name: (round(start * 1e6 / scale), round(end * 1e6 / scale)) for name, (start, end) in spans.items()}
        outputs = {name: open(folder / f"{name}.vcd", "w") for name in spans}
        for out in outputs.values():
            out.writelines(header)
        values = {}
        opened = set()
        closed = set()
        now = 0
        for line in handle:
            if line.startswith("#"):
                now = int(line[1:])
                for name, (start, end) in ticks.items():
                    if name not in opened and now >= start:
                        dump_state(outputs[name], values, 0)
                        opened.add(name)
                    if name in opened and name not in closed:
                        if now > end:
                            outputs[name].write(f"#{end - start}\n")
                            closed.add(name)
                        elif now > start:
                            outputs[name].write(f"#{now - start}\n")
                if len(closed) == len(ticks):
                    break
                continue
            stripped = line.strip()
            if not stripped or stripped.startswith("$"):
                continue
            if stripped[0] in "bBrR":
                value, code = stripped.split()
            else:
                value, code = stripped[0], stripped[1:]
            values[code] = value
            for name, (start, end) in ticks.items():
                if name in opened and name not in closed and start < now <= end:
                    outputs[name].write(line)
        for name, (start, end) in ticks.items():
            if name not in opened:
                raise CheckError(f"{source} ends at {now} before the {name} window opens")
            if name not in closed:
                if now < end:
                    raise CheckError(f"{source} ends at {now} inside the {name} window")
                outputs[name].write(f"#{end - start}\n")
        for out in outputs.values():
            out.close()


def dump_state(out, values, time):
    out.write(f"#{time}\n$dumpvars\n")
    for code, value in values.items():
        out.write(f"{value} {code}\n" if len(value) > 1 or value[0] in "bBrR" else f"{value}{code}\n")
    out.write("$end\n")


def cell_power(report):
    rows = {}
    for group in CELL_GROUPS + ("Macro", "Total"):
        match = re.search(rf"^{group}\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)\s+([-\d.eE+]+)", report, re.M)
        if not match:
            raise CheckError(f"the power report has no {group} row")
        rows[group] = float(match.group(4))
    return sum(rows[group] for group in CELL_GROUPS), rows["Macro"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the cluster's netlist, then the tile's")
    parser.add_argument("--vcd", required=True, help="activity of the workload run")
    parser.add_argument("--log", required=True, help="the workload run's printout, with its FIGURE lines")
    parser.add_argument("--scope", required=True, help="the cluster's instance in the VCD, such as tb_cluster/dut")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", action="append", default=[], help="[INSTANCE=]FILE, the top's without an instance")
    parser.add_argument("--top", default="fc_cluster")
    parser.add_argument("--work", required=True)
    parser.add_argument("--min-annotated", type=float, default=0.5,
                        help="least share of the design's pins that the VCD must annotate")
    options = parser.parse_args()

    for path in options.netlists + [options.vcd, options.log, options.sdc]:
        if not pathlib.Path(path).is_file():
            raise CheckError(f"missing {path}")
    if not os.environ.get("STA"):
        raise CheckError("STA is not set (the timer's command, as tools/tools.mk gives it)")
    work = pathlib.Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # WINDOWS
    spans = windows(options.log)
    cut_vcd(options.vcd, spans, work)

    # POWER OF EACH WINDOW
    spef = []
    for item in options.spef:
        path, _, file = item.rpartition("=")
        spef += [path, str(pathlib.Path(file).resolve())]
    power = {}
    for name, (start, end) in spans.items():
        environment = dict(os.environ)
        environment.setdefault("FC_PLATFORM", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
        environment.update({
            "POWER_NETLISTS": " ".join(str(pathlib.Path(path).resolve()) for path in options.netlists),
            "POWER_TOP": options.top,
            "POWER_SDC": str(pathlib.Path(options.sdc).resolve()),
            "POWER_SPEF": " ".join("{" + value + "}" for value in spef),
            "POWER_SCOPE": options.scope,
            "POWER_VCD": str(work / f"{name}.vcd"),
        })
        result = subprocess.run(shlex.split(os.environ["STA"]) + [str(SCRIPT)], env=environment, cwd=work,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log = work / f"{name}.log"
        log.write_text(result.stdout)
        annotated = re.search(r"^vcd\s+(\d+)\s*$", result.stdout, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)\s*$", result.stdout, re.M)
        if not annotated or not unannotated or "Sequential" not in result.stdout:
            print(result.stdout[-2000:])
            raise CheckError(f"no activity annotation or power report for the {name} window, see {log}")
        share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
        cells, macros = cell_power(result.stdout)
        power[name] = cells
        print(f"{name:5s} {start:12.3f} to {end:12.3f} ns  standard cells {cells * 1e3:9.4f} mW  "
              f"macros {macros * 1e3:9.4f} mW  annotated {share:.0%}")
        if share < options.min_annotated:
            raise CheckError(f"the VCD annotates only {share:.0%} of the pins in the {name} window")

    # LIMIT
    if power["full"] <= 0:
        raise CheckError("full-load power is not positive")
    ratio = power["idle"] / power["full"]
    print(f"idle / full {ratio:.3f} (limit {IDLE_LIMIT:.2f})")
    if ratio > IDLE_LIMIT:
        raise CheckError(f"idle power is {ratio:.1%} of full load")
    print("PASS: idle power within the limit")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
