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
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


class CheckError(Exception):
    pass


def windows(log):
    text = pathlib.Path(log).read_text()
    if not re.search(r"^BENCH PASS\s*$", text, re.M):
        raise CheckError(f"{log} has no BENCH PASS, so the netlists did not run the workload correctly")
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


# NETLIST CONNECTIONS
MODULE = re.compile(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PORT = re.compile(r"^\s*(?:input|output|inout)\b(?:\s*\[(\d+):(\d+)\])?\s*(.*)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlists(paths):
    """Returns each module's ports and, for each instance, its type and the net on each pin bit."""
    modules = {}
    for path in paths:
        for match in MODULE.finditer(pathlib.Path(path).read_text()):
            ports = []
            instances = []
            for statement in match.group(2).split(";"):
                port = PORT.match(statement)
                if port:
                    names = [net_name(name) for name in port.group(3).split(",") if name.strip()]
                    if port.group(1) is None:
                        ports += names
                    else:
                        high, low = int(port.group(1)), int(port.group(2))
                        step = 1 if high >= low else -1
                        ports += [f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)]
                    continue
                instance = INSTANCE.match(statement)
                if not instance or instance.group(1) in ("wire", "assign", "module", "reg", "supply0", "supply1"):
                    continue
                pins = {}
                for pin, expression in CONNECTION.findall(instance.group(3)):
                    expression = expression.strip()
                    if expression.startswith("{"):
                        bits = re.split(r",(?![^\[]*\])", expression[1:-1])
                        for index, item in enumerate(reversed(bits)):
                            if item.strip():
                                pins[f"{pin}[{index}]"] = net_name(item)
                    elif expression:
                        pins[pin] = net_name(expression)
                instances.append((instance.group(1), net_name(instance.group(2)), pins))
            modules[match.group(1)] = (ports, instances)
    return modules


# ACTIVITY
# The timer keeps the dots of flattened names as they are, so only brackets and dividers are escaped.
def escape(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def read_saif(path):
    """Returns the window's duration in ticks, its timescale and the nets' durations and toggles by scope."""
    scopes = {}
    stack = []
    duration = None
    timescale = None
    in_net = False
    net_entry = re.compile(r"^\((\S+)\s+(\(T0 .*\))\)\s*$")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE"):
                stack.append(line.split(None, 1)[1].replace("\\", ""))
                scopes.setdefault(tuple(stack), {})
            elif line == ")":
                if stack and not in_net:
                    stack.pop()
                in_net = False
            elif line == "(NET":
                in_net = True
            elif line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE"):
                timescale = line[len("(TIMESCALE"):].rstrip(")").strip()
            else:
                entry = net_entry.match(line)
                if entry and stack:
                    scopes[tuple(stack)][entry.group(1).replace("\\", "")] = entry.group(2)
    if duration is None or timescale is None:
        raise CheckError(f"{path} has no DURATION or TIMESCALE")
    return duration, timescale, scopes


def pin_activity(saif, scope, top, modules, out_path):
    """Writes the nets' activity onto every leaf pin that they connect, since the timer annotates pins only."""
    duration, timescale, scopes = read_saif(saif)
    root = tuple(scope.split("/"))
    if root not in scopes:
        raise CheckError(f"{saif} has no instance {scope}")
    counts = {"pins": 0, "missing": 0}
    with open(out_path, "w") as out:
        out.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                  f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
        for name in root:
            out.write(f"(INSTANCE {escape(name)}\n")
        ports, _ = modules[top]
        nets = scopes[root]
        out.write("(NET\n")
        for port in ports:
            if port in nets:
                out.write(f"({escape(port)} {nets[port]})\n")
        out.write(")\n")
        write_cells(out, root, top, modules, scopes, counts)
        out.write(")\n" * (len(root) + 1))
    return duration, counts


def write_cells(out, path, module, modules, scopes, counts):
    nets = scopes.get(path, {})
    for cell, name, pins in modules[module][1]:
        if cell in modules:
            out.write(f"(INSTANCE {escape(name)}\n")
            write_cells(out, path + (name,), cell, modules, scopes, counts)
            out.write(")\n")
            continue
        lines = []
        for pin, net in pins.items():
            if net in nets:
                lines.append(f"({escape(pin)} {nets[net]})\n")
            else:
                counts["missing"] += 1
        if lines:
            counts["pins"] += len(lines)
            out.write(f"(INSTANCE {escape(name)}\n(NET\n" + "".join(lines) + ")\n)\n")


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
    parser.add_argument("--saif", action="append", default=[], required=True,
                        help="WINDOW=FILE, the gate-level activity of the idle or the full window")
    parser.add_argument("--log", required=True, help="the gate-level workload run's printout, with its FIGURE lines")
    parser.add_argument("--scope", required=True, help="the cluster's instance in the activity, such as tb_cluster/dut")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", action="append", default=[], help="[INSTANCE=]FILE, the top's without an instance")
    parser.add_argument("--top", default="fc_cluster")
    parser.add_argument("--work", required=True)
    parser.add_argument("--min-annotated", type=float, default=0.5,
                        help="least share of the design's pins that the activity must annotate")
    options = parser.parse_args()

    activity = dict(item.split("=", 1) for item in options.saif)
    if sorted(activity) != ["full", "idle"]:
        raise CheckError("--saif must give idle=FILE and full=FILE")
    for path in options.netlists + list(activity.values()) + [options.log, options.sdc]:
        if not pathlib.Path(path).is_file():
            raise CheckError(f"missing {path}")
    if not os.environ.get("STA"):
        raise CheckError("STA is not set (the timer's command, as tools/tools.mk gives it)")
    work = pathlib.Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # WINDOWS AND THEIR ACTIVITY
    spans = windows(options.log)
    modules = read_netlists(options.netlists)
    if options.top not in modules:
        raise CheckError(f"no module {options.top} in " + " ".join(options.netlists))
    pin_files = []
    for name, (start, end) in spans.items():
        pin_file = work / f"{name}_pins.saif"
        duration, counts = pin_activity(activity[name], options.scope, options.top, modules, pin_file)
        expected = round((end - start) * 1e3)
        if abs(duration - expected) > 1:
            raise CheckError(f"{activity[name]} lasts {duration} ps, but the {name} window lasts {expected} ps")
        print(f"{name:5s} activity on {counts['pins']} cell pins, {counts['missing']} pins on nets without activity")
        pin_files += [name, str(pin_file)]

    # POWER OF EACH WINDOW
    spef = []
    for item in options.spef:
        path, _, file = item.rpartition("=")
        spef += [path, str(pathlib.Path(file).resolve())]
    environment = dict(os.environ)
    environment.setdefault("FC_PLATFORM", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    environment.update({
        "POWER_NETLISTS": " ".join(str(pathlib.Path(path).resolve()) for path in options.netlists),
        "POWER_TOP": options.top,
        "POWER_SDC": str(pathlib.Path(options.sdc).resolve()),
        "POWER_SPEF": " ".join("{" + value + "}" for value in spef),
        "POWER_SCOPE": options.scope,
        "POWER_SAIF": " ".join(pin_files),
    })
    result = subprocess.run(shlex.split(os.environ["STA"]) + [str(SCRIPT)], env=environment, cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = work / "power.log"
    log.write_text(result.stdout)
    reports = dict(re.findall(r"^WINDOW (\w+)\s*$(.*?)(?=^WINDOW |\Z)", result.stdout, re.M | re.S))
    power = {}
    for name, (start, end) in spans.items():
        report = reports.get(name, "")
        annotated = re.search(r"^saif\s+(\d+)\s*$", report, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)\s*$", report, re.M)
        if not annotated or not unannotated:
            print(result.stdout[-2000:])
            raise CheckError(f"no activity annotation or power report for the {name} window, see {log}")
        share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
        cells, macros = cell_power(report)
        power[name] = cells
        print(f"{name:5s} {start:12.3f} to {end:12.3f} ns  standard cells {cells * 1e3:9.4f} mW  "
              f"macros {macros * 1e3:9.4f} mW  annotated {share:.0%}")
        if share < options.min_annotated:
            raise CheckError(f"the activity annotates only {share:.0%} of the pins in the {name} window")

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
