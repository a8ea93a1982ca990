import argparse
import pathlib
import random
import sys

import numpy as np

import sw
import workload
from fixed import signed
from packets import (PKT_COUNT, PKT_LIST, PKT_POS, PKT_TABLE, Packet, decode, decode_outbound, encode,
                     force_packets, payload_flits, tile_writes)
from spine import Cluster
from tile import Config

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# An atom takes part in about 60 two- and three-body terms, and each carries a
# few LSBs of 2^-14 eV/A from the lanes' floor shifts, so we allow 2^-8 eV/A
# against float with the same tables. Linear interpolation over 1/16 A^2 bins
# adds up to about 2e-3 eV/A near 2 A, so the exact functions get twice that.
TABULATED_TOLERANCE = 2.0 ** -8
EXACT_TOLERANCE = 2.0 ** -7
DIFFERENCE_TOLERANCE = 1.0e-5
DIFFERENCE_STEP = 1.0e-4
FAULT_BIN = 88                 # r near 2.35 A, the first shell


def cluster_forces(system, positions, table_words=None):
    """Both clusters' outbound records summed per atom, eV/A."""
    totals = np.zeros((len(system.owners), 3), dtype=np.int64)
    for cluster in range(2):
        layouts = workload.cluster_layouts(system, cluster)
        model = Cluster(Config(cluster, sw.cutoff2_register(), system.box))
        result = model.step(workload.cluster_load(system, layouts, positions, table_words=table_words))
        for fields, records in decode_outbound(result.tx):
            for tag, fx, fy, fz in records:
                totals[tag >> 16] += [signed(fx, 32), signed(fy, 32), signed(fz, 32)]
    return totals / workload.SCALE


def check_forces(fault):
    system, steps = workload.standard_workload()
    table_words = sw.table_words()
    if fault == "table":
        table_words[FAULT_BIN] += 1 << (192 + 14)
    passed = True
    for step, positions in enumerate(steps):
        shifted = workload.System(positions, system.box, system.owners, system.tags)
        model = cluster_forces(shifted, positions, table_words)
        _, exact = sw.reference(shifted.float_positions(), shifted.float_box())
        _, tabulated = sw.reference(shifted.float_positions(), shifted.float_box(), tabulated=True)
        worst_exact = np.abs(model - exact).max()
        worst_tabulated = np.abs(model - tabulated).max()
        rms = np.sqrt(((model - exact) ** 2).mean())
        ok = worst_exact < EXACT_TOLERANCE and worst_tabulated < TABULATED_TOLERANCE
        passed &= ok
        print(f"forces step {step}: largest difference {worst_exact:.2e} eV/A against exact float "
              f"(rms {rms:.2e}), {worst_tabulated:.2e} against float with the same tables, "
              f"largest force {np.abs(exact).max():.2f} eV/A: {'pass' if ok else 'FAIL'}")
    return passed


def check_difference():
    system, _ = workload.standard_workload()
    positions = system.float_positions()
    box = system.float_box()
    _, forces = sw.reference(positions, box)
    worst = 0.0
    for atom in (0, 517, 1151):
        for axis in range(3):
            energies = []
            for sign in (1, -1):
                moved = positions.copy()
                moved[atom, axis] += sign * DIFFERENCE_STEP
                energies.append(sw.reference(moved, box)[0])
            estimate = -(energies[0] - energies[1]) / (2 * DIFFERENCE_STEP)
            worst = max(worst, abs(estimate - forces[atom, axis]))
    ok = worst < DIFFERENCE_TOLERANCE
    print(f"finite difference of the energy: largest difference {worst:.2e} eV/A over 9 components: "
          f"{'pass' if ok else 'FAIL'}")
    return ok


def random_packet(generator):
    kind = generator.choice((PKT_POS, PKT_LIST, PKT_TABLE, PKT_COUNT, 7))
    packet = Packet(kind, mask=generator.randrange(16), last=generator.random() < 0.2)
    if kind == PKT_COUNT:
        packet.home_count = generator.randrange(257)
        packet.halo_count = generator.randrange(257)
    else:
        packet.start = generator.randrange(0, 512, 2) if kind in (PKT_POS, 7) else generator.randrange(256)
        packet.length = generator.randrange(0, 40)
        count = payload_flits(kind, packet.length)
        packet.payload = [generator.getrandbits(256) for _ in range(count)]
    return packet


def reference_header(head, flit):
    """Header fields read straight from the bit table of the interface notes."""
    bits = format(flit, "0256b")[::-1]
    take = lambda low, high: int(bits[low:high + 1][::-1], 2)
    return {"type": take(0, 3), "mask": take(4, 7), "last": take(8, 8), "start": take(9, 17),
            "length": take(18, 27), "home": take(32, 40), "halo": take(48, 56),
            "others": take(28, 31) | take(41, 47) << 4 | take(57, 255) << 11}


def check_packets(fault):
    generator = random.Random(7)
    packets = [random_packet(generator) for _ in range(300)]
    flits = []
    for packet in packets:
        flits.extend(encode(packet))
    if fault == "packet":
        head, flit = flits[1]
        flits[1] = (head, flit ^ 1 << 255)
        flits[0] = (flits[0][0], flits[0][1] ^ 1 << 20)
    problems = []

    # header bits against the table
    index = 0
    for number, packet in enumerate(packets):
        fields = reference_header(*flits[index])
        expected = {"type": packet.kind, "mask": packet.mask, "last": int(packet.last),
                    "start": packet.start, "length": packet.length,
                    "home": packet.home_count if packet.kind == PKT_COUNT else 0,
                    "halo": packet.halo_count if packet.kind == PKT_COUNT else 0, "others": 0}
        if fields != expected or flits[index][0] != 1:
            problems.append(f"packet {number}: header {fields} against {expected}")
        if any(head for head, _ in flits[index + 1:index + 1 + len(packet.payload)]):
            problems.append(f"packet {number}: payload flit marked as header")
        index += 1 + len(packet.payload)

    # round trip through the decoder
    decoded, decoder = decode(flits)
    if len(decoded) != len(packets) or decoder.framing or decoder.discarded:
        problems.append(f"decoded {len(decoded)} packets of {len(packets)}, framing {decoder.framing}, "
                        f"discarded {decoder.discarded} flits")
    for number, (sent, received) in enumerate(zip(packets, decoded)):
        if (sent.kind, sent.mask, sent.last, sent.start, sent.length, sent.payload) != \
                (received.kind, received.mask, received.last, received.start, received.length, received.payload):
            problems.append(f"packet {number} differs after decoding")
        if sent.kind == PKT_POS and sent.length % 2 and tile_writes(received)[-1][2] != 1:
            problems.append(f"packet {number}: odd position length leaves both records present")

    # outbound round trip
    records = [(generator.getrandbits(32), generator.getrandbits(32), generator.getrandbits(32),
                generator.getrandbits(32)) for _ in range(37)]
    outbound = force_packets(records, 0, 5, False) + force_packets([], 1, 5, True)
    back = decode_outbound(outbound)
    if [record for _, chunk in back for record in chunk] != records:
        problems.append("outbound records differ after decoding")
    if [fields["records"] for fields, _ in back] != [16, 16, 5, 0] or back[-1][0]["last"] != 1:
        problems.append(f"outbound packet sizes {[fields['records'] for fields, _ in back]}")
    if outbound[-2][1] >> 128:
        problems.append("odd outbound record count leaves the upper record set")

    for problem in problems[:5]:
        print("  " + problem)
    print(f"packets: {len(packets)} inbound and {len(back)} outbound packets, {len(problems)} problems: "
          f"{'pass' if not problems else 'FAIL'}")
    return not problems


def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_flits(path):
    return [(int(line[0], 16), int(line[1:], 16)) for line in path.read_text().split()]


def check_cases():
    """Runs the model from each case's own files and compares with its expected files."""
    import cases
    problems = []
    folders = sorted(folder for folder in CASES.iterdir() if folder.is_dir()) if CASES.is_dir() else []
    expected_names = sorted(builder.__name__[:-len("_case")] for builder in cases.ALL)
    if [folder.name for folder in folders] != expected_names:
        problems.append(f"case folders {[folder.name for folder in folders]}, expected {expected_names}")
    for folder in folders:
        cluster_id, cutoff2, *box = read_words(folder / "config.hex")
        meta = read_words(folder / "meta.hex")
        model = Cluster(Config(cluster_id, cutoff2, tuple(box)))
        for step in range(meta[0]):
            rx = read_flits(folder / f"step{step}_rx.hex")
            tx = read_flits(folder / f"step{step}_tx.hex")
            result = model.step(rx)
            figures = [len(rx), len(result.tx), result.triplets, result.overflow_mask]
            if figures != meta[1 + 4 * step:5 + 4 * step] or result.tx != tx:
                problems.append(f"{folder.name} step {step}: model gives {figures}, files give "
                                f"{meta[1 + 4 * step:5 + 4 * step]}")
    for problem in problems:
        print("  " + problem)
    print(f"cases: {len(folders)} folders replayed from their files: {'pass' if not problems else 'FAIL'}")
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
    parser.add_argument("--fault", choices=("table", "packet"),
                        help="corrupt one table bin or one packet header to see the check fail")
    options = parser.parse_args()
    results = [check_packets(options.fault), check_forces(options.fault), check_difference(), check_cases()]
    print("ALL PASS" if all(results) else "CHECK FAILED")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
