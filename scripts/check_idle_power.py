#!/usr/bin/env python3
"""Standard-cell power of the idle and full-load windows of the workload run, held to the idle limit."""
import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import tomllib

IDLE_LIMIT = 0.15
SCRIPT = pathlib.Path(__file__).resolve().parent / "idle_power.tcl"
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
LIBRARY_CORNERS = {"WC": "SS", "TC": "TT", "BC": "FF"}


class CheckError(Exception):
    pass


# CORNER
def configuration_power(path, seen=None):
    """Returns the [power] table of a sign-off configuration with the files it includes."""
    seen = set() if seen is None else seen
    path = pathlib.Path(path)
    if path in seen:
        return {}
    seen.add(path)
    if not path.is_file():
        raise CheckError(f"missing {path}")
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    power = dict(data.get("power", {}))
    included = data.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in configuration_power(name, seen).items():
            power.setdefault(key, value)
    return power


def power_corner(configurations, default):
    corners = {str(configuration_power(path).get("corner", default)) for path in configurations}
    if len(corners) > 1:
        raise CheckError("the sign-off configurations name different power corners: " + " ".join(sorted(corners)))
    return corners.pop() if corners else default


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


def level_power(report, work):
    """Sums the power of each level's cells from the timer's reports of their instances."""
    levels = {}
    for level, count, file in re.findall(r"^LEVEL (\S+) (\d+) (\S+)\s*$", report, re.M):
        path = work / file
        if not path.is_file():
            raise CheckError(f"no instance report {path}")
        rows = json.loads(path.read_text())
        if len(rows) != int(count):
            raise CheckError(f"{path} gives {len(rows)} of the {count} cells of {level}")
        levels[level] = sum(row["total"] for row in rows)
    if "spine" not in levels or len(levels) < 2:
        raise CheckError("no power by level in the report")
    return levels


def spef_pairs(items, corner, top, modules):
    """Pairs each instance path with its SPEF: the top's file with an empty path, a block's under each instance."""
    pairs = []
    for item in items:
        module, separator, pattern = item.partition("=")
        if not separator:
            raise CheckError(f"--spef {item} is not MODULE=FILE")
        path = pathlib.Path(pattern.replace("CORNER", corner))
        if not path.is_file():
            raise CheckError(f"missing SPEF {path} for {module}")
        if path.stat().st_size == 0:
            raise CheckError(f"empty SPEF {path} for {module}")
        if module == top:
            pairs.append(("", str(path.resolve())))
            continue
        if module not in modules:
            raise CheckError(f"--spef names {module}, which the netlists do not hold")
        instances = [name for cell, name, _ in modules[top][1] if cell == module]
        if not instances:
            raise CheckError(f"{top} holds no instance of {module}")
        pairs += [(name, str(path.resolve())) for name in instances]
    blocks = {cell for cell, _, _ in modules[top][1] if cell in modules}
    named = {item.partition("=")[0] for item in items}
    missing = sorted(({top} | blocks) - named)
    if missing:
        raise CheckError("no SPEF given for " + " ".join(missing))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the cluster's netlist, then the tile's")
    parser.add_argument("--saif", action="append", default=[], required=True,
                        help="WINDOW=FILE, the gate-level activity of the idle or the full window")
    parser.add_argument("--log", required=True, help="the gate-level workload run's printout, with its FIGURE lines")
    parser.add_argument("--scope", required=True, help="the cluster's instance in the activity, such as tb_cluster/dut")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", action="append", default=[], required=True,
                        help="MODULE=FILE for the top and for each hardened block, with CORNER in place of the corner")
    parser.add_argument("--config", action="append", default=[],
                        help="sign-off configuration whose [power] corner is taken")
    parser.add_argument("--corner", default="TT", help="corner where no configuration names one")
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
    for old in list(work.glob("*.json")) + [work / "summary.txt"]:
        old.unlink(missing_ok=True)

    # CORNER AND PARASITICS
    corner = power_corner(options.config, options.corner)
    modules = read_netlists(options.netlists)
    if options.top not in modules:
        raise CheckError(f"no module {options.top} in " + " ".join(options.netlists))
    spef = spef_pairs(options.spef, corner, options.top, modules)
    print(f"corner {corner}, SPEF of {options.top} and of {len(spef) - 1} block instances")

    # WINDOWS AND THEIR ACTIVITY
    spans = windows(options.log)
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
    environment = dict(os.environ)
    environment.setdefault("FC_PLATFORM", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    environment.update({
        "POWER_NETLISTS": " ".join(str(pathlib.Path(path).resolve()) for path in options.netlists),
        "POWER_TOP": options.top,
        "POWER_SDC": str(pathlib.Path(options.sdc).resolve()),
        "POWER_SPEF": " ".join("{" + path + "} {" + file + "}" for path, file in spef),
        "POWER_LIBRARY_CORNER": LIBRARY_CORNERS.get(corner, corner),
        "POWER_SCOPE": options.scope,
        "POWER_SAIF": " ".join(pin_files),
    })
    result = subprocess.run(shlex.split(os.environ["STA"]) + [str(SCRIPT)], env=environment, cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = work / "power.log"
    log.write_text(result.stdout)

    # ANNOTATION OF THE PARASITICS
    spef_error = re.search(r"^SPEF_ERROR \{(.*?)\} (\S+) (.*)$", result.stdout, re.M)
    if spef_error:
        place = f" under {spef_error.group(1)}" if spef_error.group(1) else ""
        raise CheckError(f"the timer could not read {spef_error.group(2)}{place}: {spef_error.group(3)}")
    read = re.findall(r"^SPEF \{", result.stdout, re.M)
    if len(read) != len(spef):
        print(result.stdout[-2000:])
        raise CheckError(f"the timer read {len(read)} of {len(spef)} SPEF files, see {log}")
    annotation = re.search(r"^PARASITICS drivers (\d+) unannotated (\d+) partial (\d+) loaded_unannotated (\d+)\s*$",
                           result.stdout, re.M)
    if not annotation:
        print(result.stdout[-2000:])
        raise CheckError(f"no parasitic annotation report, see {log}")
    drivers, unannotated, partial, loaded = (int(value) for value in annotation.groups())
    print(f"parasitics: {drivers} output pins, {unannotated} without parasitics "
          f"({unannotated - loaded} of them drive no load), {partial} in part")
    if loaded or partial:
        for name in re.findall(r"^UNANNOTATED (\S+)", result.stdout, re.M):
            print(f"  {name}")
        raise CheckError(f"the SPEF leaves {loaded} loaded drivers without parasitics and {partial} in part")

    # STANDARD-CELL POWER BY WINDOW AND LEVEL
    reports = dict(re.findall(r"^WINDOW (\w+)\s*$(.*?)(?=^WINDOW |\Z)", result.stdout, re.M | re.S))
    power = {}
    macro_power = {}
    levels = {}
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
        macro_power[name] = macros
        levels[name] = level_power(report, work)
        print(f"{name:5s} {start:12.3f} to {end:12.3f} ns  standard cells {cells * 1e3:9.4f} mW  "
              f"macros {macros * 1e3:9.4f} mW  annotated {share:.0%}")
        if share < options.min_annotated:
            raise CheckError(f"the activity annotates only {share:.0%} of the pins in the {name} window")
        total = sum(levels[name].values())
        if abs(total - cells) > 0.01 * cells:
            raise CheckError(f"the levels' cells sum to {total * 1e3:.4f} mW in the {name} window, "
                             f"not the {cells * 1e3:.4f} mW of the design")

    print(f"{'level':12s} {'idle mW':>10s} {'full mW':>10s} {'idle/full':>10s}")
    for level in levels["full"]:
        idle, full = levels["idle"][level], levels["full"][level]
        print(f"{level:12s} {idle * 1e3:10.4f} {full * 1e3:10.4f} {idle / full if full > 0 else 0:10.3f}")

    # LIMIT
    if power["full"] <= 0:
        raise CheckError("full-load power is not positive")
    ratio = power["idle"] / power["full"]
    print(f"idle {power['idle'] * 1e3:.4f} mW, full load {power['full'] * 1e3:.4f} mW, "
          f"idle / full {ratio:.3f} (limit {IDLE_LIMIT:.2f})")
    if ratio > IDLE_LIMIT:
        raise CheckError(f"idle power is {ratio:.1%} of full load")
    print("PASS: idle power within the limit")
    # The integration notes' supply table reads this line.
    (work / "summary.txt").write_text(
        f"corner {corner} idle_cells_mw {power['idle'] * 1e3:.4f} full_cells_mw {power['full'] * 1e3:.4f} "
        f"idle_macros_mw {macro_power['idle'] * 1e3:.4f} full_macros_mw {macro_power['full'] * 1e3:.4f} "
        f"ratio {ratio:.4f} limit {IDLE_LIMIT:.2f} PASS\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
