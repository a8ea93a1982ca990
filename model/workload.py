from dataclasses import dataclass, field as dataclass_field

import numpy as np

import sw
from packets import count_packet, encode, list_packet, position_packet, table_packet
from tile import HOME_SLOTS, LIST_ENTRIES, pack_list

SCALE = 1 << 20
THERMAL_RMS = 0.08        # A per axis, silicon at 300 K
STEP_RMS = 0.01           # A per axis, further motion before the second step

DIAMOND_BASIS = np.array([
    [0.0, 0.0, 0.0], [0.0, 0.5, 0.5], [0.5, 0.0, 0.5], [0.5, 0.5, 0.0],
    [0.25, 0.25, 0.25], [0.25, 0.75, 0.75], [0.75, 0.25, 0.75], [0.75, 0.75, 0.25],
])


def make_tag(atom, cluster, tile, slot):
    return (atom & 0xFFFF) << 16 | (cluster & 0x3F) << 10 | (tile & 3) << 8 | (slot & 0xFF)


def quantize_positions(positions, box_fixed):
    fixed = np.floor(np.asarray(positions) * SCALE + 0.5).astype(np.int64)
    return np.mod(fixed, np.asarray(box_fixed, dtype=np.int64))


@dataclass
class TileLoad:
    """What one load writes into one tile: slot contents, lists and counts."""
    home: list                                   # atom numbers of home slots
    halo: list                                   # atom numbers of halo slots 256 up
    lists: list                                  # per home slot, raw 10-bit entries in list order
    home_count: int = -1
    halo_count: int = -1

    def __post_init__(self):
        if self.home_count < 0:
            self.home_count = len(self.home)
        if self.halo_count < 0:
            self.halo_count = len(self.halo)


@dataclass
class System:
    """Atoms in a periodic box, in fixed point, with each atom's home."""
    positions: np.ndarray                        # int64, 2^-20 A
    box: tuple                                   # int, 2^-20 A
    owners: list                                 # (cluster, tile, slot) per atom
    tags: list = dataclass_field(default_factory=list)

    def __post_init__(self):
        if not self.tags:
            self.tags = [make_tag(atom, *owner) for atom, owner in enumerate(self.owners)]

    def float_positions(self):
        return self.positions / SCALE

    def float_box(self):
        return np.array(self.box, dtype=float) / SCALE

    def record(self, atom, positions=None):
        positions = self.positions if positions is None else positions
        x, y, z = (int(value) for value in positions[atom])
        return x, y, z, self.tags[atom]


# BUILDERS
def diamond(cells, seed, rms=THERMAL_RMS):
    """Diamond silicon with Gaussian displacements. Atoms in cell order (x fastest), then basis."""
    nx, ny, nz = cells
    sites, cell_index = [], []
    for cz in range(nz):
        for cy in range(ny):
            for cx in range(nx):
                for basis in DIAMOND_BASIS:
                    sites.append((np.array([cx, cy, cz]) + basis) * sw.LATTICE)
                    cell_index.append((cx, cy, cz))
    sites = np.array(sites)
    generator = np.random.default_rng(seed)
    positions = sites + generator.normal(0.0, rms, sites.shape)
    box = np.array(cells, dtype=float) * sw.LATTICE
    box_fixed = tuple(int(round(length * SCALE)) for length in box)
    return quantize_positions(np.mod(positions, box), box_fixed), box_fixed, cell_index


def crystal_system(cells, seed, rms=THERMAL_RMS):
    """Two clusters stacked in z, each split into four tiles in x and y."""
    positions, box_fixed, cell_index = diamond(cells, seed, rms)
    nx, ny, nz = cells
    owners = []
    next_slot = {}
    for cx, cy, cz in cell_index:
        cluster = cz // (nz // 2)
        tile = cx // (nx // 2) + 2 * (cy // (ny // 2))
        slot = next_slot.get((cluster, tile), 0)
        next_slot[(cluster, tile)] = slot + 1
        owners.append((cluster, tile, slot))
    return System(positions, box_fixed, owners)


def moved(system, seed, rms=STEP_RMS):
    """The system's positions after a further small random displacement."""
    generator = np.random.default_rng(seed)
    shift = generator.normal(0.0, rms, system.positions.shape)
    return quantize_positions(system.float_positions() + shift, system.box)


# LAYOUT
def distances_from(system, atoms, targets):
    """Minimum-image distances, atoms by targets."""
    box = system.float_box()
    points = system.float_positions()
    delta = points[np.asarray(targets)][None, :, :] - points[np.asarray(atoms)][:, None, :]
    delta = sw.minimum_image(delta, box)
    return np.sqrt(np.einsum("ijk,ijk->ij", delta, delta))


def neighbor_lists(system, home, halo, radius=sw.R_LIST, limit=LIST_ENTRIES):
    """Full lists of the home atoms over the loaded atoms, nearest first up to the limit, then in slot order."""
    slots = {atom: slot for slot, atom in enumerate(home)}
    slots.update({atom: HOME_SLOTS + index for index, atom in enumerate(halo)})
    loaded = list(home) + list(halo)
    distances = distances_from(system, home, loaded)
    lists = []
    for row, atom in enumerate(home):
        near = [(distances[row, column], loaded[column]) for column in range(len(loaded))
                if loaded[column] != atom and distances[row, column] < radius]
        near.sort()
        chosen = sorted(slots[other] for _, other in near[:limit])
        lists.append([0x200 | slot for slot in chosen])
    return lists


def halo_of(system, home, radius=sw.R_LIST, limit=256):
    """Every atom within the radius of a home atom that is not home, nearest first up to the limit, in atom order."""
    everyone = np.arange(len(system.owners))
    reach = distances_from(system, home, everyone).min(axis=0)
    home_set = set(home)
    candidates = [int(atom) for atom in everyone if reach[atom] < radius and atom not in home_set]
    candidates.sort(key=lambda atom: (reach[atom], atom))
    return sorted(candidates[:limit])


def home_of(system, cluster, tile):
    home = [atom for atom, owner in enumerate(system.owners) if owner[:2] == (cluster, tile)]
    home.sort(key=lambda atom: system.owners[atom][2])
    if len(home) > HOME_SLOTS:
        raise ValueError(f"tile {cluster}.{tile} has {len(home)} home atoms")
    return home


def tile_layout(system, cluster, tile, rotate=0):
    """The tile's home atoms, its halo in atom order (rotated by the given count) and its lists."""
    home = home_of(system, cluster, tile)
    if not home:
        return TileLoad([], [], [])
    halo = halo_of(system, home)
    if len(halo) > 256:
        raise ValueError(f"tile {cluster}.{tile} has {len(halo)} halo atoms")
    if halo and rotate:
        rotate %= len(halo)
        halo = halo[rotate:] + halo[:rotate]
    return TileLoad(home, halo, neighbor_lists(system, home, halo))


def cluster_layouts(system, cluster, rotate=0):
    return [tile_layout(system, cluster, tile, rotate) for tile in range(4)]


# LOAD PACKETS
def tile_packets(system, load, tile, positions=None, lists=True, counts=True):
    mask = 1 << tile
    packets = []
    if counts:
        packets.append(count_packet(load.home_count, load.halo_count, mask))
    if load.home:
        packets.append(position_packet(0, [system.record(atom, positions) for atom in load.home], mask))
    if load.halo:
        packets.append(position_packet(HOME_SLOTS, [system.record(atom, positions) for atom in load.halo], mask))
    if lists and load.lists:
        packets.append(list_packet(0, [pack_list(entries) for entries in load.lists], mask))
    return packets


def load_flits(packets):
    packets[-1].last = True
    flits = []
    for packet in packets:
        flits.extend(encode(packet))
    return flits


def cluster_load(system, layouts, positions=None, tables=True, table_words=None):
    packets = [table_packet(0, table_words or sw.table_words())] if tables else []
    for tile, load in enumerate(layouts):
        packets.extend(tile_packets(system, load, tile, positions))
    return load_flits(packets)


# THE WORKLOAD
WORKLOAD_CELLS = (6, 6, 4)
WORKLOAD_SEED = 1985
WORKLOAD_STEP_SEED = 300


def standard_workload():
    """The crystal and its positions for the two steps."""
    system = crystal_system(WORKLOAD_CELLS, WORKLOAD_SEED)
    return system, [system.positions, moved(system, WORKLOAD_STEP_SEED)]
