Nightjar-FC integration notes
=============================

These notes give what chip integration needs beyond the ports and registers
of the interface notes: the block's edges, clocks, resets, supplies, scan
chains, hand-off views, and the tile's port budgets.

Placement on the chip
---------------------

The cluster is a rectangle about 1.3 times as tall as wide. The flit links
(``rx_*``, ``tx_*``) and ``clk`` are on the south edge, where the mesh router
abuts the cluster. APB (``apb_*``, ``pclk``, ``presetn``) and the step
handshake (``step_*``) are on the north edge. Scan ports share the north edge.
Signals use M1 to M7 inside the cluster, so the chip routes over it on M8 and
above only where it leaves the supply straps clear.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - what the chip provides
   * - ``clk``
     - the HBM3 controller clock, 1.4 GHz, delivered to the south pin; the
       cluster's own tree starts there
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - asynchronous assertion and release, synchronized inside. The router's
       end of both links must be reset with it and hold no credits while it is
       low
   * - ``presetn``
     - asynchronous assertion, synchronized inside
   * - ``scan_en``
     - 0 in functional mode, 1 in shift; both clocks run at 100 MHz in shift

After ``rst_n`` ends, the cluster returns eight inbound credits once its
tiles have left reset, so the router must not send before the first credit.
At reset the router must end an outbound packet that the reset cut short.

Supplies
--------

The top's supply pins are its M8 straps (``VDD`` and ``VSS``), fed at their
crossings with the chip's M9 straps, which we assume at a 40 um pitch. The
specification gives 3% static IR drop per rail in all, shared as 2% in the top
grid and 1% inside each tile.

Scan
----

The cluster has ``CLUSTER_CHAINS`` = 54 chains: twelve for each tile in tile
order (bits 0 to 11 for ``u_tile_sw``, then ``u_tile_se``, ``u_tile_nw`` and
``u_tile_ne``), then five ``clk`` chains of the spine, then the spine's
``pclk`` chain in the last bit. ASAP7's scan flop has only an inverting
output, so a chain inverts its data at every flop. The chain lengths are
reported by the flow for each build.

Hand-off views
--------------

``make views`` writes the hand-off set into ``build/views/``: the cluster GDS,
the tile's LEF abstract and Liberty views at the slow, typical and fast
corners, the final netlists of both levels, SPEF of both levels per corner,
the SDC of each mode, and the pin placement (the top's DEF pins).

Tile port budgets
-----------------

The budgets count from the mean clock arrival at the tile's registers, at the
slow corner with the 5% late derate, and hold for all four tiles, whether
placed R0 or MY, and in both rows. The next section derives them.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - max (ps)
     - min (ps)
   * - ``rst_n``, ``wr_*``, ``fo_valid``, ``fo_slot*``, ``ctl_start``, ``cfg_*``
     - input
     - 180
     - 0
   * - ``fo_rvalid``, ``fo_rdata*``, ``ctl_busy``, ``ctl_overflow``, ``ctl_triplets*``
     - output
     - 110
     - 0

Derivation of the tile port budgets
-----------------------------------

Every tile port is registered on both sides of the boundary, next to the
tile's spine-facing edge, so each crossing is one short path from a spine
register to a tile register or back. We split that path at the tile pin. The
tile's constraints hold its own half, and the spine keeps the rest of the
cycle. The figures below are for the slow corner (SS, 0.63 V, 100 C) with
the 5% late derate applied.

.. list-table::
   :header-rows: 1

   * - term
     - ps
     - source
   * - clock-to-output of a port register
     - 100
     - LVT scan flop (SDFHx1) with a 40 ps clock slew and 6 fF of load, 94 ps
       in the Liberty tables
   * - wire and one buffer across the channel
     - 30
     - a channel of at most 10 um, plus the distance from each port
       register to the edge
   * - setup of a port register
     - 30
     - the same flop, 23 to 33 ps for data and clock slews up to 40 ps
   * - skew between the spine's and the tile's port registers
     - 50
     - the root gate sits in the tile's branch only

The skew term is our share of the specification's 120 ps skew limit across
both levels. The cluster's tree balances each root gate's output against the
spine's port registers to within 50 ps, which leaves 70 ps for the spread
inside each level.

The input budget is the clock-to-output, the wire and the skew, and the output
budget the wire, the setup and the skew. The scan ports take the same budgets
in functional mode, where setup to them is a false path, and 2,000 ps in shift
mode, a fifth of its period.

An input budget of 180 ps leaves the tile 714 - 25 - 180 = 509 ps from its
pin to the setup of its port register, and an output budget of 110 ps leaves
579 ps from its port register's clock to the pin. A port path needs under
100 ps of that, so the margin is there for the longer wires of the north
tiles, whose pins lie further from the spine's register rows.

Minimum delays are 0 at the tile, and hold across the boundary is closed at
the cluster. Only there are both clock trees known, and the tile's timing
views carry the hold checks of its input pins, so the cluster's hold repair
can buffer on its own side of each pin. Note that the tile's views are written
without the input driving cell (``FC_VIEWS`` set while the constraints are
read), since the driver would otherwise be counted in every arc.

The scan ports carry shift data at 100 MHz, so their shift budgets take a
fifth of the period. In functional mode they take the data ports' budgets,
since ``scan_out`` is still timed from the chains' last flops.
