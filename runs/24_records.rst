Run 24: record runs on the release layouts
==========================================

The rows of ``runs/signoff.csv`` came from record runs of earlier layouts
(tile d30c0bb, cluster 340d3c2), which the release runs' record checks had
found within 2%. We recorded both levels again on the released layouts with
``signoff run --record``, tile first, at commit e041c3f. That commit differs
from the release's design files (656f1e5) only in documents, records and the
limits of the 1.6 GHz grade, which no configuration of this grade includes.

The layouts were rebuilt by ``make tile cluster`` into an empty build folder at
8 threads. The final DEF of both levels equals, line for line, the one that
the release runs signed off, and so do the final netlists. The SPEF files
differ only in their date line.

Result
------

Both record runs give SIGNOFF PASS. The record check itself is not applicable
in a record run::

   tile     SIGNOFF PASS tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
            25 min 26 s at -j 8, largest process 17.1 GB
   cluster  SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
            38 min 9 s at -j 8, largest process 14.4 GB
   setup/func/SS 0.019454 ns (at least 0), g_lane[1].u_lane.g_mul[6].u_mul.two[0]$_DFFE_PP_/QN to g_lane[1].u_lane.g_mul[6].u_mul.sum[13]$_DFF_P_/D
   hold/func/FF 0.010938 ns (at least 0), wr_data[243] to u_port.core_wr_data[243]$_DFF_P_/D
   setup/func/SS 0.019772 ns (at least 0), step_start to u_sequencer.start_in$_DFF_P_/D
   hold/func/FF 0.009297 ns (at least 0), u_outbound.tx_flit[109]$_DFFE_PP_/QN to u_outbound.tx_flit[156]$_DFFE_PP_/SI
   mutants tile 29 of 30 (at least 85%), control 15 of 20 (at least 70%)
   mutants cluster 26 of 30, control 19 of 20

Every figure of both ``report.json`` files equals that of the clean-checkout
run 22, and so that of the release runs, except the bench's simulation time
(tile 2.47 and 2.57 s, cluster 2.84 and 2.45 s). The tile's rows of
``runs/signoff.csv`` therefore did not change. The cluster's rows changed
from the layout of 340d3c2 to the released one:

.. list-table::
   :header-rows: 1

   * - cluster figure
     - record of 340d3c2
     - run 24
   * - setup slack
     - +29.3 ps
     - +19.8 ps
   * - hold slack
     - +6.9 ps
     - +9.3 ps
   * - power at TT
     - 689.5 mW
     - 690.1 mW
   * - cell area
     - 5,368.6 um2
     - 5,329.0 um2
   * - wire length
     - 646,493 um
     - 649,127 um

Own checks
----------

``make checks`` then ran on the results of run 24 in 4 min 19 s, and every
check passed: scan shift (12 and 54 chains, 20,583 and 91,348 flops), the
four-state reset at both levels on the RTL and the final netlists, SLVT (tile
7.5%, spine 9.0%), the floorplan check at both levels, flat timing (setup
+16.8 ps, hold +9.3 ps, insertion 588.3 ps, skew 31.7 ps at SS) and idle
power (8.44 of 213.68 mW, 4.0%). These equal the figures of run 22. The
tables of the integration notes were written from these reports by ``make
doc-tables``.

A table generator that cannot read a report fails: with the functional SS
flat timing report's last line changed from ``RESULT func slow PASS`` to
``FAIL``, ``scripts/doc_tables.py`` printed
``FAIL: clock_arrival: .../func_slow.txt does not end in a pass`` for the
three tables that read it and exited with 1.

Not run
-------

No ``--release`` run was made in this run. The release runs of release
1.0.1 (run 27) compare their figures with these records.
