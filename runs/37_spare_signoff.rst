Run 37: sign-off and own checks of the spare levels
====================================================

The four spare levels were signed off in the working checkout, on the layouts
of commit 8e70bfd (the final spare stage of run 36), and the own checks of
both grades were run on the results. No ``--release`` run was made (see
*Not run*).

Clean checkout
--------------

A clone of 8e70bfd, with ``build`` an empty folder of its own, ran ``make -j2
cluster_1600_eco2 cluster_eco2`` in 18 minutes. In the clone:

- the DEF and netlist of each of the four spare levels equal the working
  checkout's byte for byte, and the tile's and cluster's GDS equal them with
  the writer's times left out (``scripts/gds_equal.py``);
- release 1.2's layouts rebuild unchanged: the DEFs of ``tile``,
  ``tile_1600``, ``cluster``, ``cluster_1600``, ``cluster_eco1`` and
  ``cluster_1600_eco1`` equal those built from release 1.2's design files at
  the start of this work (the cluster DEFs and netlists also equal copies
  built at 084377b, release 1.2's last commit), and their GDS files equal the
  working checkout's with times left out. The tiles and the released
  clusters are release 1.1.1's layouts, so those rebuild unchanged too.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
   * - ``tile_eco2``
     - full, ``--record``
     - SIGNOFF PASS (29 passed; N/A: antenna, rebuilt, levels, faults,
       record)
   * - ``cluster_eco2``
     - full, ``--record``, beside ``tile_eco2``'s run
     - every check that had ended passed (26 of 28, mutants among them); its DRC check was still running when these notes were written, so it has no verdict yet
   * - ``tile_1600_eco2``
     - ``--record --only bench,size,placement,routing,exceptions,slack,power``
       and ``--only frozen,goals``
     - SIGNOFF PARTIAL, every check run passed; a full run was started twice
       beside another full run, and the machine ran out of memory and killed
       it both times
   * - ``cluster_1600_eco2``
     - the same runs as ``tile_1600_eco2``, and ``--record --only
       constrained``
     - SIGNOFF PARTIAL, every check run passed

Runs of only some checks record the spine's power alone at a cluster level
(10.3 and 10.9 mW), since a cluster counts each tile with its own passing
run's power. Both cluster rows in ``runs/signoff.csv`` still hold the spine
alone, since ``cluster_eco2``'s full run had not ended when this was
committed; each must be written again by a full run beside its tile's
passing run before a release run, or the release run's record check fails.

Figures that moved
------------------

Before is release 1.2 (run 35); after is this run. Sign-off figures of the 1.6
GHz grade come from the partial runs above; flat timing and idle power of that
grade read the netlists and parasitics that those runs wrote.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4 GHz before
     - 1.4 GHz after
     - 1.6 GHz before
     - 1.6 GHz after
   * - tile setup at SS, hold at FF, sign-off
     - +19.5 ps, +10.9 ps
     - +19.5 ps, +10.9 ps
     - +10.4 ps, +9.9 ps
     - +10.4 ps, +9.9 ps
   * - cluster setup at SS, hold at FF, sign-off
     - +19.9 ps, +9.3 ps
     - +20.2 ps, +9.3 ps
     - +4.0 ps, +4.4 ps
     - +3.9 ps, +4.4 ps
   * - flat setup at SS, hold at FF
     - +16.3 ps, +9.3 ps
     - +18.3 ps, +9.3 ps
     - +4.7 ps, +4.0 ps
     - +7.0 ps, +4.1 ps
   * - clock insertion at SS, both levels
     - 591.3 ps
     - 591.3 ps
     - 599.2 ps
     - 599.2 ps
   * - clock skew at SS and FF, both levels
     - 34.7 ps, 26.7 ps
     - 34.8 ps, 26.7 ps
     - 53.6 ps, 52.8 ps
     - 53.6 ps, 52.8 ps
   * - tile port budgets, worst margins (late SS, early FF)
     - +30.1 ps, +18.1 ps
     - +30.2 ps, +18.1 ps
     - +23.7 ps, +1.1 ps
     - +23.5 ps, +1.1 ps
   * - idle power, share of full load
     - 4.0% (8.47 of 213.71 mW)
     - 4.0% (8.47 of 213.71 mW)
     - 4.0% (9.16 of 228.77 mW)
     - 4.0% (9.16 of 228.77 mW)
   * - static drop, tile; cluster grid VDD and VSS
     - 0.30%; 1.87%, 1.88%
     - 0.30%; 1.87%, 1.88%
     - 0.34%; 2.16%, 2.17%
     - not run (partial runs)
   * - SLVT share, tile and spine
     - 7.5%, 9.0%
     - 7.4%, 8.8%
     - 10.9%, 13.4%
     - 10.8%, 13.1%
   * - tile cell area, sign-off
     - 16,297 um2
     - 16,414 um2
     - 17,143 um2
     - 17,272 um2
   * - tile power at TT, sign-off
     - 170.0 mW
     - 170.0 mW
     - 195.7 mW
     - 195.7 mW

The SLVT shares fall since the spares are regular threshold. Flat setup rose
by 2.0 and 2.3 ps at the two grades; its cause was not traced.

Own checks
----------

``make checks`` (1.4 GHz) passes in full: scan shift through all 12 tile and
54 cluster chains (20,583 and 91,356 flops, with 112 and 520 spare flops
counted apart), four-state reset of RTL and netlists, SLVT, the floorplan
against release 1.0's die box and 559 and 716 pins, flat timing with the
port budgets, idle power, the reach checks and wiring comparisons of both
levels, and the tile's views against release 1.2's. At 1.6 GHz scan shift,
reset, SLVT, floorplan, reach checks, wiring comparisons, views, flat timing
and idle power pass, each run on its own (the flat timing and idle power
through ``SIGNED_TILE`` and ``SIGNED_CLUSTER`` set to the partial runs'
folders).

Flat timing first failed at both grades on the spare flops, whose clock pins
are tied low (520 and 568 unclocked registers); it now counts them apart
(``scripts/flat_timing.tcl``), and any other unclocked register still fails.

Not run
-------

- No ``signoff run --release`` at any spare level, and ``make signoff`` was
  not run from a clean checkout as one command.
- No full sign-off run of ``tile_1600_eco2`` or ``cluster_1600_eco2``, and no verdict of ``cluster_eco2``'s full run, whose DRC check had not ended.
- ``make views`` of either grade, and so no hand-off folder of release 1.3.
- No local CI run of the changed ``scripts/ci.sh``; each of its new steps was
  run on its own through make.
