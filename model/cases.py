from dataclasses import dataclass

import numpy as np

import sw
import workload
from packets import Packet, count_packet, list_packet, position_packet, table_packet
from tile import HOME_SLOTS, Config, pack_list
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
# Every tile walks 13 probe centers whose 24-entry lists mix accepted, taken but distant, invalid and
# unloaded entries at every position. Home slots 0 to 12 hold the centers, then six atoms of each
# center's surroundings. Each center's surroundings hold 16 atoms inside the cutoff and 8 beyond it.
# The last two centers take all 24 entries, 12 and 16 of them accepted.
PROBE_ACCEPTED = [0, 1, 2, 12, 13, 3, 6, 9, 12, 4, 8, 12, 16]
PROBE_FULL = 2
PROBE_NEAR = 16
PROBE_FAR = 8
PROBE_HOME_NEAR = 4                      # near atoms of each center in home slots, the rest in halo slots
PROBE_HOME_FAR = 2
PROBE_SPACING = 14.0
ACCEPTED, DISTANT, INVALID, UNLOADED = range(4)


def shell(generator, center, count, inner, outer, separation, avoid=()):
    points = []
    while len(points) < count:
        direction = generator.normal(size=3)
        point = center + direction / np.linalg.norm(direction) * generator.uniform(inner, outer)
        if all(np.linalg.norm(point - other) >= separation for other in list(avoid) + points):
            points.append(point)
    return points


def narrow_partner(center, point, tilt):
    """A point at 3.5 A from the center, at an angle of atan(tilt) from the point. Angles under about
    27 degrees make the lanes' penalty term P exceed three quarters of its range."""
    direction = (point - center) / np.linalg.norm(point - center)
    across = np.cross(direction, [0.0, 0.0, 1.0] if abs(direction[2]) < 0.9 else [1.0, 0.0, 0.0])
    turned = direction + tilt * across / np.linalg.norm(across)
    return center + turned / np.linalg.norm(turned) * 3.5


def probe_kinds(generator, accepted, full, coverage):
    """Entry kinds of one list. Accepted entries go to the positions that have held them least, so every
    position is accepted in some center that keeps all of its neighbors."""
    order = sorted(range(24), key=lambda position: (coverage[position][ACCEPTED], generator.random()))
    if accepted > 12:
        order = list(generator.permutation(24))
    kinds = [None] * 24
    for position in order[:accepted]:
        kinds[position] = ACCEPTED
    distant_share = generator.uniform(0.1, 0.8)
    for position in order[accepted:]:
        missing = [kind for kind in (DISTANT, INVALID, UNLOADED) if coverage[position][kind] == 0]
        if full:
            kinds[position] = DISTANT
        elif missing:
            kinds[position] = missing[int(generator.integers(len(missing)))]
        elif generator.random() < distant_share:
            kinds[position] = DISTANT
        else:
            kinds[position] = (INVALID, UNLOADED)[int(generator.integers(2))]
    for position, kind in enumerate(kinds):
        if accepted <= 12 or kind != ACCEPTED:
            coverage[position][kind] += 1
    return kinds


def probe_tile(generator, tile, first_atom, origin):
    """Points, owners and the tile's load for one tile of probe centers."""
    centers = len(PROBE_ACCEPTED)
    home_neighbors = PROBE_HOME_NEAR + PROBE_HOME_FAR
    halo_neighbors = PROBE_NEAR + PROBE_FAR - home_neighbors
    home_count = centers * (1 + home_neighbors)
    halo_count = centers * halo_neighbors

    # atoms: centers, then each center's near and far atoms
    points, near_slots, far_slots = [], [], []
    home = list(range(first_atom, first_atom + centers))
    halo = []
    for center in range(centers):
        position = origin + np.array([center % 4, center // 4, 0]) * PROBE_SPACING
        points.append(position)
    for center in range(centers):
        near = shell(generator, points[center], PROBE_NEAR, 2.2, 3.6, 1.7)
        for first, tilt in ((0, 0.2), (2, 0.35)):
            near[first + 1] = narrow_partner(points[center], near[first], tilt)
        far = shell(generator, points[center], PROBE_FAR, 4.0, 5.2, 1.7, near)
        slots = []
        for index, point in enumerate(near + far):
            atom = first_atom + len(points)
            points.append(point)
            is_home = index < PROBE_HOME_NEAR or PROBE_NEAR <= index < PROBE_NEAR + PROBE_HOME_FAR
            if is_home:
                slots.append(len(home))
                home.append(atom)
            else:
                slots.append(HOME_SLOTS + len(halo))
                halo.append(atom)
        near_slots.append(slots[:PROBE_NEAR])
        far_slots.append(slots[PROBE_NEAR:])
    owners = {atom: (0, tile, slot) for slot, atom in enumerate(home)}
    owners.update({atom: (1 + atom % 7, atom % 4, atom % 256) for atom in halo})

    # lists of the centers, empty lists for the other home atoms
    coverage = [[0] * 4 for _ in range(24)]
    lists = []
    for center, accepted in enumerate(PROBE_ACCEPTED):
        kinds = probe_kinds(generator, accepted, center >= centers - PROBE_FULL, coverage)
        chosen = iter(generator.permutation(near_slots[center])[:accepted])
        others = [slot for index, slots in enumerate(near_slots) if index != center for slot in slots]
        entries = []
        for kind in kinds:
            if kind == ACCEPTED:
                entries.append(0x200 | int(next(chosen)))
            elif kind == DISTANT:
                pool = far_slots[center] if generator.random() < 0.5 else others
                entries.append(0x200 | int(generator.choice(pool)))
            elif kind == INVALID:
                entries.append(int(generator.choice(near_slots[center])))
            elif generator.random() < 0.5:
                entries.append(0x200 | int(generator.integers(home_count, HOME_SLOTS)))
            else:
                entries.append(0x200 | HOME_SLOTS + int(generator.integers(halo_count, 256)))
        lists.append(entries)
    lists += [[] for _ in range(home_count - centers)]

    missing = [position for position in range(24) if 0 in coverage[position]]
    if missing:
        raise RuntimeError(f"probe lists of tile {tile} miss a kind at positions {missing}")
    return points, [owners[first_atom + index] for index in range(len(points))], TileLoad(home, halo, lists)


def overflow_case():
    generator = np.random.default_rng(14)
    box = np.array([4, 4, 4], dtype=float) * PROBE_SPACING
    points, owners, layouts = [], [], []
    for tile in range(4):
        origin = np.array([PROBE_SPACING / 2, PROBE_SPACING / 2, PROBE_SPACING * (tile + 0.5)])
        tile_points, tile_owners, load = probe_tile(generator, tile, len(points), origin)
        points += tile_points
        owners += tile_owners
        layouts.append(load)
    system = system_from(points, box, owners)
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
# Each tile walks 20 centers, each inside a cuboctahedron of 12 halo atoms with 2.3 A edges. The halo atoms
# of the center in home slot s lie in accumulator bank s - 1, where the center before it retires, so
# both lanes and the retire meet in one bank, and a lane that loses to the retire holds its next update
# in its output buffer. Every bank takes the updates of five centers. Centers keep 12, 11 or 10
# neighbors in turn, the others moved out to 3.95 A (listed) and 4.6 A (not listed). The first vertex
# of each cuboctahedron is home to the next tile, which receives its merge adds.
CONFLICT_CENTERS = 20
CONFLICT_KEEP = [12, 11, 10]
CONFLICT_SPACING = 10.0


def cuboctahedron(center, edge=2.3):
    vertices = [(a, b, 0.0) for a in (-1, 1) for b in (-1, 1)]
    vertices += [(a, 0.0, b) for a in (-1, 1) for b in (-1, 1)]
    vertices += [(0.0, a, b) for a in (-1, 1) for b in (-1, 1)]
    return [center] + [center + np.array(vertex) * edge / np.sqrt(2.0) for vertex in vertices]


def conflicts_case():
    box = np.array([5, 4, 4]) * CONFLICT_SPACING
    points, owners = [], []
    homes = [[] for _ in range(4)]
    halos = [[None] * (12 * CONFLICT_CENTERS) for _ in range(4)]
    merged = [[] for _ in range(4)]

    def add(point, owner):
        points.append(point)
        owners.append(owner)
        return len(points) - 1

    for tile in range(4):
        receiver = (tile + 1) % 4
        for slot in range(CONFLICT_CENTERS):
            grid = np.array([slot % 5 + 0.5, slot // 5 + 0.5, tile + 0.5]) * CONFLICT_SPACING
            blob = cuboctahedron(grid)
            keep = CONFLICT_KEEP[slot % len(CONFLICT_KEEP)]
            for vertex in range(keep + 1, 13):
                radius = 3.95 if vertex == keep + 1 else 4.6
                blob[vertex] = grid + (blob[vertex] - grid) * radius / 2.3
            homes[tile].append(add(blob[0], (0, tile, slot)))
            bank = (slot - 1) % 4
            for index, point in enumerate(blob[1:]):
                halo_slot = 4 * (12 * (slot // 4) + index) + bank
                if index == 0:
                    atom = add(point, (0, receiver, CONFLICT_CENTERS + len(merged[receiver])))
                    merged[receiver].append(atom)
                else:
                    atom = add(point, (5, 2, halo_slot))
                halos[tile][halo_slot] = atom

    system = system_from(points, box, owners)
    layouts = []
    for tile in range(4):
        home = homes[tile] + merged[tile]
        layouts.append(TileLoad(home, halos[tile], neighbor_lists(system, home, halos[tile])))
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


# RETIRES
# Each tile walks 32 centers of three neighbors, so the lanes wait on the pair unit between centers and
# the first triplets of a center reach the scatter while the center before it retires. The neighbors of
# the center in home slot s lie in accumulator bank s - 1, where that retire goes, so lane 0 loses its bank
# to the retire or to lane 1 about once a center and holds its next update in its output buffer.
RETIRE_CENTERS = 32
RETIRE_NEIGHBORS = 3
RETIRE_SPACING = 10.0


def retires_case():
    generator = np.random.default_rng(33)
    box = np.array([8, 4, 4]) * RETIRE_SPACING
    points, owners = [], []
    homes = [[] for _ in range(4)]
    halos = [[None] * (RETIRE_CENTERS * RETIRE_NEIGHBORS) for _ in range(4)]
    for tile in range(4):
        filled = [0] * 4
        for slot in range(RETIRE_CENTERS):
            grid = np.array([slot % 8 + 0.5, slot // 8 + 0.5, tile + 0.5]) * RETIRE_SPACING
            blob = cuboctahedron(grid)
            homes[tile].append(len(points))
            points.append(blob[0])
            owners.append((0, tile, slot))
            bank = (slot - 1) % 4
            for vertex in generator.permutation(12)[:RETIRE_NEIGHBORS]:
                halo_slot = 4 * filled[bank] + bank
                filled[bank] += 1
                halos[tile][halo_slot] = len(points)
                points.append(blob[1 + vertex])
                owners.append((5, 2, halo_slot))

    system = system_from(points, box, owners)
    layouts = [TileLoad(homes[tile], halos[tile], neighbor_lists(system, homes[tile], halos[tile])) for tile in range(4)]
    return Case("retires", standard_config(0, system.box), [workload.cluster_load(system, layouts)])


# BACKLOG
# Each tile holds a block of CsCl cells, periodic in x and y. The 27 centers sit at the cell centers and
# list their 8 corners, whose 36 atoms take every fourth halo slot, so every update of the step goes to
# accumulator bank 0 and both lanes keep that bank busy while every fourth center retires into it. The
# other halo slots hold atoms that no list names. Every halo record names a home slot of its own tile,
# so each merge add returns to the tile that the drain is reading and the drain must hold its readouts
# around the add.
BACKLOG_CELLS = (3, 3, 3)
BACKLOG_EDGE = 2.9
BACKLOG_JITTER = 0.06


def backlog_case():
    generator = np.random.default_rng(41)
    nx, ny, nz = BACKLOG_CELLS
    block = (nz + 1) * BACKLOG_EDGE
    box = np.array([nx * BACKLOG_EDGE, ny * BACKLOG_EDGE, 4 * block])
    corners_per_tile = nx * ny * (nz + 1)
    centers_per_tile = nx * ny * nz
    halo_count = 4 * (corners_per_tile - 1) + 1
    points, owners = [], []
    layouts = []

    def add(point, owner):
        points.append(np.mod(point, box))
        owners.append(owner)
        return len(points) - 1

    def jitter():
        return generator.normal(0.0, BACKLOG_JITTER, 3)

    for tile in range(4):
        base = np.array([0.0, 0.0, tile * block])
        home = []
        for k in range(nz):
            for j in range(ny):
                for i in range(nx):
                    point = base + (np.array([i, j, k]) + 0.5) * BACKLOG_EDGE + jitter()
                    home.append(add(point, (0, tile, len(home))))
        halo = []
        for index in range(halo_count):
            if index % 4 == 0:
                corner = index // 4
                i, j, k = corner % nx, corner // nx % ny, corner // (nx * ny)
                point = base + np.array([i, j, k]) * BACKLOG_EDGE + jitter()
            else:
                point = base + generator.random(3) * np.array([nx, ny, nz]) * BACKLOG_EDGE
            halo.append(add(point, (0, tile, index % centers_per_tile)))
        lists = []
        for k in range(nz):
            for j in range(ny):
                for i in range(nx):
                    corners = sorted(((k + dk) * ny + (j + dj) % ny) * nx + (i + di) % nx
                                     for di in (0, 1) for dj in (0, 1) for dk in (0, 1))
                    lists.append([0x200 | HOME_SLOTS + 4 * corner for corner in corners])
        layouts.append(TileLoad(home, halo, lists))

    system = system_from(points, box, owners)
    return Case("backlog", standard_config(0, system.box), [workload.cluster_load(system, layouts)])


ALL = [workload_case, small_case, overflow_case, liquid_case, conflicts_case, reassign_case, packets_case,
       retires_case, backlog_case]
