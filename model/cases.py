from dataclasses import dataclass

import numpy as np

import sw
import workload
from packets import Packet, count_packet, list_packet, position_packet, table_packet
from tile import Config, pack_list
from workload import SCALE, System, TileLoad, load_flits, neighbor_lists, tile_packets

ANGSTROM = SCALE


@dataclass
class Case:
    name: str
    config: Config
    steps: list                  # inbound flits of each step


def fixed_box(lengths):
    return tuple(int(round(length * SCALE)) for length in lengths)


def system_from(points, box, owners):
    box_fixed = fixed_box(box)
    positions = workload.quantize_positions(np.asarray(points, dtype=float), box_fixed)
    return System(positions, box_fixed, owners)


def random_packing(count, minimum, seed, center, radius=None, box=None, tries=200000):
    """Random points at least the minimum apart, in a ball or a periodic box."""
    generator = np.random.default_rng(seed)
    points = []
    for _ in range(tries):
        if len(points) == count:
            break
        if box is None:
            direction = generator.normal(size=3)
            candidate = center + direction / np.linalg.norm(direction) * radius * generator.random() ** (1 / 3)
        else:
            candidate = generator.random(3) * box
        if points:
            delta = np.asarray(points) - candidate
            if box is not None:
                delta = sw.minimum_image(delta, box)
            if np.einsum("ij,ij->i", delta, delta).min() < minimum * minimum:
                continue
        points.append(candidate)
    if len(points) < count:
        raise RuntimeError(f"placed {len(points)} of {count} points")
    return np.asarray(points)


def standard_config(cluster, box):
    return Config(cluster, sw.cutoff2_register(), box)


# WORKLOAD
def workload_case():
    system, positions = workload.standard_workload()
    layouts = workload.cluster_layouts(system, 0)
    steps = [workload.cluster_load(system, layouts, positions[0], tables=True),
             workload.cluster_load(system, layouts, positions[1], tables=False)]
    return Case("workload", standard_config(0, system.box), steps)


# SMALL
SMALL_BOX = (20.0, 20.0, 20.0)
SMALL_ATOMS = [
    # position (A), owner (cluster, tile, slot)
    ((1.0, 5.0, 5.0), (0, 0, 0)),        # 0: one neighbor across the x boundary
    ((10.0, 10.0, 10.0), (0, 0, 1)),     # 1: none inside the cutoff
    ((10.0, 3.0, 15.0), (0, 0, 2)),      # 2: two neighbors
    ((12.35, 3.0, 15.0), (0, 0, 3)),     # 3: two neighbors
    ((5.0, 15.0, 5.0), (0, 0, 4)),       # 4: empty list
    ((18.65, 5.0, 5.0), (3, 1, 0)),      # 5: other cluster
    ((10.0, 13.9, 10.0), (0, 1, 0)),     # 6: in the list of 1 only
    ((10.0, 5.2, 15.0), (0, 1, 1)),      # 7: neighbor of 2 and 3
    ((15.0, 15.0, 15.0), (2, 0, 7)),     # 8: far away
    ((3.0, 12.0, 12.0), (0, 2, 0)),      # 9
    ((3.0, 14.3, 12.0), (0, 2, 1)),      # 10
    ((5.0, 5.0, 12.0), (0, 3, 0)),       # 11
    ((5.0, 7.3, 12.0), (0, 3, 1)),       # 12
    ((7.2, 5.0, 12.0), (1, 2, 9)),       # 13: other cluster
]


def small_system():
    points = [point for point, _ in SMALL_ATOMS]
    owners = [owner for _, owner in SMALL_ATOMS]
    return system_from(points, SMALL_BOX, owners)


def small_layouts(system, halo_count_0):
    homes = [[0, 1, 2, 3, 4], [6, 7], [9, 10], [11, 12]]
    halos = [[5, 6, 7, 8], [1, 2, 3], [], [13]]
    layouts = []
    for home, halo in zip(homes, halos):
        layouts.append(TileLoad(home, halo, neighbor_lists(system, home, halo)))

    # entries that are not taken: valid bit clear, home slot at the count, halo slots above the count
    layouts[0].lists[0] += [0x000 | 257, 0x200 | 5, 0x200 | 300]
    layouts[0].lists[1] += [0x200 | 259]
    layouts[0].halo_count = halo_count_0
    return layouts


def small_case():
    system = small_system()
    first = small_layouts(system, 4)
    second = small_layouts(system, 2)
    steps = [workload.cluster_load(system, first, tables=True)]

    # the second load leaves halo slots 258 and 259 of tile 0 with their old atoms
    packets = []
    for tile, load in enumerate(second):
        if tile == 0:
            load.halo = load.halo[:2]
        packets.extend(tile_packets(system, load, tile))
    steps.append(load_flits(packets))
    return Case("small", standard_config(0, system.box), steps)


# OVERFLOW
def overflow_case():
    box = np.array([24.0, 24.0, 24.0])
    center = box / 2
    generator = np.random.default_rng(14)
    shell = []
    while len(shell) < 16:
        direction = generator.normal(size=3)
        direction /= np.linalg.norm(direction)
        radius = generator.uniform(2.3, 3.6) if len(shell) < 14 else generator.uniform(3.85, 4.0)
        point = center + direction * radius
        if all(np.linalg.norm(point - other) >= 2.0 for other in shell):
            shell.append(point)
    others = random_packing(6, 2.2, 15, np.array([5.0, 5.0, 5.0]), radius=3.0)
    points = [center] + shell + list(others)

    # the center and five shell atoms are home to tile 2, three shell atoms to tile 0, the rest elsewhere
    owners = [(0, 2, 0)]
    for index in range(16):
        if index < 5:
            owners.append((0, 2, index + 1))
        elif index < 8:
            owners.append((0, 0, index - 5))
        else:
            owners.append((4, 1, index))
    owners += [(0, 0, 3 + index) for index in range(len(others))]
    system = system_from(points, box, owners)
    layouts = workload.cluster_layouts(system, 0)
    return Case("overflow", standard_config(0, system.box), [workload.cluster_load(system, layouts)])


# LIQUID
LIQUID_DENSITY = 1.10 * 8 / sw.LATTICE ** 3
LIQUID_TILE = 1


def liquid_case():
    box = np.full(3, 26.0)
    count = int(round(LIQUID_DENSITY * box.prod()))
    points = random_packing(count, 2.0, 21, None, box=box)
    distance = np.linalg.norm(sw.minimum_image(points - box / 2, box), axis=1)
    home = list(np.argsort(distance, kind="stable")[:256])
    home_rank = {atom: slot for slot, atom in enumerate(home)}
    owners = []
    for atom in range(count):
        if atom in home_rank:
            owners.append((0, LIQUID_TILE, home_rank[atom]))
        else:
            owners.append((1 + atom % 5, atom % 4, atom % 256))
    system = system_from(points, box, owners)
    layouts = [TileLoad([], [], []) for _ in range(4)]
    layouts[LIQUID_TILE] = workload.tile_layout(system, 0, LIQUID_TILE)
    return Case("liquid", standard_config(0, system.box), [workload.cluster_load(system, layouts)])


# CONFLICTS
def conflicts_case():
    box = np.array([30.0, 30.0, 30.0])
    # a cuboctahedron of 2.3 A edges around one atom: every atom sees many of the others
    vertices = [(a, b, 0.0) for a in (-1, 1) for b in (-1, 1)]
    vertices += [(a, 0.0, b) for a in (-1, 1) for b in (-1, 1)]
    vertices += [(0.0, a, b) for a in (-1, 1) for b in (-1, 1)]
    blob = [box / 2] + [box / 2 + np.array(vertex) * 2.3 / np.sqrt(2.0) for vertex in vertices]

    # blob atoms sit in accumulator bank 0: home slots 0, 4, ..., halo slots 256, 260, ...
    centers, neighbors = blob[:5], blob[5:]
    home_points = [None] * 17
    halo_points = [None] * 29
    for index, point in enumerate(centers):
        home_points[4 * index] = point
    for index, point in enumerate(neighbors):
        halo_points[4 * index] = point
    fillers = iter([np.array([2.0 + 5.5 * (n % 5), 2.0 + 5.5 * (n // 5 % 5), 3.0 + 22.0 * (n // 25)])
                    for n in range(50)])
    home_points = [point if point is not None else next(fillers) for point in home_points]
    halo_points = [point if point is not None else next(fillers) for point in halo_points]

    points = home_points + halo_points
    owners = [(0, 0, slot) for slot in range(len(home_points))]
    owners += [(5, 2, slot) if slot % 4 else (0, 1, slot // 4) for slot in range(len(halo_points))]
    system = system_from(points, box, owners)
    home = list(range(len(home_points)))
    halo = list(range(len(home_points), len(points)))
    layouts = [TileLoad(home, halo, neighbor_lists(system, home, halo))]

    # tile 1 holds the blob's halo atoms of this cluster, which receive the merge adds
    merged = [atom for atom in halo if system.owners[atom][0] == 0]
    tile1_home = sorted(merged, key=lambda atom: system.owners[atom][2])
    layouts.append(TileLoad(tile1_home, [], [[] for _ in tile1_home]))
    layouts += [TileLoad([], [], []), TileLoad([], [], [])]
    return Case("conflicts", standard_config(0, system.box), [workload.cluster_load(system, layouts)])


# REASSIGN
def reassign_case():
    system = workload.crystal_system((2, 2, 2), 77)
    moved = workload.moved(system, 78)
    first = workload.cluster_layouts(system, 0)
    second = workload.cluster_layouts(system, 0, rotate=1)
    steps = [workload.cluster_load(system, first, tables=True),
             workload.cluster_load(system, second, moved, tables=False)]
    return Case("reassign", standard_config(0, system.box), steps)


# PACKETS
def packets_case():
    system = small_system()
    layouts = small_layouts(system, 4)
    tables = sw.table_words()
    records = lambda atoms: [system.record(atom) for atom in atoms]

    # tables in three packets, the middle one a single bin
    packets = [table_packet(0, tables[:100]), table_packet(100, tables[100:101]), table_packet(101, tables[101:])]

    # counts by mask: tiles 0 and 2 first, then 1 and 3, then tile 2 again
    packets.append(count_packet(5, 4, mask=0b0101))
    packets.append(count_packet(2, 3, mask=0b1010))
    packets.append(count_packet(2, 0, mask=0b0100))
    packets.append(count_packet(2, 1, mask=0b1000))

    # tile 0 home as an odd position packet, an unknown type in between, a header alone
    packets.append(position_packet(0, records(layouts[0].home), mask=0b0001))
    packets.append(Packet(6, 0b1111, False, 0, 3, payload=[(1 << 256) - 1, (1 << 256) - 1]))
    packets.append(Packet(1, 0b1111, False, 0, 0))
    packets.append(position_packet(256, records(layouts[0].halo), mask=0b0001))
    for tile in (1, 2, 3):
        load = layouts[tile]
        packets.append(position_packet(0, records(load.home), mask=1 << tile))
        if load.halo:
            packets.append(position_packet(256, records(load.halo), mask=1 << tile))

    # lists one home slot a packet
    for tile, load in enumerate(layouts):
        for slot, entries in enumerate(load.lists):
            packets.append(list_packet(slot, [pack_list(entries)], mask=1 << tile))
    first = load_flits(packets)

    # second load: tiles 0 and 1 only, with atom 3 moved, in packets of one and two records
    moved = system.positions.copy()
    moved[3] += [int(0.05 * ANGSTROM), int(-0.03 * ANGSTROM), 0]
    packets = [count_packet(5, 4, mask=0b0001), count_packet(2, 3, mask=0b0010)]
    packets.append(position_packet(2, [system.record(2, moved), system.record(3, moved)], mask=0b0001))
    packets.append(position_packet(0, [system.record(atom) for atom in (0, 1)], mask=0b0001))
    packets.append(position_packet(4, [system.record(4)], mask=0b0001))
    packets.append(position_packet(256, records(layouts[0].halo), mask=0b0001))
    packets.append(position_packet(0, records(layouts[1].home), mask=0b0010))
    packets.append(position_packet(256, records(layouts[1].halo), mask=0b0010))
    second = load_flits(packets)
    return Case("packets", standard_config(0, system.box), [first, second])


ALL = [workload_case, small_case, overflow_case, liquid_case, conflicts_case, reassign_case, packets_case]
