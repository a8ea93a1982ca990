#!/usr/bin/env python3
"""Probe of the wiring comparison: a copy of a DEF with one clock net's first routed point moved
by one site (54 nm) in x, which scripts/compare_wires.py must fail."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    text = open(options.source).read()
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M).end()
    for record in re.finditer(r"^\s*-\s+(\S+)[^;]*?\+\s+USE\s+CLOCK[^;]*;", text[start:], re.M | re.S):
        body = record.group(0)
        routed = re.search(r"\+\s+ROUTED\s+\S+\s+\(\s*(-?\d+)\s", body)
        if not routed:
            continue
        old = int(routed.group(1))
        moved = body[:routed.start(1)] + str(old + 54) + body[routed.end(1):]
        at = start + record.start()
        text = text[:at] + moved + text[at + len(body):]
        open(options.out, "w").write(text)
        print(f"probe_wires: clock net {record.group(1)}: first point moved from x {old} to {old + 54}")
        return
    sys.exit("probe_wires: no routed clock net")


if __name__ == "__main__":
    main()
