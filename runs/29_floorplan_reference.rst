Run 29: floorplan check against release 1.0's pins
===================================================

The chip must take the 1.6 GHz grade of a level in the place of the 1.4 GHz
grade, so both grades keep release 1.0's outline and pin placement. The
floorplan check judged the pins only by their side and layer, from patterns
of their names. A pin moved along its edge, two pins swapped on one layer or
a die grown on an edge without pins would all have passed.

``scripts/pin_placement.py`` now writes the reference of one level
(``--reference``) and compares a level with a reference (``--compare``). A
reference holds the die box and every pin shape by name, side, layer and
corners in um, with the supply straps. The floorplan check runs the
comparison on the DEF of the stage that it reads, against the reference of
the level's kind, so both grades of a level are held to one file. The die box
and every corner must agree to the DEF unit of 0.001 um. The check fails on
any difference, on a pin that either side lacks, and on a reference or DEF
that is missing or cannot be parsed.

Reference
---------

``make floorplan-reference`` writes ``flow/reference/tile_pins.txt`` and
``flow/reference/cluster_pins.txt`` from ``build/tile/4_place.def`` and
``build/cluster/4_place.def``, and the first line of each file says so. These
builds hold release 1.0's layouts, rebuilt from the design files of commit
656f1e5, and both placed DEFs are byte for byte the copies kept of the
release layouts. The release tile's finished DEF and LEF abstract and the
release cluster's ECO DEF compare equal to the references too.

.. list-table::
   :header-rows: 1

   * - level
     - die box (um)
     - signal pins
     - supply shapes
   * - tile
     - 181.980 by 241.920
     - 557 on the west edge (279 on M4, 278 on M6)
     - 90 straps on M6
   * - cluster
     - 401.976 by 511.920
     - 714 (519 south, 195 north, on M5 and M7)
     - 612 on M8

Results
-------

We ran the check at commit d4b6ee1 directly with the router on each build
folder, with ``FC_LEVEL`` the level's kind. ``make -n check-floorplan-LEVEL``
listed synthesis ahead of the check, so make was not used. The check reads
the latest stage, which is the finished tile and the cluster after its ECO.

.. list-table::
   :header-rows: 1

   * - level
     - database
     - die box
     - pins (shapes)
     - result
   * - tile
     - ``7_finish``
     - equal
     - 559 (647) equal
     - pass
   * - cluster
     - ``8_eco``
     - equal
     - 716 (1,326) equal
     - pass
   * - tile_1600
     - ``7_finish``
     - equal
     - 559 (647) equal
     - pass
   * - cluster_1600
     - ``8_eco``
     - equal
     - 716 (1,326) equal
     - pass

The lines of the 1.6 GHz grade::

   pass die box and 559 pins (647 shapes) of build/tile_1600/7_finish.def equal to flow/reference/tile_pins.txt
   check_floorplan: tile passed
   pass die box and 716 pins (1326 shapes) of build/cluster_1600/8_eco.def equal to flow/reference/cluster_pins.txt
   check_floorplan: cluster passed

The placed databases (``4_place``) of all four levels pass as well, each
checked from a folder that held only the placed database and its DEF. The
ECO database of cluster_1600 was written again while we worked, and the
check passed on both versions. The tile_1600 LEF abstract also compares equal
to the tile's reference.

Scan trace
----------

The first run on tile_1600's finished database failed, not on its pins but
in the chain trace::

   FAIL chain 10 does not end at scan_out[10] (1088 flops)
   FAIL 627 scan flops are on no chain

Timing repair had put a clock inverter (``rebuffer5075``, ``CKINVDCx20``)
among the loads of the ``QN`` of ``u_front.u_fetch.list_word[102]``, on the
link to the next flop. The trace followed only ``BUF``, ``INV`` and ``HB``
cells, so it stopped there. It now follows ``CKINV`` cells too. The stitch
itself was sound, since the placed database, before that repair, passes with
every chain whole.

.. list-table::
   :header-rows: 1

   * - tile_1600, ``7_finish``
     - before
     - after
   * - chains
     - 12
     - 12
   * - shortest chain
     - 1,088 flops
     - 1,715 flops
   * - flops on a chain
     - 19,956 of 20,583
     - 20,583 of 20,583
   * - faults
     - 2
     - 0

Failing inputs
--------------

We moved ``fo_rdata[7]`` of the tile up by one M6 track (64 nm) in a copy of
the placed DEF::

   cp build/tile/4_place.def /tmp/moved/tile/4_place.def
   sed -i '103531s/FIXED ( 35 130576 )/FIXED ( 35 130640 )/' /tmp/moved/tile/4_place.def
   python3 scripts/pin_placement.py --compare flow/reference/tile_pins.txt --def /tmp/moved/tile/4_place.def

It exited with status 1::

   FAIL pin fo_rdata[7] is M6 west (0.000 130.624 0.070 130.656), reference M6 west (0.000 130.560 0.070 130.592)
   FAIL /tmp/moved/tile/4_place.def differs from flow/reference/tile_pins.txt in 1 place

The whole check, run on that folder with the release tile's placed database
beside the copy, printed the same two lines and ended with
``check_floorplan: tile FAILED, 1 faults``.

The other damaged inputs also exited with status 1:

- The cluster's die grown east by one M5 track (48 nm) gave ``FAIL die box
  (0.000 0.000 402.024 511.920), reference (0.000 0.000 401.976 511.920)``.
- The cluster without ``step_start`` gave ``FAIL pin step_start is missing``.
- One VDD stub of the cluster moved down by 64 nm gave ``FAIL pin VDD is M8
  face (401.936 504.226 401.976 505.726), reference M8 face (401.936 504.290
  401.976 505.790)``.
- An absent reference gave ``FAIL pin reference: [Errno 2] No such file or
  directory``, and a DEF cut off inside its pins gave ``no UNITS, DIEAREA or
  PINS section``.
- A folder with the placed tile database but no DEF failed the whole check
  with the same missing-file line.

Not checked
-----------

- ``make check-floorplan`` itself, as above. It runs the same script.
- The pins' direction and use, which the DEF gives but the reference leaves
  out.
- The pins of the GDS and of the hand-off LEF. The release and tile_1600
  abstracts were compared by hand only.
- The scan shift simulation of tile_1600, after the trace change.
