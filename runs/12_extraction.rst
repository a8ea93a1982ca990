Run 12: the flow's timing against sign-off's extraction
========================================================

The cluster's flow reported +30.4 ps of setup slack after the ECO of run 11
(commit 9af479b), where sign-off measured on the same database::

   fail setup/func/SS: -0.001595 ns (at least 0), rx_flit[40] to u_inbound.flit_in[40]$_DFF_P_/D;
   1 of 20292 endpoints miss, by 0.001595 ns in all

Run 10 had shown the same gap at ``7_finish`` (+4.9 ps against -16.8 ps).
Every repair of the flow stopped short of the last violations by that much.

How we compared
---------------

We timed run 11's ``8_eco`` database in a session of our own with both corners
loaded as the flow loads them and the functional constraints that sign-off
reads. The 20 worst setup endpoints at SS and the 20 worst hold endpoints at FF
by sign-off were timed three ways in the same session:

- with the flow's extraction, called as ``8_eco.tcl`` calls it, after the
  constraints;
- with the same extraction and the constraints read again after it;
- with sign-off's SS SPEF read in its place and the constraints read again.

The flow's extraction was also written to SPEF and compared with sign-off's net
by net (total capacitance, resistance from driver to each load).

Diagnosis
---------

The port delays count from a reference register, the one nearest the mean clock
arrival (``at_mean_arrival`` in the constraints). That register is chosen from
the wires loaded when the constraints are read. The flow read them before any
extraction, so it chose without the wires' parasitics. On run 11's database it
chose ``u_broadcast.north_data[189]``, whose clock arrives at 547 ps on the
extracted wires, while a register chosen on those wires sits at 566 ps (568 ps
by sign-off). Each input path therefore started 19 ps early and each output
path ended 19 ps late. Sign-off reads its SPEF before the constraints, so its
register sits at the mean. This accounts for 19 of the 33 ps at the worst
endpoint.

The rest is capacitance of long M7 wires. On the same path, ``net397`` (93 um
of M7) has 12.3 fF in the flow's extraction and 14.2 fF in sign-off's, and the
data path is 11 ps longer by sign-off, mostly in the driver of that net and the
buffer after it. Sign-off's extraction
counts the M8 supply straps above M7 (without them ``net397`` loses 0.9 fF
there), and the flow's extraction does not (removing the straps changes
nothing). On the lower layers the flow's extraction reads higher. Nets with at
least 85% of their length on one layer compare as follows (medians, flow over
sign-off):

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - sign-off (fF/um)
     - flow (fF/um)
     - ratio
   * - M2
     - 35
     - 0.152
     - 0.177
     - 1.19
   * - M3
     - 490
     - 0.164
     - 0.175
     - 1.07
   * - M5
     - 332
     - 0.181
     - 0.189
     - 1.04
   * - M7
     - 235
     - 0.179
     - 0.167
     - 0.94

Over all nets the flow's extraction holds 103.4 pF against 98.4 pF, and the
driver-to-load resistance summed over all nets is 1% lower.

The cut resistance is not the cause. ``set_kit_rc`` applies the per-cut values
of the ASAP7 platform's RC settings for OpenROAD (V1 to V3 17.2 ohm, V4 and V5
11.8 ohm, V6 and V7 8.2 ohm, V8 6.3 ohm), which are the values sign-off sets,
and the flow's extraction uses them. A two-pin net (``net7690``) reads 73.8 ohm
against 76.0 ohm, and with the cut resistance set to zero the flow's setup
slack at ``u_inbound.flit_in[40]`` would move by +4.4 ps. Couplings are timed
as grounded capacitance in both. Both time one extraction at both corners, take
their derates from the same constraints and read the same Liberty view of the
tile. With sign-off's SPEF and the constraints read after it, the flow's timing
gives -1.2 ps, and each of the 40 endpoints lies within 0.5 ps of sign-off's
figure.

Fix
---

The constraints are read again (``read_constraints_after_tree``) after every
``extract_parasitics`` of the flow (``6_route`` at both levels, the finishing
stage, both extractions of ``8_eco``) and after both global-route estimates in
``route.tcl``. The kit's settings are unchanged.

The global-route estimate moves the same way. On run 11's database its WNS goes
from -1.4 ps to -25.4 ps with the constraints read after it, and its input paths
lose 29.5 ps. On the clock-tree database that run 12 starts from, the output
ports gain what the inputs lose (WNS -52.0 ps on ``tx_flit[159]`` before, -10.3 ps after).

Correlation before and after
----------------------------

Run 12 reran ``6_route``, ``7_finish`` and ``8_eco`` of the cluster with the fix
(commit 2ef445a) from run 11's clock-tree database and tile views. Run 13 then
rebuilt both levels with make from the same commit, as a clean checkout
would: the tile's stages and views, the cluster's synthesis against the new
tile view and every cluster stage. Sign-off timed each ``8_eco`` database with
``--only slack``. Differences are flow minus sign-off over the 20 worst
endpoints by sign-off. A positive difference means that the flow is
optimistic.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - run 11, flow as it was
     - run 11, constraints read again
     - run 12
     - run 13
   * - setup WNS at SS, flow
     - +30.4
     - +11.4
     - +30.1
     - +27.0
   * - setup WNS at SS, sign-off
     - -1.6
     - -1.6
     - +31.1
     - +24.9
   * - setup difference, mean (range)
     - +22.0 (+16.5 to +34.6)
     - +2.9 (-2.5 to +15.6)
     - -0.5 (-1.8 to -0.1)
     - -1.0 (-4.0 to +19.1)
   * - hold WNS at FF, flow
     - +8.8
     - +8.8
     - +11.5
     - +5.1
   * - hold WNS at FF, sign-off
     - +8.4
     - +8.4
     - +10.9
     - +8.4
   * - hold difference, mean (range)
     - +0.6 (-0.4 to +1.1)
     - +0.7 (+0.2 to +1.1)
     - +0.8 (-0.1 to +1.8)
     - -1.1 (-4.7 to +0.7)

Both sign-off runs passed every slack item at every mode and corner. Run 12's
only failure was the pending row ``cluster:slack:setup/func/SS``, under which
nothing fails any more, and run 13 passed with that row removed.

What remains off
----------------

- Long M7 wires still read low. In run 13 the input ``tx_credit`` reaches
  ``u_outbound.credit_in`` over 220 um of M7 in three nets, which the flow's
  extraction puts 4 to 13% under sign-off's, so the flow reads 66.2 ps where
  sign-off reads 47.2 ps. Over run 13's 271 setup endpoints with less than
  100 ps of sign-off slack the difference has a median of -2.0 ps and runs from
  -6.1 to +2.1 ps between the 5th and 95th percentiles, but reaches +25.3 ps on
  ``u_inbound.flit_in[20]``. Run 12 shows the same spread (up to +18.6 ps on
  ``u_inbound.flit_in[22]``).
- Output ports read pessimistic in the flow, by up to 53 ps (``tx_flit[5]`` in
  run 13, ``step_done`` by 49 ps in run 12). With sign-off's SPEF the flow's
  timing gives 36.1 ps at ``step_done`` in run 12 against sign-off's 96.5 ps, so
  the gap lies in the timing of output delays, not in the parasitics. We did
  not trace it further.
- Hold at FF reads within 1 ps of sign-off in the median. Over endpoints with
  less than 30 ps of hold slack the flow is at most 7.4 ps optimistic (run 13),
  within the 10 ps hold margin of the routing stage.
- The placement estimate after the clock tree (``5_cts.tcl`` at both levels)
  and the tile's timing views still read the constraints before their
  parasitics. They were not changed.
- On run 11's tile database the extra reading changes nothing at the worst
  path. The flow reports +10.9 ps of setup and +6.2 ps of hold, sign-off
  +15.9 ps and +3.9 ps (at an SRAM data input). Run 13's tile reports +12.5 ps
  and +7.5 ps, and sign-off (``--only slack``) measures +15.7 ps and +3.7 ps, so
  the tile's hold at FF still reads 3.8 ps optimistic.
- Not run: a whole sign-off run at either level. The 25 ps setup margin of the
  ECO, which covered the old gap, was left as it is.
