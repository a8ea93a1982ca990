#!/usr/bin/env python3
"""Compare the signal wiring of an ECO's DEF with its start DEF.

Lists the start nets whose wires changed, and fails when a clock net or a net with a port
changed, or when a net's wires changed inside a keep-out band (read from the reach check's
report).
"""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_nets(path):
    """name -> (routing text, held, bounding box of wires in dbu or None, is clock, has a port); dbu per um."""
    nets = {}
    dbu = 1000
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        dbu = int(units.group(1))
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit(f"compare_wires: no NETS section in {path}")
    for record in text[start.end():end.start()].split(";"):
        record = record.strip()
        if not record.startswith("-"):
            continue
        name = record[1:].split()[0]
        clock = re.search(r"\+\s+USE\s+CLOCK", record) is not None
        port = re.search(r"\(\s*PIN\s+\S+\s*\)", record) is not None
        routed = re.search(r"\+\s+(ROUTED|FIXED|COVER)\b", record)
        wires = ""
        box = None
        if routed:
            wires = " ".join(record[routed.start():].split())
            wires = re.sub(r"\+\s+USE\s+\S+", "", wires).strip()
            x = y = None
            for match in POINT.finditer(wires):
                x = x if match.group(1) == "*" else int(float(match.group(1)))
                y = y if match.group(2) == "*" else int(float(match.group(2)))
                if box is None:
                    box = [x, y, x, y]
                else:
                    box = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
        nets[name] = (wires, clock or port, box, clock, port)
    return nets, dbu


def read_keepouts(report):
    bands = []
    for line in open(report):
        fields = line.split()
        if len(fields) == 6 and fields[0] == "keep-out":
            bands.append((fields[1], *map(float, fields[2:])))
    if not bands:
        sys.exit(f"compare_wires: no keep-out band in {report}")
    return bands


def pieces(wires):
    """The routing's segments, vias and patches, each with its points in dbu."""
    found = {}
    for piece in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", wires):
        piece = " ".join(piece.split())
        x = y = None
        points = []
        for match in POINT.finditer(piece):
            x = x if match.group(1) == "*" else int(float(match.group(1)))
            y = y if match.group(2) == "*" else int(float(match.group(2)))
            points.append((x, y))
        if points:
            found[piece] = points
    return found


def changed_box(before, after):
    """The box around the points, on their layer, that only one of the two routings has: the
    ends of segments and the vias that moved. A segment that was only split has no new point
    along its old path beyond the split."""
    def points_of(wires):
        return {(key.split()[0], point) for key, points in pieces(wires).items() for point in points}
    points = [point for layer, point in points_of(before) ^ points_of(after)]
    if not points:
        return None
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return [min(xs), min(ys), max(xs), max(ys)]


def overlaps(box, band, dbu):
    if box is None:
        return False
    name, x0, y0, x1, y1 = band
    return box[0] / dbu < x1 and box[2] / dbu > x0 and box[1] / dbu < y1 and box[3] / dbu > y0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--keepouts", required=True, help="the reach check's report")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before, dbu = read_nets(args.start)
    after, _ = read_nets(args.final)
    bands = read_keepouts(args.keepouts)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in before if name in after and before[name][0] != after[name][0])
    failures = []
    lines = [f"start nets {len(before)}, final nets {len(after)}, added {len(added)}, removed {len(removed)}",
             f"start nets whose wires changed: {len(changed)}"]
    for name in removed:
        failures.append(f"start net {name} is gone")
    for name in changed:
        clock = before[name][3]
        port = before[name][4]
        box = changed_box(before[name][0], after[name][0])
        bands_hit = [band[0] for band in bands if overlaps(box, band, dbu)]
        where = "" if box is None else " at ({:.1f}, {:.1f})-({:.1f}, {:.1f})".format(*(value / dbu for value in box))
        kinds = (" clock" if clock else "") + (" port" if port else "")
        lines.append(f"changed {name}{kinds}{where}{' in ' + ','.join(bands_hit) if bands_hit else ''}")
        if clock:
            failures.append(f"clock net {name} changed its wires{where}")
        if port:
            failures.append(f"port net {name} changed its wires{where}")
        if bands_hit:
            failures.append(f"net {name} changed its wires in {','.join(bands_hit)}{where}")
    for name in added:
        bands_hit = [band[0] for band in bands if overlaps(after[name][2], band, dbu)]
        if bands_hit:
            failures.append(f"new net {name} has wires in {','.join(bands_hit)}")
    lines += [f"FAIL {text}" for text in failures]
    lines.append(f"compare_wires: {'FAIL' if failures else 'PASS'}, {len(changed)} start nets rerouted, "
                 f"{len(added)} nets added")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("changed ")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
