Run 26: DRC windows checked on the release layouts
==================================================

Sign-off cuts each die into windows of about 10 um and runs the deck on a
fifth of them, 95 of the tile's 475 (19 by 25) and 427 of the cluster's 2132
(41 by 52). ``--seed`` draws others. We counted the union of the windows that
the draws on the release layouts have checked, and drew more, each with
``signoff run --only drc --seed N`` and its own ``--out``.

``scripts/drc_windows.py record`` lists the windows of one run from the
window layouts that the run streams (``drc/windowN.gds``), after checking the
count against the run's report, and ``union`` counts the lists. A window is
told by the extent of its vias from V2 up, which are never inside a cell. The
first version took every layer narrower than a window, and at the cluster a
cell kept whole across a window's edge pulled 3 of 427 windows onto a
neighbour, so the lists were written again. The list of tile seed 6 was
written by that first version before its window layouts were deleted, so
seed 6 (which passed) is left out of the count. The lists are in
``runs/drc_windows/``, one for each run.

The script fails on a bad input. With one window layout removed from a copy
of the tile's release run it printed ``reports 95 windows, 94 files give 94``,
and with one via added far outside window 17 it printed ``vias at
(76.032,20;150.05,87.678) fit windows []``. Both exited with 1.

Seeds
-----

The draws are not uniform. Windows that lie wholly over a memory come up
rarely, so random seeds soon added few new windows. A seed's windows are
known a few minutes into its run, once it has streamed them, and the same
seed always draws the same windows (the release runs and run 22 drew the same
95 and 427). At the tile we therefore started 28 seeds (those from 100 to 140 that
leave 0 or 1 when divided by 3) only until they had streamed their windows,
stopped them, and ran in full the seeds that added most to the union, one at a
time on 3 threads beside other runs. At the cluster a seed takes about 9
minutes to stream, so its seeds were run in plain order.

Every draw passed with no marker outside the rules that stock blocks break.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - threads
     - wall time
     - new windows
     - union
   * - tile
     - release run, then run 22 seeds 2, 3, 4, 5
     - 4 (seeds)
     - 14 to 15 min a seed
     - 95, 66, 49, 33, 24
     - 267
   * - tile
     - seed 7
     - 3
     - 18 min
     - 17
     - 284
   * - tile
     - screened seeds 104, 131, 140, 136, 121, 124, 107, 127, 113, 137
     - 3
     - 16 to 20 min each
     - 18, 17, 13, 10, 9, 7, 6, 5, 4, 4
     - 377 of 475 (79.4%)
   * - cluster
     - release run, then run 22 seeds 2, 3, 4
     - 6, 6, 4
     - 39, 37, 49 min
     - 427, 224, 172, 147
     - 970
   * - cluster
     - seeds 5, 6, 7, 8, 9
     - 4
     - 54, 50, 47, 48, 49 min
     - 141, 124, 121, 92, 83
     - 1,531 of 2,132 (71.8%)

Why it stopped
--------------

No level had the deck on every window. At the tile, the screened seeds that
were not run would add at most 2 windows each, and 81 windows came up neither in
the release draw nor in any of the 34 seeds that were run or screened. Of the 98 tile windows never
checked, 36 lie wholly over a memory, where the deck sees only the memory's
LEF pins and the routing above it (44 windows of the tile lie wholly over a
memory, and 8 of them were checked). At the cluster each further seed takes
about 50 minutes and added 83 to 141 windows, falling, so the 601 windows left
would take well over ten more seeds, beyond this session. Of those 601, 562
lie wholly over a tile, whose own layout the tile's draws check (377 of its
475 windows), so what stays unchecked there is mostly the cluster's M7 and M8
over the tiles and the joins across their edges.

Not checked
-----------

- 98 tile windows and 601 cluster windows, as above.
- Inside the memories, which are black boxes taken as their LEF pins.
- The markers of the rules that stock blocks break too, which sign-off does
  not judge.
