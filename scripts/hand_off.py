#!/usr/bin/env python3
"""Collect the hand-off views of the last sign-off runs into one folder, with a MANIFEST."""
import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

CORNERS = {"SS": "slow, 0.63 V, 100 C", "TT": "typical, 0.7 V, 25 C", "FF": "fast, 0.77 V, 0 C"}
LIBERTY = {"slow": "SS", "typical": "TT", "fast": "FF"}
MODES = {"func": "functional mode", "shift": "scan shift mode, both clocks at 100 MHz"}
FLAT_CORNERS = {"slow": "SS", "fast": "FF"}
PIN_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "pin_placement.py")
INCLUDE = re.compile(r"^\.\. include:: (\S+)\s*$", re.M)
KIT_MEMORIES = re.compile(r"fake(ram|regfile)_.*")
ORIENTATION = {"r0": "R0", "m90": "MY", "m0": "MX", "r180": "R180"}


def kind_of(level):
    """tile or cluster, as the Makefile's level_kind: tile_1600 is a tile."""
    return level.split("_")[0]


def cluster_stage(cluster):
    """The last stage of a cluster level: the credit overrun ECO levels end a stage later, the
    spare cell levels two and the reset ECO levels three."""
    if cluster.endswith("_eco3"):
        return "11_reset"
    if cluster.endswith("_eco2"):
        return "10_spare"
    return "9_credit" if cluster.endswith("_eco1") else "8_eco"


def tile_stage(tile):
    """The last stage of a tile level: the spare cell levels end with the spare stage."""
    return "10_spare" if tile.endswith("_eco2") else "7_finish"


def tile_abstract(tile):
    """A spare cell level keeps the abstract of the tile that it starts from, which its own equals."""
    return f"build/{tile.removesuffix('_eco2')}/abstract"


def tile_timing(tile):
    """A spare cell level's timing views are written from its own layout, a corner a session."""
    return f"build/{tile}/views" if tile.endswith("_eco2") else f"build/{tile}/abstract"


def pin_sources(tile, cluster):
    """Read but not copied: the pin placement comes from these."""
    return ((f"build/{cluster}/{cluster_stage(cluster)}.def", cluster), (f"{tile_abstract(tile)}/fc_tile.lef", tile))


def resolved_sdc(sdc, level, mode, corner):
    kind = kind_of(level)
    return f"{sdc}/{kind}/fc_{kind}_{mode}_{corner}.sdc"


def readback_report(sdc, level, mode, corner):
    kind = kind_of(level)
    return f"{sdc}/{kind}/fc_{kind}_{mode}_{corner}.readback.txt"


def constraint_source(level, mode):
    """A level's own constraints where it has them, else those of its kind, as the Makefile's sdc_of."""
    own = f"constraints/{level}_{mode}.sdc"
    return own if os.path.isfile(own) else f"constraints/{kind_of(level)}_{mode}.sdc"


def sdc_rows(sdc, level):
    kind = kind_of(level)
    rows = []
    for mode, text in MODES.items():
        port_budgets = ", with the port budgets" if kind == "tile" and mode == "func" else ""
        for corner, conditions in CORNERS.items():
            rows.append((f"{kind}/fc_{kind}_{mode}_{corner}.sdc", resolved_sdc(sdc, level, mode, corner),
                         f"constraints of the {kind} in {text}{port_budgets}, for {corner} ({conditions}) alone: "
                         "every port delay counts from the register clock pin that sign-off took at this corner",
                         "sdc"))
    return rows


def included_tables(notes):
    """The files that the notes include, by the path that the include gives, so that it holds in the views too."""
    folder = os.path.dirname(notes)
    return [(os.path.normpath(name), os.path.join(folder, name)) for name in INCLUDE.findall(open(notes).read())]


def views(signoff, checks, sdc, tile, cluster, notes):
    """(destination, source, contents, level whose sign-off run it comes from)"""
    rows = [
        ("cluster/fc_cluster.gds", f"build/{cluster}/{cluster_stage(cluster)}.gds",
         "cluster layout after the ECO stage, with the tile's layout merged into the fc_tile cell that is "
         "placed four times (west MY, east R0); the kit's memory cells are empty", cluster),
        ("cluster/fc_cluster.v", f"{signoff}/{cluster}/layout/final.v",
         "final netlist of the spine, the tiles as fc_tile instances", cluster),
    ]
    for corner, conditions in CORNERS.items():
        rows.append((f"cluster/fc_cluster_{corner}.spef", f"{signoff}/{cluster}/parasitics/{corner}.spef",
                     f"extracted parasitics of the spine at {corner} ({conditions}), tiles excluded", cluster))
    rows += sdc_rows(sdc, cluster)
    rows += [
        ("tile/fc_tile.gds", f"build/{tile}/{tile_stage(tile)}.gds", "tile layout, the same cell as in the cluster GDS", tile),
        ("tile/fc_tile.lef", f"{tile_abstract(tile)}/fc_tile.lef",
         "abstract: outline, pins on M4 and M6, supply pins on M6, M1 to M6 blocked", tile),
        ("tile/fc_tile.v", f"{signoff}/{tile}/layout/final.v", "final netlist of the tile", tile),
    ]
    for corner, tag in LIBERTY.items():
        rows.append((f"tile/fc_tile_{corner}.lib", f"{tile_timing(tile)}/fc_tile_{corner}.lib",
                     f"timing model at {tag} ({CORNERS[tag]}), written in a session with that corner alone, "
                     "with the tile's clock insertion", tile))
    for corner, conditions in CORNERS.items():
        rows.append((f"tile/fc_tile_{corner}.spef", f"{signoff}/{tile}/parasitics/{corner}.spef",
                     f"extracted parasitics of the tile at {corner} ({conditions})", tile))
    rows += sdc_rows(sdc, tile)
    # The spare tables, which a later metal-only fix is planned from. The reset ECO level keeps
    # its spare level's islands, whose table it hands off.
    for level in (tile, cluster.replace("_eco3", "_eco2")):
        if level.endswith("_eco2"):
            kind = kind_of(level)
            rows.append((f"{kind}/fc_{kind}_spares.csv", f"build/{level}/spares.csv",
                         f"spare table of the {kind}: every spare cell's island, name, master and place, with each "
                         "island's nearest ungated clk leaf and, in the north band, pclk leaf", level))
    # The first notes are the 1.4 GHz grade's, which a grade's own notes amend. The notes include
    # their tables of measured figures, which go beside them in the views too.
    for index, document in enumerate(notes):
        if index == 0:
            rows.append(("integration.rst", document,
                         "integration notes, with the table of tile port budgets and their derivation", None))
        else:
            rows.append((os.path.basename(document), document,
                         "integration notes of the grade, which hold in place of integration.rst where they differ",
                         None))
        if os.path.isfile(document):
            for destination, source in included_tables(document):
                if any(destination == row[0] for row in rows):
                    continue
                rows.append((destination, source,
                             "table of the integration notes, written by scripts/doc_tables.py from the reports", None))
    for mode in MODES:
        for corner, tag in FLAT_CORNERS.items():
            judged = "slack, insertion and skew, clock at every tile's port registers, port budgets" \
                if mode == "func" else "slack, insertion and skew, clock at every tile's port registers, " \
                "every scan crossing of each tile boundary timed"
            rows.append((f"flat_timing/{mode}_{corner}.txt", f"{checks}/{mode}_{corner}.txt",
                         f"flat timing of both levels at {tag} in {mode} mode: {judged}", "flat"))
            for check in ("setup", "hold"):
                rows.append((f"flat_timing/{mode}_{corner}_{check}.rpt", f"{checks}/{mode}_{corner}_{check}.rpt",
                             f"worst {check} paths of the flat timing at {tag} in {mode} mode", "flat"))
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def verdict(folder):
    """(verdict, report, inputs) of a sign-off run, from report.json or the last line of report.txt."""
    report = os.path.join(folder, "report.json")
    if os.path.isfile(report):
        data = json.load(open(report))
        return data.get("verdict", "unreadable"), report, data.get("inputs", {})
    report = os.path.join(folder, "report.txt")
    if os.path.isfile(report):
        lines = [line.strip() for line in open(report) if line.strip()]
        found = re.fullmatch(r"SIGNOFF (\w+).*", lines[-1]) if lines else None
        return (found.group(1) if found else "unreadable"), report, {}
    return "without a verdict (no report.json or report.txt)", None, {}


def readback(report, sdc, results):
    """(faults, summary) of the readback check of one resolved SDC."""
    lines = [line.rstrip("\n") for line in open(report)]
    faults = []
    if not lines or not re.fullmatch(r"RESULT \S+ \S+ \S+ PASS", lines[-1]):
        faults.append(f"{report} does not end in a PASS result")
    if f"sdc sha256 {sha256(sdc)}" not in lines:
        faults.append(f"{report} checked another file than {sdc}")
    if f"sign-off results {os.path.normpath(results)}" not in lines:
        faults.append(f"{report} compared with other sign-off results than {results}")
    elif os.path.getmtime(report) < os.path.getmtime(results):
        faults.append(f"{report} is older than {results}")
    ports = [line for line in lines if line.startswith("port paths: ")]
    summary = re.match(r"port paths: (\d+) setup and (\d+) hold compared", ports[0]) if ports else None
    if not summary:
        faults.append(f"{report} holds no port path count")
        return faults, ""
    return faults, f"{int(summary.group(1)) + int(summary.group(2))} port paths"


def clock_period(path):
    """The period of clk in a resolved SDC, in ps."""
    found = re.search(r"^create_clock -name clk -period (\S+) ", open(path).read(), re.M)
    return float(found.group(1)) if found else None


def stamp(path):
    when = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return when.strftime("%Y-%m-%d %H:%M UTC")


def check_gds(path):
    """The cluster GDS must place four fc_tile instances of one cell with layout in it."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    faults = []
    if not layout.has_cell("fc_cluster") or not layout.has_cell("fc_tile"):
        return ["no fc_cluster or fc_tile cell"], ""
    tile = layout.cell("fc_tile")
    placed = [inst for inst in layout.cell("fc_cluster").each_inst() if inst.cell.name == "fc_tile"]
    if len(placed) != 4:
        faults.append(f"{len(placed)} fc_tile instances, not 4")
    shapes = sum(tile.shapes(layer).size() for layer in layout.layer_indexes())
    children = tile.child_instances()
    if not shapes or not children:
        faults.append(f"fc_tile holds {shapes} shapes and {children} cell instances")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not KIT_MEMORIES.fullmatch(cell.name))
    if empty:
        faults.append("cells without layout: " + ", ".join(empty[:5]))
    placements = ", ".join(sorted(ORIENTATION.get(str(inst.trans).split()[0], str(inst.trans)) for inst in placed))
    return faults, f"{len(placed)} fc_tile instances ({placements}) of one cell with {shapes} shapes and {children} cell instances"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--checks", default="build/checks/flat", help="folder of the flat timing results")
    parser.add_argument("--sdc", default="build/sdc", help="folder of the resolved SDC files and their readback reports")
    parser.add_argument("--tile", default="tile", help="the tile level of the grade, as its build and sign-off folders")
    parser.add_argument("--cluster", default="cluster", help="the cluster level of the grade")
    parser.add_argument("--grade", type=int, default=1400, help="clock frequency of the grade in MHz")
    parser.add_argument("--notes", nargs="+", default=["doc/integration.rst"],
                        help="the integration notes, then those of the grade where it has its own")
    parser.add_argument("--allow-open", action="store_true",
                        help="collect the views of runs that did not end in SIGNOFF PASS, marked NOT SIGNED OFF")
    options = parser.parse_args()

    levels = (options.tile, options.cluster)
    pins_from = pin_sources(options.tile, options.cluster)
    rows = views(options.signoff, options.checks, options.sdc, options.tile, options.cluster, options.notes)
    missing = [source for _, source, _, _ in rows if not os.path.isfile(source)]
    missing += [readback_report(options.sdc, level, mode, corner)
                for level in levels for mode in MODES for corner in CORNERS
                if not os.path.isfile(readback_report(options.sdc, level, mode, corner))]
    missing += [source for source, _ in pins_from if not os.path.isfile(source)]
    for source in missing:
        print(f"missing: {source}")
    if missing:
        sys.exit("FAIL: views: inputs missing; make signoff writes the sign-off results, make view-sdc the resolved SDC")

    # SIGN-OFF VERDICTS
    failed = False
    runs = {}
    open_levels = []
    for level in levels:
        result, report, inputs = verdict(os.path.join(options.signoff, level))
        runs[level] = (result, report, inputs)
        print(f"views: {level} sign-off {result}" + (f" ({report})" if report else ""))
        if result != "PASS":
            open_levels.append(level)

    # The views must be the files that the sign-off runs judged.
    changed = {}
    for source in [source for _, source, _, _ in rows] + [source for source, _ in pins_from]:
        judged = [level for level, (_, _, inputs) in runs.items() if source in inputs]
        if judged and sha256(source) not in [runs[level][2][source] for level in judged]:
            print(f"views: {source} is not the file that the {' and '.join(judged)} sign-off run judged")
            failed = True
    for level, (_, _, inputs) in runs.items():
        changed[level] = [path for path, digest in inputs.items()
                          if not path.startswith("build/") and (not os.path.isfile(path) or sha256(path) != digest)]
        for path in changed[level]:
            print(f"views: {path} differs from the {level} sign-off run's input")

    # FLAT TIMING
    newest_input = max(os.path.getmtime(source) for _, source, _, level in rows
                       if level in runs and source.startswith(options.signoff))
    flat = {}
    for mode in MODES:
        for corner in FLAT_CORNERS:
            path = f"{options.checks}/{mode}_{corner}.txt"
            result = [line.split()[-1] for line in open(path) if line.startswith(f"RESULT {mode} {corner} ")]
            if not result:
                print(f"views: {path} holds no RESULT line")
                failed = True
            elif os.path.getmtime(path) < newest_input:
                print(f"views: {path} is older than the sign-off results; run make flat-timing")
                failed = True
            else:
                flat[f"{mode} {corner}"] = result[0]

    # RESOLVED SDC
    # Each file must have been read back against the slacks of the sign-off run that it is collected with.
    readbacks = {}
    for level in levels:
        for mode in MODES:
            for corner in CORNERS:
                results = f"{options.signoff}/{level}/timing/{mode}/{corner}/sta.tsv"
                faults, summary = readback(readback_report(options.sdc, level, mode, corner),
                                           resolved_sdc(options.sdc, level, mode, corner), results)
                for fault in faults:
                    print(f"views: readback: {fault}")
                failed |= bool(faults)
                readbacks[resolved_sdc(options.sdc, level, mode, corner)] = (constraint_source(level, mode), summary)
    compared = sum(int(summary.split()[0]) for _, summary in readbacks.values() if summary)
    print(f"views: {len(readbacks)} resolved SDC files, read back with {compared} port paths in all")

    # GRADE
    # Both grades hand off the same file names, so the clock period is all that tells their views apart.
    grade = f"{options.grade / 1000:g} GHz"
    periods = {path: clock_period(path) for level in levels for path in
               [resolved_sdc(options.sdc, level, "func", corner) for corner in CORNERS]}
    for path, period in periods.items():
        if period is None:
            print(f"views: {path} holds no create_clock of clk")
            failed = True
        elif abs(1e6 / period - options.grade) > 0.01 * options.grade:
            print(f"views: {path} gives clk a period of {period:g} ps, not that of the {grade} grade")
            failed = True
    period = next(iter(periods.values()))

    # CLUSTER GDS
    faults, gds_summary = check_gds(f"build/{options.cluster}/{cluster_stage(options.cluster)}.gds")
    for fault in faults:
        print(f"views: cluster GDS: {fault}")
    failed |= bool(faults)

    if failed:
        sys.exit("FAIL: views")
    # Anything short of a signed-off design stops here, or is written into the MANIFEST.
    flat_failed = [key for key, value in flat.items() if value != "PASS"]
    reasons = [f"{level} sign-off {runs[level][0]}" for level in open_levels]
    reasons += [f"{len(paths)} inputs of the {level} run differ from the checkout ({', '.join(paths[:3])})"
                for level, paths in changed.items() if paths]
    reasons += [f"flat timing FAIL in {', '.join(flat_failed)}"] if flat_failed else []
    if reasons and not options.allow_open:
        for reason in reasons:
            print(f"views: {reason}")
        sys.exit("FAIL: views: not signed off (VIEWS_ALLOW_OPEN=1 collects the views, marked NOT SIGNED OFF)")

    # COPY
    if os.path.isdir(options.out):
        shutil.rmtree(options.out)
    for destination, source, _, _ in rows:
        target = os.path.join(options.out, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)

    pins = os.path.join(options.out, "pin_placement.txt")
    (pin_def, _), (pin_lef, _) = pins_from
    result = subprocess.run([sys.executable, PIN_SCRIPT, "--def", pin_def, "--lef", pin_lef, "--out", pins])
    if result.returncode:
        sys.exit("FAIL: views: pin placement")

    # MANIFEST
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    describe = {}
    for level, (result, report, inputs) in runs.items():
        text = f"{level} sign-off run in {options.signoff}/{level}, "
        text += f"SIGNOFF {result} ({report}, {stamp(report)})" if report else "no report.json or report.txt"
        if inputs:
            text += ", inputs as in this checkout" if not changed[level] else \
                f", {len(changed[level])} inputs differ from this checkout"
        describe[level] = text
    describe["flat"] = "make flat-timing on the sign-off netlists and parasitics, " + \
        ", ".join(f"{key} {value}" for key, value in flat.items())
    describe["sdc"] = "make view-sdc: the constraints of each level and mode resolved at each corner on the " \
        "sign-off netlist and parasitics, times in ps, each file read back with sign-off's slack at every endpoint. " \
        "Timing with them assumes on-chip variation analysis with recovery, removal and gated clock checks, as " \
        "sign-off ran. In shift mode the slacks hold with sign-off's copies of the kit's flop libraries, whose " \
        "clock gates have an open-gate fall arc without a condition; with the kit's own files the timer carries " \
        "no clock through the gates in shift mode"
    describe[None] = f"commit {commit}"

    lines = [f"Nightjar-FC hand-off views, collected by make views at commit {commit}"
             + (" with local changes" if dirty else "") + f" on {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M UTC}."]
    lines.append(f"These are the views of the {grade} grade, with clk at {period:g} ps in functional mode.")
    if reasons:
        lines.append("NOT SIGNED OFF: " + "; ".join(reasons) + ".")
    else:
        lines.append("Both levels SIGNOFF PASS, and the flat timing passes.")
    lines += ["", "Runs:"] + [f"  {key or 'repository'}: {text}" for key, text in describe.items()]
    lines += ["", f"Cluster GDS: {gds_summary}.", ""]
    width = max(len(destination) for destination, _, _, _ in rows) + 2
    for destination, source, contents, level in rows:
        lines.append(f"{destination:<{width}}{contents}")
        if level == "sdc":
            origin, summary = readbacks[source]
            run = f"resolved from {origin}, read back with {summary} equal to sign-off's"
        else:
            run = {"flat": "flat timing", None: f"commit {commit}"}.get(level, f"{level} sign-off run")
        lines.append(f"{'':<{width}}from {source}, {run}")
    lines.append(f"{'pin_placement.txt':<{width}}pins of the cluster and the tile, with side, layer and location")
    lines.append(f"{'':<{width}}written by scripts/pin_placement.py from {pin_def} and {pin_lef}")
    open(os.path.join(options.out, "MANIFEST"), "w").write("\n".join(lines) + "\n")
    print(f"views: {len(rows) + 2} files in {options.out}" + (", NOT SIGNED OFF" if reasons else ""))

if __name__ == "__main__":
    main()
