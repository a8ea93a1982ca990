Floorplan and clocking
======================

The cluster is four hardened tiles around a spine. The tiles face the spine with
their pin edge, so every tile-to-spine crossing is a short register-to-register
path across a channel of at most 10 um. This note derives the sizes that the
physical scripts in ``flow/`` use, and the rules that ``scripts/check_floorplan.tcl``
holds the placed design to.

Tile
----

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - count
     - size (um)
     - area (um2)
   * - coordinates
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - 2,808.9
   * - function tables
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - 2,808.9
   * - neighbor lists
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 2,809.0
   * - accumulators
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - 2,247.2

The macros take 10,674 um2. Every macro has its signal pins on its left edge on
M4, and its supply bars run across it on M4, so it blocks M1 to M4 and signals
cross it on M5 and M6. A 90 degree turn would stand the pins on a vertical edge,
which M4 cannot leave, so no macro is ever turned. The script finds the macros by
master. The coordinate and table macros share a master, and the table macros are
told apart by ``tab`` in their instance path (``u_front.u_table0``).

Outline
~~~~~~~

The three tall columns (tables, lists, coordinates) each stack 168 um of macros,
and a row needs at least 14 um beside a macro to get a tap, so the core must be at
least 196 um tall. We keep the plan's outline. The die is 150.012 by 210.060 um,
2,738 sites by 770 rows inside a margin of four rows (1.08 um). The core is 30,738
um2, of which 20,064 um2 are free of macros.

At 9,200 um2 of cells from the first synthesis the tile starts at 46% of the free
area, or 65% with the macros counted as the plan counts them. Scan adds about 12%
and the tree and repairs 8 to 24%, so the placed tile is expected at 56 to 64% of
the free area. The check fails above 70%. A netlist much larger than the estimate
needs a taller outline, and with it a taller cluster.

Columns
~~~~~~~

From the pin edge (west in R0) eastward:

.. list-table::
   :header-rows: 1

   * - band
     - x (um)
     - contents
   * - port band
     - 1.08 to 18.14
     - port registers, reset pipeline
   * - accumulator column A
     - 18.14 to 26.50
     - four ``fakeregfile_128x64``, MY
   * - bank channel
     - 26.50 to 44.93
     - scatter bank logic of column A
   * - accumulator column B
     - 44.93 to 53.29
     - four ``fakeregfile_128x64``, MY
   * - logic region
     - 53.29 to 78.75
     - scatter, lanes, pair unit
   * - tables
     - 78.75 to 95.47
     - two ``fakeram_256x128``, R0
   * - lists
     - 95.47 to 112.19
     - four ``fakeram_256x64``, MY
   * - fetch channel
     - 112.19 to 132.21
     - fetch datapath
   * - coordinates
     - 132.21 to 148.93
     - two ``fakeram_256x128``, R0, flush with the core edge

MY puts a macro's pins on its east edge. The accumulators face the scatter, the
tables face the pair unit, and the lists and coordinates face each other across
the fetch channel. Tables and lists stand back to back, since neither has pins on
that side. The two macros of a bank sit side by side at the same height, in name
order. The accumulator columns (y = 38.88 to 173.28 um) and the tall columns
(21.6 to 189.6 um) are centered on the tile's middle, snapped to 2.16 um (rows and M4 tracks) in y and
0.432 um (sites and M5 tracks) in x.

Rows keep 2 um from every macro, so each band beside a macro holds at least 14 um
of rows: the port band 15.06 um, the bank channel 14.42 um, the fetch channel
16.0 um. Row pieces narrower than 14 um are dropped. Taps stand at most 25 um
apart.

Pins
~~~~

All 553 ports lie on the west edge, on M4 and M6 in turn, at a pitch of 0.192 um
(four M4 tracks, three M6 tracks). ``clk`` is at the middle of the edge (y =
105.03 um). Below it, from the middle downward, come the incoming writes in
reverse order, so that reading from south to north they are ``scan_en``,
``scan_in``, ``cfg_``, then ``wr_``. Above ``clk`` come ``rst_n``, ``ctl_``,
``fo_`` and ``scan_out``. The pins span y = 28.8 to 134.8 um, beside the
accumulator columns whose readout they carry. A mirrored tile keeps the same y
order, so one pin plan serves all four tiles.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS 0.072 apart
     - 0.12
     - 1.35
   * - M6
     - horizontal straps, the supply pins
     - 0.288
     - 5.4

Vias join M1 to M2, M2 to M5 and M5 to M6, and each SRAM's M4 bars to the M5
straps that cross it. The M5 pitch was set by the drop: at 2.7 um the macros alone
gave 0.59%, at 1.35 um 0.25% (Liberty macro power, 92.5 mW, sources on the M6
straps). The drop gathers in the via stacks from the rails and in the SRAM bars,
not along the straps, so more M6 changed little. The two M5 straps take about 7 of
the 28 M5 tracks in each 1.35 um.

With the development netlist placed, the drop reached 3.8% at one spot, where 18
mW of adders at default activity sat in about 800 um2. That density is far above
the real tile's, so the figure does not rule on the grid. The 1% limit is judged by
sign-off on the workload's activity.

Cluster
-------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - width: two tiles, two channels of 4.0, spine of 30.0
     - 338.04 (6,260 sites)
   * - height: south band 14.0, two tiles, row gap 6.0, north band 8.0
     - 448.20 (1,660 rows)
   * - south tiles, lower edge
     - 14.016
   * - north tiles, lower edge
     - 230.016
   * - spine column
     - 154.01 to 184.03

The outline is 1.33 times as tall as wide. Tile origins sit on a 0.192 um grid in
y, where the M4 and M6 tracks of tile and cluster agree, which leaves 5.94 um
between the tile rows and 8.12 um for the north band. West tiles (``u_tile_sw``,
``u_tile_nw``) are MY and east tiles R0. Rows run to the die edge and stop at
every tile edge, so the 4 um channels hold no cells and no row piece is left
without a tap.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports, from the centreline outward
     - layers
   * - south, west half
     - ``rx_valid``, ``rx_head``, ``rx_credit``, ``rx_flit``
     - M5, M7
   * - south, centre
     - ``clk``
     - M5
   * - south, east half
     - ``tx_valid``, ``tx_head``, ``tx_credit``, ``tx_flit``
     - M5, M7
   * - north, west half
     - ``step_``, ``rst_n``, ``scan_en``, ``scan_in``
     - M5, M7
   * - north, east half
     - ``pclk``, ``presetn``, ``apb_``, ``scan_out``
     - M5, M7

The pitch is 0.576 um (12 M5 tracks, 9 M7 tracks). Each link takes 259 pins over
149 um of its half of the south edge, above the inbound buffer and outbound queue
in the south band.

Clocking
~~~~~~~~

``clk`` enters at the south edge on the centreline. Its trunk runs up the spine
to the four root gates, one beside each tile's ``clk`` pin, which is at the middle
of the tile's pin edge (y = 119.0 and 335.1 um). The south gates are 105 um from
the entry and the north gates 321 um, so the trunk is balanced by delay, not by
length. Clock wires are estimated on M5, at 19 ohm/um instead of the platform's 51.

Power grid
~~~~~~~~~~

The spine and bands carry the tile's rails and M5 straps. Above them run M7 straps
(0.544 um, pitch 5.76 um) up the die and M8 straps (1.6 um, pitch 10.0 um) across
it, and the M8 straps are the cluster's supply pins. Over each tile, the M7 straps
land on the tile's M6 pins. Via arrays from M5 upward use a cut pitch of 0.078 um,
the V6 and V7 cut of 0.032 um plus their spacing of 0.046 um. The chip's M9 straps
feed the M8 straps where they cross, at a 40 um pitch. The top's share of the drop
is 2%.

Scan
----

Synthesis leaves plain ``DFFHQN`` flops. After the floorplan each becomes the
``SDFH`` of the same drive, with ``SE`` on ``scan_en``, except a synchronizer's
first stage (``*sync*stage1*``). After global placement the flops are cut into
equal stripes from west to east, one chain each, and each stripe is walked as a
serpentine, so no link runs further than a stripe. ``SDFH`` has only ``QN``, so
every chain inverts at each flop. The tile stitches all its ``scan_in`` ports.
The cluster stitches only the ports that do not run into a tile, with the
``pclk`` flops on the last of them. Each placed stage writes its chains to
``reports/4_place/scan_chains.txt``.

Placement
---------

Placement is timing- and routability-driven at a target density of 0.68, at the
slow corner alone, with SRAM delays derated by 10% since their views are typical.
Chains are stitched next, then ``repair_design``, detailed placement and
``repair_timing`` for setup. The stage is judged by a setup WNS within 36 ps (5%)
of the period. The SRAMs' clock-to-output is 240 ps at SS, a third of the period,
so paths from a macro read allow one level of logic before a register.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the latest placed database of a level and
fails on any of the following.

.. list-table::
   :header-rows: 1

   * - item
     - tile
     - cluster
   * - macro orientation
     - regfiles and lists MY, 256x128 R0, none turned by 90 degrees, all fixed
     - west tiles MY, east tiles R0
   * - keep-out
     - no cell within 2 um of a macro
     - no cell in a channel (4 um) or within 0.54 um above or below a tile
   * - utilization
     - at most 70% of the free area
     - at most 70% of the free area
   * - pins
     - west edge, M4 or M6, ``clk`` within 1 um of the middle
     - link pins south, control north, M5 or M7, ``clk`` within 1 um of the centreline
   * - routing layers
     - signals up to M6, supply pins on M6
     - signals up to M7, supply pins on M8
   * - chains
     - every scan flop on one chain from ``scan_in[i]`` to ``scan_out[i]``, no plain flop left
     - the same for the spine's chains

Buffers and inverter pairs that repair puts on a chain are followed. A database
with one accumulator turned to R90 and one ``SI`` pin cut gave nine faults and
exit code 1.

Not yet done
------------

The clock tree, routing and the finishing stage are not written yet, and the
scripts have run only on a development netlist with the real ports and macros.
The cluster's drop analysis sees no tile current, since the tile's abstract
carries none. The tile's timing view for the cluster is written from the placed
tile with ideal clocks, and only at the slow corner.

Clock tree and routing
----------------------

Tile clock tree
~~~~~~~~~~~~~~~

The tile's ``clk`` port carries the gated clock from the tile's root gate in the
spine, so the tile's tree starts at the port. It is built from LVT buffers
(``BUFx4`` to ``BUFx16f``) with a skew limit of 40 ps, which leaves 80 ps of the
120 ps budget to the cluster. The SRAM clock pins are sinks of the same tree as
the registers, and the router places clock nets on M5 and M6, where their wires
were estimated.

After the tree the constraints are read again with ``clock_tree_built`` set, so
the port delays count from the registers' mean clock arrival. Setup and hold are
then repaired with the slow and fast corners loaded together. Hold is repaired to
6 ps, because hold inside a block reads 4 to 6 ps worse in flat timing than alone.

Cluster clock tree
~~~~~~~~~~~~~~~~~~

The four root gates are found as the drivers of the tiles' ``clk`` pins, and the
stage fails unless each is a clock gate. Each gate is moved next to its pin on the
spine side, so the gated net is a stub. One tree then runs from the south ``clk``
pin up the spine to the gates and the spine's registers. The tile's timing view
gives its insertion delay (``max_clock_tree_path``), and the tree builder counts
it as the delay behind each tile pin, so tile registers and spine registers are
balanced. The skew limit is 30 ps. Repair follows as in the tile.

.. list-table:: Clock budget
   :header-rows: 1

   * - item
     - limit (ps)
     - tile tree
     - cluster tree
   * - skew
     - 120
     - 40
     - 30, plus the tile's own
   * - insertion
     - 650
     - about 200
     - about 200 to the tile pin, plus the tile's own

Routing
~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - clock layers
     - blocked
   * - tile
     - M2 to M6, M1 for pin access
     - M5, M6
     - M1 to M4 over each SRAM
   * - cluster
     - M2 to M7, M1 for pin access
     - M5 to M7
     - M1 to M6 over each tile

Global routing uses a capacity adjustment of 0.25 on the signal layers and stops
the stage if it ends with overflow. Timing is repaired on the global routes, and
detailed routing starts only if setup is then within 5% of the period (36 ps) and
hold within its 8 ps uncertainty, because a route that far off settles nothing.
The kit's technology LEF has no antenna rules, so antenna repair runs only if
``check_antennas`` finds a fault. The database and the DEF are written before
extraction, which drops the router's patches. The stage prints its router
violations and antenna faults in one line (``route:``).

Finishing and views
~~~~~~~~~~~~~~~~~~~

Every row gap is filled with the filler of its threshold voltage. No decap cells
are added, since after routing they can break spacing to the wires. The supplies
are connected again, and the final database, DEF and netlist (without fillers) are
written. The GDS is merged with KLayout from the DEF, the kit's cell GDS and, at
the cluster, the tile's GDS, with the platform's layer map and pins on datatype
251. The kit's memories have no layout, so their cells stay empty. A picture of
the final DEF goes to ``reports/7_finish.png``, drawn by OpenROAD, since the
router draws none.

The tile's views for the cluster and for hand-off are written from the finished
tile, each timing model in a session with its corner alone, and from constraints
without the driving cell. With several corners loaded, every model takes the slow
clock-to-output, and the driving cell would count in every arc.

.. list-table:: Tile views in ``build/tile/views``
   :header-rows: 1

   * - file
     - contents
   * - ``fc_tile.lef``
     - abstract, M1 to M6 blocked over the tile
   * - ``fc_tile_slow.lib``, ``_fast``, ``_typical``
     - timing model of one corner, with the clock tree's insertion delay
   * - ``fc_tile_slow.spef``, ``_fast``, ``_typical``
     - extracted wires with the kit's rules, which are the same for every corner
   * - ``fc_tile.v``
     - netlist without fillers

The abstract and the three models are also copied to ``build/tile/abstract``, so
the cluster is laid out and signed off against the routed tile. The cluster
therefore starts once the tile is finished.

Development runs
~~~~~~~~~~~~~~~~

The later stages have run only on the development netlist (3,200 cells in the
tile, with the real ports and macros, and a cluster with four root gates added).
The figures show that the scripts work, not what the real design will give. The
cluster run used port budgets of 150 ps on the scan ports, because the development
cluster wires the tiles' scan ports straight to its own, from the north edge to
the south tiles.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router violations
     - area (um2)
   * - tile 5_cts
     - 14.5
     - 0
     - 6.1
     -
     -
     - 11,587
   * - tile 6_route (extracted)
     - 15.0
     - 0
     - 7.8
     - 0
     - 5
     - 11,606
   * - cluster 5_cts
     - -10.6
     - -28.5
     - 6.7
     -
     -
     - 126,980
   * - cluster 6_route (extracted)
     - -14.5
     - -27.8
     - 7.5
     - 0
     - 88
     - 127,086

At the slow corner the cluster's clock reaches registers between 320 and 406 ps,
the tiles' own trees included, with a spread of 79 ps that includes the 5% derates.
The tile alone spreads 62 ps with its SRAM clock pins.

Two faults of the earlier stages remain. The five markers in the tile are M4
spacing faults at the lowest pin of an SRAM whose neighbor below abuts it. A gap
of 0.54 um between stacked SRAMs routed without a marker. The 88 markers in the
cluster are supply straps on M5 and M7 that end 9 nm outside the die.
