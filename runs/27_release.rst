Run 27: release runs of release 1.0.1 from a clean checkout
===========================================================

We cloned commit c51b8ab into a fresh folder, with ``build`` an empty folder
of its own, and ran in turn ``make tile cluster``, ``signoff run --release``
for the tile and then the cluster (each at ``-j 8``), ``make checks`` and
``make views``. The design files are those of 656f1e5. The clone had no
locked copy of the limits beside it, so sign-off's lock check had nothing to
compare and printed N/A at both levels. ``signoff lock`` in the project's own
checkout passes with the same files.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - ``make tile cluster``
     - both layouts to GDS; final DEF of both levels equal, line for line
       apart from the date, to those of runs 20, 22 and 24
     - 4 min 7 s
   * - tile, ``--release``
     - SIGNOFF PASS (28 passed; lock N/A)
     - 26 min 17 s
   * - cluster, ``--release``
     - SIGNOFF PASS (29 passed; lock N/A)
     - 35 min 37 s
   * - ``make checks``
     - every own check passes
     - 4 min 36 s
   * - ``make views``
     - 49 files, both levels SIGNOFF PASS, flat timing passes, 12 resolved
       SDC files read back with 14,646 port paths
     - 12 min 33 s

The release runs' record checks compared every recorded figure with the rows
of run 24 and passed (tile 20 of 20, cluster 21 of 21). Every figure of both
``report.json`` files equals run 24's except the bench's simulation time
(tile 3.15 s, cluster 2.47 s)::

   SIGNOFF PASS tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   slack func slow setup 16.8 hold 19.9
   insertion func slow clk registers 91273 max 588.3 at u_broadcast.north_data[161]$_DFFE_PP_/CLK min 556.6 at u_tile_ne/u_front.u_fetch.list_word[52]$_DFFE_PP_/CLK skew 31.7
   slack func fast setup 152.0 hold 9.3
   PASS: flat timing, clock tree and tile port budgets
   idle 8.4414 mW, full load 213.6760 mW, idle / full 0.040 (limit 0.15)
   views: 12 resolved SDC files, read back with 14646 port paths in all
   views: 49 files in build/views

The first line of the views' MANIFEST reads ``Nightjar-FC hand-off views,
collected by make views at commit c51b8ab``, followed by ``Both levels SIGNOFF
PASS, and the flat timing passes.`` No view SDC file sources the sign-off
command's helper or calls ``at_mean_arrival``.

``scripts/doc_tables.py``, run on this clone's reports, wrote tables equal,
byte for byte, to those of the integration notes, which were written from run
24.

Not run
-------

- The lock check inside the release runs (N/A, as above).
- The DRC of these runs drew the same windows as the release runs of 1.0;
  run 26 counts the windows of every draw.
