Run 36: the spare cell stage on release 1.2's routed databases
===============================================================

The spare stage (``flow/eco/spare_cells.tcl``) was run on the routed
databases of release 1.2's ``tile``, ``tile_1600``, ``cluster_eco1`` and
``cluster_1600_eco1``, each trial on all four unless it says otherwise, and
each judged by the reach check (``scripts/check_spares.tcl``) and the wiring
comparison (``scripts/compare_wires.py``) before any sign-off run. The
release 1.2 databases were the start of every trial; none was edited.

Trials
------

1. **Legalizer placement.** The cells were created on a grid around each
   anchor and legalized with every start cell locked. In the tile, the router
   rerouted 105 start nets, one of them a clock net
   (``clknet_0_u_front__012611_``), whose access via lay under a spare near
   island 25 (x 68, y 232 um).
2. **Placement blockages over held wires.** The M1 to M4 wires and vias of
   every clock net and port net (``scripts/held_wires.py``) became placement
   blockages, 0.3 um wider on either side, while the spares were legalized.
   The tile then rerouted 114 nets and no clock net. In the clusters the
   legalizer moved 234 and 200 spares by up to 273 um, since on a routed
   layout it takes no site near a signal wire, and one tie cell into the link
   input band, where the stage stopped on its own keep-out check.
3. **Own placement on free sites.** The stage now keeps each row's taken
   spans (cells, macros, tiles, keep-out bands with 1 um, held wires with
   0.3 um) and puts each spare on the nearest free site. The legalizer still
   moved 569 of the cluster's 576 spares; with a rule against gaps of one site
   added, it still moved them. The legalizer was dropped and the placement
   check stands instead, which passes on every level.
4. **Spread.** Placing each cell after the last one let an island drift:
   cells lay 13 to 31 um from their anchors, over the stage's bound of 12 um.
   Each cell now takes the free site nearest the anchor, within 30 rows and
   25 um: the spread fell to 4 to 9 um.
5. **Room.** Sites in crowded rows beside the tile's port band had no gap for
   a flop within reach (island 15, x 36, y 143 um, stopped the stage). A site
   now has room when it has free sites for 1.5 times the island's width
   within 8 um and gaps for four flops; one without room is taken only for
   registers that no site with room reaches.
6. **Clock leaves.** The reach check failed on the clusters: island 00 of
   both grades (south band, east of the link input band) lay 42.5 and 45.1 um
   from the nearest register on an ungated ``clk`` leaf, and island 08 of the
   1.6 GHz grade 48.7 um. A site now lies within 31 um of such a register.
7. **Held layers.** Holding M1 to M4 left too few free sites; holding M1 and
   M2 only, as the spares' pins need, left clock nets rerouted at every level
   (1, 5, 4 and 2). The cause was the stage's own: a held shape was counted in
   the row above its lower edge, so a clock wire in the lower half of a row
   was not held. Once fixed, no clock net changed at any level. Marking clock
   and port nets untouchable for the router had changed nothing (the same five
   clock nets in ``tile_1600``), and was taken out.

8. **Signal wires over the spares.** A sign-off run of the frozen and goals
   checks on ``tile_1600_eco2`` counted 402 nets rerouted, over the goal of
   400 (the stage's own comparison counted 247; sign-off's count is the
   larger at every level: 202 against 62 in ``tile_eco2``, 185 against 95 in
   ``cluster_eco2``). The spares had taken the nearest free sites under the
   M2 wires of signal nets, which the router then moved to reach the tie
   nets. Each site now also costs the wires over it, one site's width of
   distance for each wire over each site; in ``tile_1600_eco2`` the stage's
   own count fell from 247 to 90.

Final stage
-----------

With the weighed signal wires (``make LEVEL`` and ``make spares-LEVEL``; the
sign-off count from ``--only frozen,goals`` runs on the same databases):

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - cells added
     - spread
     - router violations
     - start nets rerouted, stage; sign-off
     - clock or port nets changed
     - reach check
   * - ``tile_eco2``
     - 28
     - 896
     - 9.7 um
     - 0
     - 25; 165
     - 0
     - PASS, worst 37.9 um
   * - ``tile_1600_eco2``
     - 31
     - 992
     - 6.7 um
     - 0
     - 90; 245
     - 0
     - PASS, worst 36.0 um
   * - ``cluster_eco2``
     - 18
     - 576
     - 5.9 um
     - 0
     - 24; 114
     - 0
     - PASS, worst 35.5 um
   * - ``cluster_1600_eco2``
     - 18
     - 576
     - 6.4 um
     - 0
     - 32; 122
     - 0
     - PASS, worst 34.5 um

Every start cell kept its place, orientation and master (the stage's own
check, and sign-off's ``frozen`` below). Each stage run takes under a minute.

Checks seen to fail
-------------------

- ``make spares-probe-LEVEL`` at all four levels: with island 00 removed
  from a copy of the database, the reach check failed (in the tile, lane 1's
  ``aj_val`` registers at x 74, y 10 um lay 41.3 to 41.9 um from the nearest
  spare clock gate); with one clock net's first point moved by a site in a
  copy of the start DEF, the wiring comparison failed on that net.
- ``scripts/compare_views.py``, on a copy of the tile's views with the LEF's
  width changed and one arc's type changed in the fast view: FAIL on the LEF
  and on that view's arcs.

Equivalence and the tile's views
--------------------------------

- ``make equiv-LEVEL``: each changed netlist is equivalent to its level's RTL
  of release 1.2 (the tile's RTL; the cluster's with the credit overrun
  patch), at all four levels.
- ``make spares-views-LEVEL``: the tile's LEF written from the spare stage
  equals release 1.2's byte for byte in both grades. The timing views have
  release 1.2's cells, pins and arcs; the cell area grew by the spares (26,755
  to 26,871 um2; 27,600 to 27,729 um2 at 1.6 GHz), and values moved by up to
  2.62 ps at SS, 1.78 ps at FF and 2.03 ps at TT (0.94, 0.50 and 0.68 ps in
  the 1.6 GHz grade), the largest on the setup arcs of ``cfg_box_x[2]`` and
  ``cfg_box_z[8]`` (1.4 GHz) and ``cfg_box_z[14]`` (1.6 GHz), in the final
  stage. The cluster's spare
  levels are therefore timed with these views, not with release 1.2's.

Sign-off's first look
---------------------

A partial sign-off run of ``tile_eco2`` (``--only
frozen,goals,equiv,rtl,structure,placement``) passed structure, placement and
equiv, and failed ``frozen`` on ``clock_tree`` (140 changes) and ``logic``
(112): the check counts every spare flop and clock gate as an added sink, and
every flop as an added register. The spares are now listed under the
``[frozen]`` tables' ``except``, with their reason, at all four levels.

Pictures
--------

The islands' maps (``flow/eco/spare_map.py``): macros and tiles grey,
keep-out bands blue, spare cells red, each island framed in yellow.

.. image:: 36_tile_eco2_map.png
.. image:: 36_tile_1600_eco2_map.png
.. image:: 36_cluster_eco2_map.png
.. image:: 36_cluster_1600_eco2_map.png

The layouts of ``tile_eco2`` and ``cluster_eco2`` without the supply grid:

.. image:: 36_tile_eco2.png
.. image:: 36_cluster_eco2.png
