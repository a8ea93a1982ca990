Nightjar-FC release 1.0
=======================

Release 1.0 hands the cluster to chip integration as the views that
``make views`` collects, with the integration notes. It is cut from one
commit on which ``make signoff`` has run from a clean checkout and
``make views`` has collected the results. The release run's own figures go
into the column "release run". The column "last run" keeps the figures of the
runs before it, with their commits, for comparison.

Release
-------

.. list-table::
   :header-rows: 1

   * - item
     - release run
   * - commit
     - to be filled from the release run
   * - RTL
     - frozen at commit 9af479b (specification, *RTL freeze*); the release
       commit changes no RTL unless an ECO patch lists it
   * - sign-off command, version
     - to be filled from the release run (the last full runs used 1.6d)
   * - first two lines of ``build/views/MANIFEST``
     - to be filled from the release run

Sign-off verdicts
-----------------

Each level is signed off by ``make signoff``, which runs the sign-off command
on the level's configuration. The design is released signed off only if both
levels give SIGNOFF PASS and the own checks below pass. Otherwise the README
and the MANIFEST say that it is not signed off.

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - release run
     - last run
   * - tile
     - ``signoff/tile.toml``
     - to be filled from the release run
     - SIGNOFF PASS, commit 9af479b
   * - cluster
     - ``signoff/cluster.toml``
     - to be filled from the release run
     - open, commit 9af479b: setup -1.6 ps, static IR drop 3.32% and 3.31%,
       mutants 24 of 30

Own checks
----------

``make signoff`` ends with ``make checks``, the project's scripts for what the
sign-off command does not measure (see *Own checks*).

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - release run
     - last run
   * - scan shift, ``make scan-tile scan-cluster``
     - every chain returns its pattern
     - to be filled from the release run
     - cluster: 54 chains, 91,348 flops, pass, final netlists of commit
       9af479b
   * - four-state reset, ``make reset-tile reset-cluster``
     - no control output unknown after reset
     - to be filled from the release run
     - to be filled from the release run
   * - SLVT share, ``make slvt-tile slvt-cluster``
     - at most 25%
     - to be filled from the release run
     - tile 7.4%, spine 5.9%, commit 4ceef15
   * - floorplan, ``make check-floorplan``
     - the table in *Floorplan and clocking*, section *Floorplan check*
     - to be filled from the release run
     - pass on the placed databases of runs 08 and 09, commit 4ceef15
   * - flat timing, ``make flat-timing``
     - slack at least 0, insertion at most 650 ps, skew at most 120 ps,
       every tile port budget
     - to be filled from the release run
     - fail, sign-off results of commit 9af479b: setup +12.6 ps, hold
       +3.9 ps, insertion 585.5 ps, skew 54.0 ps at SS, tile port budgets
       missed
   * - idle power, ``make idle-power``
     - at most 15% of full load
     - to be filled from the release run
     - 3.3% (6.61 of 197.8 mW), final netlists of commit f8f8c84, no SPEF

Known misses
------------

These stand in ``signoff/pending`` after the last runs. The release run
either clears each or lists it again with its figure.

.. list-table::
   :header-rows: 1

   * - miss
     - last run
     - release run
   * - cluster setup at SS
     - -1.6 ps on ``rx_flit[40]`` to ``u_inbound.flit_in[40]``, commit 9af479b
     - to be filled from the release run
   * - cluster static IR drop
     - 3.32% on ``VDD`` and 3.31% on ``VSS`` against the top grid's 2%,
       commit 9af479b
     - to be filled from the release run
   * - cluster mutants
     - 24 of 30 caught, 26 needed, commit 9af479b
     - to be filled from the release run
   * - tile port budgets in place
     - outputs over by up to 273 ps at SS, inputs short of the early budget
       by up to 4 ps at FF, flat timing on the sign-off results of commit
       9af479b
     - to be filled from the release run

Not run
-------

The last full runs (commit 9af479b) left the following out or ran them in
part, as their notes say. The release run's notes replace this list.

- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted. At the cluster the tiles were
  traced to their pins and not inside.
- DRC: the deck ran on a sample of windows (95 of the tile's 475). The
  memories are black boxes taken as their LEF pins, and the markers of the
  rules that stock blocks break too are not judged.
- Antennas: the kit has no antenna rules.
- Equivalence of the final netlist with the synthesized one and with the RTL:
  compared with ``scan_en`` at 0 only, without the scan outputs. Against the
  RTL, 1,277 of the tile's 63,906 compare points rest on 20,000 random cycles,
  not on a proof.
- Crossings: shift mode was not searched, and the crossings that the
  configurations list with a reason were not verified.
- Timing and power of the memories: typical views only, derated by 10% at SS
  and FF, and power from Liberty and the specification's assumption, so the
  figures that the integration notes mark as estimates stay estimates.
- Power: activity from a run without cell delays, so glitch power is left
  out.
