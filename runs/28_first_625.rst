Run 28: release 1.0's RTL at 625 ps
===================================

The 1.6 GHz grade starts from release 1.0 unchanged. We built both levels of
release 1.0's RTL with the flow of that release and the clock at 625 ps, with
scan flops, clock gates, 25 ps of setup uncertainty, 5% OCV on clock and data
and 10% on the memories. ``step_start`` and ``step_done`` took 290 ps, as the
grade's limits give them, and the crossings and asynchronous inputs were
bounded at 625 ps. The design files, constraints and levels were those of
commit 55d0d8d (``make tile_1600 cluster_1600`` at 8 threads).

Cut list
--------

The cut list comes from the 1.4 GHz sign-off timing of both levels (run 24,
``timing/func/SS``). The period shrinks by 89 ps, so every endpoint below
89 ps of setup slack there is a candidate. The flow's last report had been
6 to 8 ps pessimistic on the tile's lane endpoints (+12.45 against +19.5 ps)
and up to 8.5 ps optimistic on the cluster's (``u_outbound.credit_in``,
+32.08 against +23.58 ps), so the threshold is 97.5 ps. A first listing at
96 ps, from the cluster's worst endpoint alone (7.1 ps), left out one clock
gate enable, and named two rows wrongly; the review of the grade found both.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - endpoints under 97.5 ps at 1.4 GHz
     - worst at 1.4 GHz (ps)
     - worst placed at 625 ps (ps)
   * - tile
     - ``g_lane[*].u_lane``
     - 1,303
     - +19.5
     - +8.1
   * - tile
     - ``u_front.u_pair``
     - 837
     - +23.8
     - +10.6
   * - tile
     - ``u_front.u_fetch``
     - 414
     - +24.2
     - +11.9
   * - tile
     - ``u_scatter.g_bank[*]``
     - 133
     - +38.8
     - +15.6
   * - tile
     - ``u_front.u_ring``
     - 207
     - +49.3
     - +16.7
   * - tile
     - ``u_front.u_staging``
     - 720
     - +53.9
     - +19.1
   * - tile
     - ``u_front.u_issue``
     - 77
     - +62.2
     - +26.5
   * - tile
     - ``u_front``, ``u_port``, ``u_front.u_fifo``
     - 24
     - +59.5
     - +27.2
   * - cluster
     - ``u_sequencer`` (``step_start``)
     - 1
     - +19.8
     - over +30
   * - cluster
     - ``u_outbound.credit_in`` (reset fanout from the north band)
     - 1
     - +23.6
     - over +30
   * - cluster
     - ``u_outbound.tx_flit`` (queue read)
     - 13
     - +78.9
     - over +30
   * - cluster
     - ``u_inbound``
     - 254
     - +36.3
     - over +30
   * - cluster
     - ``u_merge``, ``g_port[*].u_port``, ``u_broadcast``, and three enables of
       synthesis clock gates on ``g_port[0].u_port.busy``
     - 27
     - +76.4
     - over +30

The placed column is the worst setup slack of each unit after placement
repair, with the placement's wire estimate and ideal clocks, from
``reports/4_place/endpoint_slack.tsv``. No endpoint of either level failed
after placement. Before placement repair, the tile's synthesized netlist
missed 2,797 endpoints, worst -156 ps in the fetch unit's queue registers.
Repair buffered, rebuilt 549 logic cones and moved 492 cells to a faster
threshold voltage::

   0 |  0 |   0 |    0 | 0 |   0 | +0.0% | -156.453 | -112062.4 | 2797 | u_front.u_fetch.queue\[149\]$_DFFE_PP_/D
   final | 2052 | 571 | 2648 | 0 | 200 | +0.1% | -0.278 | -0.3 | 1 | g_lane\[0\].u_lane.g_mul\[4\].u_mul.sum\[24\]$_DFF_P_/D

The D2 rule holds only where the data paths stay as they are. Synthesis and
placement repair at 625 ps shortened them, so the candidates of the list met
the period without a pipeline stage. We therefore cut nothing in the RTL and
kept every latency of release 1.0. A cut would have needed a path report that
shows a miss the flow cannot close.

Through the flow
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - tile setup (ps)
     - tile hold (ps)
     - cluster setup (ps)
     - cluster hold (ps)
   * - placement
     - +8.1
     -
     - +33.8
     -
   * - clock tree
     - +4.1
     - +10.0
     - +19.5
     - -68.7 (repaired after routing)
   * - routing, finish
     - +6.2
     - +10.1
     - -12.2
     - +5.3
   * - ECO stage of release 1.0
     -
     -
     - -8.5
     - +10.0

The tile met timing through GDS. The cluster's ECO left 10 endpoints failing,
all ``rx_flit`` and ``rx_head`` into ``u_inbound.flit_in``::

   rx_flit[139] (input port clocked by clk) to u_inbound.flit_in[139]$_DFF_P_
   290.00  853.53 v input external delay
    40.14  900.91 v input4067/Y (BUFx2_ASAP7_75t_L)
    59.69  960.60 v hold13738/Y (BUFx4_ASAP7_75t_R)
   ... four more hold buffers ...
   -8.49   slack (VIOLATED)

At SS the input register clocks 65 ps before the mean-arrival reference,
since the reference's clock path takes the late derate and the register's
the early one, with no common path credited. At FF it clocks 57 ps after it.
A link input's setup and hold limits therefore lie about 35 ps apart at SS,
less than one hold buffer with its wire. The ECO had kept hold buffers for a
launch 25 ps earlier than the constraints, which the flat timing of release
1.0 had needed.

Fix
---

In the 1.6 GHz grade the ECO stage keeps a smaller extra margin on the link
inputs, counts one hold buffer as 12 ps at FF, and where a link input still
misses a setup goal it moves that path's hold buffers to faster threshold
voltages one at a time, and returns a sized-up input register to SDFHx1,
while hold holds. The first try (15 ps margin, 10 ps goal, commit db079c4)
gave +2.9 ps. Flat timing of the flow's databases then showed the flat mean
arrival at FF within 1 ps of the cluster's reference (``rx_flit[94]``,
20.6 ps flat and 20.5 ps in the cluster), not the 12 ps of release 1.0, so
the margin went to 10 ps and the goal to 20 ps (commit 00f3ab0). Sign-off later
found the link inputs' hold 10 ps worse than the flow, and flat timing 12 ps
worse again at FF; run 30 settles the margin at 15 ps and leaves the flat hold
open.

.. list-table::
   :header-rows: 1

   * - cluster after the ECO stage
     - release 1.0's ECO
     - db079c4
     - 00f3ab0
   * - setup (ps)
     - -8.5 (``rx_flit[139]``)
     - +2.9 (``rx_flit[94]``)
     - +6.9 (``u_outbound.tx_flit[107]``)
   * - hold (ps)
     - +10.0
     - +6.5
     - +5.4 (``rx_flit[73]``)
   * - link input setup, flat (ps)
     -
     - +1.2
     - +11.4
   * - link input hold, flat (ps)
     -
     -
     - +6.0

The figures of this record come from the flow's own extraction. The flat
figures come from ``scripts/check_flat_timing.sh`` on the flow's databases
with our own extraction of the cluster, not sign-off's SPEF. The release 1.0
settings of the 1.4 GHz grade are unchanged. A second synthesis of the tile
with the SLVT cells offered (``SLVT=1``) placed at -105 ps and was dropped.
