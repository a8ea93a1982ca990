#!/usr/bin/env python3
"""Write the integration notes' tables of measured figures from the reports of one set of runs."""
import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_placement  # noqa: E402

TILES = ["u_tile_sw", "u_tile_se", "u_tile_nw", "u_tile_ne"]
ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


class TableError(Exception):
    pass


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines


def ps(value):
    return f"{value:.1f}"


def number(text):
    return float(text.replace(",", ""))


# FLAT TIMING
def flat_lines(folder, mode, corner):
    path = os.path.join(folder, f"{mode}_{corner}.txt")
    if not os.path.isfile(path):
        raise TableError(f"missing {path}")
    lines = open(path).read().splitlines()
    if f"RESULT {mode} {corner} PASS" not in lines:
        raise TableError(f"{path} does not end in a pass")
    return lines


def clock_arrival(folder):
    rows = []
    for mode in ("func", "shift"):
        for corner, tag in (("slow", "SS"), ("fast", "FF")):
            count = 0
            for line in flat_lines(folder, mode, corner):
                if not line.startswith("insertion "):
                    continue
                found = re.match(r"insertion \w+ \w+ (\w+) registers (\d+) max (\S+) at \S+ min (\S+) at \S+ skew (\S+)$",
                                 line)
                if not found:
                    raise TableError(f"unparsed line: {line}")
                clock, registers, latest, earliest, skew = found.groups()
                rows.append([f"``{clock}``", mode, tag, f"{int(registers):,}", ps(number(latest)),
                             ps(number(earliest)), ps(number(skew))])
                count += 1
            if mode == "func" and not count:
                raise TableError(f"no insertion lines in {mode} {corner}")
    return table(["clock", "mode", "corner", "registers", "latest (ps)", "earliest (ps)", "skew (ps)"], rows)


def port_clocks(folder):
    figures = {}
    for mode in ("func", "shift"):
        for corner, tag in (("slow", "SS"), ("fast", "FF")):
            for line in flat_lines(folder, mode, corner):
                words = line.split()
                if words[0] != "port_clock":
                    continue
                found = re.search(r"tile (\d+) mean (\S+) spine (\d+) mean (\S+) unclocked (\d+) .* skew (\S+)$", line)
                if not found:
                    raise TableError(f"unparsed line: {line}")
                if int(found.group(5)):
                    raise TableError(f"unclocked port registers: {line}")
                figures[(mode, tag, words[3])] = found.groups()
    rows = []
    for tile in TILES:
        row = [f"``{tile}``"]
        for tag in ("SS", "FF"):
            if ("func", tag, tile) not in figures:
                raise TableError(f"no port clocks of {tile} at {tag}")
            tile_count, tile_mean, spine_count, spine_mean, _, skew = figures[("func", tag, tile)]
            row += [f"{int(tile_count)} and {int(spine_count)}" if tag == "SS" else None,
                    ps(number(tile_mean)), ps(number(spine_mean)), ps(number(skew))]
        rows.append([cell for cell in row if cell is not None])
    same = all(figures.get(("shift",) + key[1:]) == value for key, value in figures.items() if key[0] == "func")
    lines = table(["tile", "registers, tile and spine", "SS tile mean (ps)", "SS spine mean (ps)", "SS spread (ps)",
                   "FF tile mean (ps)", "FF spine mean (ps)", "FF spread (ps)"], rows)
    lines += ["", "Shift mode gives the same figures." if same else "Shift mode gives other figures (see the reports)."]
    return lines


def budget_margins(folder):
    rows = []
    for mode in ("func", "shift"):
        found = {}
        for corner, tag in (("slow", "SS"), ("fast", "FF")):
            for line in flat_lines(folder, mode, corner):
                match = re.match(r"budget_(input|output) (\w+) (\S+) late_margin (\S+) at (\S+) "
                                 r"early_margin (\S+) at (\S+)$", line)
                if match:
                    direction, _, tile, late, late_pin, early, early_pin = match.groups()
                    found[(tile, direction, tag)] = (number(late), late_pin, number(early), early_pin)
        if not found:
            if mode == "func":
                raise TableError("no budget lines in functional mode")
            continue
        for tile in TILES:
            for direction in ("input", "output"):
                if (tile, direction, "SS") not in found or (tile, direction, "FF") not in found:
                    raise TableError(f"no {direction} budget margins of {tile} in {mode} mode")
                late, late_pin, _, _ = found[(tile, direction, "SS")]
                _, _, early, early_pin = found[(tile, direction, "FF")]
                rows.append([f"``{tile}``", mode, direction, f"{ps(late)} (``{late_pin.split('/', 1)[1]}``)",
                             f"{ps(early)} (``{early_pin.split('/', 1)[1]}``)"])
    return table(["tile", "mode", "ports", "late margin at SS (ps)", "early margin at FF (ps)"], rows)


# LAYOUT
def placement(def_path):
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    tile_width = None
    placed = {}
    for name, x, y, orient in re.findall(r"^\s*- (\S+) fc_tile \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+) ;", text, re.M):
        placed[name] = (int(x) / units, int(y) / units, orient)
    if sorted(placed) != sorted(TILES):
        raise TableError(f"{def_path} places {sorted(placed)}, not the four tiles")
    return placed, tile_width


def tile_rows(def_path, lef_path):
    placed, _ = placement(def_path)
    die, _ = pin_placement.read_lef(lef_path, "fc_tile")
    width = die[2]
    rows = []
    for index, tile in enumerate(TILES):
        x, y, orient = placed[tile]
        if orient not in ORIENTATION:
            raise TableError(f"{tile} has orientation {orient}")
        # The pin edge is the west edge in R0 and the east edge once mirrored.
        edge = x + width if ORIENTATION[orient] == "MY" else x
        rows.append([f"``{tile}``", index, f"{x:.3f}, {y:.3f}", ORIENTATION[orient], f"{edge:.3f}"])
    return table(["instance", "index", "lower-left corner (um)", "orientation", "pin edge at x (um)"], rows)


def bit(name):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def runs(names):
    """Names in order, with runs of one bus as 'bus[a]' to 'bus[b]'."""
    parts = []
    for name in names:
        base, index = bit(name)
        if parts and index is not None and parts[-1][0] == base and abs(index - parts[-1][2]) == 1:
            parts[-1][2] = index
        else:
            parts.append([base, index, index])
    text = []
    for base, first, last in parts:
        if first is None:
            text.append(f"``{base}``")
        elif first == last:
            text.append(f"``{base}[{first}]``")
        else:
            text.append(f"``{base}[{first}]`` to ``{base}[{last}]``")
    return ", ".join(text)


def cluster_pins(def_path):
    die, pins = pin_placement.read_def(def_path)
    centre = (die[0] + die[2]) / 2
    groups = {}
    for name, direction, use, ports in pins:
        if use in ("POWER", "GROUND"):
            continue
        if len(ports) != 1:
            raise TableError(f"cluster pin {name} has {len(ports)} shapes")
        layer, box = ports[0]
        side = pin_placement.side_of(box, die, False)
        x = (box[0] + box[2]) / 2
        half = "centre" if abs(x - centre) < 0.01 else ("west half" if x < centre else "east half")
        groups.setdefault((side, half), []).append((abs(x - centre), x, name, layer))
    rows = []
    for side in ("south", "north"):
        for half in ("west half", "centre", "east half"):
            members = sorted(groups.pop((side, half), []))
            if not members:
                continue
            layers = sorted({layer for _, _, _, layer in members})
            names = runs([name for _, _, name, _ in members])
            span = f"{members[0][1]:.3f}" if len(members) == 1 else f"{members[0][1]:.3f} to {members[-1][1]:.3f}"
            rows.append([f"{side}, {half}", names, len(members), " and ".join(layers), span])
    if groups:
        raise TableError(f"cluster pins on other edges: {sorted(groups)}")
    count = sum(row[2] for row in rows)
    lines = table(["edge", "pins, from the centreline outward", "count", "layers", "x (um)"], rows)
    lines += ["", f"The cluster has {count} signal pins. The centreline is at x = {centre:.3f} um."]
    return lines


def tile_pins(lef_path):
    die, pins = pin_placement.read_lef(lef_path, "fc_tile")
    signals = []
    sides = set()
    for name, direction, use, ports in pins:
        if use in ("POWER", "GROUND"):
            continue
        for layer, box in ports:
            sides.add(pin_placement.side_of(box, die, False))
            signals.append(((box[1] + box[3]) / 2, name, layer))
    signals.sort()
    groups = []
    for y, name, layer in signals:
        base = bit(name)[0]
        key = "scan_out" if base == "scan_out" else base.split("_")[0]
        if groups and groups[-1][0] == key:
            groups[-1][1].append((y, name, layer))
        else:
            groups.append((key, [(y, name, layer)]))
    rows = []
    for key, members in groups:
        bases = []
        for _, name, _ in members:
            if bit(name)[0] not in bases:
                bases.append(bit(name)[0])
        names = ", ".join(f"``{base}``" for base in bases) if len(bases) <= 3 else f"``{key}_*``"
        layers = " and ".join(sorted({layer for _, _, layer in members}))
        span = f"{members[0][0]:.3f}" if len(members) == 1 else f"{members[0][0]:.3f} to {members[-1][0]:.3f}"
        rows.append([names, len(members), layers, span])
    if sides != {"west"}:
        raise TableError(f"tile signal pins on {sorted(sides)}, not on the west edge alone")
    lines = table(["group", "pins", "layers", "y (um)"], rows)
    lines += ["", f"The tile has {len(signals)} signal pins, all on its west edge in R0."]
    return lines


# SUPPLY
def report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise TableError(f"missing {path}")
    data = json.load(open(path))
    if data.get("verdict") not in ("pass", "PASS"):
        raise TableError(f"{path} gives the verdict {data.get('verdict')}")
    return data


def item(data, check, name):
    for entry in data["checks"][check]["items"]:
        if entry["name"] == name:
            return entry
    raise TableError(f"no item {check}/{name}")


def drop(data, net):
    entry = item(data, "ir", f"drop/{net}")
    found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", entry["text"])
    if not found or entry["status"] != "pass":
        raise TableError(f"unparsed drop item: {entry}")
    percent, limit, millivolts, place = found.groups()
    return f"``{net}`` {float(percent):.2f}% ({float(millivolts):.1f} mV) at ``{place}``, against {limit}%"


def straps(rows, level, layer):
    """{net: (count, width, pitch, first centre)} of the supply straps of one level, from the pin placement."""
    found = {}
    for row in rows:
        if row[0] == level and row[3] in ("power", "ground") and row[4] == layer:
            found.setdefault(row[1], []).append(row)
    summary = {}
    for net, members in found.items():
        horizontal = float(members[0][9]) > float(members[0][10])
        centres = sorted(float(member[8] if horizontal else member[7]) for member in members)
        widths = {member[10] if horizontal else member[9] for member in members}
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(widths) != 1 or len(pitches) > 1:
            raise TableError(f"{level} {net} straps on {layer} are not evenly spaced: {sorted(pitches)}")
        summary[net] = (len(centres), widths.pop(), pitches.pop() if pitches else 0.0, centres[0],
                        "horizontal" if horizontal else "upright")
    if sorted(summary) != ["VDD", "VSS"]:
        raise TableError(f"{level} has straps on {layer} for {sorted(summary)}")
    return summary


def supply(tile_run, cluster_run, pins_file, power_toml, idle_summary):
    tile = report(tile_run)
    cluster = report(cluster_run)
    rows = [line.rstrip("\n").split("\t") for line in open(pins_file) if not line.startswith(("#", "level\t"))]
    cluster_straps = straps(rows, "fc_cluster", "M8")
    tile_straps = straps(rows, "fc_tile", "M6")
    feeds = tomllib.load(open(power_toml, "rb"))["power"]["sources"]
    idle = dict(zip(*[iter(open(idle_summary).read().split())] * 2))
    if idle.get("limit") is None or "PASS" not in open(idle_summary).read():
        raise TableError(f"{idle_summary} is no passing idle power summary")
    lines = []
    strap_text = []
    for net in ("VDD", "VSS"):
        count, width, pitch, first, direction = cluster_straps[net]
        strap_text.append(f"``{net}`` {count} straps from y = {first:.3f} um")
    count, width, pitch, _, direction = cluster_straps["VDD"]
    feed_text = []
    for net in ("VDD", "VSS"):
        points = feeds[net]
        xs = sorted({point[1] for point in points})
        feed_text.append(f"``{net}`` {len(points):,} points, at x = {xs[0]:g} to {xs[-1]:g} um")
    tile_text = []
    for net in ("VDD", "VSS"):
        count6, width6, pitch6, first6, _ = tile_straps[net]
        tile_text.append(f"``{net}`` {count6}")
    tile_power = tile["figures"]["power_mw"]
    cluster_power = cluster["figures"]["power_mw"]
    rows = [
        ["cluster supply pins (M8 straps)",
         f"{direction}, {width} um wide, each rail every {pitch:g} um: " + "; ".join(strap_text)],
        ["feed points of the cluster's analysis (where the chip's M9 straps cross)", "; ".join(feed_text)],
        ["tile supply pins (M6 straps)", f"{width6} um wide at a {pitch6:g} um pitch: " + ", ".join(tile_text)],
        ["power of one tile, workload at TT", f"{tile_power:.1f} mW, {tile_power / 0.7:.0f} mA at 0.7 V"],
        ["power of the cluster, workload at TT", f"{cluster_power:.1f} mW, {cluster_power / 0.7 / 1000:.2f} A at 0.7 V"],
        ["standard cells idle against full load, TT",
         f"{float(idle['idle_cells_mw']):.2f} against {float(idle['full_cells_mw']):.2f} mW "
         f"({100 * float(idle['ratio']):.1f}%, limit {100 * float(idle['limit']):.0f}%); memories "
         f"{float(idle['idle_macros_mw']):.2f} and {float(idle['full_macros_mw']):.2f} mW on top"],
        ["drop inside a tile", drop(tile, "VDD") + "; " + drop(tile, "VSS")],
        ["drop in the cluster's grid", drop(cluster, "VDD") + "; " + drop(cluster, "VSS")],
    ]
    lines += table(["item", "figure"], rows)
    return lines


# SCAN
def chains(path):
    if not os.path.isfile(path):
        raise TableError(f"missing {path}")
    text = open(path).read()
    if "PASS: every chain returns its pattern" not in text:
        raise TableError(f"{path} does not end in a pass")
    found = [(int(a), int(b), int(flops), polarity)
             for a, b, flops, polarity in re.findall(r"^scan_in\[(\d+)\]\s+-> scan_out\[(\d+)\]\s+(\d+) flops\s+(\w+)",
                                                     text, re.M)]
    for entry, exit_bit, _, _ in found:
        if entry != exit_bit:
            raise TableError(f"scan_in[{entry}] ends at scan_out[{exit_bit}]")
    total = re.search(r"^traced (\d+) chains, (\d+) of (\d+) scan flops", text, re.M)
    if not total or int(total.group(1)) != len(found):
        raise TableError(f"{path} gives no total or another chain count")
    return found, int(total.group(2))


def describe(members):
    lengths = {}
    for bit_index, _, flops, polarity in members:
        lengths.setdefault((flops, polarity), []).append(bit_index)
    common = max(lengths, key=lambda key: len(lengths[key]))
    parts = [f"{common[0]:,} {common[1]}"]
    for key, bits in sorted(lengths.items()):
        if key != common:
            parts.append(f"{key[0]:,} {key[1]} in bits {', '.join(str(b) for b in bits)}")
    return "; ".join(parts)


def scan(cluster_chains, tile_chains):
    found, flops = chains(cluster_chains)
    per_tile, tile_flops = chains(tile_chains)
    count = len(per_tile)
    rows = []
    for index, tile in enumerate(TILES):
        members = found[index * count:(index + 1) * count]
        rows.append([f"{members[0][0]} to {members[-1][0]}", f"``{tile}``", describe(members)])
    spine = found[len(TILES) * count:]
    if len(spine) < 2:
        raise TableError("the spine has fewer than two chains")
    rows.append([f"{spine[0][0]} to {spine[-2][0]}", "spine, ``clk``", describe(spine[:-1])])
    rows.append([f"{spine[-1][0]}", "spine, ``pclk``", describe(spine[-1:])])
    lines = table(["``scan_in``, ``scan_out`` bits", "chains of", "flops a chain and data out"], rows)
    lines += ["", f"The check traced {len(found)} chains with {flops:,} flops through the cluster's netlists, "
                  f"and {count} chains with {tile_flops:,} flops through the tile's own."]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the generated tables")
    parser.add_argument("--source", required=True, help="the runs and commit that the figures come from")
    parser.add_argument("--flat", required=True, help="folder of the flat timing results")
    parser.add_argument("--signoff", required=True, help="folder with the tile's and cluster's sign-off runs")
    parser.add_argument("--def", dest="def_file", required=True, help="the cluster's final DEF")
    parser.add_argument("--lef", required=True, help="the tile's abstract")
    parser.add_argument("--pins", required=True, help="the pin placement written by scripts/pin_placement.py")
    parser.add_argument("--power-sources", required=True)
    parser.add_argument("--idle", required=True, help="summary of the idle power check")
    parser.add_argument("--scan-cluster", required=True)
    parser.add_argument("--scan-tile", required=True)
    parser.add_argument("--tile-level", default="tile", help="the tile's sign-off level")
    parser.add_argument("--cluster-level", default="cluster", help="the cluster's sign-off level")
    options = parser.parse_args()

    tile_run = os.path.join(options.signoff, options.tile_level)
    cluster_run = os.path.join(options.signoff, options.cluster_level)
    tables = {
        "clock_arrival": ("flat timing of both levels", lambda: clock_arrival(options.flat)),
        "port_clocks": ("flat timing of both levels", lambda: port_clocks(options.flat)),
        "budget_margins": ("flat timing of both levels", lambda: budget_margins(options.flat)),
        "tile_placement": ("cluster's final DEF and the tile's abstract", lambda: tile_rows(options.def_file, options.lef)),
        "cluster_pins": ("cluster's final DEF", lambda: cluster_pins(options.def_file)),
        "tile_pins": ("tile's abstract", lambda: tile_pins(options.lef)),
        "supply": ("sign-off power and IR checks of both levels, the pin placement, the feed points and the "
                   "idle power check", lambda: supply(tile_run, cluster_run, options.pins, options.power_sources,
                                                      options.idle)),
        "scan_chains": ("scan shift check of both levels", lambda: scan(options.scan_cluster, options.scan_tile)),
    }
    os.makedirs(options.out, exist_ok=True)
    failed = False
    for name, (inputs, build) in tables.items():
        try:
            lines = build()
        except (TableError, OSError, KeyError, ValueError, pin_placement.PinError) as error:
            print(f"FAIL: {name}: {error}")
            failed = True
            continue
        text = [f".. Generated by scripts/doc_tables.py from the {inputs}; do not edit.", "",
                f"*Generated by* ``scripts/doc_tables.py`` *from the {inputs}, {options.source}.*", ""] + lines
        with open(os.path.join(options.out, f"{name}.rst"), "w") as handle:
            handle.write("\n".join(text) + "\n")
        print(f"wrote {name}.rst")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
