#!/usr/bin/env python3
"""Write the pin placement of the cluster (from its DEF) and of the tile (from its LEF abstract),
or write and compare one level's pin reference."""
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


def microns(values):
    return " ".join(f"{value / 1000:.3f}" for value in values)


def shapes_of(die, pins):
    """Every pin's shapes as (side, layer, box) in thousandths of a um, sorted."""
    found = {}
    for name, _, use, ports in pins:
        for layer, box in ports:
            try:
                side = side_of(box, die, use in ("POWER", "GROUND"))
            except PinError as error:
                raise PinError(f"pin {name}: {error}")
            found.setdefault(name, []).append((side, layer, [round(value * 1000) for value in box]))
    return {name: sorted(entries) for name, entries in found.items()}


def write_reference(path, source, layout, die, pins):
    rows = []
    for name, entries in shapes_of(die, pins).items():
        for side, layer, box in entries:
            along = box[0] if side in ("south", "north") else box[1]
            rows.append(((side == "face", side, along, name), f"pin {name} {side} {layer} {microns(box)}"))
    lines = [f"# Generated by make floorplan-reference from {layout} of {source}. Do not edit.",
             "# The die box, then each pin shape by name, side, layer and its lower-left and upper-right",
             "# corners in um, with the level in R0.",
             "# Supply pins are straps on the face of the level.",
             f"die {microns([round(value * 1000) for value in die])}"]
    lines += [line for _, line in sorted(rows)]
    open(path, "w").write("\n".join(lines) + "\n")
    print(f"pin reference: die box and {len(pins)} pins ({len(rows)} shapes) of {layout} in {path}")


def read_reference(path):
    die = None
    pins = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "die" and len(words) == 5:
                die = [round(float(value) * 1000) for value in words[1:]]
            elif words[0] == "pin" and len(words) == 8:
                box = [round(float(value) * 1000) for value in words[4:]]
                pins.setdefault(words[1], []).append((words[2], words[3], box))
            else:
                raise ValueError
        except ValueError:
            raise PinError(f"{path}:{number}: unparsed '{line.strip()[:60]}'")
    if die is None or not pins:
        raise PinError(f"{path}: no die box or no pins")
    return die, {name: sorted(entries) for name, entries in pins.items()}


def compare(reference, layout, die, pins):
    expected_die, expected = read_reference(reference)
    placed = shapes_of(die, pins)
    die = [round(value * 1000) for value in die]
    faults = []
    if die != expected_die:
        faults.append(f"die box ({microns(die)}), reference ({microns(expected_die)})")
    faults += [f"pin {name} is missing" for name in sorted(expected.keys() - placed.keys())]
    faults += [f"pin {name} is not in the reference" for name in sorted(placed.keys() - expected.keys())]
    for name in sorted(expected.keys() & placed.keys()):
        ours = placed[name]
        theirs = expected[name]
        if len(ours) != len(theirs):
            faults.append(f"pin {name} has {len(ours)} shapes, reference {len(theirs)}")
            continue
        differ = [(a, b) for a, b in zip(ours, theirs) if a != b]
        if differ:
            (side, layer, box), (expected_side, expected_layer, expected_box) = differ[0]
            more = f", and {len(differ) - 1} more shapes differ" if len(differ) > 1 else ""
            faults.append(f"pin {name} is {layer} {side} ({microns(box)}), "
                          f"reference {expected_layer} {expected_side} ({microns(expected_box)}){more}")

    # Ten lines are enough to see a pattern, such as a whole edge moved.
    for fault in faults[:10]:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL {layout} differs from {reference} in {len(faults)} "
              f"{'place' if len(faults) == 1 else 'places'}")
        sys.exit(1)
    count = sum(len(entries) for entries in placed.values())
    print(f"pass die box and {len(placed)} pins ({count} shapes) of {layout} equal to {reference}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="the cluster's final DEF, or one level's DEF")
    parser.add_argument("--lef", help="the tile's LEF abstract")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--out", help="pin table of the cluster and the tile")
    mode.add_argument("--reference", help="write the die box and pin shapes of one level")
    mode.add_argument("--compare", help="compare one level with this reference")
    parser.add_argument("--source", default="a local build", help="the layout's origin, for the reference's header")
    options = parser.parse_args()
    if options.out and not (options.def_file and options.lef):
        parser.error("--out needs --def and --lef")
    if not options.out and bool(options.def_file) == bool(options.lef):
        parser.error("--reference and --compare take one level, by --def or the tile's --lef")

    if not options.out:
        layout = options.def_file or options.lef
        try:
            die, pins = read_def(layout) if options.def_file else read_lef(layout, "fc_tile")
            if options.reference:
                write_reference(options.reference, options.source, layout, die, pins)
            else:
                compare(options.compare, layout, die, pins)
        except (PinError, OSError, ValueError) as error:
            sys.exit(f"FAIL pin reference: {error}")
        return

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
