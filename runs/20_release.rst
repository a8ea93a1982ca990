Run 20: release runs of both levels
===================================

Both levels were run with ``signoff run --release`` on the design files of
commit 656f1e5, the tile first, since the cluster's levels check reads the
tile's result. ``make checks`` then ran on the netlists and parasitics of
those runs. The cluster's figures were recorded with ``--record`` from a run
of the layout before the last grid change (commit 340d3c2), and the release
run's record check found every figure within 2% of them.

Sign-off
--------

Tile (release run)::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.30171 % (at most 1), 2.11 mV
   PASS  drc          3 of 3 items passed
           note: the deck ran on 95 of the die's 475 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: setup_slack_ns=0.019454 hold_slack_ns=0.010938 power_mw=169.97 die_area_um2=44025

Cluster (release run)::

   setup/func/SS 0.019772 ns (at least 0), step_start to u_sequencer.start_in$_DFF_P_/D
   hold/func/SS 0.019765 ns (at least 0), u_inbound.flit_in[2]$_DFF_P_/QN to u_inbound.buffer_flit[3][128]$_DFFE_PP_/SI
   drop/VDD 1.872 % (at most 2), 13.1 mV at u_tile_se (310.986, 134.793)
   drop/VSS 1.8807 % (at most 2), 13.2 mV at u_tile_nw (90.99, 382.281)
   mutants all 86.667 % (at least 85), 26 of 30 caught
   mutants control 95 % (at least 70), 19 of 20 caught
   note: the deck ran on 427 of the die's 2132 windows; --seed draws others
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: setup_slack_ns=0.019772 hold_slack_ns=0.009297 power_mw=690.12 die_area_um2=2.0578e+05

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing`` (sign-off SPEF, SS and FF, both modes)
     - pass: setup +16.8 ps (func, SS), hold +9.3 ps (FF), insertion 588.3 ps
       at SS, skew 31.7 ps (SS) and 25.5 ps (FF); every tile port budget met,
       worst late margin +30.1 ps (``u_tile_sw/wr_valid``, SS), worst early
       margin +18.1 ps (``u_tile_nw/cfg_box_y[23]``, FF)
   * - ``make idle-power`` (TT SPEF of both levels)
     - pass: 8.44 mW idle against 213.68 mW full load (4.0%)
   * - ``make scan-tile scan-cluster``
     - pass: tile 12 chains, 20,583 flops; cluster 54 chains, 91,348 flops
   * - ``make reset-tile reset-cluster`` (RTL and final netlists)
     - pass: no control output unknown after reset
   * - ``make slvt-tile slvt-cluster``
     - pass: tile 7.5%, spine 9.0%
   * - ``make check-floorplan``
     - pass at both levels
   * - ``make bench-checks``
     - pass: 24 of 24 runs

Flat timing excerpt (``build/checks/flat/func_slow.txt`` and ``func_fast.txt``)::

   slack func slow setup 16.8 hold 19.9
   insertion func slow clk registers 91273 max 588.3 at u_broadcast.north_data[161]$_DFFE_PP_/CLK min 556.6 skew 31.7
   budget_input slow u_tile_sw late_margin 30.1 at u_tile_sw/wr_valid early_margin 35.6
   slack func fast setup 152.0 hold 9.3
   budget_input fast u_tile_nw late_margin 165.1 early_margin 18.1 at u_tile_nw/cfg_box_y[23]

What was not run
----------------

The DRC deck ran on a sample of windows at each level, as its notes say. The
release runs were not repeated from a clean checkout with ``make signoff``;
the tile's layout is the one built at commit d30c0bb, whose flow inputs
656f1e5 leaves unchanged.
