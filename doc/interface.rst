Nightjar-FC interface
=====================

These notes give what is seen at the ports and registers of ``fc_cluster`` and
``fc_tile``. Numbers and rules that verification needs are given here once.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.4 GHz or 1.6 GHz by grade
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - reset of the ``clk`` domain, active low, asynchronous assertion
   * - ``rx_flit``
     - in
     - 256
     - ``clk``
     - inbound flit
   * - ``rx_head``
     - in
     - 1
     - ``clk``
     - the flit is a packet's header
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - a flit is offered and taken in this cycle
   * - ``rx_credit``
     - out
     - 1
     - ``clk``
     - one credit returned to the router per cycle high
   * - ``tx_flit``
     - out
     - 256
     - ``clk``
     - outbound flit
   * - ``tx_head``
     - out
     - 1
     - ``clk``
     - the flit is a packet's header
   * - ``tx_valid``
     - out
     - 1
     - ``clk``
     - a flit is sent in this cycle
   * - ``tx_credit``
     - in
     - 1
     - ``clk``
     - one credit returned by the router per cycle high
   * - ``step_start``
     - in
     - 1
     - ``clk``
     - four-phase request from the step sequencer
   * - ``step_done``
     - out
     - 1
     - ``clk``
     - four-phase acknowledge
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - reset of the APB side, active low, asynchronous assertion
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB3
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - APB3
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - APB3, valid with ``apb_pready`` on a read
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - APB3
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``CLUSTER_CHAINS``
     - ``clk``, ``pclk``
     - scan chains: four tiles' chains, then the spine's; the last is the ``pclk``
       chain. ``scan_out`` is defined only while ``scan_en`` is 1

Inbound link
------------

The link is credit-based. After ``rst_n`` ends, the cluster returns eight
credits, one a cycle, once its inbound logic and every tile have left reset.
The router holds no credits while ``rst_n`` is low and sends one flit per
credit, so a flit never meets logic in reset. Each flit taken returns its
credit when it leaves the eight-flit buffer. With the broadcast free and no
hold, the credit pulse is at most five cycles after the flit's ``rx_valid``
cycle. Credit pulses are not told apart. A flit's credit goes ahead of any
initial credit not yet returned, so the five-cycle bound holds from the first
credit.

After reset, inbound flits are discarded, with their credits returned, until a
flit with ``rx_head`` arrives, so a packet cut by the router's reset never
frames the next one wrongly. A header flit always starts a new packet: a packet
cut short by a header counts one in ``STATUS.framing`` and its written payload
stays written. Payload flits after a packet's last payload flit and before the
next header are discarded, with their credits returned, and do not count in
``STATUS.framing``.

Credit overrun
~~~~~~~~~~~~~~

From release 1.2 the cluster checks every flit against the credits that it has
returned. Release 1.1.1 and earlier have no check: there a flit sent without a
credit overwrites the buffer's oldest unread flit.

Credits outstanding are the credits returned on ``rx_credit`` since the
inbound logic left reset, less the flits written into the buffer. A flit is
taken when, in its ``rx_valid`` cycle, the ``rx_credit`` pulses of that cycle
and every earlier cycle outnumber the flits written from earlier cycles.
Otherwise the flit is an overrun. It is dropped: it is not written, the
buffer's pointers and its unread flits are unchanged, no credit is returned
for it, and ``STATUS.credit_overrun`` (bit 9) is set. A dropped flit is not
counted, so a single overrun never makes the count drift, and the next
credited flit is taken as usual. A router that sends one flit per credit never
causes an overrun.

The check holds from the first cycle in which the inbound logic is out of
reset. With E1 the first rising ``clk`` edge after ``rst_n`` rises, that logic
leaves reset at the second edge, E2. A flit whose ``rx_valid`` is sampled at
E3 or later is checked, so one sampled at E3, before any credit has been
returned, is an overrun. A flit sampled at E2 or earlier meets the input
register in reset and is lost without status, as in release 1.1.1.

The packet decode takes the flits that follow a dropped flit under the
framing rules above:

.. list-table::
   :header-rows: 1

   * - dropped flit
     - outcome
   * - a payload flit inside a packet
     - the packet's later flits take its place, each written one flit position
       earlier than it was sent, and the packet is still one flit short when
       the next header arrives. That header cuts it and counts one in
       ``STATUS.framing``. A last-flagged packet cut so does not end the load,
       which then ends with the next last-flagged packet
   * - a header
     - its payload flits are discarded, with their credits returned, until the
       next header, as after reset. A count packet is lost. If the packet
       before it was still short of payload, the payload completes that
       packet first. A dropped last-flagged header leaves the load open, so no
       hold starts
   * - a flit while the buffer is full, as in a hold
     - the eight buffered flits and the packet state are unchanged

Bit 9 is set at the second rising ``clk`` edge after the edge that samples the
dropped flit's ``rx_valid``. A write of ``STATUS`` takes effect at the third
rising ``clk`` edge after the ``pclk`` edge that samples the access's setup
phase. A write of 1 to bit 9 clears it, but an overrun whose bit is set at the
same edge leaves it set. The bit is cleared by ``rst_n`` and kept through
``presetn`` alone.

Header flit (``rx_head`` = 1):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - type: 1 position, 2 list, 3 table, 4 count
   * - [7:4]
     - tile mask, bit ``t`` for tile ``t``
   * - [8]
     - last flag: the load's last packet
   * - [17:9]
     - start: first slot (position, bit 9 taken as 0), home slot (list) or bin (table)
   * - [27:18]
     - length: records (position, 1 to 512) or flits (list and table, 1 to 256)
   * - [40:32]
     - home count, 0 to 256 (count packet)
   * - [56:48]
     - halo count, 0 to 256 (count packet)
   * - others
     - 0

Payload flits follow the header, with ``rx_head`` = 0:

- **Position.** ``ceil(length / 2)`` flits of two records, record ``2n`` in
  bits [127:0] and ``2n + 1`` in [255:128], for slots ``start + 2n`` and
  ``start + 2n + 1``. A record is ``{tag, z, y, x}`` with ``x`` in bits
  [31:0] and ``tag`` in [127:96]. An odd length leaves the last flit's upper
  record unused. Each record also stores ``{tag, 0, 0, 0}`` into the slot's
  accumulator.
- **List.** ``length`` flits, one a home slot from ``start``. Bits
  ``[64m + 63 : 64m]`` are list macro ``m``. Entry ``6m + n`` lies at bits
  ``[10n + 9 : 10n]`` of macro ``m``: bit 9 is valid, bits [8:0] the slot.
- **Table.** ``length`` flits, one a bin from ``start``: table 0 in bits
  [127:0] and table 1 in [255:128].
- **Count.** No payload.

A packet with an unknown type is read for its length field like a position
packet, and its payload is discarded. The length field is taken at its value
as written, so a length of 0 sends a header alone.

Outbound link
-------------

The cluster holds a credit counter that starts at 8 after reset and sends a
flit only with a credit. Each ``tx_credit`` pulse adds one. A force packet is a
header and up to eight payload flits of two records ``{tag, fz, fy, fx}``.

.. list-table::
   :header-rows: 1

   * - bits of the header
     - field
   * - [3:0]
     - type: 5 force
   * - [4]
     - kind: 0 halo records for other clusters, 1 home records
   * - [8]
     - last flag: the step's last packet
   * - [27:18]
     - records, 0 to 16
   * - [37:32]
     - ``CLUSTER_ID``
   * - others
     - 0

An odd record count leaves the last flit's upper record zero. Drain sends the
halo records for other clusters first, in tile order 0 to 3 and slot order,
then the home records in the same order. Each kind is cut into packets of 16
records, and the last packet of a kind may be shorter. The last packet of the
home records has the last flag. With no home records at all, the step ends
with a header alone, with the last flag and a count of 0.

The router restarts its end of the link at ``rst_n`` and ends a packet that the
reset cut short, so the cluster needs no framing recovery outbound.

Step handshake
--------------

``step_start`` and ``step_done`` are a four-phase pair. The cluster starts
compute once ``step_start`` is high, the last-flagged packet is written and
the broadcast pipeline is empty. It raises ``step_done`` once the last outbound
flit has been sent, holds it until ``step_start`` falls, then lowers it.
``step_start`` raised before the load ends is allowed: the load completes,
then compute begins. The inbound hold starts when the final flit of the
last-flagged packet leaves the buffer and ends when ``step_done`` falls.

Registers
---------

APB3 at 32 bits. Every access is carried to the ``clk`` domain over a
four-phase handshake and answered from there, so an access takes a few
``pclk`` cycles of wait states.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x4E4A4643
     - block identifier
   * - 0x004
     - ``CLUSTER_ID``
     - RW
     - 0
     - [5:0] this cluster's number in tags
   * - 0x008
     - ``CUTOFF2``
     - RW
     - 0
     - [21:0] squared cutoff, 2^-18 A^2
   * - 0x010
     - ``BOX_X``
     - RW
     - 0
     - [30:0] periodic box length, 2^-20 A
   * - 0x014
     - ``BOX_Y``
     - RW
     - 0
     - as ``BOX_X``
   * - 0x018
     - ``BOX_Z``
     - RW
     - 0
     - as ``BOX_X``
   * - 0x020
     - ``STATUS``
     - RO, W1C
     - 0
     - [3:0] staging overflow per tile (write 1 to clear), [8] busy, high from
       the load's end until ``step_done`` falls, which is also how long
       configuration writes are refused, [9] credit overrun (release 1.2 on;
       write 1 to clear; reads 0 in release 1.1.1 and earlier), [23:16]
       framing count (saturates, cleared by a write of bit 16)
   * - 0x024
     - ``STEPS``
     - RO
     - 0
     - steps completed, counted at the edge that raises ``step_done``, wraps
   * - 0x028
     - ``COMPUTE_CYCLES``
     - RO
     - 0
     - the last step's compute cycles, from the cycle compute begins to the
       cycle every tile is idle. Set when the step's compute ends and kept
       until the next step's compute ends
   * - 0x02C
     - ``TRIPLETS``
     - RO
     - 0
     - the last step's triplets, summed over tiles. Set two cycles after the
       step's compute ends and kept until two cycles after the next step's
       compute ends

Unused register bits read 0. The outcome of an access:

.. list-table::
   :header-rows: 1

   * - access
     - outcome
   * - read of a mapped address
     - data, ``apb_pslverr`` = 0
   * - read or write of an unmapped address
     - ``apb_pslverr`` = 1, nothing written, read data 0
   * - write of a RO register (``ID``, ``STEPS``, ``COMPUTE_CYCLES``, ``TRIPLETS``)
     - ``apb_pslverr`` = 1, nothing written
   * - write of ``CUTOFF2``, ``BOX_*`` or ``CLUSTER_ID`` while ``STATUS.busy``
     - ``apb_pslverr`` = 1, nothing written
   * - any access while the ``clk`` domain is in reset
     - ``apb_pslverr`` = 1, nothing written, read data 0, never performed later

``rst_n`` alone: an access already answered when ``rst_n`` falls completes with
its answer. One not yet answered ends with ``apb_pslverr`` and is never
performed, whatever the width of ``rst_n``. So does an access that reaches the
``clk`` side within two cycles of the ``clk`` domain's reset release (the
second rising ``clk`` edge after ``rst_n`` rises), since the request's
synchronizer may still hold one from before the reset. The next access after
that is performed once. ``presetn``
alone: an access in progress is abandoned, it is performed at most once, and
the first access after ``presetn`` ends completes with its own data. The
``clk``-domain registers keep their values through ``presetn``.

Tile ports
----------

Every tile port is registered on both sides of the boundary, next to the
spine-facing edge, so each crossing is one short register-to-register path.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - the tile's clock, gated by its root gate in the spine
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the spine, active low. It runs through a
       three-stage pipeline in the tile, so outputs can still show work begun
       before the reset in the first four cycles of ``rst_n`` low. Requests in
       the first three cycles of ``rst_n`` high are lost and must not be sent
   * - ``wr_valid``
     - in
     - 1
     - a write in this cycle
   * - ``wr_kind``
     - in
     - 3
     - 1 position, 2 list, 3 table, 4 count, 5 merge add
   * - ``wr_addr``
     - in
     - 9
     - first slot (position, bit 0 zero), home slot, bin, or slot (add)
   * - ``wr_mask``
     - in
     - 2
     - records present (position): bit 0 for bits [127:0], bit 1 for [255:128]
   * - ``wr_data``
     - in
     - 256
     - payload as in the inbound packet; count: home count [8:0], halo
       count [24:16]; add: force in bits [95:0]
   * - ``fo_valid``
     - in
     - 1
     - read the record of slot ``fo_slot``
   * - ``fo_slot``
     - in
     - 9
     - slot to read
   * - ``fo_rvalid``
     - out
     - 1
     - a record returns, in request order, a fixed number of cycles later
   * - ``fo_rdata``
     - out
     - 128
     - the record ``{tag, fz, fy, fx}``
   * - ``ctl_start``
     - in
     - 1
     - one-cycle pulse: begin compute
   * - ``ctl_busy``
     - out
     - 1
     - first high in the second cycle after the ``ctl_start`` cycle, then high
       for at least one cycle, until the last center has retired and the
       scatter is empty. Also high from the third to the sixth cycle after each
       position write, merge add or readout, while the scatter completes it
   * - ``ctl_overflow``
     - out
     - 1
     - one-cycle pulse for each center with more than 12 accepted neighbors
   * - ``ctl_triplets``
     - out
     - 2
     - triplets retired in this cycle
   * - ``cfg_box_x``, ``cfg_box_y``, ``cfg_box_z``
     - in
     - 31 each
     - box lengths
   * - ``cfg_cutoff2``
     - in
     - 22
     - squared cutoff
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TILE_CHAINS``
     - the tile's scan chains

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - lane updates and a center retire to one accumulator slot
     - all are added; the order is free, since additions wrap
   * - merge add and lane updates to one slot
     - cannot meet: merge adds come only in drain, after every tile is idle
   * - merge add and readout of one slot, same cycle or later
     - the readout returns the sum with the add
   * - merge add and readout of two different slots of one bank
       (``slot[1:0]``), same cycle
     - must not come in one cycle, because the bank takes the add's address
       and the readout would return the add's record. The spine sends no
       readout to a tile in a cycle in which a merge add reaches it
   * - a write and a read of one macro in one cycle
     - single-port macros are written only in load and read only in compute;
       the accumulator's two-port macro returns the old word, and the scatter
       forwards the new sum, so its outcome is the forwarded sum
   * - two records of one position flit
     - consecutive slots from an even start: different coordinate banks and
       different accumulator banks, so both are written in one cycle
   * - APB access during either reset
     - as in the register table above
   * - flit during ``rst_n``
     - the router sends none, since it holds no credits
   * - packets arriving during compute and drain
     - held in the buffer, credits withheld, until ``step_done`` falls
   * - ``step_start`` before the load's last packet is written
     - the load completes, then compute begins
