Nightjar-FC integration notes
=============================

The chip takes Nightjar-FC as one hard block, ``fc_cluster``, with four copies
of the hardened tile ``fc_tile`` inside. The mesh router abuts its south edge,
the step sequencer and the APB bus reach its north edge, and the chip's M9
supply straps feed it from above. ``make views`` collects the files that the
chip needs into ``build/views`` (see *Hand-off views*).

These notes describe release 1.4: release 1.3's tile with spare cells, and its
cluster with the reset mend added to the routed layout (levels ``tile_eco2``
and ``cluster_eco3``; see *Release 1.4: reset mend*). The measured figures
come from the sign-off runs of release 1.4 and from the flat timing, idle
power and scan checks on their results (the release notes name the runs). A
table that comes from a report is written by ``scripts/doc_tables.py``
(``make doc-tables``) and says so above it. The release notes list the
releases and the runs that signed each one off.

Release 1.4: reset mend
-----------------------

Release 1.4 changes what ``rst_n`` does at the pins, as the *Resets* table
below gives: a pulse of any width resets the whole ``clk`` domain, the spine
takes no tile output until the tiles' reset release, an APB access already
answered when ``rst_n`` falls completes with its answer, and one that reaches
the ``clk`` side within two cycles of the release is refused. Outline, pins,
supplies, clocks, latencies in cycles and the credit bound are release 1.3's.
The tile, its views and its spare table are release 1.3's. The cluster holds
about 100 new cells and one new scan flop, which joins the ``clk`` chain of
``u_regfile.acknowledge``:

.. list-table::
   :header-rows: 1

   * - grade
     - chain that changed
   * - 1.4 GHz
     - bit 50: 1,788 flops, true (1,787, inverting, before)
   * - 1.6 GHz
     - bit 50: 1,796 flops, true (1,795, inverting, before)

Release 1.3: spare cells
------------------------

A later fix that changes only metal and vias can use the spare cells that
release 1.3 adds. The floorplan notes (*Spare cells (release 1.3)*) give the
island's mix, the reach, the keep-out bands and the rules for a fix; in short:

- Each tile holds 28 islands (31 in the 1.6 GHz grade) and the spine 18 in
  both grades, of 27 spares and five tie cells each: four ``SDFHx1`` scan
  flops, one ``ICGx2`` clock gate, four each of NAND2, NOR2 and inverters, two
  each of AOI22, OAI22, XOR2, AO22 (the kit has no multiplexer) and
  ``BUFx2``, at drive 1 and regular threshold. Every register outside the
  keep-out bands lies within 40 um of a spare of each kind.
- Every spare input is tied low by a ``TIELOx1`` in its island and every
  output is open. The spare flops and clock gate are off the clock tree and
  off every scan chain, so they draw no clock power and shift nothing.
- No spare, tie cell or tie wire lies in the tile's port band, within 10 um
  of the cluster's link input registers, or in the north band's handshake and
  APB port rows, and no clock net or port net changed its wires.
- The spare tables ``tile/fc_tile_spares.csv`` and
  ``cluster/fc_cluster_spares.csv`` in the views give every spare's island,
  instance, master and place, with each island's nearest ungated ``clk`` leaf
  net and, near the north band, its nearest ``pclk`` leaf net, with their
  distances. A fix is planned from them.
- A spare flop takes the clock that its function needs: an ungated ``clk``
  leaf for a register that must see every cycle, never a ``pclk`` leaf or a
  leaf behind a clock gate only because it is nearer, or the island's spare
  clock gate. It joins a chain of its own clock in metal, or the fix says why
  it stays off the chains, and the fix signs off crossings, slack in both
  modes at SS and FF, and a shift through the changed chain.

What the chip sees of release 1.3 against release 1.2: the GDS and netlist of
both levels hold the spares. The tile's abstract is release 1.2's, byte for
byte. The tile's timing views are written again from its spare stage, a corner
a session: their arcs are release 1.2's, and some values moved by up to 2.6 ps
(0.9 ps in the 1.6 GHz grade), where the router moved a neighbour's wire.

Release 1.2
-----------

Release 1.2 adds the credit overrun check of the inbound link: a flit that
the router sends without a credit is dropped and sets ``STATUS`` bit 9
(``credit_overrun``), which a write of 1 clears (see the interface notes,
*Credit overrun*). The router needs no change, since a router that sends one
flit per credit never causes an overrun. Everything else seen at the pins is
release 1.1.1's: outline, pins, supplies, clocks, latencies in cycles and the
credit bound. The cluster's views come from the ECO level ``cluster_eco1``
(``cluster_1600_eco1`` in the 1.6 GHz grade), the released cluster with
eight new scan flops and about 50 new cells. The tile and its views are
release 1.1.1's. The new flops join the spine's ``clk`` chains next to the
flops nearest them, so chain lengths change (see *Scan*):

.. list-table::
   :header-rows: 1

   * - grade
     - chains that changed
   * - 1.4 GHz
     - bit 49: 1,795 flops, inverting (1,788, true, before); bit 52: 1,789
       flops, inverting (1,788, true, before)
   * - 1.6 GHz
     - bit 50: 1,795 flops, inverting (1,787 before)

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 401.976 by 511.92 um, a rectangle 1.27 times as tall as wide
       (cluster sign-off run, run 24)
   * - orientation on the chip
     - R0 or MY, so that the flit links stay on the south edge; MY swaps the
       two halves of each pin edge
   * - layers used inside
     - signals M1 to M7, supply straps and pins on M8
   * - layers left to the chip
     - M9 and above; M8 only in the 1.0 um gaps between the cluster's straps
   * - pins
     - signal pins on the south and north edges, on M5 and M7 in turn at a
       pitch of 0.576 um (see *Cluster pins*); supply pins are the M8 straps

The chip places clusters with their south edges against the router, so the
router's ports must face the flit pins below. The cluster has no abstract or
timing model of its own. The chip reads its GDS, netlist and SPEF with the
tile's views, or takes the port delays of its SDC as the boundary.

The tiles lie in two columns beside a 30 um spine on the vertical centreline,
with their pin edges facing the spine across a 4 um channel. The boxes below
are in the cluster's coordinates.

.. include:: tables/tile_placement.rst

Cluster pins
------------

Pins sit on the die edge, each a 0.024 by 0.084 um shape on M5 or a 0.032 by
0.070 um shape on M7, and are placed outward from the centreline in the order
below. The file ``pin_placement.txt`` in the views gives every pin's layer,
side and centre, for R0 and MY. It is written by ``scripts/pin_placement.py``
from the final DEF.

.. include:: tables/cluster_pins.rst

The router edge therefore spans x = 51.792 to 350.160 um of the south edge,
with the inbound link west of ``clk`` and the outbound link east of it.

Port timing
-----------

The cluster's constraints give the chip's share of each port path as an input
or output delay, with the specification's figures. The delays count from the
mean clock arrival at the cluster's own registers, which the sign-off run of
``cluster_eco1`` in run 35 put 529.2 ps behind the ``clk`` pin at SS, 404.1 ps
at TT and 333.1 ps at FF (``pclk``: 112.6, 81.4 and 64.0 ps; run 24 gave
529.1, 404.0 and 333.0 ps on the release 1.0 cluster). The chip's tree must therefore
balance the router's registers against the cluster's registers, taking the
``clk`` pin as a sink with that latency, not against the pin itself.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, max (ps)
     - min (ps)
   * - ``rx_flit``, ``rx_head``, ``rx_valid``, ``tx_credit`` in; ``rx_credit``,
       ``tx_flit``, ``tx_head``, ``tx_valid`` out
     - ``clk``
     - 290
     - 0
   * - ``step_start`` in, ``step_done`` out
     - ``clk``
     - 390
     - 0
   * - ``apb_*``
     - ``pclk``
     - 4,500
     - 0
   * - ``scan_in``, ``scan_out`` except bit 53, functional mode
     - ``clk``
     - 100, setup not checked
     - 0
   * - ``scan_in``, ``scan_out`` except bit 53, shift mode
     - ``clk``
     - 2,000
     - 0
   * - ``scan_in[53]``, ``scan_out[53]``
     - ``pclk``
     - 4,500
     - 0
   * - ``rst_n``, ``presetn``
     - none
     - at most 714 from the pin to the reset synchronizer
     - no hold check

The constraint sources in ``constraints/`` place each delay on the register
clock pin nearest the mean arrival with a helper of the sign-off command,
which the chip's timer does not have. The views therefore hold the resolved
constraints, one file for each mode and corner, since the register nearest
the mean differs between corners. Each file writes out every clock, delay,
exception and reference pin.

.. list-table::
   :header-rows: 1

   * - file in ``build/views``
     - use
   * - ``cluster/fc_cluster_func_{SS,TT,FF}.sdc``
     - the cluster in functional mode at the slow, typical and fast corner,
       with the cluster's SPEF of the same corner and the tile's timing view
       of that corner
   * - ``cluster/fc_cluster_shift_{SS,TT,FF}.sdc``
     - the cluster in scan shift mode, both clocks at 100 MHz
   * - ``tile/fc_tile_func_{SS,TT,FF}.sdc``
     - the tile alone in functional mode, with its port budgets
   * - ``tile/fc_tile_shift_{SS,TT,FF}.sdc``
     - the tile alone in scan shift mode

Read back in a fresh timer session with the final netlists and SPEF, these
files give every port path the slack that the sign-off run gave it (run 25).
Note that this holds in shift mode only with the sign-off run's copies of the
kit's flop libraries, in which the clock gates' open-gate arc carries no
``when`` condition. With the kit's own files, OpenSTA carries no clock
through a clock gate whose test enable is held at 1, so in shift mode most
registers and port paths lose their clock. The chip's timer must time the
clock gates as open in shift mode. The functional files give the same slacks
with either set.

The sign-off run timed every port path against these delays with the tile's
timing views, and all of them met. The worst is ``step_start`` into
``u_sequencer.start_in``, +19.9 ps at SS, which is also the cluster's worst
setup slack. The flat timing of both levels, which reads the netlists and
parasitics of both levels instead, gives the same path +16.3 ps, the worst
setup slack of both levels (run 35).

Clocks
------

``clk`` is the HBM3 controller clock, 1.4 GHz (714 ps), and enters at the
middle of the south edge. A trunk runs up the spine to the four root clock
gates, one beside each tile's ``clk`` pin (y = 134.99 and 382.86 um), and to
the spine's registers. ``pclk`` is the APB clock, 100 MHz and asynchronous to
``clk``, and enters on the north edge. In shift mode both clocks run at 100
MHz.

The chip's tree ends at the cluster's pins and sees the cluster's own tree as
a latency behind each pin. The table gives the latest and earliest clock
arrival over every flop of both levels, memories left out, in functional mode,
from the flat timing. The specification limits insertion to 650 ps and skew to
120 ps across both levels.

.. include:: tables/clock_arrival.rst

The registers on the two sides of each tile's ports, in the tile and in the
spine, see the clock as follows, in functional mode.

.. include:: tables/port_clocks.rst

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in the spine. No port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - asserted alone
   * - ``rst_n``
     - ``clk``: spine and all four tiles
     - The whole ``clk`` domain resets, with no minimum width of ``rst_n`` in
       ``clk`` cycles. Buffered inbound flits are dropped and the inbound hold
       is cleared. Each tile takes a registered reset from the spine through a
       three-stage pipeline, and the spine takes no tile output until every
       tile's pipeline has released. An APB access already answered when
       ``rst_n`` falls completes with its answer. One not yet answered, every
       access during the reset and one that reaches the ``clk`` side within two
       cycles of the release ends with ``apb_pslverr`` and is never performed.
       After release the root gates stay open until each tile's reset pipeline
       has released, then the cluster returns eight inbound credits, one a
       cycle. Inbound flits before the first header are dropped with their
       credits returned.
   * - ``presetn``
     - ``pclk``: APB slave
     - Only the APB side resets. An access in progress is abandoned and is
       performed at most once. The first access after release completes with
       its own data. The ``clk``-domain registers, configuration included,
       keep their values, and a step in progress continues.

The chip must reset the router's end of both links with ``rst_n``. The router
holds no credits while ``rst_n`` is low, so it sends no flit into logic in
reset, and it ends an outbound packet that the reset cut short. Both resets
stay released while the chains shift.

Supplies
--------

The cluster has one supply, ``VDD`` and ``VSS``. Its pins are M8 straps
across the whole width, which the chip's M9 straps feed where they cross.

The cluster's grid has M1 and M2 rails and M5 straps as in the tile, in the
spine and the port-register bands. M6 straps at a 10.8 um pitch join those M5
straps to the M7 straps, and the grid cuts them where the tiles lie. The M7
straps run up the die at a 5.5 um pitch, with a ``VSS`` and ``VDD`` pair
centred on each tile column's centre line (x = 90.99 and 310.986 um), and land
on each tile's M6 supply pins. The M8 straps above them are the pins
(``flow/cluster/3_pdn.tcl``).

.. include:: tables/supply.rst

The chip's M9 straps are assumed upright, each rail every 40 um, ``VDD`` at
x = 20 + 40k um and ``VSS`` at x = 40 + 40k um, and the feed points in the
table are where they cross the M8 straps (``signoff/cluster_power.toml``,
written by ``make power-sources``). The specification allows 3% of static
drop a rail, 21 mV at 0.7 V. We share it as 1% (7 mV) inside each tile and 2%
(14 mV) in the cluster's grid (``signoff/tile.toml`` and
``signoff/cluster.toml``).

The drops of the two levels add, since the tile's grid hangs from the
cluster's. The two worst figures in the table add to 2.18% of the 3%. The
cluster's analysis takes the feed points as ideal, so the drop in the chip's
own M9 and above is outside the 3% and is the chip's to budget.

Sign-off loads a tile at the middle of each of its M6 supply pins, so a
tile's whole current enters the cluster's grid on the tile's centre line. A
change to the tile's width or pin straps moves that line, and the M7 pairs
follow it when the grid is rebuilt.

Scan
----

The cluster has 54 chains, 12 in each tile in tile order, then five ``clk``
chains of the spine and the spine's ``pclk`` chain in the last bit. In shift
mode ``scan_en`` is 1 and both clocks run at 100 MHz. ``scan_out`` is defined
only while ``scan_en`` is 1. The kit's scan flop has only an inverting
output, so a chain with an odd number of flops inverts its data. The scan
shift check traced every chain through the final netlists and every chain
returned its pattern with the polarity below.

.. include:: tables/scan_chains.rst

The synchronizers' first stages stay plain flops on no chain.

Tile pins
---------

All signal pins of ``fc_tile`` lie on its pin edge, the west edge in R0,
which is the east edge once the tile is placed MY. They alternate between M4
and M6 at a pitch of 0.384 um. Each is a 0.084 by 0.024 um shape on M4 or
0.070 by 0.032 um on M6. A mirrored tile keeps the same y order, so one pin
plan serves all four tiles. In MY every group below is on the east side.

.. include:: tables/tile_pins.rst

Hand-off views
--------------

``make views`` runs after ``make signoff`` and copies the results of the last
sign-off runs into ``build/views``. It fails when an input is missing, when a
copied file is not the one that the sign-off run judged (by the hashes in its
report), when the flat timing is older than the sign-off results, and when the
cluster GDS does not hold four placed tiles with their layout. It also fails
when either run did not end in SIGNOFF PASS, when the checkout differs from
the runs' inputs, or when the flat timing fails. ``VIEWS_ALLOW_OPEN=1``
collects the views in those cases, and the ``MANIFEST`` then says NOT SIGNED
OFF with the reasons.

.. list-table::
   :header-rows: 1

   * - file in ``build/views``
     - contents
   * - ``cluster/fc_cluster.gds``
     - the whole cluster: the ECO stage's layout with the tile's layout in the
       one ``fc_tile`` cell, placed four times; the kit's memory cells are empty
   * - ``cluster/fc_cluster.v``, ``tile/fc_tile.v``
     - final netlists of both levels, written by the sign-off runs
   * - ``cluster/fc_cluster_{SS,TT,FF}.spef``, ``tile/fc_tile_{SS,TT,FF}.spef``
     - extracted parasitics of each level at each corner
   * - ``cluster/fc_cluster_{func,shift}_{SS,TT,FF}.sdc``,
       ``tile/fc_tile_{func,shift}_{SS,TT,FF}.sdc``
     - resolved constraints of each mode at each corner and level (see
       *Port timing*); the tile's functional constraints hold its port budgets
   * - ``tile/fc_tile.gds``, ``tile/fc_tile.lef``
     - the tile's layout and abstract
   * - ``tile/fc_tile_{slow,typical,fast}.lib``
     - the tile's timing models, each written in a session with its corner
       alone
   * - ``tile/fc_tile_spares.csv``, ``cluster/fc_cluster_spares.csv``
     - the spare tables of both levels (see *Release 1.3: spare cells*),
       written by ``scripts/check_spares.tcl`` from the final databases
   * - ``pin_placement.txt``
     - every pin of both levels with side, layer and location
   * - ``flat_timing/``
     - flat timing of both levels at SS and FF in both modes, with the clock at
       every tile's port registers and the port budgets in place
   * - ``integration.rst``, ``tables/``
     - these notes and the tables that they include
   * - ``MANIFEST``
     - each file with its contents, its source and the run it comes from

Estimates
---------

The kit's memories have typical timing views only. Every level times them at
SS and FF with a 10% derate instead (late 1.10, early 0.90), so any figure of
a path that starts or ends at a memory is an estimate. The power of the
memories is what their Liberty views and the specification's assumption
(5 mW per 256x128 macro, 3 mW per 256x64 or 128x64 macro) give, so power and
IR drop are estimates too. The worst paths of runs 24 and 35 touch no memory.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
   * - worst setup slack: tile +19.5 ps (a multiplier of lane 1), cluster
       +19.8 ps and flat +16.8 ps (``step_start``)
     - no
   * - worst hold slack: tile +10.9 ps at FF (``wr_data[243]`` into its port
       register), cluster and flat +9.3 ps at FF (a scan path in
       ``u_outbound``)
     - no
   * - clock insertion and skew
     - no, memories are left out of them
   * - tile port budgets and their margins
     - no, they rest on the port flops alone
   * - tile and cluster power, the currents and every IR drop figure
     - yes

Not covered
-----------

- The pin placement has not been compared with the router's ports, and the
  chip's M9 pitch is an assumption until the chip's grid is known.
- The cluster's clock pin load and the chip's tree up to it are not analysed.
- Power and drop are static, at TT, from the workload of the testbench. The
  drop in the chip's own grid is not included.

Tile port budgets
-----------------

The budgets count from the mean clock arrival at the tile's registers, at the
slow corner with the 5% late derate, and hold for all four tiles, whether
placed R0 or MY, and in both rows. The next section derives them, and the
table after it gives the margins that the flat timing measured.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - max (ps)
     - min (ps)
   * - ``rst_n``, ``wr_*``, ``fo_valid``, ``fo_slot*``, ``ctl_start``, ``cfg_*``
     - input
     - 250
     - -25
   * - ``fo_rdata*``, ``ctl_busy``, ``ctl_overflow``, ``ctl_triplets*``
     - output
     - 240
     - -15
   * - ``fo_rvalid``
     - output
     - 320
     - -15

Derivation of the tile port budgets
-----------------------------------

Every tile port is registered on both sides of the boundary. The tile's port
registers sit beside its spine-facing pin edge, and the cluster places the
spine's registers for each tile's ports in a 6 um strip beside that edge, one
region for each 16 um band of the pin column. We split each crossing at the
tile pin from what each side needs in its placed context, and give the spine
its measured need plus a margin, since the tile's own half is much shorter
than the rest of the cycle.

The spine's need was measured by the flat timing check on the cluster's ECO
database of commit fa36b99, with all four tiles in place (R0 and MY, both
rows), at SS and FF, with budgets of 180 ps and 110 ps in place. The need is
the budget minus the worst margin that the check reported for each tile.

.. list-table::
   :header-rows: 1

   * - tile
     - input need, SS (ps)
     - output need, SS (ps)
     - input early margin at 0 (ps)
     - output early margin at 0 (ps)
   * - ``u_tile_ne``
     - 202.1
     - 199.4
     - -4.6
     - 10.4
   * - ``u_tile_nw``
     - 200.5
     - 202.4
     - -3.6
     - 9.2
   * - ``u_tile_se``
     - 221.7
     - 209.9
     - -4.4
     - -6.2
   * - ``u_tile_sw``
     - 229.3
     - 202.8
     - 8.2
     - -7.4

An input need is the spine register's clock arrival behind the tile's mean,
its clock-to-output and the wire to the pin. The spine's port registers clock
15 to 24 ps after the tile's mean at SS, because the root gate sits in the
tile's branch only. An output need is the wire from the pin, the setup of the
spine's register and the hold buffers that the crossing needs at FF. The
early margins are the FF figures, except for the input of ``u_tile_se``
(``wr_valid``), whose worst early margin was at SS.

The budgets give the spine its worst need plus about 20 ps at SS: 250 ps for
inputs and 240 ps for outputs. With those budgets in place, the rebuilt
cluster (commit a3751a7 with the new constraints) showed one more need:
``fo_rvalid`` also drives the enable of the clock gate in front of the spine's
read data registers, and that gate's clock arrives about 100 ps ahead of the
registers'. It needed 288.5 ps outside ``u_tile_se`` at SS, so it takes
320 ps. The minimum delays cover the worst early margins with some ps to spare: -15 ps
for outputs, and -25 ps for inputs. The inputs first had -10 ps, which left
the rebuilt cluster 5.7 ps short at FF (``fo_slot`` of ``u_tile_nw`` and
``u_tile_ne``), since the spine's registers drive those pins up to 16 ps
before the tile's mean clock arrival there. The
tile keeps 714 - 25 - 250 = 439 ps from an input pin to the setup of its port
register, and 714 - 25 - 240 = 449 ps from its port register's clock to an
output pin. A tile port path needs under 300 ps of that at SS, even through
the longest input wire in the tile (``cfg_box_z``, which is buffered twice on
its way to its register). At the minimum delays, the tile holds its outputs at
least 15 + 8 ps after its mean clock arrival at FF and takes inputs that
change 25 ps before it. Its own flow repairs hold against those figures.

Note that the tile's views are written without the input driving cell
(``FC_VIEWS`` set while the constraints are read), since the driver would
otherwise be counted in every arc.

The scan ports carry shift data at 100 MHz, so their shift budgets take a
fifth of the period. In functional mode they take the data ports' budgets,
since ``scan_out`` is still timed from the chains' last flops.

Budget margins in the placed contexts
-------------------------------------

The flat timing of both levels checks every tile port against its budget in
each of the four placed tiles. A late margin is the part of the budget that
the spine's side of the path leaves unused at SS, and an early margin the
same for the minimum delay at FF. Every margin is positive.

.. include:: tables/budget_margins.rst
