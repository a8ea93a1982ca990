Run 30: sign-off of the 1.6 GHz grade
=====================================

The 1.6 GHz grade was built with ``make tile_1600 cluster_1600`` at 8
threads on the release 1.0 RTL, with the ECO stage of commit ebaa492, and
signed off with the grade's configurations, which include the locked limits.
The tile was signed off on the layout of commit 00f3ab0, which later commits
did not change, and the cluster on the layout of ebaa492. Both were first
run with ``signoff run --record``, since ``runs/signoff.csv`` had no rows for
the new levels.

Sign-off
--------

::

   tile_1600     SIGNOFF PASS tile_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
                 (the full run after the record run, record 20 of 20 items passed; 25 min at -j 8)
   cluster_1600  SIGNOFF PASS cluster_1600: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
                 (the record run; 38 min at -j 8)
   cluster_1600  SIGNOFF PASS cluster_1600: 30 passed; not applicable: frozen, antenna, rebuilt, faults
                 (the full run after it, record 21 of 21 items passed; 39 min at -j 8)
   setup/func/SS 0.010393 ns, g_lane[0].u_lane.a_held[3][17]$_DFFE_PP_/QN to g_lane[0].u_lane.g_mul[3].u_mul.sum[19]$_DFF_P_/D
   hold/func/FF  0.00989 ns, u_front.load_data[238]$_DFFE_PP_/QN to u_front.g_coord[1].u_sram.u_macro/wd_in[110]
   port_skew/func/SS/clk 0.015678 ns (at most 0.03125)
   drop/VDD 0.34243 % (at most 0.5), drop/VSS 0.34429 %
   setup/func/SS 0.006286 ns, rx_flit[94] to u_inbound.flit_in[94]$_DFF_P_/D
   hold/func/FF  0.002188 ns, rx_flit[68] to u_inbound.flit_in[68]$_DFF_P_/D
   drop/VDD 2.1559 % (at most 2.5), 15.1 mV at u_tile_se; drop/VSS 2.1659 %
   mutants 26 of 30 (at least 85%), control 19 of 20

The first full run of the tile failed only its record check, for want of
rows. Its record run then failed the mutant check when the disk filled
(``OSError(28)``), and the third run passed with every figure within the
record.

Link inputs at the cluster
--------------------------

Run 28 left the link inputs as the grade's hard part. Against the mean clock
arrival, an input register at the south edge sees 5% OCV on both its own
clock path and the reference's, with no common path credited, so its setup
and hold limits lie about 35 ps apart at SS. The ECO stage trims hold
buffers and moves them to faster threshold voltages one at a time within a
hold margin that it keeps on the link inputs. Three margins were tried, each
judged by sign-off (``--only slack,electrical``) and by the flat timing of
both levels on sign-off's SPEF:

.. list-table::
   :header-rows: 1

   * - extra hold margin in the ECO stage
     - flow setup, hold (ps)
     - sign-off setup, hold (ps)
     - flat hold at FF (ps)
   * - 10 ps (00f3ab0)
     - +6.9, +5.4
     - +17.8, -4.6 (``rx_flit[73]``)
     -
   * - 15 ps (ebaa492)
     - +2.1, +6.5
     - +6.3, +2.2 (``rx_flit[68]``)
     - -10.4 (``rx_flit[68]``)
   * - 25 ps, as in the 1.4 GHz grade
     - -8.3, +6.5
     - -2.8 (``rx_flit[209]``, 7 endpoints), +3.6
     - -8.6 (``rx_flit[167]``)

Sign-off takes each corner's own mean arrival over the cluster's registers as
the reference, and the ECO stage's session, with both corners loaded, takes
another, so the stage's hold figure was about 10 ps better than sign-off's.
The flat check takes the mean over the registers of both levels, which lies
about 12 ps earlier again at FF. No margin met both sign-off and flat timing.
With 15 ps both levels give SIGNOFF PASS, and the flat check misses hold at
FF on link inputs and ``step_start`` by up to 10.4 ps. This stands in
``signoff/pending`` as ``flat-timing-1600``. The remedy is on the clock side:
move the input registers' leaf of the tree to the mean arrival, so that the
window no longer rests on buffers alone. It was not tried.

Between the second and the third setting, the ECO stage had also sized an
input register down to SDFHx1 where that gained setup. ``flit_in[55]`` then
drove its scan link at 330 ps against the slew limit of 320 ps, and sign-off
failed three pins. The stage now takes such a swap back when it adds a slew
miss (ebaa492).

Drop maps
---------

The maps are drawn by ``scripts/ir_map.py`` from sign-off's
``ir/VDD.voltage.csv`` (and, for the cluster, ``ir/VDD.current.csv``), with
the scale topped at each level's limit: 3.5 mV (0.5% of the 0.7 V that sign-off
takes) in the tile
and 17.5 mV (2.5%) in the cluster. Together the worst drops are
0.34% + 2.17% = 2.51% of 3% per rail. The tile's worst lies at an
accumulator macro, the cluster's at the tiles' supply connections, as in the
1.4 GHz grade (run 16).

.. image:: 30_ir_tile.png

.. image:: 30_ir_cluster.png

Own checks
----------

``make checks GRADE=1600`` on the sign-off results:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass, 12 tile chains (20,583 flops) and the cluster's chains
   * - four-state reset
     - pass, RTL and final netlists of both levels
   * - SLVT share
     - tile 10.9%, cluster 13.0% (limit 25%)
   * - floorplan, with release 1.0's die box and pins
     - pass at both levels
   * - flat timing
     - **fail**: setup +5.0 ps (``tx_flit[177]``), hold -10.4 ps at FF
       (``rx_flit[68]``); insertion 599.2 ps, skew 53.6 ps at SS and 52.7 ps
       at FF; tile port budgets met in all four placed contexts, worst
       margin +23.7 ps late (``u_tile_se``, SS) and +1.1 ps early
       (``u_tile_sw`` outputs, FF)
   * - idle power
     - pass, 9.00 mW idle against 228.61 mW at full load (3.9%)

The tile port budgets are those of the 1.4 GHz grade. The flat timing of the
grade's flow databases (commit 00f3ab0, our own extraction) gave the spine's
needs in the integration notes of the grade, and on sign-off's SPEF every
budget still holds.

Not run
-------

- ``make signoff GRADE=1600`` from a clean checkout, and ``signoff run
  --release`` at either level of the grade.
- DRC window coverage of the grade's layouts beyond the sign-off runs' own
  draws.
