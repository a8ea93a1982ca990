#!/usr/bin/env python3
"""Ties the test enable of the clock gates that gatesyn infers to scan_en, and writes the netlist only if it changed."""
import pathlib
import re
import sys

GATE = re.compile(r"(ICGx\w*_ASAP7_75t_\w+\s+(?:\\\S+|\S+)\s*\((?:[^;]*?))\.SE\(([^)]*)\)", re.S)


def main():
    source, target = map(pathlib.Path, sys.argv[1:3])
    text = source.read_text()
    if not re.search(r"\binput\s+scan_en\s*;", text):
        print(f"{source}: no scan_en input")
        return 1
    count = 0

    def tie(match):
        nonlocal count
        if match.group(2).strip() == "scan_en":
            return match.group(0)
        count += 1
        return match.group(1) + ".SE(scan_en)"

    text = GATE.sub(tie, text)
    print(f"clock gates tied to scan_en: {count}")
    if not target.exists() or target.read_text() != text:
        target.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
