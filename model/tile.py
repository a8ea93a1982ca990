from dataclasses import dataclass, field as dataclass_field

from fixed import field, sat18, signed, wrap32

WR_POS = 1
WR_LIST = 2
WR_TABLE = 3
WR_COUNT = 4
WR_ADD = 5

SLOTS = 512
HOME_SLOTS = 256
LIST_ENTRIES = 24
STAGE_DEPTH = 12
ONE_THIRD = 21845


@dataclass
class Config:
    cluster_id: int = 0
    cutoff2: int = 0
    box: tuple = (0, 0, 0)


@dataclass
class Neighbor:
    slot: int
    dt: tuple
    r2: int
    ux: int = 0
    uy: int = 0
    uz: int = 0
    invr: int = 0
    e: int = 0
    de: int = 0

    @property
    def u(self):
        return (self.ux, self.uy, self.uz)


@dataclass
class CenterTrace:
    slot: int
    queue: list                       # taken slots in list order
    accepted: int                     # before the 12-neighbor limit
    kept: list = dataclass_field(default_factory=list)
    force: tuple = (0, 0, 0)          # retired into the center's slot
    triplets: int = 0


def coordinate_bank(slot):
    return bin(slot & 0x1FF).count("1") & 1


def accumulator_bank(slot):
    return slot & 3


def list_entry(flit_word, index):
    macro, position = divmod(index, 6)
    return field(flit_word, 64 * macro + 10 * position, 10)


def pack_list(entries):
    """Flit word of a list write from up to 24 raw 10-bit entries, list order."""
    word = 0
    for index, entry in enumerate(entries):
        macro, position = divmod(index, 6)
        word |= (entry & 0x3FF) << (64 * macro + 10 * position)
    return word


def periodic_displacement(position_j, position_i, box):
    delta = []
    for axis in range(3):
        d = position_j[axis] - position_i[axis]
        half = box[axis] >> 1
        if d > half:
            d -= box[axis]
        elif d < -half:
            d += box[axis]
        delta.append(sat18((d + 32) >> 6))
    r2 = min((delta[0] ** 2 + delta[1] ** 2 + delta[2] ** 2) >> 10, (1 << 22) - 1)
    return tuple(delta), r2


def interpolate(value, slope, fraction):
    return wrap32(value + ((slope * fraction) >> 14))


def triplet(j, k):
    """Forces on j, k and i of one triplet, each a tuple of three 32-bit words."""
    c = sat18((j.ux * k.ux + j.uy * k.uy + j.uz * k.uz) >> 16)
    s = sat18(c + ONE_THIRD)
    p = sat18((s * s) >> 16)
    e = sat18((j.e * k.e) >> 14)
    a_j = sat18((j.de * k.e) >> 14)
    a_k = sat18((k.de * j.e) >> 14)
    t_j = sat18((a_j * p) >> 16)
    t_k = sat18((a_k * p) >> 16)
    q = sat18((e * s) >> 15)
    b_j = sat18((q * j.invr) >> 16)
    b_k = sat18((q * k.invr) >> 16)
    g_j = sat18(t_j - ((b_j * c) >> 16))
    g_k = sat18(t_k - ((b_k * c) >> 16))
    force_j = tuple(wrap32(-((g_j * j.u[a] + b_j * k.u[a]) >> 10)) for a in range(3))
    force_k = tuple(wrap32(-((g_k * k.u[a] + b_k * j.u[a]) >> 10)) for a in range(3))
    force_i = tuple(wrap32(-(force_j[a] + force_k[a])) for a in range(3))
    return force_j, force_k, force_i


class Tile:
    def __init__(self):
        self.coordinates = [(0, 0, 0, 0)] * SLOTS    # x, y, z, tag
        self.lists = [0] * HOME_SLOTS                # 24 entries packed as in the flit
        self.tables = [(0, 0)] * 256                 # table 0 word, table 1 word
        self.accumulators = [[0, 0, 0, 0] for _ in range(SLOTS)]   # tag, fx, fy, fz
        self.home_count = 0
        self.halo_count = 0

    # PORT WRITES
    def write(self, kind, address, mask, data):
        if kind == WR_POS:
            for half in range(2):
                if mask >> half & 1:
                    record = field(data, 128 * half, 128)
                    slot = ((address & 0x1FE) + half) & 0x1FF
                    x, y, z = (signed(field(record, 32 * a, 32), 32) for a in range(3))
                    tag = field(record, 96, 32)
                    self.coordinates[slot] = (x, y, z, tag)
                    self.accumulators[slot] = [tag, 0, 0, 0]
        elif kind == WR_LIST:
            self.lists[address & 0xFF] = data
        elif kind == WR_TABLE:
            self.tables[address & 0xFF] = (field(data, 0, 128), field(data, 128, 128))
        elif kind == WR_COUNT:
            self.home_count = field(data, 0, 9)
            self.halo_count = field(data, 16, 9)
        elif kind == WR_ADD:
            self.add(address, tuple(signed(field(data, 32 * a, 32), 32) for a in range(3)))
        else:
            raise ValueError(f"unknown tile write kind {kind}")

    def add(self, slot, force):
        record = self.accumulators[slot & 0x1FF]
        for axis in range(3):
            record[axis + 1] = wrap32(record[axis + 1] + force[axis])

    def readout(self, slot):
        tag, fx, fy, fz = self.accumulators[slot & 0x1FF]
        return tag, fx, fy, fz

    def loaded(self, slot):
        if slot < HOME_SLOTS:
            return slot < self.home_count
        return slot - HOME_SLOTS < self.halo_count

    # COMPUTE
    def pair(self, neighbor, center_force):
        table0, table1 = self.tables[neighbor.r2 >> 14]
        fraction = neighbor.r2 & 0x3FFF
        functions = []
        for word in (table0, table1):
            for half in range(2):
                value = signed(field(word, 64 * half, 32), 32)
                slope = signed(field(word, 64 * half + 32, 32), 32)
                functions.append(interpolate(value, slope, fraction))
        invr, cut, dcut, fpair = functions

        neighbor.invr = sat18(invr >> 4)
        neighbor.ux, neighbor.uy, neighbor.uz = (sat18((d * neighbor.invr) >> 14) for d in neighbor.dt)
        neighbor.e = sat18(cut >> 6)
        neighbor.de = sat18(dcut >> 6)
        for axis in range(3):
            pair_force = wrap32((fpair * neighbor.dt[axis]) >> 14)
            center_force[axis] = wrap32(center_force[axis] - pair_force)

    def compute(self, config):
        """One step's compute. Returns the center traces in home slot order."""
        traces = []
        for center in range(self.home_count):
            position_i = self.coordinates[center]
            queue = []
            for index in range(LIST_ENTRIES):
                entry = list_entry(self.lists[center], index)
                slot = entry & 0x1FF
                if entry >> 9 and self.loaded(slot):
                    queue.append(slot)

            accepted = []
            for slot in queue:
                dt, r2 = periodic_displacement(self.coordinates[slot], position_i, config.box)
                if r2 < config.cutoff2:
                    accepted.append(Neighbor(slot, dt, r2))
            trace = CenterTrace(center, queue, len(accepted), accepted[:STAGE_DEPTH])

            center_force = [0, 0, 0]
            for neighbor in trace.kept:
                self.pair(neighbor, center_force)

            for first in range(len(trace.kept)):
                for second in range(first + 1, len(trace.kept)):
                    j, k = trace.kept[first], trace.kept[second]
                    force_j, force_k, force_i = triplet(j, k)
                    self.add(j.slot, force_j)
                    self.add(k.slot, force_k)
                    for axis in range(3):
                        center_force[axis] = wrap32(center_force[axis] + force_i[axis])
                    trace.triplets += 1

            self.add(center, center_force)
            trace.force = tuple(center_force)
            traces.append(trace)
        return traces
