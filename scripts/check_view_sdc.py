#!/usr/bin/env python3
"""Read a resolved hand-off SDC back in a plain timer session and compare its slacks with sign-off's."""
import argparse
import collections
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

RESOLUTION = 1e-6  # ns, the last digit that sign-off prints
TOLERANCE = RESOLUTION * 1.001
# Paths between registers are compared by endpoint, within 1 ps. Where an endpoint's worst
# paths tie within a few femtoseconds, the path search can keep another start point than
# sign-off's session did, and its slack can differ in the last digits.
OTHER_TOLERANCE = 1e-3
PATHS_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_sdc_paths.tcl")
SIDES = {"max": "setup", "min": "hold"}
LEVEL = re.compile(r"(tile|cluster)(_\w+)?")


class Unreadable(Exception):
    pass


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def signoff_liberty(script, signoff, choice):
    """The sign-off session's Liberty list, or the kit's files that its patched copies stand for."""
    text = open(script).read()
    found = re.search(r"^set ::so::libs \[list ((?:\"[^\"]+\" ?)+)\]$", text, re.M)
    if not found:
        raise Unreadable(f"{script}: no Liberty list")
    files = re.findall(r"\"([^\"]+)\"", found.group(1))
    if choice == "stock":
        copies = os.path.abspath(os.path.join(signoff, "liberty"))
        files = [path[len(copies):] if os.path.abspath(path).startswith(copies + "/") else path for path in files]
    return files


def read_signoff(path):
    """Sign-off's slack rows as (side, role, end, start, end is a port, start is a port, slack)."""
    ports = set()
    rows = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                if len(fields) < 2 or not fields[1]:
                    raise Unreadable(f"{path}:{number}: {line.strip()}")
                ports.add(fields[1])
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in SIDES or fields[3] not in ("0", "1"):
                    raise Unreadable(f"{path}:{number}: {line.strip()}")
                rows.append((fields[1], fields[2], fields[5], fields[6], fields[3] == "1", number_of(fields[4], path, number)))
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise Unreadable(f"{path}: no end row, the sign-off session stopped early")
    return [(side, role, end, start, end_port, start in ports, slack) for side, role, end, start, end_port, slack in rows]


def read_readback(path):
    rows = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                ended = True
            elif fields[0] == "path" and len(fields) == 8 and fields[1] in SIDES and fields[3] in ("0", "1") \
                    and fields[7] in ("0", "1"):
                rows.append((fields[1], fields[2], fields[5], fields[6], fields[3] == "1", fields[7] == "1",
                             number_of(fields[4], path, number)))
            else:
                raise Unreadable(f"{path}:{number}: {line.strip()}")
    if not ended:
        raise Unreadable(f"{path}: no end line, the timer stopped early")
    return rows


def number_of(text, path, number):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}:{number}: slack {text!r}") from None


def compare(ours, theirs):
    """Per group (port, other): counts by side, paths on one side only, and the worst difference."""
    result = {}
    for group, tolerance in (("port", TOLERANCE), ("other", OTHER_TOLERANCE)):
        def pick(rows):
            keyed = collections.defaultdict(list)
            for side, role, end, start, end_port, start_port, slack in rows:
                if (end_port or start_port) == (group == "port"):
                    keyed[(side, role, end, start if group == "port" else None)].append(slack)
            return keyed
        mine, signed = pick(ours), pick(theirs)
        counts = collections.Counter()
        only_signoff, only_readback, differ = [], [], []
        worst = (0.0, None)
        for key in sorted(set(mine) | set(signed), key=str):
            left, right = sorted(mine.get(key, [])), sorted(signed.get(key, []))
            for index in range(max(len(left), len(right))):
                if index >= len(left):
                    only_signoff.append((key, right[index]))
                elif index >= len(right):
                    only_readback.append((key, left[index]))
                else:
                    counts[key[0]] += 1
                    gap = abs(left[index] - right[index])
                    if gap > worst[0] or worst[1] is None:
                        worst = (gap, (key, right[index], left[index]))
                    if gap > tolerance:
                        differ.append((gap, key, right[index], left[index]))
        differ.sort(key=lambda row: row[0], reverse=True)
        result[group] = dict(counts=counts, only_signoff=only_signoff, only_readback=only_readback,
                             differ=differ, worst=worst, tolerance=tolerance)
    return result


def describe(key):
    side, role, end, start = key
    return f"{SIDES[side]} ({role}) " + (f"{start} to {end}" if start is not None else f"at {end}")


def level_name(text):
    """A level of either grade (tile, cluster_1600), whose top is the module of its kind."""
    if not LEVEL.fullmatch(text):
        raise argparse.ArgumentTypeError(f"{text!r} is not a tile or cluster level")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", type=level_name)
    parser.add_argument("mode", choices=("func", "shift"))
    parser.add_argument("corner", choices=("SS", "TT", "FF"))
    parser.add_argument("--sdc", required=True, help="the resolved SDC to read back")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--liberty", choices=("signoff", "stock"), default="signoff",
                        help="the sign-off session's Liberty files, or the kit's in place of its patched copies")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    case = f"{options.level} {options.mode} {options.corner}"
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    run = os.path.join(options.signoff, options.level)
    timing = os.path.join(run, "timing", options.mode, options.corner)
    work = os.path.splitext(options.report)[0]
    lines = [f"readback of {options.sdc}", f"sign-off results {os.path.normpath(os.path.join(timing, 'sta.tsv'))}"]
    faults = []

    def finish():
        verdict = "FAIL" if faults else "PASS"
        lines.extend(f"fault: {fault}" for fault in faults)
        lines.append(f"RESULT {case} {verdict}")
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        if faults:
            print(f"FAIL: readback {case}: {faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else "")
                  + f", see {options.report}")
            sys.exit(1)

    # INPUTS
    command = shlex.split(os.environ.get("STA", ""))
    if not command:
        faults.append("STA is not set (the timer's command, as tools/tools.mk gives it)")
        finish()
    inputs = {"sdc": options.sdc, "netlist": os.path.join(run, "layout", "final.v"),
              "spef": os.path.join(run, "parasitics", f"{options.corner}.spef"),
              "results": os.path.join(timing, "sta.tsv"), "session": os.path.join(timing, "sta.tcl")}
    faults += [f"missing {path}" for path in inputs.values() if not os.path.isfile(path)]
    if faults:
        finish()
    try:
        liberty = signoff_liberty(inputs["session"], run, options.liberty)
    except Unreadable as fault:
        faults.append(f"unparsed line: {fault}")
        finish()
    faults += [f"missing {path}" for path in liberty if not os.path.isfile(path)]
    if faults:
        finish()
    copies = sum(1 for path in liberty if os.path.abspath(path).startswith(os.path.abspath(run) + "/"))
    lines.append(f"sdc sha256 {sha256(options.sdc)}")
    lines.append(f"liberty {options.liberty}: {len(liberty)} files, {copies} of them the sign-off run's patched copies")

    # TIMER SESSION
    paths = work + ".paths.tsv"
    log = work + ".log"
    for stale in (paths, paths + ".part"):
        if os.path.exists(stale):
            os.remove(stale)
    top = "fc_" + LEVEL.fullmatch(options.level).group(1)
    environment = dict(os.environ, VIEW_TOP=top, VIEW_SDC=options.sdc, VIEW_PATHS=paths,
                       VIEW_NETLIST=inputs["netlist"], VIEW_SPEF=inputs["spef"], VIEW_LIBERTY=" ".join(liberty))
    started = time.monotonic()
    with open(log, "w") as handle:
        session = subprocess.run(command + [PATHS_SCRIPT], stdout=handle, stderr=subprocess.STDOUT, env=environment)
    lines.append(f"timer session {time.monotonic() - started:.0f} s, log {log}")
    text = open(log, errors="replace").read()
    if session.returncode:
        faults.append(f"the timer ended with status {session.returncode}" +
                      (" (killed by a signal)" if session.returncode < 0 else ""))
    reading = re.search(r"^view_sdc: reading .*\n(.*?)^view_sdc: read$", text, re.M | re.S)
    if not reading:
        faults.append("the timer did not finish reading the SDC")
    else:
        faults += [f"the timer's message while reading the SDC: {line}" for line in reading.group(1).splitlines()
                   if line.strip()][:10]
    errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    faults += [f"the timer: {line}" for line in errors[:5]]
    if faults:
        finish()

    # COMPARISON
    try:
        ours = read_readback(paths)
        theirs = read_signoff(inputs["results"])
    except (Unreadable, OSError) as fault:
        faults.append(f"unparsed line: {fault}" if isinstance(fault, Unreadable) else str(fault))
        finish()
    result = compare(ours, theirs)
    for group, label in (("port", "port paths"), ("other", "other endpoints")):
        found = result[group]
        counts = found["counts"]
        gap, where = found["worst"]
        lines.append(f"{label}: {counts['max']} setup and {counts['min']} hold compared, "
                     f"{len(found['only_signoff'])} only in sign-off, {len(found['only_readback'])} only in the readback, "
                     f"worst difference {gap:.6f} ns" + (f" at {describe(where[0])}" if gap > 0 else ""))
        for gap, key, signed, mine in found["differ"][:10]:
            lines.append(f"  differs by {gap:.6f} ns: {describe(key)}, sign-off {signed:.6f}, readback {mine:.6f}")
        for key, slack in found["only_signoff"][:10]:
            lines.append(f"  only in sign-off: {describe(key)}, {slack:.6f}")
        for key, slack in found["only_readback"][:10]:
            lines.append(f"  only in the readback: {describe(key)}, {slack:.6f}")
        if found["differ"]:
            faults.append(f"{len(found['differ'])} {label} differ by more than {found['tolerance']:.6f} ns, "
                          f"worst {found['differ'][0][0]:.6f} ns at {describe(found['differ'][0][1])}")
        if found["only_signoff"] or found["only_readback"]:
            faults.append(f"{len(found['only_signoff'])} {label} only in sign-off and "
                          f"{len(found['only_readback'])} only in the readback")
    port = result["port"]
    if not sum(port["counts"].values()):
        faults.append("no port path compared")
    finish()
    other = result["other"]
    print(f"PASS: readback {case}: {sum(port['counts'].values())} port paths "
          f"({port['counts']['max']} setup, {port['counts']['min']} hold) equal sign-off's, "
          f"worst difference {port['worst'][0]:.6f} ns; {sum(other['counts'].values())} other endpoints "
          f"within {OTHER_TOLERANCE:.3f} ns, worst {other['worst'][0]:.6f} ns")


if __name__ == "__main__":
    main()
