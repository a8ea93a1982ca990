import argparse
import csv
import re
from pathlib import Path

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Rectangle


def read_nodes(path, volts):
    names, x, y, drop = [], [], [], []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            names.append(row["Instance"])
            x.append(float(row["X location"]))
            y.append(float(row["Y location"]))
            drop.append(1e3 * (voltage if volts == 0 else volts - voltage))
    return names, np.array(x), np.array(y), np.array(drop)


def read_strap_currents(path, layers):
    x, y, milliamps = [], [], []
    with open(path, newline="") as handle:
        for row in csv.reader(handle):
            if row[0] in layers and row[3] == row[0]:
                x.append((float(row[1]) + float(row[4])) / 2)
                y.append((float(row[2]) + float(row[5])) / 2)
                milliamps.append(1e3 * abs(float(row[6])))
    return np.array(x), np.array(y), np.array(milliamps)


def binned_max(x, y, values, die, size):
    columns = int(np.ceil(die[2] / size))
    rows = int(np.ceil(die[3] / size))
    grid = np.full((rows, columns), np.nan)
    column = np.clip((x / size).astype(int), 0, columns - 1)
    row = np.clip((y / size).astype(int), 0, rows - 1)
    order = np.argsort(values)
    grid[row[order], column[order]] = values[order]
    return grid


def read_die_and_macros(def_path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", Path(lef).read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    boxes = []
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name, float(x) / units, float(y) / units, width, height))
    return die, boxes


def main():
    parser = argparse.ArgumentParser(description="Draws the static drop of one supply net from a voltage file of the IR analysis.")
    parser.add_argument("voltage", help="NET.voltage.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="the analysed layout, for the die and macro outlines")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files of the macros to outline")
    parser.add_argument("--volts", type=float, default=0.7, help="supply of a power net; 0 for a ground net")
    parser.add_argument("--bin", type=float, default=2.0, help="map resolution in um")
    parser.add_argument("--limit-mv", type=float, help="drop limit, drawn as the top of the scale")
    parser.add_argument("--current", help="NET.current.csv, for a second panel with the current in the top straps")
    parser.add_argument("--current-layers", nargs="+", default=["M7", "M8"])
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names, x, y, drop = read_nodes(args.voltage, args.volts)
    die, boxes = read_die_and_macros(args.def_path, args.lef)
    extent = (die[0], die[2], die[1], die[3])
    panels = 2 if args.current else 1
    figure, axes = plt.subplots(1, panels, figsize=(4.6 * panels + 0.6, 6.0), dpi=100, squeeze=False)

    # DROP AT CELLS AND MACROS
    # A macro is loaded at one node, so its drop is drawn as a marker with its figure.
    macros = {name for name, *_ in boxes}
    at_macro = np.array([name in macros for name in names])
    top = args.limit_mv if args.limit_mv else drop.max()
    left = axes[0][0]
    grid = binned_max(x[~at_macro], y[~at_macro], drop[~at_macro], die, args.bin)
    image = left.imshow(grid, origin="lower", extent=extent, cmap="inferno_r", vmin=0, vmax=top, interpolation="nearest")
    left.scatter(x[at_macro], y[at_macro], c=drop[at_macro], cmap="inferno_r", vmin=0, vmax=top, s=80,
                 edgecolors="tab:cyan", linewidths=1.2, zorder=3)
    for index in np.flatnonzero(at_macro):
        left.annotate(f"{drop[index]:.1f} mV", (x[index], y[index]), xytext=(0, 9), textcoords="offset points",
                      ha="center", fontsize=7, color="tab:blue")
    worst = int(np.argmax(drop))
    left.set_title(f"{args.title}\nworst {drop[worst]:.2f} mV at {names[worst]}", fontsize=9)
    figure.colorbar(image, ax=left, label="static drop (mV)", shrink=0.7)

    # CURRENT IN THE TOP STRAPS
    if args.current:
        right = axes[0][1]
        cx, cy, milliamps = read_strap_currents(args.current, args.current_layers)
        grid = binned_max(cx, cy, milliamps, die, 2 * args.bin)
        colours = matplotlib.colormaps["viridis"].with_extremes(bad="white")
        image = right.imshow(grid, origin="lower", extent=extent, cmap=colours, vmin=0, interpolation="nearest")
        right.set_title(f"current in {' and '.join(args.current_layers)} segments", fontsize=9)
        figure.colorbar(image, ax=right, label="current (mA)", shrink=0.7)

    for axis in axes[0]:
        for name, x0, y0, width, height in boxes:
            axis.add_patch(Rectangle((x0, y0), width, height, fill=False, edgecolor="tab:cyan", linewidth=0.8))
            axis.text(x0 + 4, y0 + height - 4, name, color="tab:cyan", ha="left", va="top", fontsize=7)
        axis.set_xlim(die[0], die[2])
        axis.set_ylim(die[1], die[3])
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
    figure.tight_layout()
    figure.savefig(args.out)
    print(f"{args.out}: worst {drop[worst]:.3f} mV at {names[worst]} ({x[worst]:.2f}, {y[worst]:.2f}), {len(drop)} nodes")


if __name__ == "__main__":
    main()
