Run 18: tile port budgets in their placed contexts
==================================================

The flat timing check reads both final netlists with all four tiles in place
(R0 in the east column, MY in the west, in both rows) and reports, for each
tile, the worst late and early margin of its input and output ports against
the budgets in the integration notes. On the flow's databases of commit
e474c19 the crossings failed both ways: setup -9.5 ps at SS on
``tx_flit[244]``, hold -9.1 ps at FF, and output late margins down to -151 ps
at SS on ``fo_rdata`` of ``u_tile_sw``.

These figures come from our own extraction of the flow's databases (the
kit's RC rules, one SPEF for both corners), since no sign-off run of those
databases exists. They are not sign-off's SPEF.

Diagnosis
---------

- The outbound register of ``tx_flit[244]`` sat 270 um north of its south
  pin. The cluster placed the link registers by timing alone, and the
  cycle's other side pulled them into the spine.
- The tile's outputs missed their budget because the clock-tree stage of the
  cluster had repaired hold on ``fo_rdata`` against clock arrivals estimated
  from placement, with 212 ps of hold buffers. The routed tree gave those
  paths a flat hold need of 10 to 15 ps at FF, so almost all of the padding
  only cost setup.
- The budgets of 180 ps (input) and 110 ps (output) outside the tile had been
  split as if the spine's registers sat at the pin, while the tile, whose own
  half is one port register beside its pin, kept 509 and 579 ps.

Fix
---

- Link registers are placed in regions in the south band under their pins
  (floorplan stage), as the port registers already were beside each tile's
  pin edge.
- The cluster no longer repairs hold at the clock-tree stage. Hold is
  repaired after the first detailed route, and the ECO stage removes hold
  buffers that no path needs, keeping them within 35 ps of the need.
- The budgets were split again from the measured needs of all four tiles
  (integration notes, "Derivation of the tile port budgets"): inputs 250 ps
  with a minimum of -25 ps, outputs 240 ps with a minimum of -15 ps, and
  ``fo_rvalid`` 320 ps. The tile's functional port rows in its sign-off
  configuration bind in ``func`` only.

An intermediate build (the budgets above with an input minimum of -10 ps)
met every late margin but left input early margins of -5.6 ps (``fo_slot`` of
``u_tile_ne``) and -5.7 ps (``u_tile_nw``) at FF, since the spine drives those
pins up to 16 ps before the tile's mean clock arrival there. The minimum went
to -25 ps.

Figures before and after
------------------------

Run 18 rebuilt both levels with ``make cluster THREADS=8`` at commit d30c0bb
(tile 7_finish: setup +12.5 ps, hold +10.1 ps; cluster 8_eco: setup +20.1 ps,
hold +10.0 ps, 0 router violations) and ran the flat check on our own
extraction of both databases.

.. list-table::
   :header-rows: 1

   * - figure
     - e474c19
     - budgets with -10 ps input minimum
     - d30c0bb (run 18)
   * - setup, func, SS (ps)
     - -9.5
     - +13.2
     - +12.4
   * - hold, func, FF (ps)
     - -9.1
     - +10.3
     - +10.0
   * - worst input late margin, SS (ps)
     - 
     - +36
     - +27.2 (``u_tile_sw``)
   * - worst output late margin, SS (ps)
     - -151
     - +100
     - +31.7 (``u_tile_se``, ``fo_rvalid``)
   * - worst input early margin, FF (ps)
     - -3.3 (either direction)
     - -5.7
     - +8.4 (``u_tile_nw``)
   * - worst output early margin, FF (ps)
     - 
     - +35
     - +34.7 (``u_tile_se``)
   * - setup and hold, shift (ps)
     - 
     - pass
     - +192.9 / +10.0

The check ended with ``PASS: flat timing, clock tree and tile port budgets``.
Insertion at FF ran from 307.8 to 349.1 ps over 91,273 registers (skew
41.3 ps), and the port registers on the two sides of each tile crossing
differ by 11 to 21 ps in mean arrival.

Run 19: fences that overlapped, and the link inputs' hold in flat timing
------------------------------------------------------------------------

Sign-off's placement check failed the cluster of run 18::

   fail legal: check_placement: region placement (669): _18352_, _18353_ and 667 more

Every listed cell was inside its own group's region. The band regions of one
tile reached 2 um past their pins and so overlapped their neighbours by up to
3.6 um, and the two link regions overlapped by 6.8 um. A cell in the shared
rows also sits inside another group's fence, which the check counts as a
fault. The flow's own placement check does not count it. The bands are now
the 16 um strips themselves, snapped to the row grid, and the link regions
meet halfway between the two pin rows, on the site grid.

The rebuilt cluster (run 19, commit 3ab047e) passed the placement check, and
sign-off measured +29.2 ps of setup and +6.6 ps of hold with ``--only
placement,slack,electrical``. Global routing ended with 46 gcell edges of
overflow, against 411 in run 18. The flat check on our extraction failed hold
at FF by 2.3 ps on ``rx_flit[211]``, since it launches the link inputs from
the mean clock arrival over every register of both levels, which was up to
12 ps earlier than the cluster's own reference. The ECO now keeps and repairs
hold on the link inputs against a launch 25 ps earlier (commit 2968b6d).
Adding ``step_start`` to that set cost 25 ps of cluster setup, because its
input budget is 390 ps, so it was left out.

.. list-table::
   :header-rows: 1

   * - figure (our extraction, flat)
     - run 18
     - run 19, 3ab047e
     - run 19, 2968b6d
   * - setup, func, SS (ps)
     - +12.4
     - +12.4
     - +12.4
   * - hold, func, FF (ps)
     - +10.0
     - -2.3 (``rx_flit[211]``)
     - +5.0 (``step_start``)
   * - cluster flow, setup / hold (ps)
     - +20.1 / +10.0
     - +32.9 / +9.5
     - +32.9 / +9.5
   * - flat check verdict
     - pass
     - fail
     - pass

What was not run
----------------

The figures in this record are from our own extraction, not from sign-off's
SPEF. The flat check on sign-off's SPEF runs in ``make checks`` after both
sign-off runs; its result is in the README's table. The cluster's global
route of run 18 ended with 411 gcell edges of overflow (171 on M3), which the
detailed router cleared (0 violations).
