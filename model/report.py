import argparse

import numpy as np

import sw
import workload
from spine import Cluster
from tile import Config, coordinate_bank

LANE_CYCLES = 4
FILL_AND_DRAIN = 45
RATE_TARGET = 1.7


def fetch_cycles(queue):
    """Cycles to read a center's queue two a cycle from different banks, plus the center's own read."""
    cycles = 0
    index = 0
    while index < len(queue):
        pair = index + 1 < len(queue) and coordinate_bank(queue[index]) != coordinate_bank(queue[index + 1])
        index += 2 if pair else 1
        cycles += 1
    return cycles + 1


def center_cycles(trace, lanes):
    lane = trace.triplets * LANE_CYCLES // lanes
    pair = len(trace.kept) + 1
    return max(fetch_cycles(trace.queue), lane, pair)


def predict(traces, lanes=2):
    """Compute cycles per tile and the step's triplets per cycle."""
    tile_cycles = [sum(center_cycles(trace, lanes) for trace in tile) + FILL_AND_DRAIN for tile in traces]
    triplets = sum(trace.triplets for tile in traces for trace in tile)
    return tile_cycles, triplets / max(tile_cycles)


def summary(values):
    values = np.asarray(values, dtype=float)
    return f"{values.mean():6.2f} {values.min():4.0f} {values.max():4.0f}"


def run_cluster(system, cluster, positions):
    layouts = workload.cluster_layouts(system, cluster)
    model = Cluster(Config(cluster, sw.cutoff2_register(), system.box))
    results = [model.step(workload.cluster_load(system, layouts, positions[0], tables=True))]
    results.append(model.step(workload.cluster_load(system, layouts, positions[1], tables=False)))
    return layouts, results


def main():
    parser = argparse.ArgumentParser(description="Prints the workload's sizes, balance and predicted triplet rate.")
    parser.add_argument("--lanes", type=int, default=2, choices=(1, 2))
    options = parser.parse_args()

    system, positions = workload.standard_workload()
    print(f"atoms {len(system.owners)}  box {[length / workload.SCALE for length in system.box]} A")
    print(f"CUTOFF2 {sw.cutoff2_register()} (0x{sw.cutoff2_register():08x})  list radius {sw.R_LIST:.4f} A")

    for cluster in range(2):
        layouts, results = run_cluster(system, cluster, positions)
        print(f"\ncluster {cluster}")
        print("tile  home  halo  list mean min max   accepted mean min max   triplets mean min max   bank 0 share")
        for tile, load in enumerate(layouts):
            traces = results[0].traces[tile]
            reads = [coordinate_bank(trace.slot) for trace in traces]
            reads += [coordinate_bank(slot) for trace in traces for slot in trace.queue]
            print(f"{tile:4d}  {load.home_count:4d}  {load.halo_count:4d}  "
                  f"{summary([len(entries) for entries in load.lists])}   "
                  f"{summary([trace.accepted for trace in traces])}   "
                  f"{summary([trace.triplets for trace in traces])}   "
                  f"{1 - np.mean(reads):.3f}")
        for step, result in enumerate(results):
            overflowing = sum(trace.accepted > 12 for tile in result.traces for trace in tile)
            tile_cycles, rate = predict(result.traces, options.lanes)
            print(f"step {step}: triplets {result.triplets}  overflowing centers {overflowing}  "
                  f"outbound flits {len(result.tx)}  predicted cycles per tile {tile_cycles}  "
                  f"predicted rate {rate:.3f} triplets/cycle")
            if cluster == 0 and rate < RATE_TARGET:
                print(f"WARNING: predicted rate {rate:.3f} is under the {RATE_TARGET} target")


if __name__ == "__main__":
    main()
