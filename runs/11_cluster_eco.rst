Runs 10 and 11: sign-off's extraction and the cluster's ECO
===========================================================

Run 10 (commit b3c85bc) routed both levels with
positive slack by the flow's own extraction: the tile at +10.9 ps and the
cluster at +4.9 ps. The tile then passed every sign-off check but ``record``.
The cluster's sign-off timing, with its own extraction, missed setup::

   fail setup/func/SS: -0.01676 ns (at least 0), rx_flit[15] to u_inbound.flit_in[15]$_DFF_P_/D;
   60 of 20292 endpoints miss, by 0.3486 ns in all

The 60 endpoints were flit input registers. Each path held the port's buffer
and up to seven hold buffers::

   290.00  836.64 v input external delay
    36.25  906.69 v hold5362/Y (BUFx2_ASAP7_75t_R)
   ...
    40.72 1129.68 v hold7712/Y (BUFx4_ASAP7_75t_R)

At the fast corner the same path kept 52 ps of hold slack. The hold repair
before routing had padded it for a clock arrival at the flop that the routed
tree no longer has, and the setup repair of the routing stage does not take
hold buffers out.

Fix: an ECO stage on the routed database (``flow/cluster/8_eco.tcl``). It
extracts the routed layout, takes out each hold buffer on a path within 30 ps
of setup while the endpoint keeps more hold slack than the margin plus one
buffer's delay, repairs setup to a 25 ps margin and hold where an endpoint
misses, and routes the changed nets.

.. list-table::
   :header-rows: 1

   * - figure
     - 7_finish
     - 8_eco
   * - setup WNS, flow extraction (ps)
     - +4.85
     - +30.43
   * - hold WNS (ps)
     - +8.84
     - +8.84
   * - hold buffers removed
     -
     - 228
   * - router violations
     - 0
     - 0

The first ECO attempt, setup repair alone with a 25 ps margin, only swapped
threshold voltages and reached +15.5 ps, because the repair kept every hold
buffer. The sign-off figure after the ECO is in the runs table.
