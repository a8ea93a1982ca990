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

The three tall columns (tables, lists, coordinates) each stack about 169 um of
macros, and a row needs at least 14 um beside a macro to get a tap, so the core
must be at least 198 um tall. The plan's outline of 150 by 210 um met that and
was sized for 9,200 um2 of cells. The first synthesis of the whole tile gave
16,214 um2 (run 01), and placement in the plan's outline stopped at 107% of the
rows. At the plan's 63% with the macros counted, the core must hold
(16,214 + 10,674) / 0.63 = 42,680 um2. We added 32 um to both sides. The die is
181.98 by 241.92 um, 3,330 sites by 888 rows inside a margin of four rows
(1.08 um). The core is 179.82 by 239.76 um, 43,114 um2, of which 32,440 um2 are
free of macros.

The reduced RTL synthesized in run 08 to 85,338 cells and 13,262 um2, so the
tile now starts at 56% with the macros counted (41% of the free area). Scan
flops, taps, port buffers, the clock tree and repair bring the finished tile of
run 08 to 16,212 um2 of cells, 50.0% of the free area and 62.4% with the
macros, close to the plan's 63%. The check fails above 70% of the free area.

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
     - 53.29 to 110.72
     - scatter, lanes, pair unit
   * - tables
     - 110.72 to 127.44
     - two ``fakeram_256x128``, R0
   * - lists
     - 127.44 to 144.16
     - four ``fakeram_256x64``, MY
   * - fetch channel
     - 144.16 to 164.18
     - fetch datapath
   * - coordinates
     - 164.18 to 180.90
     - two ``fakeram_256x128``, R0, flush with the core edge

MY puts a macro's pins on its east edge. The accumulators face the scatter, the
tables face the pair unit, and the lists and coordinates face each other across
the fetch channel. Tables and lists stand back to back, since neither has pins on
that side. The two macros of a bank sit side by side at the same height, in name
order. The 32 um of extra width all went to the logic region, which is 57.4 um
wide against 25.5 um in the plan's outline. The accumulator columns (y = 54.00
to 188.40 um) and the tall columns (36.72 to 206.35 um) are centred on the
tile's middle (y = 120.96 um), snapped to 2.16 um (rows and M4 tracks) in y and
0.432 um (sites and M5 tracks) in x.

Stacked SRAMs of the tall columns stand two rows (0.54 um) apart, 0.53 to 0.58
um after snapping, because abutting ones broke M4 spacing at the lowest pin of
the upper macro. The register files of an accumulator column abut, and routed
without a marker in run 08.

Rows keep 2 um from every macro, so each band beside a macro holds at least 14 um
of rows: the port band 15.06 um, the bank channel 14.42 um, the fetch channel
16.02 um. Below and above the tall columns lie 33.6 and 32.5 um of rows. Row
pieces narrower than 14 um are dropped. Taps stand at most 25 um apart.

Pins
~~~~

All 557 ports lie on the west edge, on M4 and M6 in turn, at a pitch of 0.384
um (eight M4 tracks, six M6 tracks), so pins on one layer are 0.768 um apart.
``clk`` is at the middle of the edge (y = 120.97 um). Below it, from the middle
downward, come the incoming writes in reverse order, so that reading from south
to north they are ``scan_en``, ``scan_in``, then ``wr_``. Above ``clk`` come
``rst_n``, ``ctl_``, ``fo_``, ``scan_out`` and the static ``cfg_`` pins at the
north end, which leaves 284 pins below ``clk`` and 272 above. A mirrored tile
keeps the same y order, so one pin plan serves all four tiles.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - y (um)
   * - ``scan_en``, ``scan_in``
     - 13
     - 11.92 to 16.52
   * - ``wr_``
     - 271
     - 16.91 to 120.59
   * - ``clk``
     - 1
     - 120.97
   * - ``rst_n``, ``ctl_``
     - 6
     - 121.36 to 123.28
   * - ``fo_``
     - 139
     - 123.66 to 176.66
   * - ``scan_out``
     - 12
     - 177.04 to 181.26
   * - ``cfg_``
     - 115
     - 181.64 to 225.42

The pins span 213.5 um of the 241.92 um edge. At the earlier pitch of 0.192 um
they took 107 um, and the spine's wiring to each tile row crowded into that
band and overflowed M3. Global routing of the cluster failed with an overflow
of 2,821 (run 07).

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
straps that cross it. The M5 pitch was set by the drop in the plan's outline: at
2.7 um the macros alone gave 0.59%, at 1.35 um 0.25% (Liberty macro power, 92.5
mW, sources on the M6 straps). In the built tile the macros alone give 0.27%
(1.7 mV, run 08). The drop gathers in the via stacks from the rails and in the
SRAM bars, not along the straps, so more M6 changed little. The two M5 straps
take about 7 of the 28 M5 tracks in each 1.35 um.

With the placed tile of run 08 at the tool's default activity (333 mW), the
worst drop is 7.1 mV on ``VDD`` and 6.8 mV on ``VSS``, 1.13% and 1.08% of 0.63
V. That is above the tile's 1.0% share, but the default activity is not the
workload's, so the figure does not rule on the grid. The 1% limit is judged by
sign-off on the workload's activity.

Cluster
-------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - width: two tiles of 181.98, two channels of 4.0, spine of 30.0
     - 401.976 (7,444 sites)
   * - height: south band 14.0, two tiles of 241.92, row gap 6.0, north band 8.0
     - 511.92 (1,892 rows and two rows of space)
   * - south tiles, lower edge
     - 14.016
   * - north tiles, lower edge
     - 261.888
   * - spine column
     - 185.98 to 216.00

The cluster grew with the tile from the plan's 338 by 448 um. The outline is
1.27 times as tall as wide. Tile origins sit on a 0.192 um grid in y, where the
M4 and M6 tracks of tile and cluster agree, which leaves 5.95 um between the
tile rows and 8.11 um for the north band. West tiles (``u_tile_sw``,
``u_tile_nw``) are MY and east tiles R0. Rows run to the east and west die
edges and stop at every tile edge, so the 4 um channels hold no cells and no
row piece is left without a tap. At the south and north edges the core stops
two rows (0.54 um) short of the die, so the ends of the upright M5 and M7
straps stay inside it. Without that space the straps ended 9 nm outside the die
and left 88 router markers.

The core outside the tiles is 29,247 um2. The spine's 5,409 um2 of cells at
finish fill 18.5% of it, and 88.4% of the core with the tiles counted (run 09).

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

The pitch is 0.576 um (12 M5 tracks, 9 M7 tracks), and the cluster has 714
pins. Each link takes 259 pins over 149 um of its half of the south edge (x =
51.8 to 200.4 um for ``rx_``), above the inbound buffer and outbound queue in the
south band. The north edge holds 58 pins west of the centreline, 54 of them
``scan_in``, and 137 east of it, 54 of them ``scan_out``.

Clocking
~~~~~~~~

``clk`` enters at the south edge on the centreline (x = 200.99 um). Its trunk
runs up the spine to the four root gates, one beside each tile's ``clk`` pin,
which is at the middle of the tile's pin edge (y = 134.99 and 382.86 um). The
gates stand at y = 134.7 and 382.6 um, so the south gates are about 150 um of
wire from the entry and the north gates about 397 um. The trunk is therefore
balanced by delay, not by length. Clock wires are estimated on M5, at 19
ohm/um instead of the platform's 51.

Power grid
~~~~~~~~~~

The spine and bands carry the tile's rails and M5 straps. Above them run M7 straps
(0.544 um, pitch 5.5 um) up the die and M8 straps (1.5 um, pitch 5.0 um) across
it, and the M8 straps are the cluster's supply pins. Over each tile, the M7 straps
land on the tile's M6 pins. The M7 pitch and offset put a ``VSS`` and ``VDD`` pair
on the centre line of each tile column, where sign-off loads the tiles (run 16). Via arrays from M5 upward use a cut pitch of 0.078 um,
the V6 and V7 cut of 0.032 um plus their spacing of 0.046 um. The chip's M9 straps
feed the M8 straps where they cross, at a 40 um pitch. The top's share of the drop
is 2%. With the spine placed and no tile current, the worst drop in run 09 is
5.0 mV on ``VDD`` and 10.5 mV on ``VSS`` (0.80% and 1.67%).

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

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops a chain
     - plain flops
   * - tile (run 08)
     - 12
     - 1,715 or 1,716, 20,583 in all
     - none
   * - spine (run 09)
     - 5 on ``clk``, 1 on ``pclk``
     - 1,787 or 1,788 on ``clk``, 78 on ``pclk``
     - the first stages of the two handshake synchronizers

Placement also builds the scan-enable tree. ``scan_en`` is held at 0 by the
functional constraints, so repair would leave it unbuffered. It is released for
``repair_design`` alone, which buffers it to the slew limit that shift mode
needs. In run 08, 1,006 buffers in up to 15 levels drive the tile's 20,583
``SE`` pins, 960 clock-gate enables and 12 other gates. In run 09, 396
buffers drive the spine's 9,691 loads.

Placement
---------

Placement is timing- and routability-driven at a target density of 0.68, at the
slow corner alone, with SRAM delays derated by 10% since their views are typical.
Chains are stitched next. Every port that switches then gets its own buffer, so
no port pin meets logic directly (555 buffers in the tile in run 08, 629 in the
spine in run 09). Then come ``repair_design``, detailed placement and
``repair_timing`` for setup. The stage is judged by a setup WNS within 36 ps (5%)
of the period. Run 08 placed the tile with +13.2 ps and run 09 the cluster with
+57.2 ps. The SRAMs' clock-to-output is 240 ps at SS, a third of the period,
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
exit code 1. The placed databases of runs 08 and 09 pass, at 47.3% of the free
area in the tile and 16.3% in the spine.

Not yet done
------------

- The cluster misses setup by 4.0 ps on one path, from ``step_start`` to the
  sequencer's input register, after routing (run 09).
- The floorplan check reads the latest stage, and on a routed database it stops
  after the signal-layer test. The passes above are from the placed databases.
- The cluster's drop analysis sees no tile current, since the tile's abstract
  carries none.
- Flat timing across both levels has not been run on the databases of runs 08
  and 09, so the insertion and skew limits are unjudged.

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
then repaired with the slow and fast corners loaded together. Hold is repaired
with a margin of 10 ps, because hold inside a block reads 4 to 6 ps worse in
flat timing than alone, and extraction takes a few ps more. In run 08 the
tile's hold slack went from 10.1 ps on the repaired global routes to 8.5 ps
after extraction and 7.3 ps at finish.

In run 08 the tree has 1,577 buffers in eight levels for 20,607 sinks. The
measured figures in the clock budget below are from each level's own reports at
the slow corner after finish, with the 5% derates counted, which widen the
spread by about 30 ps.

Cluster clock tree
~~~~~~~~~~~~~~~~~~

The four root gates are found as the drivers of the tiles' ``clk`` pins, and the
stage fails unless each is a clock gate. Each gate is moved next to its pin on the
spine side, so the gated net is a stub. One tree then runs from the south ``clk``
pin up the spine to the gates and the spine's registers. The tile's timing view
gives its insertion delay (``max_clock_tree_path``), and the tree builder counts
it as the delay behind each tile pin, so tile registers and spine registers are
balanced. The skew limit is 30 ps. Repair follows as in the tile.

The cluster's reports count the tiles' trees through the tile's timing view,
so its figures cover both levels. The 120 ps limit is judged by the flat timing
script, which has not run on the databases of runs 08 and 09.

.. list-table:: Clock budget
   :header-rows: 1

   * - item
     - limit (ps)
     - tile tree
     - cluster tree
     - tile, run 08
     - both levels, run 09
   * - skew
     - 120
     - 40
     - 30, plus the tile's own
     - 76 rising, 85 falling
     - 121 rising, 137 falling
   * - insertion
     - 650
     - about 200
     - about 200 to the tile pin, plus the tile's own
     - 242 to 329
     - 439 to 588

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
written, 105,429 cells in the tile (run 08) and 34,243 in the spine (run 09).
The GDS is merged with KLayout from the DEF, the kit's cell GDS and, at
the cluster, the tile's GDS, with the platform's layer map and pins on datatype
251. The kit's memories have no layout, so their cells stay empty. A picture of
the final DEF goes to ``reports/7_finish.png``, drawn by OpenROAD, since the
router draws none. The small pictures of tile and cluster in ``doc/images``
are drawn the same way from the final DEFs of runs 08 and 09, about 600 pixels
wide and without the supply nets.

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

Spare cells (release 1.3)
-------------------------

A fix to a released layout that changes only metal and vias keeps the base
layers, but only if the logic that it needs is already there. From release
1.3 each tile and the spine hold islands of spare cells, added as an ECO on the
routed databases of release 1.2 (``flow/eco/spare_cells.tcl``). The spares are
tied off and change no function.

Island
~~~~~~

Each island holds 27 spare cells and five tie cells. Every master is one that
the design already uses, found by query in the released netlists, at drive 1
or the smallest that the design uses, and at regular threshold, since a spare
in use is off the critical paths.

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - count
     - reason
   * - scan flop
     - ``SDFHx1_ASAP7_75t_R``
     - 4
     - the master of 18,266 tile and 7,865 spine registers
   * - clock gate
     - ``ICGx2_ASAP7_75t_R``
     - 1
     - the cell behind ``fc_clkgate``, and of every synthesis clock gate
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 4 each
     - drive 1; the kit's smaller ones are on the do-not-use list
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - 4
     - drive 1
   * - AOI22, OAI22
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 2 each
     - drive 1
   * - XOR2
     - ``XOR2x1_ASAP7_75t_R``
     - 2
     - drive 1, used 505 times in the tile
   * - two-input multiplexer
     - ``AO22x1_ASAP7_75t_R``
     - 2
     - the kit has no multiplexer cell; AO22 with an inverter on one select
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - the smallest buffer off the do-not-use list
   * - tie
     - ``TIELOx1_ASAP7_75t_R``
     - 5
     - holds the inputs low, at most 16 inputs a tie cell

Every input is tied low, the flops' and the clock gate's clock pins included,
and every output is open. The five tie groups are the four flops (16 inputs),
the clock gate with the AOI22s and one OAI22 (15), the other OAI22 with the
XOR2s and AO22s (16), the NAND2s and NOR2s (16), and the inverters and buffers
(6). Each cell takes the free site nearest its island's anchor, in its
group's row or up to 30 rows away and 25 um to either side, the tie cell of a
group first, so that an island grows from its anchor outwards and a tie net
never leaves its island. A free site is one that no placed cell, macro, tile or
keep-out band (with 1 um) takes, and that lies 0.3 um clear of every M1 and M2
wire and via of a clock net or a net with a port: a spare under such a wire
would make the router move it to reach the spare's pins. The M2 wires and
vias of the other signal nets are weighed instead: each wire over each site of
a cell costs one site's width of distance, so a cell takes a site a little
farther away rather than one under many wires, since the router moves those
wires too. No gap of one site is left, which the kit's rows do not allow. The legalizer is not run, since on a
routed layout it moves new cells away from every signal wire; the placement
check stands instead. The spares are off the clock tree and off every scan
chain.

Reach and regions
~~~~~~~~~~~~~~~~~

Every register outside the keep-out bands lies within 40 um (Manhattan,
between cell centres) of an island's flop and of each of its other kinds. The
stage finds its sites by query: points on a 4 um grid whose island box lies in
rows, 1 um clear of every macro, tile and keep-out band. In the tile these are
the rows beside the port band's edge, the bank channel, the logic region
beside the accumulator banks, the fetch channel, and the rows below and above
the tall columns. In the cluster they are the spine column, the row gap between
the tile rows, the south band east and west of the link input band, and the
north band below its port rows.

Registers are binned at 2 um. The anchor may lie at most 33 um from a bin (40
um, less 2 um for the bin and 5 um for the island's spread). A site has room
when its five rows hold free sites, in gaps of three sites or more, for 1.5
times the island's cell width within 8 um on either side, and gaps for its four
flops; and it must lie within 31 um of a register on an ungated ``clk`` leaf,
so that a spare flop can take its clock there. The stage sweeps the bins from
south to north: the lowest bin not yet reached takes the island, of all sites
with room that reach it (of all sites, where none with room does), that
reaches the most bins not yet reached, and islands that others make redundant
are dropped. In the 30 um spine column
this gives about one island every 40 to 50 um, in line with the 40 um that
the reach allows at the column's edges.

Keep-out bands
~~~~~~~~~~~~~~

No spare cell, tie cell or tie wire enters these bands, whose paths hold the
1.6 GHz grade's thinnest margins (cluster +4.0 ps setup, flat hold +4.0 ps,
tile early budget +1.1 ps). Each is found by query in the level's database.

.. list-table::
   :header-rows: 1

   * - level
     - band
     - extent (1.4 GHz grade; 1.6 GHz grade)
   * - tile
     - port band, from the pin edge to the first macro column
     - x 0 to 18.14 um, the whole height
   * - cluster
     - link input registers (the loads of ``rx_flit``, ``rx_head``,
       ``rx_valid`` and ``tx_credit``) and the buffers ahead of them, with 10
       um beside and above
     - x 36.7 to 211.5 um, y 0 to 27.3 um; x 36.6 to 213.1 um, y 0 to 28.9 um
   * - cluster
     - north band rows that hold the registers and buffers of ``step_`` and
       ``apb_``, over the whole width
     - y 504.90 um up; y 504.36 um up

The north band's rows below its port rows are 1.1 um (1.4 GHz) and 0.6 um
(1.6 GHz) high, less than an island's five rows, so its registers are reached
from the spine's top island. Registers inside a band are reached from
islands at its edge. The reach check reports their worst distance, which is
expected to be large for the link input registers at the band's west end,
under ``rx_flit``, about 185 um from the nearest island.

Using a spare
~~~~~~~~~~~~~

A later fix connects spares in metal and takes its inputs from existing nets.

- A spare flop takes the clock that its function needs. A status bit or any
  register of ``clk`` that must see every cycle takes an ungated ``clk`` leaf
  net, never a ``pclk`` leaf or a leaf behind a synthesis clock gate only
  because it is nearer. A register that may stop takes the island's spare
  clock gate, whose clock comes from an ungated leaf. The spare table gives,
  for each island, the nearest ungated ``clk`` leaf and, in the north band,
  the nearest ``pclk`` leaf, with their distances. The fix weighs the skew and
  load that it adds to the leaf.
- A spare flop joins the nearest chain of its own clock in metal, between two
  flops of that chain, never the ``pclk`` chain for a ``clk`` flop, or the fix
  says why it stays off the chains.
- A spare input that the fix does not use stays on its tie net.
- The fix signs off crossings and slack in ``func`` and ``shift`` at the slow
  and fast corners, and shifts through the changed chain.

Three typical fixes, worked through the islands of both grades' final
databases (the spare tables):

- A sticky status bit with a write-1 clear in the spine's north band takes
  the spine's top island, island 17 of ``cluster_eco2`` (x 208, y 462 um) or
  of ``cluster_1600_eco2`` (x 196, y 464 um), beside the register file that
  holds ``STATUS`` (its registers lie at x 199 to 209, y 447 to 490 um): one
  flop on an ungated ``clk`` leaf (``clknet_leaf_181_clk``, 2.5 um, and
  ``clknet_leaf_157_clk``, 0.4 um, in the spare tables), a NOR2 of the flop's ``QN`` and
  the clear (the kept value), a NOR2 of that and the pulse, and a NOR2 of that
  and the active-high reset, which gives the flop's next value. The clear is
  the register file's write decode of the bit, and the read returns the flop
  through one AO22 of the read multiplexer.
- A register field's decode takes three gates of the nearest spine island: a
  NAND2 of two address bits, a NOR2 of that and a third, and a NAND2 with the
  write strobe.
- A gate on an enable inside a tile takes one NAND2 or NOR2 of the tile's
  nearest island; for the scatter's bank enables (banks at y 62 to 178 um)
  that is island 06, 10 or 15 of ``tile_eco2`` in the bank channel (x 36 um,
  y 63, 91 and 144 um), or island 08, 10 or 18 of ``tile_1600_eco2`` (x 32 to
  36 um, y 79, 96 and 156 um).

Estimate and goals
~~~~~~~~~~~~~~~~~~

The plan of each level, run on release 1.2's databases before any edit, gives
the islands below. Each island adds 32 cells and five tie nets. The router
also reroutes neighbours of a changed net, about as many again in release
1.2's ECO. The goals of the ECO levels are set from this with some margin:
cells added at most 1,050 in a tile and 700 in the cluster, and nets rerouted
at most 400 and 300. No start cell is removed, moved or resized.

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - cells added
     - tie nets
   * - ``tile_eco2``
     - 26
     - 832
     - 130
   * - ``tile_1600_eco2``
     - 30
     - 960
     - 150
   * - ``cluster_eco2``
     - 19
     - 608
     - 95
   * - ``cluster_1600_eco2``
     - 19
     - 608
     - 95

Result
~~~~~~

The stage's own reports (``make LEVEL`` and ``make spares-LEVEL``, run 36)
against the estimate above. Cells added are the islands' cells with their tie
cells. A rerouted net is a start net whose wires changed, as the stage's
wiring comparison counts it and as sign-off's ``frozen`` check counts it (the
goal's figure). No clock net or port net changed its wires, and no changed
wire lies in a keep-out band. Reach is the worst distance over all kinds from
a register outside the bands.

.. list-table::
   :header-rows: 1

   * - level
     - islands (estimate)
     - cells added (goal)
     - tie nets
     - start nets rerouted, stage; sign-off (goal)
     - worst reach
     - worst inside a band
   * - ``tile_eco2``
     - 28 (26)
     - 896 (1,050)
     - 140
     - 25; 165 (400)
     - 37.9 um
     - 61.3 um, port band
   * - ``tile_1600_eco2``
     - 31 (30)
     - 992 (1,050)
     - 155
     - 90; 245 (400)
     - 36.0 um
     - 59.6 um, port band
   * - ``cluster_eco2``
     - 18 (19)
     - 576 (700)
     - 90
     - 24; 114 (300)
     - 35.5 um
     - 179 um, link input band; 70 um, north port rows
   * - ``cluster_1600_eco2``
     - 18 (19)
     - 576 (700)
     - 90
     - 32; 122 (300)
     - 34.5 um
     - 181 um, link input band; 71 um, north port rows

The tiles took two and one islands more than planned: the plan counted rows,
and the final stage's sites also need free room and an ungated ``clk`` leaf
near them, which the port band's edge has less of.

Full-size runs
~~~~~~~~~~~~~~

Runs 08 and 09 took the tile and the cluster from commit 4ceef15 to GDS. The
figures are from each stage's own reports, setup at the slow corner and hold at
the fast one, on extracted wires after routing. Area is the cell area with the
macros or tiles.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router violations
     - area (um2)
   * - tile 4_place
     - +13.2
     - 0
     -
     -
     -
     - 26,007
   * - tile 5_cts
     - +12.3
     - 0
     - +9.4
     -
     -
     - 26,658
   * - tile 6_route
     - +13.7
     - 0
     - +8.5
     - 0
     - 0
     - 26,886
   * - tile 7_finish
     - +13.7
     - 0
     - +7.3
     -
     -
     - 26,886
   * - cluster 4_place
     - +57.2
     - 0
     -
     -
     -
     - 180,859
   * - cluster 5_cts
     - +9.3
     - 0
     - +10.0
     -
     -
     - 181,181
   * - cluster 6_route
     - -4.0
     - -4.0
     - +1.7
     - 0
     - 0
     - 181,507
   * - cluster 7_finish
     - -4.0
     - -4.0
     - +1.7
     -
     -
     - 181,507

On the first global routes the tile read -81 ps and the cluster -43 ps, and
repair on those routes brought them to +8.6 and +11.9 ps before detailed
routing. On its first global routes the tile's tightest spot needed 109% of
the tracks that detailed routing can fill, and 1.0% of the die was above 100%.
It routed without a marker. Neither level has an antenna fault.

Two faults of the development runs are gone. The five M4 markers at stacked
SRAMs went with the two-row gap, and the 88 strap markers in the cluster with
the rows of space at the south and north edges.
