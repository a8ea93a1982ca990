Run 16: the cluster grid's static drop
=======================================

We rebuilt both levels at commit e474c19 and ran the power and IR checks of
sign-off on the tile and on the cluster, each with ``--only`` and its own
output folder. The cluster's grid missed its 2% share of the 3% limit::

   fail drop/VDD: 3.3199 % (at most 2), 23.2 mV at u_tile_ne (310.986, 382.665)
   fail drop/VSS: 3.3097 % (at most 2), 23.2 mV at u_tile_nw (90.99, 382.281)
   note: static, with ideal supplies: VDD at the 510 points of power.sources

Note that the cluster counts each tile with the power of the tile's own
sign-off run, and it only finds a run whose inputs include the tile's GDS. A
tile run of power and IR alone does not read the GDS, so a first cluster run
counted the tiles at 0 W and passed at 0.44% without a note in the IR
check. The tile run that the figures below rest on also ran LVS. The power
check's note (``each fc_tile counts with the 171.2 mW of its own run``) shows
whether the tiles were counted.

Diagnosis
---------

Sign-off loads each tile at the middle of each of its 45 M6 pin straps, on the
tile's centre line (x = 90.99 um in the west column and 310.986 um in the east
column). Of the 246 mA that ``u_tile_ne`` draws on ``VDD``, 214 mA rose through
the M6 to M7 via arrays between x = 300 and 320 um. From the chip's feed points
at x = 300 and 340 um, the current ran along M8 to the centre line and then
along each M6 pin from the nearest M7 strap to the load, 2.0 um on one side
and 3.7 um on the other. At 0.288 um wide, M6 has 1.3 ohm/um there. Summing
the currents that sign-off reports along one M8 strap, from the feed at
x = 300 um to the centre line, gives about 9 mV. The M6 runs account for a
similar share, and M7 and the vias for the rest. The drop maps show the tile
loads as markers and the current gathered into the centre columns of the M7
and M8 straps.

.. image:: 16_ir_before.png

Fix
---

- The M7 pitch is now the distance between the two columns' centre lines over
  40 (5.5 um), with the offset that puts a VSS and VDD pair astride each centre
  line. The M6 run from the load to a via is then 0.496 um on both rails.
  Width and spacing are unchanged (0.544 and 0.448 um).
- M8 straps are 1.5 um wide at a 5 um pitch for each rail, with 1.0 um between
  them, the M8 spacing for wide wires. That puts 0.30 um of M8 into every um of
  height, against 0.16 before, and halves the M7 run between M8 straps. At
  1.5 um the straps stay below the 1.805 um width that needs two cuts from above
  and below.
- ``make power-sources`` rewrote the feed points for the new M8 straps: 1020 a
  rail, where the chip's M9 straps at a 40 um pitch cross them.

The maps are drawn by ``scripts/ir_map.py`` from sign-off's
``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv``, with the final DEF and the
tile's abstract for the outlines, and a scale up to 14 mV (2%).

.. image:: 16_ir_after.png

Figures before and after
------------------------

Drops are sign-off's, at TT with 694 mW (four tiles at 171.2 mW each and the
spine). Slack, overflow and area are the flow's own reports.

.. list-table::
   :header-rows: 1

   * - figure
     - e474c19
     - 94bc152
   * - cluster drop, ``VDD``
     - 3.32% (23.2 mV, ``u_tile_ne``)
     - 1.89% (13.2 mV, ``u_tile_se``)
   * - cluster drop, ``VSS``
     - 3.31% (23.2 mV, ``u_tile_nw``)
     - 1.90% (13.3 mV, ``u_tile_nw``)
   * - M7 straps
     - 0.544 um, pitch 5.76 um
     - 0.544 um, pitch 5.5 um, pairs on the tile centre lines
   * - M8 straps
     - 1.6 um, pitch 10 um
     - 1.5 um, pitch 5 um
   * - feed points a rail
     - 510
     - 1020
   * - global route, edges over adjusted capacity (all with free tracks)
     - 31
     - 15
   * - M7 usage after global route
     - 6.32%
     - 6.33%
   * - setup WNS after routing (6_route)
     - +16.5 ps
     - +3.9 ps
   * - setup WNS after the ECO (8_eco)
     - +25.4 ps
     - +4.1 ps
   * - hold WNS after the ECO
     - +4.9 ps
     - +8.8 ps
   * - setup and hold WNS by sign-off's slack check
     - not run
     - +27.3 ps, +11.4 ps
   * - router violations
     - 0
     - 0
   * - cell area
     - 181,735 um2 (89%)
     - 181,660 um2 (88%)

The tile's own run gives 0.30% on ``VDD`` (2.11 mV) and 0.30% on ``VSS``
(2.12 mV) against its 1%, so 0.70% (4.9 mV) of the tile's share is unused. The
two levels add to 2.19% of the 3%.

Open
----

- The cluster passes with 0.11% (0.7 mV) to spare. The next step, if the
  load model or the tile's power grows, is a narrower VSS to VDD spacing in
  the centre pairs or wider M8 at a 6 um pitch.
- Setup slack after the ECO fell from +25.4 to +4.1 ps by the flow's own
  extraction, on the far flit output ``tx_flit[255]`` at the east end of the
  south edge. Sign-off's slack check alone on the new layout passed all 42
  items, with +27.3 ps of setup and +11.4 ps of hold, so the flow's figure is
  the pessimistic one. Whether the moved M7 straps lengthened that route was
  not checked.
- DRC and LVS of the cluster were not run on the new layout, so the new M8
  spacing is still unjudged by the deck.
