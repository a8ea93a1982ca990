from dataclasses import dataclass, field as dataclass_field

from packets import InboundDecoder, force_packets, tile_writes
from tile import STAGE_DEPTH, Tile

TILES = 4


@dataclass
class StepResult:
    tx: list                                  # (head, flit) pairs in send order
    triplets: int
    overflow_mask: int
    traces: list                              # per tile, the center traces
    halo_out: list = dataclass_field(default_factory=list)
    home_out: list = dataclass_field(default_factory=list)


class Cluster:
    def __init__(self, config):
        self.config = config
        self.tiles = [Tile() for _ in range(TILES)]
        self.decoder = InboundDecoder()
        self.steps = 0

    # LOAD
    def receive(self, flits):
        """Takes one step's inbound flits, which end with the last-flagged packet."""
        ended = False
        for head, flit in flits:
            if ended:
                raise ValueError("flits after the load's last-flagged packet belong to the next step")
            for packet in self.decoder.push(head, flit):
                self.broadcast(packet)
                ended = ended or (packet.last and packet.complete)
        if not ended:
            raise ValueError("the load has no last-flagged packet")

    def broadcast(self, packet):
        for kind, address, mask, data in tile_writes(packet):
            for index, tile in enumerate(self.tiles):
                if packet.mask >> index & 1:
                    tile.write(kind, address, mask, data)

    # COMPUTE AND DRAIN
    def step(self, flits):
        self.receive(flits)

        traces = [tile.compute(self.config) for tile in self.tiles]
        triplets = sum(trace.triplets for tile_traces in traces for trace in tile_traces)
        overflow_mask = 0
        for index, tile_traces in enumerate(traces):
            if any(trace.accepted > STAGE_DEPTH for trace in tile_traces):
                overflow_mask |= 1 << index

        halo_out = []
        for tile in self.tiles:
            for slot in range(256, 256 + tile.halo_count):
                tag, fx, fy, fz = tile.readout(slot)
                if (tag >> 10) & 0x3F == self.config.cluster_id:
                    self.tiles[(tag >> 8) & 3].add(tag & 0xFF, (fx, fy, fz))
                else:
                    halo_out.append((tag, fx, fy, fz))
        home_out = [tile.readout(slot) for tile in self.tiles for slot in range(tile.home_count)]

        tx = force_packets(halo_out, 0, self.config.cluster_id, False)
        tx += force_packets(home_out, 1, self.config.cluster_id, True)
        self.steps += 1
        return StepResult(tx, triplets, overflow_mask, traces, halo_out, home_out)
