from dataclasses import dataclass, field as dataclass_field

from fixed import field, unsigned32

PKT_POS = 1
PKT_LIST = 2
PKT_TABLE = 3
PKT_COUNT = 4
PKT_FORCE = 5

FORCE_RECORDS = 16
FLIT_MASK = (1 << 256) - 1


@dataclass
class Packet:
    kind: int
    mask: int = 0xF
    last: bool = False
    start: int = 0
    length: int = 0
    home_count: int = 0
    halo_count: int = 0
    payload: list = dataclass_field(default_factory=list)
    complete: bool = True


def payload_flits(kind, length):
    if kind in (PKT_LIST, PKT_TABLE):
        return length
    if kind == PKT_COUNT:
        return 0
    return (length + 1) // 2


# INBOUND
def inbound_header(packet):
    header = packet.kind & 0xF
    header |= (packet.mask & 0xF) << 4
    header |= int(packet.last) << 8
    header |= (packet.start & 0x1FF) << 9
    header |= (packet.length & 0x3FF) << 18
    if packet.kind == PKT_COUNT:
        header |= (packet.home_count & 0x1FF) << 32
        header |= (packet.halo_count & 0x1FF) << 48
    return header


def encode(packet):
    """The packet's flits as (head, flit) pairs."""
    expected = payload_flits(packet.kind, packet.length)
    if len(packet.payload) != expected:
        raise ValueError(f"packet type {packet.kind} of length {packet.length} needs {expected} payload flits")
    return [(1, inbound_header(packet))] + [(0, flit & FLIT_MASK) for flit in packet.payload]


def position_record(x, y, z, tag):
    return (unsigned32(x) | unsigned32(y) << 32 | unsigned32(z) << 64 | unsigned32(tag) << 96)


def position_packet(start, records, mask=0xF, last=False):
    """records: (x, y, z, tag) for slots start, start + 1, ..."""
    if start & 1:
        raise ValueError("a position packet starts at an even slot")
    payload = []
    for index in range(0, len(records), 2):
        flit = position_record(*records[index])
        if index + 1 < len(records):
            flit |= position_record(*records[index + 1]) << 128
        payload.append(flit)
    return Packet(PKT_POS, mask, last, start, len(records), payload=payload)


def list_packet(start, words, mask=0xF, last=False):
    return Packet(PKT_LIST, mask, last, start, len(words), payload=list(words))


def table_packet(start, words, mask=0xF, last=False):
    return Packet(PKT_TABLE, mask, last, start, len(words), payload=list(words))


def count_packet(home_count, halo_count, mask=0xF, last=False):
    return Packet(PKT_COUNT, mask, last, home_count=home_count, halo_count=halo_count)


class InboundDecoder:
    """Frames the inbound flit stream into packets as the spine's header decode does."""

    def __init__(self):
        self.current = None
        self.remaining = 0
        self.framing = 0
        self.discarded = 0

    def push(self, head, flit):
        """Takes one flit. Returns the packets it closes, in order."""
        closed = []
        if head:
            if self.current is not None:
                self.current.complete = False
                self.framing += 1
                closed.append(self.current)
            header = flit
            kind = field(header, 0, 4)
            packet = Packet(
                kind=kind,
                mask=field(header, 4, 4),
                last=bool(field(header, 8, 1)),
                start=field(header, 9, 9),
                length=field(header, 18, 10),
            )
            if kind == PKT_COUNT:
                packet.home_count = field(header, 32, 9)
                packet.halo_count = field(header, 48, 9)
            if kind == PKT_POS:
                packet.start &= 0x1FE
            self.remaining = payload_flits(kind, packet.length)
            self.current = packet
        elif self.current is None:
            self.discarded += 1
            return closed
        else:
            self.current.payload.append(flit)
            self.remaining -= 1
        if self.current is not None and self.remaining == 0:
            closed.append(self.current)
            self.current = None
        return closed


def decode(flits):
    decoder = InboundDecoder()
    packets = []
    for head, flit in flits:
        packets.extend(decoder.push(head, flit))
    return packets, decoder


def tile_writes(packet):
    """Tile port writes (kind, address, mask, data) of one decoded packet."""
    writes = []
    if packet.kind == PKT_POS:
        for index, flit in enumerate(packet.payload):
            present = 2 * index + 2 <= packet.length
            writes.append((1, (packet.start + 2 * index) & 0x1FF, 3 if present else 1, flit))
    elif packet.kind in (PKT_LIST, PKT_TABLE):
        for index, flit in enumerate(packet.payload):
            writes.append((packet.kind, (packet.start + index) & 0xFF, 0, flit))
    elif packet.kind == PKT_COUNT:
        writes.append((PKT_COUNT, 0, 0, packet.home_count | packet.halo_count << 16))
    return writes


# OUTBOUND
def force_header(kind, records, last, cluster_id):
    return PKT_FORCE | (kind & 1) << 4 | int(last) << 8 | (records & 0x3FF) << 18 | (cluster_id & 0x3F) << 32


def force_record(tag, fx, fy, fz):
    return position_record(fx, fy, fz, tag)


def force_packets(records, kind, cluster_id, last_flag):
    """Cuts one kind's records into packets of up to 16. Returns (head, flit) pairs."""
    flits = []
    chunks = [records[index:index + FORCE_RECORDS] for index in range(0, len(records), FORCE_RECORDS)]
    if not chunks and last_flag:
        chunks = [[]]
    for number, chunk in enumerate(chunks):
        last = last_flag and number == len(chunks) - 1
        flits.append((1, force_header(kind, len(chunk), last, cluster_id)))
        for index in range(0, len(chunk), 2):
            flit = force_record(*chunk[index])
            if index + 1 < len(chunk):
                flit |= force_record(*chunk[index + 1]) << 128
            flits.append((0, flit))
    return flits


def decode_outbound(flits):
    """Force packets from outbound flits: a list of (header fields, records)."""
    packets = []
    index = 0
    while index < len(flits):
        head, header = flits[index]
        if not head or field(header, 0, 4) != PKT_FORCE:
            raise ValueError(f"outbound flit {index} is not a force header")
        count = field(header, 18, 10)
        fields = {
            "kind": field(header, 4, 1),
            "last": field(header, 8, 1),
            "records": count,
            "cluster_id": field(header, 32, 6),
        }
        records = []
        for number in range((count + 1) // 2):
            head, flit = flits[index + 1 + number]
            if head:
                raise ValueError(f"outbound packet at flit {index} is cut short")
            for half in range(2):
                if 2 * number + half < count:
                    word = field(flit, 128 * half, 128)
                    records.append(tuple(field(word, 32 * a, 32) for a in (3, 0, 1, 2)))
        packets.append((fields, records))
        index += 1 + (count + 1) // 2
    return packets
