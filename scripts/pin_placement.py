#!/usr/bin/env python3
"""Write the pin placement of the cluster (from its DEF) and of the tile (from its LEF abstract)."""
import argparse
import re
import sys

# DEF orientations as (x, y) -> (x', y') on a pin's own shapes
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
MIRROR_Y = {"west": "east", "east": "west", "south": "south", "north": "north", "face": "face"}


class PinError(Exception):
    pass


def side_of(box, die, supply):
    """The die edge that a pin shape touches; supply straps lie on the face of the block."""
    x0, y0, x1, y1 = box
    edges = [name for name, touches in (("west", x0 <= die[0]), ("east", x1 >= die[2]),
                                        ("south", y0 <= die[1]), ("north", y1 >= die[3])) if touches]
    if supply:
        return "face"
    if len(edges) != 1:
        raise PinError(f"touches {len(edges)} die edges")
    return edges[0]


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and area and section):
        raise PinError(f"{path}: no UNITS, DIEAREA or PINS section")
    units = int(units.group(1))
    die = [int(value) / units for value in area.groups()]
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)
    if entries[0].strip():
        raise PinError(f"{path}: unparsed text before the first pin: {entries[0].strip()[:60]}")
    rows = []
    for entry in entries[1:]:
        statements = [part.strip() for part in entry.replace("\n", " ").split("+")]
        name = statements[0].split()[0]
        direction = use = None
        ports = []
        shapes = []
        for statement in statements[1:]:
            words = statement.rstrip(" ;").split()
            if not words:
                continue
            if words[0] in ("NET", "SPECIAL"):
                continue
            if words[0] == "DIRECTION":
                direction = words[1]
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "PORT":
                shapes = []
            elif words[0] == "LAYER" and len(words) == 10:
                shapes.append((words[1], [int(words[i]) for i in (3, 4, 7, 8)]))
            elif words[0] in ("FIXED", "PLACED", "COVER") and len(words) == 6 and words[5] in ORIENTATIONS:
                if not shapes:
                    raise PinError(f"{path}: pin {name} is placed without a shape")
                origin = (int(words[2]), int(words[3]))
                turn = ORIENTATIONS[words[5]]
                for layer, (x0, y0, x1, y1) in shapes:
                    corners = [turn(x0, y0), turn(x1, y1)]
                    xs = sorted(origin[0] + x for x, _ in corners)
                    ys = sorted(origin[1] + y for _, y in corners)
                    ports.append((layer, [xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units]))
                shapes = []
            else:
                raise PinError(f"{path}: pin {name}: unparsed '{statement[:60]}'")
        if not (direction and use and ports) or shapes:
            raise PinError(f"{path}: pin {name} has no direction, use or placed shape")
        rows.append((name, direction, use, ports))
    if len(rows) != int(section.group(1)):
        raise PinError(f"{path}: PINS gives {section.group(1)} pins, {len(rows)} read")
    return die, rows


def read_lef(path, macro):
    die = None
    rows = []
    state = "outside"
    pin = None
    layer = None
    for number, raw in enumerate(open(path).read().splitlines(), 1):
        words = raw.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if state == "outside":
            if words[:2] == ["MACRO", macro]:
                state = "macro"
        elif state == "macro":
            if words[0] == "SIZE" and len(words) == 4:
                die = [0.0, 0.0, float(words[1]), float(words[3])]
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": None, "ports": []}
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
            elif words == ["END", macro]:
                state = "done"
            elif words[0] not in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                raise PinError(f"{path}:{number}: unparsed '{raw.strip()}'")
        elif state == "obs":
            if words == ["END"]:
                state = "macro"
            elif words[0] not in ("LAYER", "RECT", "POLYGON"):
                raise PinError(f"{path}:{number}: unparsed '{raw.strip()}'")
        elif state == "pin":
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words == ["PORT"]:
                layer = None
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 5:
                pin["ports"].append((layer, [float(value) for value in words[1:]]))
            elif words == ["END"]:
                layer = None
            elif words == ["END", pin["name"]]:
                if not (pin["direction"] and pin["use"] and pin["ports"]):
                    raise PinError(f"{path}: pin {pin['name']} has no direction, use or shape")
                rows.append((pin["name"], pin["direction"], pin["use"], pin["ports"]))
                state = "macro"
            else:
                raise PinError(f"{path}:{number}: pin {pin['name']}: unparsed '{raw.strip()}'")
        else:
            break
    if die is None or state != "done":
        raise PinError(f"{path}: macro {macro} not found whole, or without SIZE")
    return die, rows


def table(level, die, pins):
    rows = []
    for name, direction, use, ports in pins:
        supply = use in ("POWER", "GROUND")
        for layer, box in ports:
            try:
                side = side_of(box, die, supply)
            except PinError as error:
                raise PinError(f"{level} pin {name}: {error}")
            # Short stubs where a supply strap meets the die edge are part of the strap.
            if supply and box[2] - box[0] < 0.5 * (die[2] - die[0]) and box[3] - box[1] < 0.5 * (die[3] - die[1]):
                continue
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            along = centre[0] if side in ("south", "north") else centre[1]
            order = (supply, side, name if supply else "", along)
            rows.append((order, "\t".join([level, name, direction.lower(), use.lower(), layer, side, MIRROR_Y[side],
                                           f"{centre[0]:.3f}", f"{centre[1]:.3f}",
                                           f"{box[2] - box[0]:.3f}", f"{box[3] - box[1]:.3f}"])))
    return [line for _, line in sorted(rows)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the cluster's final DEF")
    parser.add_argument("--lef", required=True, help="the tile's LEF abstract")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        cluster_die, cluster_pins = read_def(options.def_file)
        tile_die, tile_pins = read_lef(options.lef, "fc_tile")
        lines = [f"# Generated by scripts/pin_placement.py from {options.def_file} and {options.lef}; do not edit.",
                 "# Locations are pin centres in um from the lower-left corner of the level in R0. Supply pins",
                 "# are listed by strap, on the face of the block. side_MY is the side once the level is placed MY.",
                 "level\tpin\tdirection\tuse\tlayer\tside_R0\tside_MY\tx\ty\twidth\theight"]
        lines += table("fc_cluster", cluster_die, cluster_pins)
        lines += table("fc_tile", tile_die, tile_pins)
    except (PinError, OSError, ValueError) as error:
        sys.exit(f"FAIL: pin placement: {error}")
    open(options.out, "w").write("\n".join(lines) + "\n")
    counts = {level: sum(1 for line in lines if line.startswith(level + "\t")) for level in ("fc_cluster", "fc_tile")}
    print(f"pin placement: {len(cluster_pins)} cluster pins and {len(tile_pins)} tile pins, "
          f"{counts['fc_cluster']} and {counts['fc_tile']} rows in {options.out}")


if __name__ == "__main__":
    main()
