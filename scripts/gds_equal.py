#!/usr/bin/env python3
"""Tell whether two GDS files hold the same records, leaving out the library's and each
structure's creation and modification times (BGNLIB and BGNSTR), which the writer sets to the
time of the run. Exits 0 when equal, 1 when not."""
import hashlib
import struct
import sys

TIMES = {0x0102, 0x0502}


def digest(path):
    data = open(path, "rb").read()
    hasher = hashlib.sha256()
    at = 0
    records = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4:
            sys.exit(f"gds_equal: bad record at byte {at} of {path}")
        hasher.update(data[at:at + 4] if kind in TIMES else data[at:at + length])
        records += 1
        at += length
        if kind == 0x0400:
            break
    return hasher.hexdigest(), records


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_equal.py A.gds B.gds")
    (first, count), (second, _) = digest(sys.argv[1]), digest(sys.argv[2])
    same = first == second
    print(f"gds_equal: {'equal' if same else 'DIFFERENT'} ({count} records, times left out)")
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
