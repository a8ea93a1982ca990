Run 23: the three bound checkers that no run reached
=====================================================

Three of the bound checkers in ``make bench-checks`` had never seen the
situation they guard: two lane returns to one center in one cycle
(``check_center_ring``), a lane output buffer holding more than one stored
update (``check_update_fifo``), and a readout beside a merge add at a tile's
port (``check_scatter_port``). For each we asked whether a legal stimulus at
the cluster's ports can create it. Where one can, a case must show it. Where
none can, the checker stays as a guard against faults of that kind.

The RTL is unchanged. One case was added, ``backlog``, which the
``conflicts`` run takes after a reset at its end, behind ``retires``.

Probes
------

We counted each situation with probes bound into the RTL in a scratch build,
beside the checkers, over the twelve runs. The probes are not part of the
project.

.. list-table::
   :header-rows: 1

   * - count over the twelve runs
     - before (21d0387)
     - with ``backlog``
   * - lane returns to a ring, and cycles with both lanes returning
     - 66,840 and 0
     - 69,864 and 0
   * - least distance between two returns in one tile (cycles)
     - 2
     - 2
   * - most stored updates in a lane output buffer
     - 1
     - 1
   * - cycles with a readout and a port write in one scatter
     - 0
     - 0
   * - merge reads held for an add at the same tile's port
     - 2 (``reassign``)
     - 530 (528 in ``backlog``)

Two returns in one cycle
------------------------

This cannot arise. ``fc_issue`` offers its one issue register to the lane
whose turn it is, so at most one lane accepts in a cycle, and the next take
comes at least two cycles later. A lane returns the center force of a
triplet exactly 17 cycles after it accepts it, because its pipeline has no
stall. The returns of the two lanes are therefore at least two cycles apart,
whatever the lists and positions. Sign-off's coverage agrees. The ring's sum
of two returns (``fc_center_ring.sv`` line 110) is one of the tile's three
branches never reached, before and after this change, and the other two are
saturation limits of the lane's dot product.

More than one stored update in a lane buffer
--------------------------------------------

No stimulus that we could build reaches it, and we could not show that none
can. A lane's buffer stores an update only while the head register in front
of it waits for its bank. Port requests never meet lane updates, and at most
one lane pushes in a cycle, so a bank falls behind only when a retire wins
it. The round robin lets a waiting head lose at most twice in a row, and the
lane's ten credits stop its issue once it holds more than its pipeline and
about one update.

- The ``backlog`` case puts every update of its step into bank 0: 27
  centers a tile, each listing the 8 corners of its CsCl cell, with the
  corners in every fourth halo slot. Both lanes then keep bank 0 busy while
  every fourth center retires into it. Each lane buffer stores one update in
  up to 411 cycles of the step, and never two.
- 4,112 generated variants of the case, each running all four tiles, drew
  neighbor counts from 0 to 12, neighbors in one bank or spread over the
  banks of the centers about to retire, and runs of empty centers that
  retire in a burst. Every variant passed, and no buffer stored two updates.
- A bounded formal check (SymbiYosys, ABC's BMC) of the tile's back end,
  the real pair unit, staging, issue, ring, both lanes and the scatter,
  with the neighbor FIFO's entries free but in the order that fetch gives
  them, found no second stored update in the first 57 cycles after reset.
  The same check finds one stored update at cycle 39, so the bound is not
  idle there.
- With the issue times left free, and only the retires tied to each
  center's last accept, the formal check gives a trace with two stored
  updates at cycle 30. It needs two retires into adjacent banks three cycles
  apart while both lanes push into those banks, which the real issue and
  pair unit did not produce. So no simple rule of the RTL forbids the
  situation.

The checker stays as a guard, but it only sees a buffer that is full, and no
run comes near that. With the lane buffer cut from nine entries to seven or
to one, all twelve runs still pass with the checkers.

A readout beside a merge add
----------------------------

This cannot arise. A merge add reaches a south tile's scatter three cycles
after it leaves ``fc_merge`` and a north tile's four cycles after, and a
readout reaches its scatter three cycles after it issues. ``fc_merge``
holds a read whenever an add would reach the same tile in that cycle
(``add_at_port``).
Position writes come only from a load, and a load waits in the inbound
buffer until ``step_done`` falls, so none meets a drain's readouts.

The twelve runs exercised the hold only twice, because their merged halo
records went to other tiles. The ``backlog`` case names a home slot of its
own tile in every halo record, so each add returns to the tile being read.

Planted faults
--------------

Each fault went into a scratch copy of one RTL file, placed ahead of
``rtl/`` in Verilator's library search, and the twelve runs were run with
the checkers.

.. list-table::
   :header-rows: 1

   * - planted fault
     - before (21d0387)
     - with ``backlog``
   * - ``fc_merge.sv``: read issued without the ``add_at_port`` hold
     - all twelve runs pass
     - ``conflicts`` fails: readout of slot 348 meets a write of slot 0 in
       bank 0, in tile sw
   * - ``fc_center_ring.sv``: lane 1's return not dropped when both lanes
       return for one center
     - all twelve runs pass
     - all twelve runs pass
   * - ``fc_lane.sv``: output buffer of 7 entries instead of 9
     - all twelve runs pass
     - all twelve runs pass
   * - ``fc_lane.sv``: output buffer of 1 entry
     - all twelve runs pass
     - all twelve runs pass

Without the checkers the merge fault also fails ``conflicts`` in the bench's
own comparison, from outbound flit 1 of the backlog case, so sign-off's bench
now sees it too. The other three change nothing that any run reaches.

Sign-off
--------

``make bench-checks`` passes 24 of 24 runs. Sign-off's
``--only lock,design,bench,coverage`` passes at both levels before and after,
with the same figures::

   figures: bench_triplets_per_cycle=1.9226 bench_idle_from_ns=9317 bench_idle_to_ns=10102 bench_full_from_ns=11083 bench_full_to_ns=15810 bench_cycles=26438

.. list-table::
   :header-rows: 1

   * - level
     - bench items
     - lines
     - branches
   * - tile
     - 15 of 15
     - 99.16%
     - 99.14%
   * - cluster
     - 16 of 16
     - 99.08%
     - 98.68%

Sign-off's mutant check draws the same mutants as in run 21 and gives the
same verdicts. The added case catches none that survived before, since none
of the survivors lies in the merge's hold.

.. list-table::
   :header-rows: 1

   * - level, draw
     - run 21
     - this run
   * - tile, all
     - 29 of 30 caught, 1 equivalent
     - 29 of 30 caught, 1 equivalent, survivor 21 (394 s)
   * - tile, control
     - 15 of 20 caught, 1 equivalent
     - 15 of 20 caught, 1 equivalent, survivors 90, 91, 101, 104, 107
   * - cluster, all
     - 26 of 30 caught, 1 set aside
     - 26 of 30 caught, 1 set aside, survivors 14, 20, 24, 30 (1,059 s)
   * - cluster, control
     - 19 of 20 caught
     - 19 of 20 caught, survivor 96

Not checked
-----------

- Whether a lane buffer can store two updates is left open. The formal
  check is bounded and leaves fetch free, and the searches only sample.
- The planted faults and probes ran in Verilator only, not in the four-state
  simulator.
