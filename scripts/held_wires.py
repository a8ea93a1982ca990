#!/usr/bin/env python3
"""Write the wires and vias on M1 to M4 of the nets that an ECO must leave alone.

Those are every clock net and every net with a port. The spare cell stage keeps its
islands off these shapes, so that the router has no reason to move the nets. With
--signal-out, the M2 wires and vias of the other signal nets go to a file of their own, which
the stage avoids where it can.
Each output line is: net layer x0 y0 x1 y1 (um).
"""
import argparse
import re
import sys

LOW_LAYERS = {"M1", "M2", "M3", "M4"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
# Half a wire's width on these layers, and the reach of a via's enclosure, in um.
HALF_WIDTH = 0.05


def shapes(routing):
    """(layer, x0, y0, x1, y1) in dbu for each segment, via and patch of a net's routing."""
    for piece in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", routing):
        piece = piece.strip()
        if not piece:
            continue
        layer = piece.split()[0]
        x = y = None
        points = []
        for match in POINT.finditer(piece):
            x = x if match.group(1) == "*" else int(float(match.group(1)))
            y = y if match.group(2) == "*" else int(float(match.group(2)))
            points.append((x, y))
        if not points:
            continue
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", piece)
        if rect:
            dx0, dy0, dx1, dy1 = map(int, rect.groups())
            x, y = points[0]
            yield layer, x + dx0, y + dy0, x + dx1, y + dy1
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        yield layer, min(xs), min(ys), max(xs), max(ys)
        via = re.search(r"\)\s+(\S+)\s*$", piece)
        if via and via.group(1).upper().startswith("VIA"):
            # A via also lands on the layer above.
            number = int(layer[1:]) + 1
            yield f"M{number}", xs[-1], ys[-1], xs[-1], ys[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--signal-out", help="also write the M2 wires and vias of every other signal net here")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    dbu = int(units.group(1)) if units else 1000
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit(f"held_wires: no NETS section in {args.def_file}")
    held = 0
    count = 0
    signals = 0
    signal_out = open(args.signal_out, "w") if args.signal_out else None
    with open(args.out, "w") as out:
        for record in text[start.end():end.start()].split(";"):
            record = record.strip()
            if not record.startswith("-"):
                continue
            name = record[1:].split()[0]
            clock = re.search(r"\+\s+USE\s+CLOCK", record) is not None
            port = re.search(r"\(\s*PIN\s+\S+\s*\)", record) is not None
            routed = re.search(r"\+\s+(ROUTED|FIXED|COVER)\b", record)
            if not routed:
                continue
            routing = re.sub(r"\+\s+USE\s+\S+", "", record[routed.start():])
            if not (clock or port):
                if signal_out:
                    for layer, x0, y0, x1, y1 in shapes(routing):
                        if layer == "M2":
                            signal_out.write(f"{x0 / dbu - HALF_WIDTH:.3f} {y0 / dbu - HALF_WIDTH:.3f} "
                                             f"{x1 / dbu + HALF_WIDTH:.3f} {y1 / dbu + HALF_WIDTH:.3f}\n")
                            signals += 1
                continue
            held += 1
            for layer, x0, y0, x1, y1 in shapes(routing):
                if layer not in LOW_LAYERS:
                    continue
                out.write(f"{name} {layer} {x0 / dbu - HALF_WIDTH:.3f} {y0 / dbu - HALF_WIDTH:.3f} "
                          f"{x1 / dbu + HALF_WIDTH:.3f} {y1 / dbu + HALF_WIDTH:.3f}\n")
                count += 1
    print(f"held_wires: {held} clock and port nets, {count} shapes on M1 to M4")
    if signal_out:
        signal_out.close()
        print(f"held_wires: {signals} M2 shapes of the other signal nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
