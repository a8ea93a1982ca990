#!/usr/bin/env python3
"""Refresh the source lists of the design files of both grades from rtl/ and tb/bench.f."""
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = "rtl/lib/fc_pkg.sv"


def sources(folder):
    return sorted(str(path.relative_to(ROOT)) for path in (ROOT / folder).glob("*.sv"))


def bench_files():
    listing = ROOT / "tb/bench.f"
    if not listing.exists():
        return ["tb/macros/ICGx2_ASAP7_75t_R.v", "tb/tb_cluster.sv"]
    files = []
    for line in listing.read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line and not line.startswith(("+", "-")):
            files.append(line)
    return files


def main():
    lib = [PACKAGE] + [name for name in sources("rtl/lib") if name != PACKAGE]
    tile = sources("rtl/tile")
    spine = sources("rtl/spine")
    bench = [name for name in bench_files() if not name.startswith("rtl/")]

    # The 1.6 GHz grade's design files list the same sources.
    lists = {
        "design.json": (lib + tile + spine, bench),
        "designs/tile.json": (lib + tile, spine + bench),
        "designs/cluster_1600.json": (lib + tile + spine, bench),
        "designs/tile_1600.json": (lib + tile, spine + bench),
    }
    changed = False
    for name, (files, bench_list) in lists.items():
        path = ROOT / name
        design = json.loads(path.read_text())
        before = json.dumps(design, indent=2)
        design["files"] = files
        design["bench"]["files"] = bench_list
        after = json.dumps(design, indent=2)
        if after != before:
            path.write_text(after + "\n")
            changed = True
            print(f"{name}: source lists refreshed")
    if "--check" in sys.argv and changed:
        print("the source lists were out of date")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
