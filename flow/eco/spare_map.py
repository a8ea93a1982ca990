#!/usr/bin/env python3
"""Draw the map of a spare cell ECO's islands as a PNG.

Reads the level's DEF, the LEFs of its macros and blocks, and the reach check's report for
the keep-out bands. Draws the die, the macros and blocks (grey), the keep-out bands (blue)
and every spare cell (red, at least three pixels wide), with a frame round each island.
"""
import argparse
import re
import struct
import sys
import zlib

GREY = (90, 90, 90)
BLUE = (40, 80, 200)
RED = (230, 30, 30)
WHITE = (230, 230, 230)
YELLOW = (240, 200, 40)


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    blocks, spares = [], []
    for record in text[start:end].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", record, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        x, y = int(x) / dbu, int(y) / dbu
        if name.startswith("spare_"):
            spares.append((name, x, y))
        elif master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            blocks.append((x, y, x + w, y + h))
    return die, blocks, spares


def keepouts(report):
    bands = []
    for line in open(report):
        match = re.match(r"keep-out (\S+) (\S+) (\S+) (\S+) (\S+)$", line.strip())
        if match:
            bands.append(tuple(float(v) for v in match.groups()[1:]))
    if not bands:
        sys.exit(f"spare_map: no keep-out band in {report}")
    return bands


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", required=True, help="the reach check's report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    options = parser.parse_args()

    die, blocks, spares = read_def(options.def_file, macro_sizes(options.lef))
    if not spares:
        sys.exit(f"spare_map: no spare cell in {options.def_file}")
    x0, y0, x1, y1 = die
    scale = (options.width - 20) / (x1 - x0)
    height = int((y1 - y0) * scale) + 20
    pixels = [bytearray(3 * options.width) for _ in range(height)]

    def fill(bx0, by0, bx1, by1, colour, minimum=1):
        px0 = int(10 + (bx0 - x0) * scale)
        px1 = max(px0 + minimum, int(10 + (bx1 - x0) * scale))
        py1 = int(height - 10 - (by0 - y0) * scale)
        py0 = min(py1 - minimum, int(height - 10 - (by1 - y0) * scale))
        for py in range(max(py0, 0), min(py1, height)):
            row = pixels[py]
            for px in range(max(px0, 0), min(px1, options.width)):
                row[3 * px:3 * px + 3] = bytes(colour)

    def frame(bx0, by0, bx1, by1, colour):
        for box in ((bx0, by0, bx1, by0), (bx0, by1, bx1, by1), (bx0, by0, bx0, by1), (bx1, by0, bx1, by1)):
            fill(*box, colour)

    frame(x0, y0, x1, y1, WHITE)
    for box in blocks:
        fill(*box, GREY)
    for box in keepouts(options.reach):
        fill(*box, BLUE)
    islands = {}
    for name, x, y in spares:
        island = name.split("_")[1]
        islands.setdefault(island, []).append((x, y))
        fill(x, y, x + 0.5, y + 0.27, RED, 3)
    for points in islands.values():
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        frame(min(xs) - 3, min(ys) - 3, max(xs) + 3.5, max(ys) + 3.3, YELLOW)
    write_png(options.out, options.width, height, pixels)
    print(f"spare_map: {len(islands)} islands, {len(spares)} spare cells drawn in {options.out}")


if __name__ == "__main__":
    main()
