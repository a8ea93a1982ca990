Reference model
===============

The reference model is a bit-exact Python description of the force cluster.
It takes the inbound flits of a step and gives the outbound flits, the
``TRIPLETS`` count and the overflow bits that the cluster must produce. The
testbench's expected data comes from it, and a later checker can reuse its
parts. It needs Python 3.11 with NumPy and nothing else.

We run it with three commands from the top of the checkout:

- ``python3 model/gen_cases.py`` writes every case into ``tests/cases/`` in
  about three seconds. Seeds are fixed, so the files are the same on every run.
- ``python3 model/report.py`` prints the workload report below.
- ``python3 model/check.py`` runs the self-checks and exits non-zero when one
  fails. ``--fault table`` and ``--fault packet`` corrupt one input to show the
  checks failing.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/fixed.py``
     - ``sat18``, 32-bit wrap and field helpers
   * - ``model/tile.py``
     - one tile: memories, port writes, fetch, pair unit, triplet lanes,
       center retire and scatter; ``Tile.compute`` returns a trace per center
   * - ``model/packets.py``
     - inbound and outbound flit encoders, the inbound framing decoder, the
       outbound decoder, and the tile writes of a packet
   * - ``model/spine.py``
     - ``Cluster``: broadcast by mask, the step, the halo merge, drain order
       and packetization, and the step counters
   * - ``model/sw.py``
     - the Stillinger-Weber functions, the tables and ``CUTOFF2``, and an
       independent floating-point force field
   * - ``model/workload.py``
     - crystal builder, tile layouts (home, halo, lists) and load packets
   * - ``model/cases.py``, ``model/gen_cases.py``
     - the case builders and the writer of the case files
   * - ``model/report.py``, ``model/check.py``
     - the workload report and the self-checks

The tile model evaluates every center to the end before the next one. That
is exact for the hardware, because every sum is a 32-bit wrapping add, so the
order of lane updates, center retires and merge adds never changes a result.

Function tables
---------------

The tables hold the Stillinger-Weber silicon parameters of 1985 (epsilon
2.1683 eV, sigma 2.0951 A, a 1.80, lambda 21.0, gamma 1.20, A 7.049556277,
B 0.6022245584, p 4, q 0). Bin ``b`` starts at r2 = b/16 A^2. Its value is
the function at the bin start and its slope the next bin's value minus its
own, both in units of 2^-20.

- Values are rounded to the nearest LSB (halves up) and clamped to the signed
  32-bit range. The slope is the difference of the two quantized values,
  clamped again, so interpolation meets the next bin's value exactly.
- Bin 0 is evaluated at r = 1e-6 A, so 1/r and the pair force clamp to
  0x7FFFFFFF. The pair force's value or slope also clamps in bins 1 to 9
  (r below 0.8 A), which no real neighbor reaches.
- Bin 255's slope uses the function at r2 = 16 A^2, where ``cut``, ``dcut``
  and ``fpair`` are 0.
- ``CUTOFF2`` is (a sigma)^2 = 14.2218 A^2 at 2^-18 A^2, rounded down:
  3728159 (0x0038E31F).

Choices in the model
--------------------

Where the specification leaves a point open, the model takes the choice
below. Each is a candidate for the specification's text.

- ``F2`` keeps the low 32 bits of ``(fpair * dt) >>> 14``.
- Positions are signed 32-bit, and ``d`` is formed exactly (it never leaves
  33 bits). The correction uses ``d > L >>> 1`` and ``d < -(L >>> 1)``
  strictly.
- Position slots are ``start + 2n`` modulo 512, list slots and table bins
  ``start + n`` modulo 256.
- The home and halo counts stay until the next count packet to the tile.
- The accumulators are cleared only by position writes. A slot that a load
  does not write keeps its sum, and the next step adds to it. The packets case
  leaves tiles 2 and 3 unwritten in its second load, so their records carry
  both steps' forces.
- A merge add goes to slot ``tag[7:0]`` of tile ``tag[9:8]`` whatever that
  tile's home count, and halo records that leave keep their whole tag.
- Each kind of outbound record forms one sequence over tiles 0 to 3, cut into
  packets of 16, so a packet can hold records of two tiles. With no halo
  records to send there is no kind-0 packet. The header alone that ends a step
  without home records has kind 1.
- The overflow mask of a step in ``meta.hex`` has bit ``t`` set when tile
  ``t`` had a center with more than 12 accepted neighbors in that step. It is
  not the sticky ``STATUS`` value, so the testbench clears ``STATUS[3:0]``
  after each step or compares only the newly set bits.
- A list entry naming the center's own slot is not filtered. It would be
  accepted with r2 = 0. The cases never contain one.
- An inbound packet of type 0 or 5 to 15 is discarded as an unknown type with
  ``ceil(length / 2)`` payload flits.

Workload
--------

The workload is diamond silicon (lattice constant 5.431 A) in a periodic box
of 6 by 6 by 4 cells (1152 atoms, 32.586 by 32.586 by 21.724 A). Every atom
is displaced by a Gaussian of 0.08 A per axis (seed 1985). Positions are
rounded to 2^-20 A and the box lengths too, and the float reference uses
those rounded values. Cluster 0 owns z cells 0 and 1, cluster 1 z cells 2
and 3, and each cluster's tiles take 3 by 3 by 2 cells: tile 0 (sw) x cells 0 to 2
and y cells 0 to 2, tile 1 (se) x 3 to 5 and y 0 to 2, tile 2 (nw) x 0 to 2
and y 3 to 5, tile 3 (ne) x 3 to 5 and y 3 to 5. Home slots
follow the cell order (x fastest, then y, then z) and then the basis atom.

- The halo of a tile holds every atom within the list radius (4.0712 A) of
  one of its home atoms, under the minimum image, that is not home to it,
  in atom order.
- A list holds every home or halo atom within the list radius, never the
  center itself, nearest 24 at most, in slot order.
- Tags are the atom number in bits [31:16], then cluster, tile and home slot.
- The second step moves every atom by a further 0.01 A per axis (seed 300)
  and reloads positions, counts and the same lists, without tables.

The bench runs cluster 0. The report gives these figures for it (commit
2799255):

.. list-table::
   :header-rows: 1

   * - tile
     - home
     - halo
     - list entries (mean, min, max)
     - accepted (mean, min, max)
     - triplets a center (mean, min, max)
     - bank 0 share of reads
   * - 0
     - 144
     - 232
     - 15.80, 14, 16
     - 6.92, 4, 11
     - 21.6, 6, 55
     - 0.501
   * - 1
     - 144
     - 230
     - 15.78, 14, 16
     - 7.12, 4, 10
     - 22.8, 6, 45
     - 0.499
   * - 2
     - 144
     - 232
     - 15.82, 14, 16
     - 7.04, 4, 11
     - 22.0, 6, 55
     - 0.500
   * - 3
     - 144
     - 231
     - 15.66, 14, 17
     - 7.06, 4, 11
     - 22.3, 6, 55
     - 0.501

A step gives 12766 triplets (12795 in the second step) and no overflow. About
seven neighbors are accepted, more than the four to six first expected,
because a displacement of 0.08 A brings about a quarter of the twelve second
neighbors (3.84 A) inside the cutoff (3.771 A).

We predict the rate per center as the slowest of three figures: the lanes
(four cycles a triplet over ``LANES`` lanes), fetch (the queue read two a
cycle when the next two entries lie in different banks, plus one cycle for the
center) and the pair unit (kept neighbors plus the end marker). A tile's time
is the sum over its centers plus 45 cycles of fill and drain, and the step
takes the slowest tile. For cluster 0 with two lanes that gives 6255 to 6602
cycles a tile in the first step and 6219 to 6631 in the second, and 1.93
triplets a cycle in both steps, above the 1.7 target.
Most centers are lane-bound, so the margin rests on the balance between
tiles (about 5%) more than on fetch.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - contents
   * - ``workload``
     - the crystal above, two steps
   * - ``small``
     - a few atoms in each tile, with centers of 0, 1 and 2 accepted
       neighbors, a neighbor across the periodic boundary, list entries with
       the valid bit clear and entries at or above the home and halo counts.
       The second load lowers tile 0's halo count from 4 to 2 and leaves
       slots 258 and 259 with their old atoms, one of which would be accepted
       by two centers if it were read
   * - ``overflow``
     - every tile walks 13 probe centers with 0, 1, 2, 3, 4, 6, 8, 9, 12, 13
       and 16 accepted neighbors (12 three times), so every tile overflows.
       Each list fills all 24 entries with four kinds: accepted, taken but
       beyond the cutoff, valid bit clear on an atom inside the cutoff, and
       a slot at or above the home or halo count. Every entry position is
       accepted in some center that keeps all its neighbors and holds each
       other kind in some center. The last two centers take all 24 entries,
       with 12 and 16 accepted. Six atoms around each center are home
       atoms, so entries name home and halo slots alike. Each center has two
       pairs of near atoms 11 and 19 degrees apart, whose triplets drive
       ``P`` above three quarters of its range
   * - ``liquid``
     - a random packing at 1.10 times the crystal's density with 2.0 A
       minimum distance, tile 1 loaded with 256 home and 256 halo atoms,
       62 of 256 centers overflowing (up to 15 accepted, up to 18 list
       entries)
   * - ``conflicts``
     - every tile walks 20 centers, each inside a cuboctahedron of 12 halo
       atoms with 2.3 A edges, keeping 12, 11 or 10 of them in turn (the
       rest sit at 3.95 A, listed, and 4.6 A, not listed). The halo atoms
       of the center in home slot ``s`` lie in accumulator bank ``s - 1``,
       so both lanes update one bank, each center's first neighbor takes 9
       to 11 triplets in a row, and the retire of the center before meets
       those updates in its own bank. Every bank of every tile takes five
       centers' updates. The first atom of each cuboctahedron is home to the
       next tile (tile 3's to tile 0), which takes its merge add
   * - ``reassign``
     - a crystal of 2 by 2 by 2 cells with one cell a tile. The second load
       rotates every tile's halo by one slot, so every halo slot takes another
       atom. The testbench may deliver it during the first step's compute
   * - ``packets``
     - the small case's atoms in a load of short packets: tables as 100, 1
       and 155 bins, count packets by masks 0101, 1010, 0100 and 1000, an
       odd position packet, an unknown type 6 with two payload flits of all
       ones, a position header of length 0 and one list packet a center. The
       second load rewrites tile 0 and 1 only, with one-record and
       two-record packets
   * - ``retires``
     - every tile walks 32 centers with three accepted neighbors each, at
       vertices of a cuboctahedron with 2.3 A edges. The halo atoms of the
       center in home slot ``s`` lie in accumulator bank ``s - 1``. The lanes
       wait on the pair unit between centers, so lane 0's first update of a
       center meets the retire of the center before, or lane 1, in that bank
   * - ``backlog``
     - every tile holds 3 by 3 by 3 CsCl cells with 2.9 A edges, periodic in
       x and y. The 27 centers at the cell centers list their 8 corners, and
       the 36 corner atoms take every fourth halo slot from 256, so every
       update of the step goes to accumulator bank 0. The other halo slots
       hold atoms that no list names. Every halo record names a home slot of
       its own tile, which takes the merge add while the drain reads that
       tile

Case files
~~~~~~~~~~

Every case folder contains these files, read by ``$readmemh``:

.. list-table::
   :header-rows: 1

   * - file
     - lines
   * - ``config.hex``
     - five words of 8 hex digits: ``CLUSTER_ID``, ``CUTOFF2``, ``BOX_X``,
       ``BOX_Y``, ``BOX_Z``
   * - ``meta.hex``
     - words of 8 hex digits: the step count S, then for each step the
       inbound flit count, the outbound flit count, ``TRIPLETS`` and the
       overflow mask
   * - ``step<s>_rx.hex``
     - one inbound flit a line in 65 hex digits: ``rx_head``, then the flit
       with its most significant digit first
   * - ``step<s>_tx.hex``
     - the expected outbound flits of step ``s``, as ``tx_head`` and flit

Each ``step<s>_rx.hex`` ends with the packet that has the last flag.

Checks
------

``model/check.py`` runs four checks.

- The packet encoder is checked against header fields read bit by bit from
  the interface notes' table, and against the framing decoder, on 300
  random inbound packets of every type and a set of outbound packets.
- Cluster 0 and cluster 1 are run on the workload, their outbound records are
  summed per atom, and the sums are compared with Stillinger-Weber forces in
  float, both with exact functions and with float interpolation of the same
  tables. The limits are 2^-7 and 2^-8 eV/A, from about 60 terms an atom with
  a few LSBs of 2^-14 eV/A each.
- A central difference of the float energy (step 1e-4 A) is compared with
  the float forces on nine components.
- Every case folder is replayed from its own files through the model and
  compared with its expected files and counts.

The figures below are from ``python3 model/check.py`` at commit 2799255 (the
model's files last changed in 321ed51), which printed ``ALL PASS``.

.. list-table::
   :header-rows: 1

   * - check
     - largest difference
     - limit
   * - model against exact float, step 0 and 1
     - 3.5e-3 and 4.5e-3 eV/A (rms 6.6e-4 and 6.8e-4)
     - 7.8e-3
   * - model against float with the same tables, step 0 and 1
     - 1.8e-3 and 2.0e-3 eV/A
     - 3.9e-3
   * - finite difference against float forces
     - 1.3e-8 eV/A
     - 1e-5

Both fault options were seen to fail. ``--fault packet`` flips one length bit
of a header and one payload bit, and the packet check reports the wrong
length. ``--fault table`` adds 2^-6 eV/A^2 to the pair force of bin 88 (first
neighbors), and the force check fails with 4.6e-2 eV/A.

Accuracy
~~~~~~~~

Truncating ``d >>> 6`` would round every displacement toward minus
infinity by half an LSB (3e-5 A) on average and give every atom a common
force of about -4.2e-4 eV/A in each axis. The specification therefore rounds
``dt`` to nearest, ``sat18((d + 32) >>> 6)``, and the mean difference against
float with the same tables falls to about 1e-5 eV/A.
