Run 07: the cluster's global route overflows at the tile pins
=============================================================

Run 07 took the cluster of commit 5bd7c33 with the reduced tile of run 06,
which had routed with +9.5 ps. The cluster placed and built its clock tree
with a setup WNS of -57.8 ps (TNS -117 ps) and a hold WNS of +7.8 ps. Global
routing then ended with an overflow of 2,821, and the run stopped there.

The tile's pins sat on its spine-facing edge at a pitch of 0.192 um (four M4
tracks, three M6 tracks) and took 107 um of the 241.92 um edge. Every wire
between the spine and a tile row had to reach that band, and M3 overflowed
there. Run 05 had routed the cluster with the same pitch and no overflow.
Between the two runs the tile's logic was reduced and each tile gained two
scan chains (four pins), and the spine two. Which of these tipped M3 over
cannot be told now, because the congestion report of run 07 was not kept.

Fix (commit 4ceef15): the pin pitch is doubled to 0.384 um (eight M4 tracks,
six M6 tracks), and the static configuration inputs (``cfg_*``) move to the
north end of the edge, so both halves hold about as many pins. The pins now
span 213.5 um. The same commit buffers every switching port in placement,
builds the scan-enable tree in ``repair_design``, raises the hold margin
from 6 to 10 ps and gives the functional-mode scan ports false paths.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07 (5bd7c33)
     - run 09 (4ceef15)
   * - tile pin pitch (um)
     - 0.192
     - 0.384
   * - pin span on the tile edge (um)
     - 107
     - 213.5
   * - stage reached
     - global route failed
     - 7_finish
   * - global route overflow
     - 2,821
     - 0
   * - setup WNS (ps)
     - -57.8 at 5_cts
     - -4.0 at 7_finish
   * - setup TNS (ps)
     - -117 at 5_cts
     - -4.0 at 7_finish
   * - hold WNS (ps)
     - +7.8
     - +1.7
   * - router violations
     -
     - 0

The logs of run 07 were not kept. The figures above come from the runs table
and the floorplan notes. The overflow by layer, the failing setup paths at
5_cts and the worst congestion location cannot be recovered, so the record
cannot say how much of the change in setup slack came from the pins and how
much from the port buffers and the scan-enable tree.
