Run 14: mutant survivors in the scatter's round robin and lane 0's output buffer
===============================================================================

The cluster's mutant check on the frozen RTL (commit 9af479b) caught 24 of 30
mutants of its general draw, where 26 are needed, and 18 of 20 of its
control-logic draw. Three of the survivors lie in the tile's force scatter
and lane 0's output buffer::

   survivor 8 (all): rtl/tile/fc_update_fifo.sv:27: u_tile_nw.g_lane[0].u_lane.u_buffer.write_ptr[3] stuck at 1
   survivor 9 (all): rtl/tile/fc_scatter.sv:106: 'pick[s] = 1'b1' stuck at 1 in 'pick[s] = 1'b1', in the logic of u_tile_se.u_scatter.g_bank[2].pick
   survivor 108 (control): rtl/tile/fc_update_fifo.sv:43: u_tile_ne.g_lane[0].u_lane.u_buffer.not_empty inverted

We asked of each whether any legal stimulus at the cluster's ports reaches
the logic that the mutant changes. Logic that none reaches serves no function
and comes out of the RTL. Logic that one reaches gets a test instead, and the
RTL stays.

Round robin (survivor 9)
------------------------

Each scatter bank wrote its grant at a computed index,
``s = (int'(last_grant) + step) % SOURCES``, so elaboration guarded the write
with ``s >= 0`` and ``s < SOURCES``. The mutant fixes the lower bound at 1.
The dividend is never negative, so the remainder lies in 0 to
``SOURCES - 1`` for every value of ``last_grant``, including the value 3 that
the register never holds. The guard is true in every state and for every
input, whatever the ports do. The check's own proof of this mutant ran out
of time.

Fix (commit "RTL: scatter round robin indexes its pick by the source
itself"): each bank walks the sources with a constant index and takes the one
whose number equals the rotated position. There is no computed index left,
so there is no guard. The order of service is unchanged.

- Structural equivalence with SAT of the old and new ``fc_scatter`` (banks as
  black boxes, ``last_grant`` and every input free, no reset assumed) proved
  1,483 of 1,483 points. The same script fails on a copy whose rotation is off
  by one.
- Synthesis of the tile and the equivalence check of its netlist against the
  new RTL: equivalent. Synthesis of both commits gives:

.. list-table::
   :header-rows: 1

   * - figure
     - 2799255 (RTL as frozen)
     - c4b9e39
   * - cells
     - 85,338
     - 85,344
   * - registers
     - 20,583
     - 20,583
   * - cell area (um2)
     - 23,719
     - 23,680

Lane 0's output buffer (survivors 8 and 108)
--------------------------------------------

A lane's update goes to its head register. The buffer behind it takes an
update only when the head was not granted in the cycle that the lane's second
update of a triplet arrives. Port requests never meet lane updates, because
loads wait until ``step_done`` falls and drain starts only when every tile is
idle. So only the round robin can hold lane 0, and it does:

- after a grant to lane 0 the order is lane 1, retire, lane 0, so a waiting
  lane 1 or retire in that bank wins;
- after a grant to lane 1 the order is retire, lane 0, lane 1, so a retire
  wins.

With the issue running one pair every two cycles, lanes in turn, a center's
retire reaches the scatter 21 cycles after its last triplet was accepted,
which is the cycle of a lane's second update. Lane 0's first update then
never meets it, and lane 1 loses instead. This is why the ``conflicts`` run
fills lane 1's buffer 1,012 times in each tile and lane 0's never. When the
issue waits for the pair unit between small centers, the first triplet of a
center can be accepted an odd number of cycles after the last one of the
center before, and lane 0's first update then meets the retire. ``workload`` does
this in tiles sw and nw, but tile nw's one buffered update carries a zero
force, so the mutants' lost or misplaced updates changed no output.

The logic is reachable, so we kept the RTL and added the case ``retires``.
Every tile walks 32 centers of three neighbors, whose halo atoms lie in the
bank where the center before retires. Sign-off allows twelve bench runs, so
the ``conflicts`` run takes the case after a reset at its end, and runs in
0.65 s instead of 0.42 s.

We counted buffer writes with a probe in a scratch copy of the bench, and
emulated the two mutants there by forcing the signals in one tile each. This
is not the sign-off mutant check, which we did not run.

.. list-table::
   :header-rows: 1

   * - run
     - lane 0 buffer writes (sw, se, nw, ne)
     - write pointer bit 3 at 1 in nw
     - ``not_empty`` inverted in ne
   * - ``conflicts`` alone
     - 0, 0, 0, 0
     - pass (missed)
     - not run
   * - ``workload``
     - 2, 0, 1, 0
     - pass (missed)
     - pass (missed)
   * - ``conflicts`` with ``retires``
     - 32, 32, 32, 32, none with a zero force
     - fails at outbound flit 111 of ``retires``
     - fails at outbound flit 192 of ``retires``

Lane 0's buffer never held more than one update in any run, so its write
pointer reaches bit 3 only by wrapping (``retires`` wraps it three times). We
did not prove the largest fill, and the buffer's depth is unchanged.

Not run here
------------

- The sign-off mutant check. Its draw comes from each expression's own text.
  Only the text of the round-robin block in ``fc_scatter.sv`` changed, so the
  draw should keep the other mutants as they are and draw a new one in that
  block for survivor 9. Survivors 8 and 108 should be caught by the
  ``conflicts`` run.
- The physical flow and sign-off on the changed RTL.
