Nightjar-FC integration notes: the 1.6 GHz grade
================================================

Parts with HBM3 at 6.4 Gb/s run the controller clock, and with it the
cluster, at 1.6 GHz (625 ps). The 1.6 GHz grade is the same block as the
1.4 GHz grade: the same RTL, modules, outline, pin names, sides, layers and
locations, supply straps and scan ports, so that the chip's floorplan takes
either grade unchanged. The floorplan check holds the die box and every pin
of both grades to release 1.0's (run 29). Everything in the integration notes
of the 1.4 GHz grade holds for this grade too, except what this note gives.

``make views GRADE=1600`` collects the grade's views into
``build/views_1600``, with the same file names as the 1.4 GHz grade's. From
release 1.4 they come from the levels ``tile_1600_eco2`` (release 1.3's tile
with spare cells) and ``cluster_1600_eco3`` (release 1.3's cluster with the
reset mend) and their sign-off runs. The grade's tile holds 31 islands of
spares and its spine 18; the spare tables are among the views.

Differences from the 1.4 GHz grade
----------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - 1.4 GHz grade
     - 1.6 GHz grade
   * - ``clk`` in functional mode, SS, 0.63 V, 100 C
     - 714 ps
     - 625 ps, setup uncertainty 25 ps, hold 8 ps
   * - ``step_start`` in, ``step_done`` out, from the mean clock arrival
     - 390 ps, min 0
     - 290 ps, min 0, with the chip's retiming registers below
   * - ``rx_*``, ``tx_*``
     - 290 ps, min 0
     - the same
   * - ``apb_*``, shift mode, ``pclk``
     - 4,500 ps, 100 MHz
     - the same
   * - ``rst_n``, ``presetn`` to their synchronizers, and the APB crossings
     - at most 714 ps
     - at most 625 ps
   * - memory power taken for the drop analysis
     - 5 mW a 256x128 macro, 3 mW a 256x64 or 128x64 macro
     - 5.72 and 3.43 mW
   * - static drop, each rail
     - tile 1.0%, cluster grid 2.0%
     - tile 0.5%, cluster grid 2.5%
   * - tile port budgets
     - see the 1.4 GHz notes
     - the same figures, derived again below

The RTL, its latencies in cycles, the credit bound of five cycles and the
triplet rate are those of release 1.0. No pipeline stage was added, since
every endpoint met 625 ps once synthesis and placement repair aimed at it
(run 28).

Retiming of the step handshake
------------------------------

In this grade the chip must place one register on ``step_start`` and one on
``step_done``, beside the cluster's north edge and clocked by the chip's
``clk``. The handshake's delays of 290 ps count from the cluster's mean clock
arrival, as the links' do, so each register must be balanced to that arrival
like a register of the router. The wire across the die to the step sequencer
then lies outside the cluster's cycle. At 390 ps the cluster's own path from
``step_start`` to its register would have left about -69 ps at 625 ps.

The handshake is four-phase and level-sensitive, and the sequencer has no
counter that times it, so it takes the added cycle each way. The spine's
unit bench runs whole steps with one register on each signal, and the
top-level testbench drives the pins directly, as in the 1.4 GHz grade.

Tile port budgets
-----------------

The budgets count from the mean clock arrival at the tile's registers, at the
slow corner with the 5% late derate, and hold for all four tiles, whether
placed R0 or MY, and in both rows. They are the 1.4 GHz grade's figures.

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

The spine's part of each crossing does not depend on the period. It is one
register beside each tile's pin edge, the wire to the pin and its clock
arrival. We measured it again with the flat timing check on the flow's
databases of this grade (commit 00f3ab0, both levels with all four tiles in
place, our own extraction of the cluster), at SS and FF, with the budgets
above in place. The need is the budget minus the worst late margin that the
check gave for each tile.

.. list-table::
   :header-rows: 1

   * - tile
     - input need, SS (ps)
     - output need, SS (ps)
     - worst early margin, SS and FF (ps)
   * - ``u_tile_ne``
     - 208.6
     - 135.7
     - +12.3
   * - ``u_tile_nw``
     - 201.5
     - 130.8
     - +16.5
   * - ``u_tile_se``
     - 217.4
     - 287.4 (``fo_rvalid``)
     - +11.9
   * - ``u_tile_sw``
     - 196.9
     - 195.0
     - +15.3

The largest input need is 217.4 ps against a budget of 250 ps, and
``fo_rvalid`` needs 287.4 ps against 320 ps. The check gives one late margin
for all outputs of a tile, so ``u_tile_se``'s other outputs need at most
207.4 ps against 240 ps. The tile's side keeps 625 - 25 - 250 = 350 ps from an input pin to
the setup of its port register, and 625 - 25 - 240 = 360 ps from its port
register's clock to an output pin, which its single port register beside the
pin edge uses only in part. The 1.4 GHz grade's figures therefore hold at
625 ps with at least 32 ps of late margin and 11 ps of early margin, and we
kept them. The tile of this grade is signed off with exactly these budgets,
and the flat timing check holds them on the sign-off results.

Measured figures
----------------

These come from run 35, the release runs of release 1.2 from a clean
checkout (``tile_1600`` at commit dc96ddb, ``cluster_1600_eco1`` at fad255a,
the same design files), and ``make checks GRADE=1600`` on their results. The
tile's layout is that of run 30. Release 1.1.1's figure follows in
parentheses where the ECO moved it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, sign-off
     - tile +10.4 ps, cluster +4.0 ps (``rx_flit[64]``; +2.5)
   * - hold at FF, sign-off
     - tile +9.9 ps, cluster +4.4 ps
   * - flat timing of both levels
     - setup +4.7 ps (``tx_flit[177]``; +5.9); hold +4.0 ps at FF
       (``rx_flit[215]``; +3.0)
   * - clock insertion, skew across both levels
     - 599.2 ps at SS; skew 53.6 ps at SS, 52.8 ps at FF (52.7)
   * - tile port budgets, worst margin
     - +23.7 ps late (``u_tile_se`` inputs, SS), +1.1 ps early (``u_tile_sw``
       outputs, FF)
   * - static drop
     - tile 0.34%, cluster grid 2.16% (VDD) and 2.17% (VSS)
   * - power at TT, workload
     - tile 195.7 mW, cluster 793.9 mW with its tiles' macros; idle standard
       cells 4.0% of full load (9.16 of 228.77 mW; 9.13 of 228.74)

The link inputs and ``step_start`` count from the mean clock arrival.
Sign-off times them against the cluster's registers alone; flat timing takes
the mean over the registers of both levels, which lies about 13 ps earlier at
FF (run 32). The cluster's ECO stage keeps their hold against a launch 16 ps
early, so both pass, with +4.0 ps of hold flat at FF at the worst input. The
chip should still time these inputs flat with its own registers: the margin
left for the chip's side of the link is small at FF.