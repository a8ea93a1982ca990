Nightjar-FC specification
=========================

Nightjar-FC is the Stillinger-Weber force cluster of a molecular-dynamics chip.
It receives atom positions, Verlet lists and function tables from the mesh,
evaluates the two-body and three-body terms for its home atoms, and returns
forces. It is built in ASAP7 as four hardened tiles (``fc_tile``) around a
spine of top-level logic (``fc_cluster``), in two grades of the same RTL and
layout plan, at 1.4 GHz and at 1.6 GHz (see *Grades*). The chip carries 48
such clusters on its mesh.

This document is the plan refined. Ports, packets, registers and ordering
rules are in the interface notes (``doc/interface.rst``). The reference model
(``model/``) follows this document bit for bit.

Step
----

A step has three phases.

- **Load.** The spine receives position, list, table and count packets on the
  inbound link and broadcasts each write to the tiles named in the packet's
  tile mask. The load ends with the packet whose header has the last flag.
- **Compute.** Compute begins when ``step_start`` is high, the last-flagged
  packet has been written and the broadcast pipeline is empty. Each tile then
  walks its home atoms, slot 0 up to its home count.
- **Drain.** When every tile is idle, the spine merges halo forces and sends
  force packets on the outbound link, then raises ``step_done``.

Inbound packets that arrive after the final flit of the last-flagged packet
has left the inbound buffer wait in the buffer, and their credits are
withheld, until ``step_done`` falls. The hold starts at the load's end rather
than at ``step_start``, because the sequencer may raise ``step_start`` while
the load's last flits are still in the mesh. Reset clears the hold.

Between steps the cluster is idle with ``clk`` running and every tile's root
clock gate closed. That is most of each step on the chip, because integration
and exchange happen elsewhere.

Number formats
--------------

Every quantity is a two's-complement integer. Right shifts (``>>>``) are
arithmetic and round toward minus infinity. ``sat18(x)`` clamps ``x`` to
[-131072, 131071]. Additions of 32-bit quantities wrap modulo 2^32, so the
order of summation never changes a result and the testbench compares forces
exactly.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - unit of one LSB
   * - position, box length
     - 32
     - 2^-20 A
   * - force, force accumulator
     - 32
     - 2^-20 eV/A
   * - table value and slope
     - 32
     - 2^-20 of the function's unit
   * - truncated displacement ``dt``
     - 18
     - 2^-14 A
   * - r squared ``r2``
     - 22 (unsigned)
     - 2^-18 A^2
   * - unit vector ``u``, ``invr``, ``c``, ``s``, ``P``
     - 18
     - 2^-16
   * - ``e``, ``de``, ``E``, ``A``, ``T``, ``Q``, ``B``, ``G``
     - 18
     - 2^-14

Box lengths are below 2^31. A box length of 0 turns the periodic correction
off in that axis.

Tile
----

Each tile owns up to 256 home atoms and up to 256 halo atoms, addressed by a
9-bit slot (home 0 to 255, halo 256 to 511). A count packet in every load sets
the tile's home and halo counts. No unit reads a slot at or above them: a list
entry whose slot is not below its count is skipped, and drain reads only
loaded slots.

Fetch
~~~~~

For each home slot ``i`` below the home count, fetch reads the center's list
(all four list macros at address ``i`` give 24 entries) and the center's
coordinates. An entry is taken when its valid bit is set and its slot is
loaded (home slot below the home count, or halo slot minus 256 below the halo
count). A parallel-prefix count over the 24 taken flags compacts the taken
entries, in list order, into the center's read queue.

The coordinate macros are interleaved: slot ``s`` lies in bank
``b = ^s`` (the XOR of all nine slot bits) at address ``s[8:1]``. Fetch takes
the read queue in order, two entries a cycle when the next two lie in
different banks and one otherwise. The center's own read takes one bank slot
at the start of the center.

For a neighbor ``j`` of center ``i``, per axis:

::

   d  = pos_j - pos_i                       (33-bit signed)
   if d >  (L >> 1):  d = d - L
   elif d < -(L >> 1): d = d + L
   dt = sat18((d + 32) >>> 6)
   r2 = min((dt_x^2 + dt_y^2 + dt_z^2) >> 10, 2^22 - 1)

The half LSB added before the shift makes ``dt`` round to nearest. Plain
truncation would round every displacement toward minus infinity and leave a
net force of about -4e-4 eV/A on every atom.

The neighbor is accepted when ``r2 < cutoff2``, where ``cutoff2`` is the
22-bit configuration register. Accepted neighbors take their ordinal in list
order from a second prefix count. A center keeps at most 12 accepted
neighbors. The 13th and later are dropped from both terms and set the tile's
overflow flag, which the spine holds as a sticky status bit.

Neighbor FIFO
~~~~~~~~~~~~~

Fetch writes the center's kept neighbors (slot, ``dt`` and ``r2``), then an
end marker with the center's slot and kept count, into a FIFO that holds the
kept neighbors of at least two centers. Fetch runs ahead of the lanes, so its latency is hidden.

Pair unit
~~~~~~~~~

The pair unit takes one FIFO entry a cycle. For a neighbor it reads both table
macros at ``bin = r2[21:14]`` and interpolates four functions with
``frac = r2[13:0]``:

::

   f = value + ((slope * frac) >>> 14)      (32-bit result, wraps)

The table word of a bin holds:

.. list-table::
   :header-rows: 1

   * - macro
     - bits
     - field
   * - table 0
     - [31:0], [63:32]
     - ``invr`` value, slope: 1/r in 1/A
   * - table 0
     - [95:64], [127:96]
     - ``cut`` value, slope: sqrt(lambda epsilon) exp(gamma sigma / (r - a sigma)), in sqrt(eV)
   * - table 1
     - [31:0], [63:32]
     - ``dcut`` value, slope: d cut / dr, in sqrt(eV)/A
   * - table 1
     - [95:64], [127:96]
     - ``fpair`` value, slope: -(dV2/dr)/r, in eV/A^2

The plan named the log derivative of the cutoff term as the third function.
We store the derivative itself, because the log derivative grows without bound
toward the cutoff while the derivative falls to zero there. The triplet lane
needs the same number of multiplies either way.

From the interpolated values:

::

   invr18 = sat18(invr >>> 4)                     (2^-16 /A)
   u_a    = sat18((dt_a * invr18) >>> 14)         (2^-16), a = x, y, z
   e18    = sat18(cut >>> 6)                      (2^-14)
   de18   = sat18(dcut >>> 6)                     (2^-14)
   F2_a   = (fpair * dt_a) >>> 14                 (32 bits, 2^-20 eV/A)

The pair unit subtracts ``F2`` from the center's force register, and writes
``{slot, u, invr18, e18, de18}`` into the staging buffer.

Center force registers
~~~~~~~~~~~~~~~~~~~~~~

Up to three centers are in flight: one in the pair unit and one or two in the
lanes. A ring of four registers, indexed by the center's sequence number
modulo four, holds their forces. A register is cleared when its center's
first entry enters the pair unit. The center is retired when all three hold:

- the pair unit has taken the center's end marker;
- every pair of the center's staging bank has been issued to a lane;
- every issued triplet of the center has retired from its lane.

The retired force goes to the scatter as a read-modify-write add to the
center's slot, like any other update, because earlier centers have already
added into that slot. Counting issued and retired triplets, rather than
waiting for the last issued triplet, keeps a stalled triplet in the other lane
from being lost.

Staging buffer
~~~~~~~~~~~~~~

Two banks of 12 entries. The pair unit fills one bank with the next center
while the lanes take pairs from the other. A bank is free again once all its
pairs have been issued, since a lane copies its operands at issue.

Triplet lanes
~~~~~~~~~~~~~

``LANES`` lanes, planned 2 and accepted 1 to 2. The issue logic walks the
unordered pairs ``(j, k)``, ``j < k`` in staging order, of the current bank,
and issues one pair every ``4 / LANES`` cycles, to the lanes in turn. Each lane
completes one triplet every four cycles, time-sharing seven 18 by 18 multipliers.
The arithmetic, with ``1/3`` as 21845:

::

   c   = sat18((u_jx*u_kx + u_jy*u_ky + u_jz*u_kz) >>> 16)
   s   = sat18(c + 21845)
   P   = sat18((s * s) >>> 16)
   E   = sat18((e_j * e_k) >>> 14)
   A_j = sat18((de_j * e_k) >>> 14)
   A_k = sat18((de_k * e_j) >>> 14)
   T_j = sat18((A_j * P) >>> 16)
   T_k = sat18((A_k * P) >>> 16)
   Q   = sat18((E * s) >>> 15)
   B_j = sat18((Q * invr_j) >>> 16)
   B_k = sat18((Q * invr_k) >>> 16)
   G_j = sat18(T_j - ((B_j * c) >>> 16))
   G_k = sat18(T_k - ((B_k * c) >>> 16))
   F_j,a = -((G_j * u_j,a + B_j * u_k,a) >>> 10)
   F_k,a = -((G_k * u_k,a + B_k * u_j,a) >>> 10)
   F_i,a = -(F_j,a + F_k,a)

The 32-bit forces on ``j`` and ``k`` go to the scatter, and the force on ``i``
to the center's register. A lane issues only when its output buffer has room
for every triplet in flight, so the lane pipeline never stalls.

Force scatter
~~~~~~~~~~~~~

Four banks, bank ``s[1:0]`` at address ``s[8:2]``. Each bank is two
``fc_rf_128x64`` macros side by side, holding the record ``{tag, fz, fy, fx}``
(``fx`` in bits [31:0], ``tag`` in [127:96]). Each bank takes one
read-modify-write a cycle and forwards in-flight sums to an update of the same
slot, so that no read returns a value that a write in flight still changes.
The lanes' output buffers and the center ring's retire register hold their
requests until a bank grants them, round robin, so they serve as the bank
conflict queues.

The scatter also takes the tile's port requests: a position write stores
``{tag, 0, 0, 0}`` into the accumulator, so the load clears it; a merge add
adds a force into a home slot; a readout returns a whole record. Port requests
come at most one a cycle to a bank, where a merge add and a readout of one slot
in the same cycle count as one request. They take priority, so they are never
held.

Spine
-----

- **Inbound.** Input registers at the south edge, an eight-flit buffer, header
  decode and the credit return. A flit's credit leaves at most five cycles
  after it enters, when the broadcast is free. The pop never waits on a tile,
  because tiles accept every write.
- **Broadcast.** A write bus up the spine with a register stage at each tile
  row, carrying writes to the tiles in the packet's mask.
- **Halo merge.** In drain, the spine reads each tile's halo records below its
  halo count. A record whose tag names this cluster (``tag[15:10]`` equal to
  ``CLUSTER_ID``) is sent as an add to slot ``tag[7:0]`` of tile ``tag[9:8]``,
  and any other goes out. Then the home records of all tiles go out, each
  tile's below its home count.
- **Outbound.** Force packets with a header and up to 16 records, two a flit,
  and a credit counter for the router's eight-entry input.
- **Control.** The APB3 slave, the register file, the step sequencer, reset
  synchronizers and the four root clock gates.

Tile numbering
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - tile index (mask bit, ``tag[9:8]``)
     - instance
     - placement
   * - 0
     - ``u_tile_sw``
     - south-west, MY
   * - 1
     - ``u_tile_se``
     - south-east, R0
   * - 2
     - ``u_tile_nw``
     - north-west, MY
   * - 3
     - ``u_tile_ne``
     - north-east, R0

Resets
------

``rst_n`` alone resets the whole ``clk`` domain, drops buffered flits and
clears the hold. It is asserted asynchronously and needs no minimum width in
``clk`` cycles. A pulse that no ``clk`` edge sees at the pin resets the domain
as fully as a long one. ``rst_n`` returns the home and halo counts to 0
and keeps the words of every memory (positions, lists, tables and
accumulators). The router's end of both links is reset with it. ``presetn``
alone resets the APB side, and the ``clk``-domain registers keep their values.

Only the reset synchronizers use asynchronous reset. Every other register
resets synchronously, or not at all, because the kit's scan flops have no
reset pin. Each tile's ``rst_n`` is a registered ``clk``-domain signal from the
spine, and runs through a three-stage pipeline inside the tile.

After ``rst_n`` ends, the spine keeps every root gate open until each tile's
reset pipeline has released, and only then returns the eight initial inbound
credits. The spine also takes no tile output until that release, because a
tile enters reset some cycles after the spine and its outputs can still show
work from before the reset. The register file refuses an APB access that
reaches it within two cycles of the release, because the request's
synchronizer has no reset and may still hold a request from before it. No port
accepts a transfer while the logic behind it is in reset.

Clock gating
------------

A tile's root gate is open during load writes to it, compute, drain, reset and
the reset release above, and closed otherwise. The spine raises a tile's
enable at least two cycles ahead of its first write, and closes the gate only
after the tile's port registers have taken at least eight idle cycles, so a
held port register never replays a write when the gate opens again. Synthesis
adds fine-grained gates inside tiles and spine. Every gate's test enable is
``scan_en``.

Test
----

Scan replaces every flop except the reset synchronizers' and the clock-domain
synchronizers' first stages. Chains are stitched by placement, ``pclk`` flops
have their own chain, and no chain ends on a synchronizer's first stage.
Macro enables are held off while ``scan_en`` is high.

Details
-------

These points settle what the sections above leave open. The reference model
follows them.

- Positions are signed. The displacement ``d`` is formed exactly in 33 bits,
  and the periodic correction uses strict comparisons against ``L >> 1``.
- ``F2`` keeps the low 32 bits of ``(fpair * dt) >>> 14``.
- Position slots are ``start + 2n`` modulo 512. List slots and table bins are
  ``start + n`` modulo 256.
- The home and halo counts stay until the next count packet to the tile or
  ``rst_n``.
- Accumulators are cleared only by position writes. A slot that a load does
  not write keeps its sum, and the next step adds to it.
- A merge add goes to slot ``tag[7:0]`` of tile ``tag[9:8]`` whatever that
  tile's home count. Halo records that leave keep their whole tag.
- A list entry that names the center's own slot is not filtered out. Lists
  never hold one.
- Table values are rounded to the nearest LSB and clamped to the signed 32-bit
  range. A slope is the difference of the two quantized neighboring values, so
  interpolation meets the next bin's value exactly.

Throughput
----------

Each lane completes one triplet every four cycles, so four tiles of two lanes
peak at 2.0 triplets a cycle. The sustained crystalline-silicon workload must
reach 1.7. The figure is the step's triplets over its compute cycles, as the
``TRIPLETS`` and ``COMPUTE_CYCLES`` registers give them.

Floorplan and clocking
----------------------

The cluster is 401.98 um wide and 511.92 um tall. The spine is a 30 um column
on the vertical centreline, and the four tiles stand in two columns beside it,
west tiles MY and east tiles R0, so every tile's pin edge faces the spine
across a 4 um channel. A 14 um band along the south edge holds the inbound
buffer and outbound queue, and an 8 um band along the north edge holds the
APB, sequencer and reset logic.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - cluster
     - 401.98 x 511.92
   * - tile
     - 181.98 x 241.92
   * - spine column
     - 30.0
   * - channel between a tile and the spine
     - 4.0
   * - gap between the tile rows
     - 5.95
   * - south band, north band
     - 14.0, 8.1

From its pin edge outward, a tile holds the port registers, two columns of
accumulator macros (MY), the scatter, lanes and pair unit, the table macros
(R0), the list macros (MY), the fetch datapath and the coordinate macros (R0)
at the outer edge. No macro is turned by 90 degrees, because the macros' M4
pins must leave horizontally. The finished tile fills 62% of its core with the
macros counted.

All 557 tile ports lie on the pin edge on M4 and M6, at a pitch of 0.384 um.
``clk`` is at the middle of the edge, the writes and ``scan_in`` lie below it,
and the readout, control, ``scan_out`` and the static ``cfg_`` pins lie above
it, with ``cfg_`` at the north end. The cluster's flit links and ``clk`` are on
the south edge, and APB, handshake, resets and scan are on the north edge, all
on M5 and M7 at a pitch of 0.576 um.

``clk`` enters at the middle of the south edge and runs up a trunk in the spine
to the four root gates, each placed beside its tile's ``clk`` pin, 135 um and
383 um above the south edge. The trunk is balanced by delay against each tile's
own tree. Tiles route M1 to M6 with supply pins on M6, and the cluster routes
to M7 with supply pins on M8.

The floorplan notes (*Floorplan and clocking*) derive these sizes from the
macros and the synthesized area, and give the measured figures of the full-size
runs.

Grades
------

Parts with HBM3 at 5.6 Gb/s run ``clk`` at 1.4 GHz (714 ps), and parts at
6.4 Gb/s at 1.6 GHz (625 ps). Both grades build the same RTL with
``LANES`` = 2, with the same outline, pins, supply straps and scan ports, so
that the chip takes either. They differ only in timing.

.. list-table::
   :header-rows: 1

   * - item
     - 1.4 GHz grade
     - 1.6 GHz grade
   * - levels
     - ``tile``, ``cluster``
     - ``tile_1600``, ``cluster_1600``
   * - ``clk`` period at SS, crossings and asynchronous inputs
     - 714 ps
     - 625 ps
   * - ``step_start`` and ``step_done`` delay from the mean clock arrival
     - 390 ps
     - 290 ps, behind a retiming register of the chip on each
   * - static drop, tile and cluster grid
     - 1.0% and 2.0%
     - 0.5% and 2.5%

Every latency in cycles is the same in both grades: the credit bound of five
cycles, the pipeline depths, the sizes of the structures that hold items in
flight, and so the predicted rate of about 1.9 triplets a cycle. The
handshake is level-sensitive, so the chip's retiming registers only lengthen
each phase by a cycle.

Credit overrun (release 1.2)
----------------------------

The router holds eight credits and sends one flit per credit. A router that
sends without a credit, because of a fault or a credit count that was not
cleared with ``rst_n``, would write over the inbound buffer's oldest unread
flit, and the step's forces would come out wrong with nothing to show for it.
From release 1.2 the inbound logic catches such a flit where it happens.

- The inbound logic counts the credits outstanding at the router: the credits
  returned on ``rx_credit`` since it left reset, less the flits written into
  the buffer. A dropped flit is not counted, so an overrun never makes the
  count drift. The count never exceeds eight, because credits outstanding,
  flits buffered and flits in flight together never exceed the buffer's eight
  entries.
- A register holds whether a credit is outstanding, loaded from the count's
  next value, so the flag is already set when a credited flit reaches the
  input register. The buffer's write enable is the input register's valid bit
  gated by that flag, one gate from registers.
- A flit that reaches the input register with no credit outstanding is
  dropped and raises a one-cycle overrun pulse. The pulse is registered at the
  south edge and carried up the spine to ``STATUS`` in the north band, where
  bit 9 (``credit_overrun``) is sticky.
- The rule holds from the first cycle in which the inbound logic is out of
  reset. A flit offered earlier meets the input register in reset and is lost
  without status, as in release 1.1.1, because catching it would need a second
  capture ahead of the link's input registers.
- Normal traffic is unchanged: every latency in cycles, the credit bound of
  five cycles and the rate stay as they are.

The interface notes give the outcome at the ports, the timing of bit 9 and the
outcome of a dropped header or payload flit. The change is made as an ECO on
the released cluster layouts of both grades (see *RTL freeze*).

RTL freeze
----------

The RTL is frozen at commit 9af479b, after the first full pass of both levels
through routing and sign-off. A later change to the RTL needs a reason from a
sign-off report, a review finding or a failing test, and is made as an ECO
where the frozen database allows. The frozen RTL was changed once after
freeze, by the commit that removes the range check from the scatter's round
robin, because the cluster's mutant report showed that check to be true in
every state.

Release 1.2 adds the credit overrun check as an ECO. The frozen RTL and its
scripts stay as they are and still build the layouts of release 1.1.1. The
change to the RTL and the tests is a patch (``eco/credit_overrun.patch``) that
make applies to a copy, and a scripted stage edits the routed cluster
database of each grade. The tiles are unchanged.

Release 1.4 mends two reset defects of the spine in the same way. The second
patch (``eco/reset_mend.patch``) is applied over the first, and a scripted
stage edits the routed cluster of release 1.3's spare level in each grade
(levels ``cluster_eco3`` and ``cluster_1600_eco3``). The tiles, spare cells
and all, are release 1.3's. What changes is in *Resets*: the spine takes no
tile output until the tiles' reset release, the register file keeps an APB
answer while the acknowledge is high, and it refuses an access that reaches it
within two cycles of the release. Every latency after reset that the
interface notes give stays as it is.
