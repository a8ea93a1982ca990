import math

import numpy as np

from fixed import clamp32

EPSILON = 2.1683          # eV
SIGMA = 2.0951            # A
A_CUT = 1.80
LAMBDA = 21.0
GAMMA = 1.20
A_PAIR = 7.049556277
B_PAIR = 0.6022245584
P_PAIR = 4
Q_PAIR = 0

R_CUT = A_CUT * SIGMA
SKIN = 0.3
R_LIST = R_CUT + SKIN
LATTICE = 5.431

FRACTION_BITS = 20
BINS = 256
BIN_WIDTH = 1.0 / 16.0    # A^2 of r squared per bin

# Bin 0 starts at r = 0, where 1/r and the pair force diverge. We evaluate it at
# this radius instead, so that both clamp to the positive limit.
R_FLOOR = 1.0e-6


# FUNCTIONS OF r
def cut(r):
    if r >= R_CUT:
        return 0.0
    return math.sqrt(LAMBDA * EPSILON) * math.exp(GAMMA * SIGMA / (r - R_CUT))


def dcut(r):
    if r >= R_CUT:
        return 0.0
    return cut(r) * (-GAMMA * SIGMA / (r - R_CUT) ** 2)


def pair_energy(r):
    if r >= R_CUT:
        return 0.0
    power = B_PAIR * (SIGMA / r) ** P_PAIR - (SIGMA / r) ** Q_PAIR
    return A_PAIR * EPSILON * power * math.exp(SIGMA / (r - R_CUT))


def pair_derivative(r):
    if r >= R_CUT:
        return 0.0
    power = B_PAIR * (SIGMA / r) ** P_PAIR - (SIGMA / r) ** Q_PAIR
    dpower = (-P_PAIR * B_PAIR * (SIGMA / r) ** P_PAIR + Q_PAIR * (SIGMA / r) ** Q_PAIR) / r
    expo = math.exp(SIGMA / (r - R_CUT))
    dexpo = expo * (-SIGMA / (r - R_CUT) ** 2)
    return A_PAIR * EPSILON * (dpower * expo + power * dexpo)


def fpair(r):
    return -pair_derivative(r) / r


def invr(r):
    return 1.0 / r


FUNCTIONS = (invr, cut, dcut, fpair)


# TABLES
def quantize(value):
    scaled = value * (1 << FRACTION_BITS)
    if math.isnan(scaled):
        raise ValueError("table function is not a number")
    if math.isinf(scaled):
        return clamp32(int(math.copysign(1 << 40, scaled)))
    return clamp32(int(math.floor(scaled + 0.5)))


def bin_radius(index):
    return max(math.sqrt(index * BIN_WIDTH), R_FLOOR)


def function_table(function):
    """Value and slope per bin, both in 2^-20 of the function's unit."""
    starts = [quantize(function(bin_radius(index))) for index in range(BINS + 1)]
    values = starts[:BINS]
    slopes = [clamp32(starts[index + 1] - starts[index]) for index in range(BINS)]
    return values, slopes


def table_words():
    """The 256 table flits: table 0 in bits [127:0], table 1 in [255:128]."""
    tables = [function_table(function) for function in FUNCTIONS]
    words = []
    for index in range(BINS):
        word = 0
        for position, (values, slopes) in enumerate(tables):
            word |= (values[index] & 0xFFFFFFFF) << (64 * position)
            word |= (slopes[index] & 0xFFFFFFFF) << (64 * position + 32)
        words.append(word)
    return words


def cutoff2_register():
    return int(math.floor(R_CUT * R_CUT * (1 << 18)))


# REFERENCE FORCE FIELD
def minimum_image(delta, box):
    return delta - box * np.round(delta / box)


def neighbor_pairs(positions, box, radius):
    """All ordered pairs (i, j), i != j, within radius, with displacements j - i."""
    count = len(positions)
    first, second, deltas = [], [], []
    for index in range(count):
        delta = minimum_image(positions - positions[index], box)
        distance2 = np.einsum("ij,ij->i", delta, delta)
        chosen = np.nonzero(distance2 < radius * radius)[0]
        chosen = chosen[chosen != index]
        first.append(np.full(len(chosen), index))
        second.append(chosen)
        deltas.append(delta[chosen])
    return np.concatenate(first), np.concatenate(second), np.concatenate(deltas)


def _cut_vector(r):
    inside = r < R_CUT
    gap = np.where(inside, r - R_CUT, -1.0)
    value = np.where(inside, math.sqrt(LAMBDA * EPSILON) * np.exp(GAMMA * SIGMA / gap), 0.0)
    return value, value * (-GAMMA * SIGMA / gap ** 2)


def _pair_vector(r):
    inside = r < R_CUT
    gap = np.where(inside, r - R_CUT, -1.0)
    ratio = SIGMA / r
    power = B_PAIR * ratio ** P_PAIR - ratio ** Q_PAIR
    dpower = (-P_PAIR * B_PAIR * ratio ** P_PAIR + Q_PAIR * ratio ** Q_PAIR) / r
    expo = np.exp(SIGMA / gap)
    energy = np.where(inside, A_PAIR * EPSILON * power * expo, 0.0)
    derivative = np.where(inside, A_PAIR * EPSILON * expo * (dpower - power * SIGMA / gap ** 2), 0.0)
    return energy, derivative


def _tabulated_vector(r):
    """Cut, its derivative and the pair force over r, interpolated in float from the tables."""
    scaled = r * r / BIN_WIDTH
    index = np.minimum(np.floor(scaled).astype(int), BINS - 1)
    fraction = scaled - index
    results = []
    for function in (cut, dcut, fpair):
        values, slopes = (np.array(part, dtype=float) / (1 << FRACTION_BITS) for part in function_table(function))
        results.append(np.where(r < R_CUT, values[index] + slopes[index] * fraction, 0.0))
    return results


def reference(positions, box, tabulated=False):
    """Energy (eV) and forces (eV/A) of the whole periodic system, computed directly.

    With tabulated set, the functions of r come from the tables by float
    interpolation, which leaves only the integer rounding between this and the
    bit-exact model. The energy is then left out.
    """
    positions = np.asarray(positions, dtype=float)
    box = np.asarray(box, dtype=float)
    first, second, deltas = neighbor_pairs(positions, box, R_CUT)
    radii = np.sqrt(np.einsum("ij,ij->i", deltas, deltas))
    units = deltas / radii[:, None]
    forces = np.zeros_like(positions)

    # two-body, each pair seen from both ends
    pair_energy_values, pair_derivatives = _pair_vector(radii)
    cuts, dcuts = _cut_vector(radii)
    if tabulated:
        cuts, dcuts, pair_over_r = _tabulated_vector(radii)
        pair_derivatives = -pair_over_r * radii
    energy = 0.5 * pair_energy_values.sum()
    np.add.at(forces, first, (pair_derivatives / radii)[:, None] * deltas)

    # three-body around each center
    starts = np.searchsorted(first, np.arange(len(positions) + 1))
    left, right = [], []
    for center in range(len(positions)):
        for a in range(starts[center], starts[center + 1]):
            for b in range(a + 1, starts[center + 1]):
                left.append(a)
                right.append(b)
    left = np.array(left, dtype=int)
    right = np.array(right, dtype=int)
    uj, uk = units[left], units[right]
    rj, rk = radii[left][:, None], radii[right][:, None]
    cosine = np.einsum("ij,ij->i", uj, uk)[:, None]
    shifted = cosine + 1.0 / 3.0
    gj, gk = cuts[left][:, None], cuts[right][:, None]
    energy += float((gj * gk * shifted ** 2).sum())
    dc = 2.0 * gj * gk * shifted
    grad_j = dcuts[left][:, None] * gk * shifted ** 2 * uj + dc * (uk - cosine * uj) / rj
    grad_k = dcuts[right][:, None] * gj * shifted ** 2 * uk + dc * (uj - cosine * uk) / rk
    np.add.at(forces, second[left], -grad_j)
    np.add.at(forces, second[right], -grad_k)
    np.add.at(forces, first[left], grad_j + grad_k)
    return (None if tabulated else float(energy)), forces
