#!/usr/bin/env python3
"""Runs the testbench, with the bound checkers unless told otherwise, in the simulator and in Verilator: the design file's runs, or those named."""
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
BENCH_LIST = "tb/bench.f"
CHECKS_LIST = "tb/checks.f"
TOP = "tb_cluster"
RUN_TIMEOUT = 600
BUILD_TIMEOUT = 1200

# Every tile has its root gate, pair unit, ring and scatter, and one output buffer per lane.
# Sources whose checks.f lists the answer checker also report one register file.
CHECKERS = re.compile(r"^CHECKERS root_gates=(\d+) pair_units=(\d+) center_rings=(\d+) "
                      r"lane_buffers=(\d+) scatters=(\d+)(?: register_files=(\d+))?$", re.M)
ANSWER_CHECKER = "tb/check_regfile_answer.sv"


def runs(design_file, extra):
    design = json.loads((ROOT / design_file).read_text())
    period = design["clocks"][0]["period_ns"]
    entries = extra if extra else design["bench"]["plusargs"]
    return [entry.split() + [f"+period_ns={period}"] for entry in entries]


def file_lists(source, work, names):
    """Returns the options that name the file lists, rewritten to absolute paths for another source."""
    if source == ROOT:
        return [option for name in names for option in ("-f", name)]
    options = []
    for name in names:
        # Options stay as they are, and every file or folder is taken below the source.
        words = (source / name).read_text().split()
        rewritten = [word if word.startswith(("+", "-")) else str(source / word) for word in words]
        listed = work / pathlib.Path(name).name
        listed.write_text("\n".join(rewritten) + "\n")
        options += ["-f", str(listed)]
    return options


def run_name(plusargs):
    """Names a run after its plusargs, the period aside."""
    words = [word.lstrip("+").replace("=", "_").replace("+", "_") for word in plusargs[:-1]]
    return "_".join(words)


def judge(returncode, text, answers_expected, checkers):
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
    if not checkers:
        return None
    counts = CHECKERS.search(text)
    if not counts:
        return "no CHECKERS line: the bound checkers did not report"
    gates, pairs, rings, buffers, scatters = (int(value) for value in counts.groups()[:5])
    answers = int(counts.group(6) or 0)
    if gates != 4 or pairs != 4 or rings != 4 or scatters != 4 or buffers < 4 or buffers % 4:
        return "checkers missing: " + counts.group(0)
    if answers != answers_expected:
        return "checkers missing: " + counts.group(0)
    return None


def execute(command, log, timeout):
    started = time.time()
    try:
        # Runs read the cases from tests/cases below the repository.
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
    parser.add_argument("--source", default=str(ROOT),
                        help="folder that holds the rtl/ and tb/ to build (default: the repository)")
    parser.add_argument("--design", default="design.json",
                        help="design file whose bench plusargs give the runs (default: design.json)")
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS",
                        help="plusargs of a run, in place of the design file's (repeatable)")
    parser.add_argument("--without-checkers", action="store_true",
                        help="build tb/bench.f alone, as sign-off's bench does")
    args = parser.parse_args()
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    source = pathlib.Path(args.source).resolve()
    checkers = not args.without_checkers
    lists = file_lists(source, work, [BENCH_LIST, CHECKS_LIST] if checkers else [BENCH_LIST])
    answers_expected = int(ANSWER_CHECKER in (source / CHECKS_LIST).read_text().split())

    tools = []
    if args.only != "verilator":
        simulator = os.environ.get("SIM", "").strip()
        if not simulator:
            print("FAIL: SIM is not set (the simulator command, as tools/tools.mk gives it)")
            return 1
        tools.append(("simulator", shlex.split(simulator) + lists + ["--top", TOP]))
    if args.only != "simulator":
        build = work / "verilator"
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4", "--top-module", TOP,
                   *lists, "--Mdir", str(build), "-o", "bench"]
        returncode, _, seconds = execute(command, work / "verilator_build.log", BUILD_TIMEOUT)
        if returncode != 0:
            print(f"FAIL verilator build ({seconds:.0f} s), see {work / 'verilator_build.log'}")
            return 1
        tools.append(("verilator", [str(build / "bench")]))

    passed = failed = 0
    for tool, command in tools:
        for plusargs in runs(args.design, args.run):
            log = work / f"{tool}_{run_name(plusargs)}.log"
            label = " ".join(plusargs[:-1])
            returncode, text, seconds = execute(command + plusargs, log, RUN_TIMEOUT)
            reason = judge(returncode, text, answers_expected, checkers)
            if reason:
                failed += 1
                print(f"FAIL {tool} {label} ({seconds:.1f} s): {reason}")
            else:
                passed += 1
                print(f"PASS {tool} {label} ({seconds:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
