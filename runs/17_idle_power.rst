Run 17: idle power with extracted parasitics
============================================

The idle power check had read the final netlists of both levels but no
parasitics, so switching power counted pin loads only. We rebuilt both levels
from commit e474c19 with ``make cluster``, had sign-off write its netlists and
SPEF files with ``--only parasitics`` for each level (all 108,739 loaded nets
of the tile annotated at every corner, and the cluster's likewise), ran the
gate-level workload on those netlists (``BENCH PASS``) and then ran
``make idle-power`` before and after the check learned to read the SPEF.

Change
------

The check now reads the cluster's SPEF and the tile's SPEF under each of the
four tile instances, at the ``[power]`` corner of the sign-off configurations
(typical, since neither names one). It fails on a missing or unreadable SPEF
and on any loaded driver left without parasitics, and prints the counts::

   corner TT, SPEF of fc_cluster and of 4 block instances
   parasitics: 464278 output pins, 730 without parasitics (730 of them drive no load), 0 in part

The 730 are unused adder carries and tie cells, 181 in each tile and 6 in the
spine. The timer is now the router's, which reads the four tile SPEFs in a few
seconds. The whole check took 55 s, against 17 minutes for the earlier check
without SPEF.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - without SPEF
     - with SPEF
   * - standard cells, idle
     - 6.64 mW
     - 7.355 mW
   * - standard cells, full load
     - 197.8 mW
     - 219.67 mW
   * - idle / full load
     - 3.4%
     - 3.3%
   * - spine, idle / full load
     -
     - 6.567 / 6.807 mW
   * - each tile, idle / full load
     -
     - 0.196 to 0.198 / 52.6 to 53.5 mW

Wire loads add 11% at full load and the same share idle, so the ratio hardly
moves. Nearly all idle power is the spine's, whose clock keeps running while
the tiles' root clock gates are closed.

Not checked
-----------

Only the typical corner was measured. The power corner of a configuration was
followed in the code but not tried with a corner other than ``TT``. The flow
figures of this rebuild were not added to the runs table, and no whole
sign-off run was made.
