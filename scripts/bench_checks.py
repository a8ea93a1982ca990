#!/usr/bin/env python3
"""Runs the testbench's twelve runs with the bound checkers, in the simulator and in Verilator."""
import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FILE_LISTS = ["-f", "tb/bench.f", "-f", "tb/checks.f"]
TOP = "tb_cluster"
RUN_TIMEOUT = 600
BUILD_TIMEOUT = 1200

# Every tile has its root gate, pair unit, ring and scatter, and one output buffer per lane.
CHECKERS = re.compile(r"^CHECKERS root_gates=(\d+) pair_units=(\d+) center_rings=(\d+) "
                      r"lane_buffers=(\d+) scatters=(\d+)$", re.M)


def runs():
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    return [entry.split() + [f"+period_ns={period}"] for entry in design["bench"]["plusargs"]]


def judge(returncode, text):
    """Returns the reason a run failed, or None."""
    failure = re.search(r"^BENCH FAIL.*$", text, re.M)
    if failure:
        return failure.group(0)
    if returncode != 0:
        return f"exit code {returncode}"
    if "BENCH PASS" not in text:
        return "no BENCH PASS"
    if re.search(r"^%Error|^Error", text, re.M):
        return "error in the log"
    counts = CHECKERS.search(text)
    if not counts:
        return "no CHECKERS line: the bound checkers did not report"
    gates, pairs, rings, buffers, scatters = (int(value) for value in counts.groups())
    if gates != 4 or pairs != 4 or rings != 4 or scatters != 4 or buffers < 4 or buffers % 4:
        return "checkers missing: " + counts.group(0)
    return None


def execute(command, log, timeout):
    started = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        returncode, text = result.returncode, result.stdout
    except FileNotFoundError:
        returncode, text = 127, f"not found: {command[0]}\n"
    except subprocess.TimeoutExpired as error:
        returncode, text = 124, (error.stdout or "") + f"\ntimed out after {timeout} s\n"
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
    log.write_text(" ".join(command) + "\n" + text)
    return returncode, text, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/checks/bench", help="folder for builds and logs")
    parser.add_argument("--only", choices=["simulator", "verilator"], help="one of the two")
    args = parser.parse_args()
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    tools = []
    if args.only != "verilator":
        simulator = os.environ.get("SIM", "").strip()
        if not simulator:
            print("FAIL: SIM is not set (the simulator command, as tools/tools.mk gives it)")
            return 1
        tools.append(("simulator", shlex.split(simulator) + FILE_LISTS + ["--top", TOP]))
    if args.only != "simulator":
        build = work / "verilator"
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4", "--top-module", TOP,
                   *FILE_LISTS, "--Mdir", str(build), "-o", "bench"]
        returncode, _, seconds = execute(command, work / "verilator_build.log", BUILD_TIMEOUT)
        if returncode != 0:
            print(f"FAIL verilator build ({seconds:.0f} s), see {work / 'verilator_build.log'}")
            return 1
        tools.append(("verilator", [str(build / "bench")]))

    passed = failed = 0
    for tool, command in tools:
        for plusargs in runs():
            name = plusargs[0].lstrip("+").replace("=", "_")
            log = work / f"{tool}_{name}.log"
            returncode, text, seconds = execute(command + plusargs, log, RUN_TIMEOUT)
            reason = judge(returncode, text)
            if reason:
                failed += 1
                print(f"FAIL {tool} {plusargs[0]} ({seconds:.1f} s): {reason}")
            else:
                passed += 1
                print(f"PASS {tool} {plusargs[0]} ({seconds:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
