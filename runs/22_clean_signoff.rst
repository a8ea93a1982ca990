Run 22: make signoff from a clean checkout
==========================================

``make signoff`` ran once on a fresh clone of commit bb7eaf0, with ``build``
an empty folder of its own. The design files are those of the release runs
(commit 656f1e5). bb7eaf0 sets the make targets to 8 threads, the count at
which both levels were closed, since placement and routing repeat exactly
only at a fixed thread count. The run took 1 h 12 min on 15 cores, with a
largest process of 19 GB, and ended with exit status 0. ``make views`` then
collected 33 files from its results.

Result
------

Both levels give SIGNOFF PASS, and every own check that ``make checks`` runs
passes::

   SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   setup/func/SS 0.019454 ns (at least 0), g_lane[1].u_lane.g_mul[6].u_mul.two[0]$_DFFE_PP_/QN to g_lane[1].u_lane.g_mul[6].u_mul.sum[13]$_DFF_P_/D
   setup/func/SS 0.019772 ns (at least 0), step_start to u_sequencer.start_in$_DFF_P_/D
   hold/func/FF 0.009297 ns (at least 0), u_outbound.tx_flit[109]$_DFFE_PP_/QN to u_outbound.tx_flit[156]$_DFFE_PP_/SI
   drop/VDD 1.872 % (at most 2), 13.1 mV at u_tile_se (310.986, 134.793)
   drop/VSS 1.8807 % (at most 2), 13.2 mV at u_tile_nw (90.99, 382.281)
   PASS: every chain returns its pattern
   PASS: every control output is known after reset
   slack func slow setup 16.8 hold 19.9
   insertion func slow clk registers 91273 max 588.3 at u_broadcast.north_data[161]$_DFFE_PP_/CLK min 556.6 skew 31.7
   slack func fast setup 152.0 hold 9.3
   PASS: flat timing, clock tree and tile port budgets
   idle 8.4414 mW, full load 213.6760 mW, idle / full 0.040 (limit 0.15)

Comparison with the release runs
--------------------------------

The placed, routed and final DEF of both levels (tile 4_place to 7_finish,
cluster 4_place to 8_eco) equal those of the builds that the release runs
signed off, line for line apart from the date. Every figure in the two
``report.json`` files is equal to the release runs' except the bench's
simulation time (tile 2.38 and 2.47 s, cluster 2.37 and 2.84 s). The own
checks repeat their figures too.

.. list-table::
   :header-rows: 1

   * - figure
     - release runs (656f1e5)
     - run 22 (bb7eaf0)
   * - setup, tile and cluster
     - +19.5 ps, +19.8 ps
     - +19.5 ps, +19.8 ps
   * - hold, tile and cluster
     - +10.9 ps, +9.3 ps
     - +10.9 ps, +9.3 ps
   * - static drop, tile and cluster
     - 0.30%, 1.87% and 1.88%
     - 0.30%, 1.87% and 1.88%
   * - power at TT, tile and cluster
     - 169.97 mW, 690.1 mW
     - 169.97 mW, 690.1 mW
   * - mutants, tile (all, control)
     - 29 of 30, 15 of 20
     - 29 of 30, 15 of 20
   * - mutants, cluster (all, control)
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - flat setup and hold
     - +16.8 ps (SS), +9.3 ps (FF)
     - +16.8 ps (SS), +9.3 ps (FF)
   * - insertion and skew
     - 588.3 ps, 31.7 ps (SS), 25.5 ps (FF)
     - 588.3 ps, 31.7 ps (SS), 25.5 ps (FF)
   * - worst tile port budget margins
     - +30.1 ps late, +18.1 ps early
     - +30.1 ps late, +18.1 ps early
   * - idle power
     - 8.44 of 213.68 mW (4.0%)
     - 8.44 of 213.68 mW (4.0%)
   * - scan chains
     - tile 12 (20,583 flops), cluster 54 (91,348 flops)
     - the same
   * - SLVT share
     - tile 7.5%, spine 9.0%
     - tile 7.5%, spine 9.0%

Further DRC draws
-----------------

Sign-off's DRC runs its deck on a sample of windows, and ``--seed`` draws
others. We ran ``signoff run --only drc --seed N`` on the same results, each
with its own ``--out``. Every draw passed with no judged marker. The draws
may share windows, and we did not count their union.

.. list-table::
   :header-rows: 1

   * - level
     - seeds
     - windows a draw
     - result
   * - tile
     - 2, 3, 4, 5
     - 95 of 475
     - pass in each, 814 to 912 s
   * - cluster
     - 2, 3, 4
     - 427 of 2132
     - pass in each, 2233 to 2933 s

Not run
-------

This run was a plain ``signoff run`` at each level, without ``--release``
or ``--record``. In the run itself the DRC deck ran on the default draw of
windows (95 of 475 at the tile, 427 of 2132 at the cluster). Even with the
draws above, the deck has not run on every window of either level. The tile's equivalence
against the RTL left 1,291 of 63,906 compare points resting on 20,000 random
cycles.
