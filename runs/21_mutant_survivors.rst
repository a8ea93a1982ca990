Run 21: mutant survivors of the release runs
============================================

The release runs of sign-off at commit 656f1e5 passed the mutant check at
both levels, with eleven survivors between them::

   tile 21 (all): rtl/tile/fc_lane.sv:117: g_lane[0].u_lane.carry8_u_j[13] inverted ($dff Q bit 13 of 18)
   tile 90 (control): rtl/tile/fc_mul18.sv:40: g_lane[1].u_lane.u_mul_dot.b_load stuck at 1 as the condition of 'if (b_load)'
   tile 91 (control): rtl/tile/fc_issue.sv:78: '~bank_few' stuck at 1, in the logic of u_front.u_issue.commit_valid
   tile 101 (control): rtl/tile/fc_lane.sv:207: g_lane[0].u_lane.a_load[0] stuck at 1
   tile 104 (control): rtl/tile/fc_mul18.sv:40: g_lane[1].u_lane.g_mul[5].u_mul.b_load stuck at 1
   tile 107 (control): rtl/tile/fc_scatter.sv:114: u_scatter.g_bank[0].last_grant[0] stuck at 1
   cluster 14 (all): rtl/tile/fc_pair.sv:242: '~tag[DEPTH].marker' stuck at 1, in the logic of u_tile_se.u_front.u_pair.force_valid
   cluster 20 (all): rtl/spine/fc_gate_ctrl.sv:23: u_gate_ctrl.gate_en[2] stuck at 1
   cluster 24 (all): rtl/spine/fc_sequencer.sv:58: u_sequencer.state[2] stuck at 0 in 'state == WAKE'
   cluster 30 (all): rtl/spine/fc_cluster.sv:286: '(load_valid & load_tiles[t]) | bus_valid[t]' stuck at 1
   cluster 96 (control): rtl/tile/fc_mul18.sv:40: u_tile_se.g_lane[0].u_lane.g_mul[2].u_mul.b_load stuck at 1

For each we asked, as in run 14, whether a legal stimulus at the cluster's
ports (flits, APB, resets and clocks, with ``scan_en`` low) can make the
mutant change an output that the bench compares with the model. None can:

- eight change no output in any state that the design reaches (tile 21, 90,
  91, 101, 104, cluster 14, 24, 96);
- two keep a tile's root clock gate open, which costs power only (cluster 20
  and 30);
- one changes the order in which an accumulator bank serves its sources,
  which the interface notes leave free, and so only the cycle in which a
  step ends (tile 107).

No case and no comparison was added, and the RTL is unchanged. The sections
below give the reasoning for each group and how we confirmed it.

Emulation
---------

Every mutant was emulated in a scratch copy of the RTL files concerned,
placed ahead of ``rtl/`` in Verilator's library search and chosen by a
plusarg, as the bound checkers' planted faults were. A register mutant was
emulated with its hold path reading the changed output, since a register
with an enable reads as a multiplexer in front of a flop. Probes in the same
copies printed every cycle in which the mutant's logic differs from the
design's where that condition can be named. Each probe was seen to print
once its condition was loosened (the sequencer's probe at every ``DONE``
state, for example), so a silent probe means that the condition never
arose. The copies are not part of the project.

With each of the eleven emulated mutants all twelve runs pass, as they did in
sign-off's own mutant runs, and the design without a mutant passes them too.
The three mutants that the bound checkers guard were also run with
``tb/checks.f`` to show that the emulation takes effect.

Multiplier loads (tile 90, 101, 104, cluster 96)
------------------------------------------------

Each of a lane's seven multipliers takes both operands from registers that
are loaded a cycle ahead of the operation. A load enable stuck at 1 adds
loads in the cycles where the enable is low. The added load can only matter
to an operation in the next cycle whose product is read, but in the
multipliers concerned every such operation is already preceded by a real
load. The schedule in ``fc_lane.sv`` gives, in cycles of the triplet
(``live[n]``):

.. list-table::
   :header-rows: 1

   * - multiplier
     - multiplier operand loaded at
     - operations whose product is read
     - operand held across an operation
   * - m0 (dot product, survivors 90 and 101)
     - accept, 0, 1, 2
     - 0, 1, 2 (dot product and third), 3 (A_j)
     - no
   * - m1
     - 0, 3
     - 1 (E), 2 (A_k), 4 (P)
     - yes, e_j for A_k
   * - m2 (cluster 96)
     - 3, 5, 6
     - 4 (Q), 6 (B_j), 7 (B_k)
     - no
   * - m3
     - 5, 6, 7
     - 6, 7 (T), 8, 9 (G)
     - yes, ~c for G_k
   * - m4
     - 8 to 11
     - 9 to 12
     - no
   * - m5 (survivor 104)
     - 9 to 12
     - 10 to 13
     - no
   * - m6
     - 8, 9, 11
     - 9 to 12
     - yes, ~u_jz for B_k

A lane accepts a triplet at most every four cycles, and the table's cycles
of two triplets never overlap on one multiplier, so no read product ever
comes from an operand that only the mutant loaded. For m0 the added loads
even take the value already held, because the operands register changes
only at accept. Survivor 101 sticks the multiplicand's enable of m0, and
since ``b_load[0]`` is assigned from ``a_load[0]`` we emulated it both
alone and with the multiplier's enable stuck too. Both pass every run.

The multiplier mutants that the same draw caught (tile 110, ``b_load`` of
m2 inverted, caught by ``small``) drop a real load, which no schedule can
hide.

Carry register of lane 0 (tile 21)
----------------------------------

The mutant inverts bit 13 of one of lane 0's ``carry8_u_j`` registers, which
keep u_j of a triplet from ``live[7]`` to its last read. The register holds
through a multiplexer that feeds its output back, so with the output
inverted the stored bit flips in every cycle that it holds. The readers see
the loaded value in the second and fourth cycles after the load and the
inverted one in the first and third. The copies are read only at
``live[9]`` and ``live[11]``, the second and fourth cycles after their load,
and the next triplet's load comes at ``live[11]`` at the earliest, after the
read of that cycle. Every read therefore gets the loaded value.

An emulation that inverts the bit only where it is read, without the
feedback, fails every one of the twelve runs for each of the three axes.
With the feedback, as the mutant is built, all twelve pass for each axis.

Issue unit's ``bank_few`` term (tile 91)
----------------------------------------

``commit_valid`` needs ``row_valid``, and the row register loads only when
the current bank has two or more pairs (``~bank_few``). It is cleared when
the center is done, at ``start`` and at reset. The count of the current bank
is written by that center's end marker, which comes before the row load
because the load waits for ``bank_complete``. The next marker for the same
bank belongs to the center two ahead, which the pair unit opens only after
``bank_busy`` of that bank falls with the current center's done. So
``row_valid`` implies ``~bank_few``, and the term never decides
``commit_valid``. The probe found no cycle with ``row_valid``,
``bank_ready``, ``bank_few`` and a free issue slot in any run.

End marker's force valid (cluster 14)
-------------------------------------

The front writes an end marker into the neighbor FIFO with its 51
displacement bits at zero, so the pair unit's force for a marker is zero
whatever table word it meets. The mutant adds that zero into the
center's own ring register. The probe found no marker with a nonzero pair
force in any run. ``check_end_marker`` catches the mutant in ``make
bench-checks``: with ``tb/checks.f`` the emulation fails ``small`` at the
first marker ("end marker of center 0 raises the pair force valid").
Sign-off's mutant runs do not include the bound checkers, as the
testbench notes say.

Sequencer's ``WAKE`` compare (cluster 24)
-----------------------------------------

``WAKE`` is state code 1. With bit 2 read as 0 the compare also matches code
5, which the state register never holds: the state machine assigns codes 0
to 4, and any other code goes to ``IDLE``. The probe found no code above 4
in any run, resets in mid-compute and mid-drain included. The mutant is
equivalent in every reachable state, and sign-off's proof of it ran out of
time.

Root gate enables (cluster 20 and 30)
-------------------------------------

Survivor 20 keeps tile 2's root gate enable at 1. Survivor 30 sticks the
load and bus term of the south row's write-pending signal, which keeps the
gate control from ever counting the tile idle, so the tile's gate stays open
too (we emulated it for tile 0 and for tile 1). An open gate only lets the
tile's clock run while the tile waits. Its port registers then take idle
values every cycle, which is what the design does while the gate is open
anyway, so no flit, credit, ``step_done`` or register read changes. The
effect is idle power. ``check_root_gate`` fails both in ``make
bench-checks`` ("tile clock runs 11 edges past its last reason to be
open"), but no port shows them.

Scatter round robin of bank 0 (tile 107)
----------------------------------------

``last_grant`` of bank 0 reads as 1 or 3 instead of 0, 1 or 2. The bank still
grants a source in every cycle in which one waits, so the order of service
changes and nothing is lost:

.. list-table::
   :header-rows: 1

   * - last served
     - design's order
     - mutant's order
   * - lane 0
     - lane 1, retire, lane 0
     - retire, lane 0, lane 1
   * - lane 1
     - retire, lane 0, lane 1
     - retire, lane 0, lane 1
   * - retire
     - lane 0, lane 1, retire
     - lane 1, retire, lane 0

Lane 1 can lose bank 0 to lane 0 repeatedly, but not for good: once its
buffer is full the issue unit stops at lane 1's turn, lane 0 runs dry and
lane 1 is served. The interface notes (*Requests that meet*) leave the order
of lane updates and retires to one slot free, since the additions wrap. In
the emulation every flit was unchanged. Both passes of the conflicts case
in the ``conflicts`` run took 2,392 compute cycles instead of 2,387, and
every other step of the twelve runs took the same number as without the
mutant. ``COMPUTE_CYCLES`` is bounded by the bench, not
compared, because the model gives no cycle count. The ``workload`` figure
stays at 1.9226 triplets a cycle.

Sign-off's mutant check
-----------------------

We ran sign-off's mutant check at both levels at commit bb7eaf0, whose RTL,
bench and cases are those of the release runs, to see that the draw and the
verdicts repeat. They do, mutant for mutant. The tile's check took 454 s and
the cluster's 1,037 s with four jobs.

.. list-table::
   :header-rows: 1

   * - level, draw
     - release runs (656f1e5)
     - this run
   * - tile, all
     - 29 caught, 1 equivalent, 1 survived
     - 29 caught, 1 equivalent, 1 survived (21)
   * - tile, control
     - 15 caught, 1 equivalent, 5 survived
     - 15 caught, 1 equivalent, 5 survived (90, 91, 101, 104, 107)
   * - cluster, all
     - 26 caught, 4 survived, 1 set aside
     - 26 caught, 4 survived (14, 20, 24, 30), 1 set aside
   * - cluster, control
     - 19 caught, 1 survived
     - 19 caught, 1 survived (96)

Sign-off's ``--only lock,design,bench,coverage`` passes at both levels at the
same commit. The tile passes 15 of 15 bench items with 99.16% of lines and
99.14% of branches covered, and the cluster 16 of 16 with 99.08% and 98.68%.
``make bench-checks`` passes 24 of 24 runs.

Weaknesses and what was not checked
-----------------------------------

- Ten survivors are equivalent in every reachable state, or differ only in
  the clock of an idle tile, so no test of the ports can catch them. The
  arguments above are by reading of the RTL, with probes over the twelve
  runs. We did not prove them formally, and sign-off's own proofs ran out
  of time at the size of a tile.
- The root gate and end-marker survivors are caught only by the bound
  checkers in ``make bench-checks``, which sign-off does not run.
- The bench does not see the order of service in a bank or the exact length
  of a step. A fault that only slows the tiles (tile 107 cost five cycles in
  2,387) passes every run unless it breaks the bound on ``COMPUTE_CYCLES``.
- The emulations ran in Verilator only, not in the four-state simulator.
