Testbench
=========

The top-level testbench ``tb_cluster`` (``tb/tb_cluster.sv``) drives one
``fc_cluster``, instance ``dut``, through its ports alone. It plays the mesh
router at both flit links, the step sequencer and the host's APB3 master, and
it compares every outbound flit with the flits that the reference model
expects. It was written from the specification and the interface notes, not
from the RTL. The same source runs in Verilator and in the four-state
simulator, and the sign-off command runs it once for each ``+test=NAME``.

Environment
-----------

Every clk-domain model samples the cluster's outputs and drives its inputs at
the falling edge of ``clk``, so no input changes near a rising edge and the
bench does not depend on the order in which a simulator wakes its processes.
The APB master drives at the falling edge of ``pclk`` and samples
``apb_pready`` a quarter period before the rising edge that completes the
transfer.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - model
     - behavior
   * - clocks
     - ``clk`` at ``+period_ns`` (0.714 ns by default). ``pclk`` at 10 ns,
       starting 3.217 ns after time 0 so that its edges drift against
       ``clk``.
   * - inbound router
     - Holds no credits while ``rst_n`` is low. Counts ``rx_credit`` pulses
       and sends one flit per credit held, optionally with random idle gaps
       and a pause before a chosen flit.
   * - outbound router
     - Starts every reset with 8 entries free. Takes each flit, returns its
       credit after a fixed delay (2 to 6 cycles) or a random one (1 to 24),
       and keeps the returns in order, one a cycle.
   * - step sequencer
     - Four-phase ``step_start``/``step_done``. It raises ``step_start`` after
       the load has been sent, before its final flit, or before its first
       flit, and lowers it one cycle after ``step_done`` rises.
   * - APB master
     - One process carries out every access and waits for ``apb_pready``
       without a limit of its own (the watchdog covers a hang). A second
       sequence starts an access and then drops it with ``presetn``.

The cases come from the reference model in ``tests/cases/<case>/``, read
with ``$readmemh`` from the project root. The bench fills each array before
reading, so a missing file, a short file, or a file longer than ``meta.hex``
says fails the run with a message instead of running on stale data.

Checks in every run
-------------------

- Every outbound flit and its ``tx_head`` equal the case's expected flit at
  the same position, and ``step_done`` rises only after the last expected
  flit. A flit outside a step's drain, or past the expected count, fails.
- The router never holds more than 8 credits, and the cluster never has more
  than 8 outbound flits outstanding.
- Each inbound credit returns at most 5 cycles after its flit's ``rx_valid``
  cycle. The credits return in order, so the bench matches them to flits with
  a queue of send cycles. The bound is not applied to flits sent before the
  eight initial credits have arrived, to flits sent behind the end of a load
  until ``step_done`` falls, or to flits queued behind those.
- A flit sent behind the end of a load gets its credit only after
  ``step_done`` has fallen.
- ``step_done`` rises only with ``step_start`` high and falls only with it
  low.
- After each step the bench reads the registers. The ``STATUS`` overflow bits
  must equal the case's mask and busy must be clear. The framing count must
  equal the number of packets that a header cut short in the flits sent since
  the last reset or clear, and the unused bits must be 0. ``STEPS`` counts
  the steps and ``TRIPLETS`` equals the case. ``COMPUTE_CYCLES`` must not be
  0, must fit between the load's end and ``step_done``, and must allow at
  most 2 triplets a cycle.
- Overflow bits are then cleared one at a time (write 0, write the lowest
  set bit, write the rest), each write checked by a read.
- ``rx_credit``, ``tx_valid`` and ``step_done`` are never unknown once the
  first reset has acted, and ``apb_pslverr`` and read data never are at the
  end of an access.

A run ends with ``BENCH PASS`` only when no check failed and no step or flit
is left outstanding. The watchdog fails a run after 30,000 ``clk`` cycles
without a transfer on any port, or after 600,000 cycles in all. After 20
failures the run stops. The last line is then ``BENCH FAIL`` with the count.

Runs
----

The cluster's clk-domain registers return to 0 with ``rst_n``, so every run
writes ``CLUSTER_ID``, ``CUTOFF2`` and ``BOX_*`` from the case's
``config.hex`` after each reset.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - run
     - case
     - what it adds
   * - ``workload``
     - workload
     - Both steps with a 2-cycle outbound credit delay, the throughput figure
       and the two power windows below.
   * - ``backpressure``
     - small
     - Random inbound gaps of 0 to 6 cycles and random outbound credit delays.
   * - ``apb``
     - small
     - Reset values of all ten registers. Four patterns through each RW
       register, with unused bits read as 0. Address bits [1:0] ignored.
       Writes to ``ID``, ``STEPS``, ``COMPUTE_CYCLES`` and ``TRIPLETS`` and
       accesses to six unmapped addresses end with ``apb_pslverr``, read data
       0 and no change. Framing count from three cut packets, a zero write
       that leaves it, its clear by bit 16, and saturation at 255 after 300
       cut packets. With a load ended and ``step_start`` low, ``STATUS.busy``
       is set and writes of ``CLUSTER_ID``, ``CUTOFF2`` and ``BOX_*`` are
       refused and change nothing, which the step that follows confirms.
   * - ``reset_clk``
     - small, workload
     - ``rst_n`` alone after an odd and after an even number of accesses. The
       write before it never comes back, and a write in the first ``pclk``
       cycle after it is performed once. Accesses in flight when ``rst_n``
       falls, in setup and in access phase, end with ``apb_pslverr`` (a read
       with data 0) and are never performed. Exactly 8 credits after resets
       of 20, 1 and 3 cycles. ``rst_n`` 300 cycles into the workload's
       compute, with no outbound flit afterwards. ``rst_n`` after 100 of the
       workload's 593 drain flits, after which no flit and no ``step_done``
       may come, eight credits return, ``STATUS``, ``STEPS``, ``TRIPLETS`` and
       ``COMPUTE_CYCLES`` read 0 and both steps of the small case give exact
       forces. ``rst_n`` after two payload flits of a packet, after which the
       rest of the packet arrives without a header and must be dropped with
       its credits returned, and the next load must frame correctly and give
       exact forces. A header offered in the first cycle after ``rst_n``
       rises, then both steps.
   * - ``reset_apb``
     - small
     - ``presetn`` alone after an odd and an even number of accesses. The last
       access clears the framing count, and the count set afterwards must
       survive. The first access after ``presetn``, in its first ``pclk``
       cycle, returns its own data. A step with busy links runs through two
       ``presetn`` pulses, an abandoned read and an abandoned write, each
       followed by an access in the first cycle, and its forces stay exact.
       An abandoned write of ``CLUSTER_ID`` is not replayed over the next
       write. ``STEPS`` and the configuration survive.
   * - ``overflow``
     - overflow
     - Overflow bits of all four tiles and their clearing one at a time.
       Exact forces from full 24-entry lists that mix taken, invalid and
       unloaded entries at every position, and from centers with 0, 1, 2,
       12 and more than 12 accepted neighbors in every tile.
   * - ``small``
     - small
     - Centers with 0, 1 and 2 accepted neighbors, and a halo smaller than
       the step before, with a 6-cycle credit delay.
   * - ``early_start``
     - small
     - Both steps with ``step_start`` raised while the final flit is held
       back, then both with ``step_start`` high before the load starts. While
       the final flit waits for 200 cycles, ``STATUS.busy`` must be clear and
       no flit may leave.
   * - ``reassign``
     - reassign
     - The next step's load sent 20 cycles into compute, then, in a second
       pass, at the first outbound flit. Its flits are held without credits,
       the current step's forces stay exact, and the next step's are exact.
       Each pass must have sent at least one flit into the hold.
   * - ``liquid``
     - liquid
     - Dense liquid-like case with a 4-cycle credit delay.
   * - ``conflicts``
     - conflicts, retires, backlog
     - Scatter conflicts and forwarding in every accumulator bank of every
       tile, where both lanes and the center retire meet, then again after a
       reset with random outbound credit delays. After one more reset, the
       retires case fills lane 0's output buffer in every tile, which
       happens only when lane 0 loses its bank to a retire or to lane 1.
       After a last reset, the backlog case sends every update of its step
       to accumulator bank 0 and merges every halo record back into its own
       tile, so the drain must hold its readouts around the adds.
   * - ``packets``
     - packets
     - The case's packet edge cases, with the framing count checked against
       the bench's own framing of the flits it sent.

Some runs repeat a case's steps from step 0, after a reset or after the last
step. This relies on a case's first step loading everything that the case
reads, which the model's cases do because the cluster starts from unknown
memories.

Figures
-------

The ``workload`` run prints the figures that sign-off records.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - figure
     - meaning
   * - ``triplets_per_cycle``
     - ``TRIPLETS`` over ``COMPUTE_CYCLES`` of the last step, read over APB
   * - ``idle_from_ns``, ``idle_to_ns``
     - 1,100 cycles between the steps, starting 20 cycles after the post-step
       register reads, with no flit on either link
   * - ``full_from_ns``, ``full_to_ns``
     - from 30 cycles after the load's final flit has been sent with
       ``step_start`` high, to 5 cycles before the earliest of the compute's
       end (by ``COMPUTE_CYCLES``), the first outbound flit and ``step_done``.
       The run fails if this leaves fewer than 1,000 cycles.
   * - ``cycles``
     - ``clk`` cycles of the whole run, printed by every run

Bound checkers
--------------

Some rules of the specification can only be seen inside the cluster. The
checkers in ``tb/checks.f`` are bound into the RTL by module name from
``tb/tb_bind.sv``, so every copy of a module gets one and the bench source
stays as it is. Sign-off's bench may not reach inside the design, so the
checkers stay out of the bench lists of ``design.json`` and
``designs/tile.json`` and run in ``make bench-checks`` instead. In a netlist
the bound modules are gone and the binds find no target.

A monitor bound into ``fc_cluster`` sees only the cluster's ports. It arms
every checker when the first ``rst_n`` ends, so a random start state fires
none, and it tells the root gate checkers whether an inbound packet is open
or the cluster still owes an inbound credit. A checker failure prints
``BENCH FAIL`` with the checker's instance, and the monitor adds a last line
``BENCH FAIL`` with the count after the bench's own verdict. After 20 checker
failures the run stops.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - checker, bound into
     - what fails it
   * - ``check_root_gate``, ``fc_spine_port``
     - The tile clock of every tile, edge by edge. It must pulse at an edge
       that captures a write, a readout or ``ctl_start`` at the tile's pins,
       at the two edges before one, from the second edge of ``rst_n`` until
       the first inbound credit after it, from ``ctl_start`` until
       ``step_done`` rises, and until the port has taken eight idle cycles
       since its last transfer. It fails when the clock runs more than 10
       edges past its last reason to be open, an open packet or an owed
       credit included, which is how an idle tile's closed gate is checked.
   * - ``check_end_marker``, ``fc_front``
     - Each end marker that leaves the pair unit. Its slot and ring index
       follow the markers' order since ``ctl_start``, its kept count equals
       the neighbors that left the pair unit for the center and is 12 where
       fetch flagged the center as overflowing, and its pair force valid and
       staging write are low, since a marker carries no two-body force.
       Compute must end with one marker for each home atom, and each neighbor
       must carry its center's ring index and staging index.
   * - ``check_center_ring``, ``fc_center_ring``
     - A center register that takes more than one force word in a cycle from
       the pair unit and the lanes.
   * - ``check_update_fifo``, ``fc_update_fifo``
     - A push into a full lane output buffer without a pop.
   * - ``check_scatter_port``, ``fc_scatter``
     - A readout that meets a position write or a merge add in its
       accumulator bank and names another slot. The bank serves both at the
       write's address, so the readout would return the wrong record.

The specification gives eight idle cycles as the least before a gate
closes and no upper bound. We allow ten edges past the last reason, which is
enough for the spine to close a cycle or two late and still catches a gate
that stays open. A packet for one tile counts as a reason for every tile,
because the checkers do not decode the inbound packets' tile masks.

Running
-------

``make bench`` runs all twelve through the sign-off command. By hand, with
Verilator:

::

   verilator --binary --timing -Wno-fatal -j 4 --top-module tb_cluster \
       -f tb/bench.f --Mdir build/tb/vl -o vtb
   build/tb/vl/vtb +test=workload +period_ns=0.714

The four-state simulator takes the same file list, ``--top tb_cluster`` and
the same plusargs (its command is ``$(SIM)`` in ``tools/tools.mk``).
``tb/bench.f`` names the package first, then the RTL folders and the macro
models' folder as libraries, then the bench. Every other module is found in
the file that bears its name, so the list needs no edit when RTL files are
added or renamed.

With ``-f tb/checks.f`` after ``-f tb/bench.f`` either tool also builds the
bound checkers. ``make bench-checks`` runs all twelve that way in both, and
CI runs it after sign-off's bench. A run passes there with ``BENCH PASS``, no
``BENCH FAIL``, a zero exit and the monitor's ``CHECKERS`` line counting four
root gates, pair units, rings and scatters and a lane buffer per lane, so a
bind that finds no target fails the run.

Results
-------

We ran the bench in Verilator against the RTL during the tile's area
reduction, with the cases that give every tile full lists, overflowing
centers and conflicts in every bank. Wall times exclude the build (35 to 42 s
with 4 threads), and the twelve runs take about 4 s together.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - wall time (s)
   * - ``workload``
     - pass (1.92 triplets a cycle)
     - 0.80
   * - ``backpressure``
     - pass
     - 0.09
   * - ``apb``
     - pass
     - 0.06
   * - ``reset_clk``
     - pass
     - 0.12
   * - ``reset_apb``
     - pass
     - 0.12
   * - ``overflow``
     - pass
     - 0.21
   * - ``small``
     - pass
     - 0.06
   * - ``early_start``
     - pass
     - 0.07
   * - ``reassign``
     - pass
     - 0.38
   * - ``liquid``
     - pass
     - 1.65
   * - ``conflicts``
     - pass
     - 0.42
   * - ``packets``
     - pass
     - 0.07

The RTL's internal assertions were removed at commit 9af479b, because a
random start state fired them before reset in gate simulation of the cluster,
where the tiles run as RTL. The bound checkers above take their place and
are armed only after the first reset.

The reset in mid-drain lengthens ``reset_clk`` to about 0.4 s in Verilator.
Sign-off's bench (``--only design,bench``) passes at both levels with it, 16
of 16 items for the cluster and 15 of 15 for the tile.

Bound checkers
~~~~~~~~~~~~~~

``make bench-checks`` passes all twelve runs in the four-state simulator and
in Verilator, 24 runs in about 10 s after the Verilator build. The checkers
found no fault in the RTL. At every closure of a root gate the tile had taken
nine idle port cycles, and no tile clock ran more than eight edges past its
last reason to be open. In ``early_start`` a tile's gate stays open for 200
cycles while its packet waits for the held final flit, because the spine
keeps a gate open while a packet for the tile is open. We count an open
packet as a load to the tile, which the first version of the checker did not,
and which made it fail that run.

With ``tb/tb_bind.sv`` in the bench lists of ``design.json`` and
``designs/tile.json``, sign-off's design check failed (``bench/inside``, five
places where the bench reaches inside the design). The checkers therefore
run only in ``make bench-checks``.

Each check was seen to fail on a fault planted in a scratch copy of one RTL
file, placed ahead of ``rtl/`` in the library search and chosen by a plusarg.
The copies are not part of the project. Every fault failed the same way in
both tools, and the run passes without it.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - planted fault
     - run
     - first checker failure
   * - root gate enable of tile 0, 1, 2 or 3 stuck at 1 (four runs)
     - ``small``
     - that tile's clock runs 11 edges past its last reason to be open
   * - root gate enable of tile 0, 1, 2 or 3 stuck at 0 (four runs)
     - ``small``
     - that tile's clock stopped at an edge that needs it for reset, reset
       release or a step
   * - pair unit's force valid raised with end markers
     - ``small``
     - the marker counted as a neighbor without a staging write, then the
       marker raising the pair force valid and its count, in every tile
   * - kept count of an end marker one high where three neighbors are kept
     - ``overflow``
     - end marker 5 counts 4 kept neighbors where 3 left the pair unit
   * - pair unit's force word sent to the next center's register
     - ``workload``
     - center register 1 takes 2 force words in one cycle
   * - lane output buffer that never pops
     - ``conflicts``
     - push into a full lane output buffer
   * - inbound hold released when drain begins
     - ``reassign``
     - readout of slot 261 meets a write of slot 5 in bank 1
   * - merge state machine without its reset
     - ``reset_clk``
     - after the reset in mid-drain, a tile clock stopped at an edge that
       needs it for a transfer at its port, and the bench's own ``tx_valid``
       outside a step's drain

Three faults that we tried first never reached their check: two lane
returns to one center in one cycle, a lane buffer with two entries fewer,
and readouts issued beside merge adds. We then asked of each situation
whether a legal stimulus at the cluster's ports can create it. The record
of run 23 gives the probes, searches and planted faults.

- Two lane returns in one cycle cannot arise. The issue register hands a
  pair to one lane in a cycle, the lanes in turn and at least two cycles
  apart, and a lane returns its center force exactly 17 cycles after it
  accepts, with no stall. Over the twelve runs the returns were never
  closer than two cycles, and coverage lists the ring's sum of two returns
  (``fc_center_ring.sv`` line 110) as never reached.
- A lane buffer holding more than one stored update was reached by no run.
  The backlog case keeps bank 0 busy with both lanes and the retires, and
  4,112 generated variants of neighbor counts, banks and empty centers
  tried the same in every tile. No buffer stored more than one update, and
  a bounded formal check of the tile from the pair unit to the scatter
  found none within 57 cycles of a reset. We found no rule that
  forbids it, though, since the same check with the issue times left free
  gives a trace with two stored updates. A buffer of one entry would pass
  every run.
- A readout cannot meet a merge add at a tile's port, because the merge
  holds a read that would reach the port in the cycle of an add, and loads
  wait until ``step_done`` falls. The twelve runs exercised that hold
  twice, and the backlog case exercises it 528 times. A merge without the
  hold passed all twelve runs with the checkers before that case. With it,
  ``conflicts`` fails in this checker and in the bench's own comparison of
  flits.

The three checks therefore stay as guards against faults of these kinds.
With the backlog case ``conflicts`` takes 0.4 s in Verilator and 0.7 s in
the four-state simulator.

At commit 321ed51 the sign-off mutant check caught 25 of 30 mutants of its
general draw and 18 of 20 of its control-logic draw; on the frozen RTL
(commit 9af479b) it caught 24 of 30 and passed its control-logic draw, with one
more root-gate survivor in the sequencer. The list-entry and prefix-count mutants that
earlier cases missed are caught by ``overflow``, and a saturation constant of
the penalty term by the narrow angles of the same case. Of the survivors, the
round-robin ``pick`` mutant only forces a range check on an index that is
always in range, two change only root gate enables, and one raises the pair
unit's force valid for end markers, which carry a zero force. The end-marker
checker catches that one in ``make bench-checks``, but sign-off's mutant check
runs its bench without the checkers, so it still survives there. The other two
(the write pointer and ``not_empty`` of lane 0's output buffer) need a lane 0
update to lose its bank to a retire while its next update arrives. A retire
reaches the bank in the cycles where lane 1 loses instead, so lane 1 fills its
buffer about 1,000 times in ``conflicts`` and lane 0 never does there (at most
twice a tile in ``workload``). Since then the retires case, which the
``conflicts`` run takes after its own, fills lane 0's buffer 32 times in
every tile with nonzero forces, and the round robin's range check is out of
the RTL, as the record of run 14 describes. With that case, ``conflicts``
takes 0.65 s.

The release runs at commit 656f1e5 pass the check at both levels and leave
six survivors at the tile and five at the cluster. The record of run 21 goes
through each of them. None changes a compared output for any stimulus at
the ports, so the cases and comparisons stay as they are. Eight are
equivalent in every state that the design reaches, two only keep a root
clock gate open, and one only changes the order in which an accumulator
bank serves its sources.

Against the port list alone (an empty ``fc_cluster``) every run fails
cleanly. In Verilator, whose undriven outputs read 0, each run ends at the
watchdog, and in the four-state simulator at the unknown ``rx_credit``. During
development we also ran the bench against a behavioral stand-in of the
spine's protocol with one fault at a time (slow credit return, no hold,
early compute, a ninth credit at either link, writable ``STEPS``,
configuration written while busy, overflow cleared as a whole, no framing
count, replay after either reset, no discard after reset, early or dropped
``step_done``, a flipped outbound bit). Each fault failed at least one run.

Limits
------

- The bench does not check forces inside a tile. A wrong force shows only
  when it reaches an outbound flit, which every home and halo record does.
- The credit bound is not checked for flits that follow a hold, because they
  queue behind the held flits.
- ``COMPUTE_CYCLES`` is bounded, not compared, since the model gives no cycle
  count.
- In the committed bench an access in flight when ``rst_n`` falls in its
  access phase must still end with ``apb_pslverr``, although the ``clk`` side
  may already have answered it. The bench of release 1.4 expects the answer
  instead (see *Reset tests (release 1.4)*).
- The bound checkers run only in ``make bench-checks``, not in sign-off's
  bench, gate simulation or mutant runs.
- No run stores more than one update in a lane output buffer, so a buffer
  that is too shallow, down to one entry, passes every run.
- The bench sees neither a tile's clock nor the order in which a bank serves
  lane updates and retires, and it bounds the length of a step without
  comparing it. Mutants that only keep a root gate open, or only delay a
  step by reordering a bank, pass every run.
- The root gate checker takes any open inbound packet as a reason for every
  tile, so a gate that opens for another tile's load passes unnoticed while
  that load lasts.
- The first reset is not checked by the root gate checker, which is armed
  when it ends (at the first inbound credit after it in the bench of release
  1.4). The later resets of ``reset_clk`` and ``conflicts`` are.

Credit overrun tests (release 1.2)
----------------------------------

The tests of the credit overrun check are part of ``eco/credit_overrun.patch``,
which make applies to a copy of ``rtl/`` and ``tb/`` in ``build/eco1/source``.
The committed bench stays as it is, and the ECO levels' sign-off runs the
patched one. Both were written from the interface notes' section *Credit
overrun*, not from the RTL. The twelve runs keep their names and checks, and
every run also compares ``STATUS.credit_overrun`` with the expected value at
each step.

The patched router can send a flit without a credit at a chosen edge, and
fails if it still holds a credit then, so every such flit is an overrun by the
specification's rule. A dropped flit is not framed, is owed no credit and is
not counted as sent, so the credit bound and the credit counts stay exact.
``rst_n`` clears the expected bit and ``presetn`` leaves it.

``+test=apb`` carries the cases, after its existing content:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - expected
   * - a ninth flit while the hold keeps eight buffered
     - ``STATUS`` 0x300, no credit for it, the bit kept by writes of 0 and of
       0x1000F and cleared by a write of 0x200
   * - four loads after it, each sent into the next hold, all eight credits
       spent
     - exact forces and no overrun at any step (the count did not drift)
   * - a write of 1 to bit 9 that takes effect at the overrun's edge, one
       edge after it and one edge before it
     - 0x300, 0x100 and 0x300
   * - a payload flit dropped in the middle of a list packet
     - ``STATUS.framing`` 1 when the re-sent packet's header cuts it, exact
       forces
   * - a header dropped while the packet before it is five flits short
     - its payload completes that packet, no framing count, exact forces
   * - a header dropped at a packet boundary, then two payload flits
     - the payload discarded with its credits returned
   * - ``rst_n`` alone in mid-load with a flit sampled at E2, and with one at
       E3; an access in the first ``pclk`` cycle after each
     - E2: ``STATUS`` 0, eight credits; E3: ``STATUS`` 0x200
   * - ``presetn`` alone in mid-load, a read in the first ``pclk`` cycle after
     - bit 9 kept, step exact

The inbound unit bench (``tb/unit/spine/tb_inbound.sv``, ``make eco-unit``)
drives ``fc_inbound`` at its ports against a reference decoder and checks each
write out of the buffer, the credits, the hold, ``framing_error`` and the
overrun pulse to the cycle: a ninth flit in the hold and two loads after it, a
dropped count header, headers dropped between packets and in a short packet,
payload dropped in a list and in an odd position packet, a dropped
last-flagged header, and flits at E2 and at E3 after a reset.

Planted faults, each in a scratch copy of the patched RTL, were seen to fail:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - failing check
   * - the clear wins over a same-edge overrun
     - ``apb``, the same-edge write: ``STATUS`` reads 0x100, expected 0x300
   * - the pulse tied to 0 at the register file
     - ``apb``: bit 9 never set, 14 errors
   * - the count decremented by ``valid_in`` (a dropped flit counted)
     - ``apb``, the loads after the ninth flit: an overrun flagged in step 0,
       then the watchdog; the unit bench: a pulse with no dropped flit due
   * - the pulse one cycle late
     - ``apb``, the write one edge after: 0x300, expected 0x100; the unit bench
   * - release 1.1.1's RTL
     - ``apb``: bit 9 never set and the ninth flit written; the unit bench:
       the oldest unread flit overwritten

Limits of these tests:

- The bound port checker (``tb/check_cluster_ports.sv``) owes a credit for
  every ``rx_valid`` and frames dropped headers, so after an overrun it takes
  the inbound side as busy until the next ``rst_n``. It reports nothing
  false, but its check that a root gate is not left open is idle for the
  rest of that stretch of ``apb``.
- The top bench fixes the edge of the write's effect against the edge that
  sets bit 9, not each against a port, because the interface notes give no
  sampling edge for reads. The unit bench fixes the pulse's cycle.
- Flits earlier than E2 are covered at the E2 boundary only, since the
  router drives nothing while ``rst_n`` is low.
- A count that drifts shows only once the router spends all eight credits,
  which the loads sent into a hold do. Free-flowing loads would miss it.

Reset tests (release 1.4)
-------------------------

The tests of the reset mend are part of ``eco/reset_mend.patch``, which make
applies over the credit overrun patch to a copy in ``build/eco3/source``. They
were written from the specification's section *Resets* and the interface
notes' section *Registers*. The twelve runs keep their names, and
``reset_clk`` takes the new cases after its existing content. There the
write caught by ``rst_n`` one ``pclk`` cycle into its access phase, about
13 ns after the ``clk`` side answered, must complete with
``apb_pslverr`` 0. The accesses caught in their setup phase still end with
``apb_pslverr``.

The APB cases start an access only where P0, the ``pclk`` edge that samples
its setup phase, and the ``pclk`` edge that completes it lie at least 100 ps
from every ``clk`` edge. The ``clk`` side takes the access at the third
rising edge after P0. E1, E2 and E3 are the first rising edges of the
``clk`` domain out of reset, which comes two rising edges after ``rst_n``
rises.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case in ``reset_clk``
     - expected
   * - read of ``ID`` answered before ``rst_n`` falls, with the first edge in
       reset just before the completing ``pclk`` edge, once with ``rst_n``
       low for 10 cycles and once with a 200 ps pulse
     - ``apb_pslverr`` 0 and 0x4E4A4643
   * - write of ``CUTOFF2`` with ``rst_n`` falling before its answer
     - ``apb_pslverr`` 1, ``CUTOFF2`` reads 0
   * - write of ``CUTOFF2`` and read of ``ID``, each with a pulse between P0
       and the next ``clk`` edge
     - ``apb_pslverr`` 1, read data 0, ``CUTOFF2`` reads 0
   * - write of ``CUTOFF2`` whose setup phase is sampled with ``rst_n`` low,
       taken at E1, at E2 and at E3
     - ``apb_pslverr`` 1, 1 and 0, ``CUTOFF2`` reads 0, 0 and the value
       written
   * - eleven 200 ps pulses in the overflow case's compute, 60 to 90 cycles
       after ``step_start`` and 3 apart, each in a fresh load
     - ``STATUS`` 0 after each, then an exact step with overflow in all four
       tiles
   * - pulses over 0, 1, 2 and 3 rising edges halfway through the workload's
       halo merge, each in a fresh load of step 0
     - no flit and no ``step_done`` after the pulse, then both steps of the
       small case exact

A pulse that no rising edge sees falls 100 ps after a rising edge and is
200 ps wide. One that spans edges rises 300 ps after the last of them. After
every pulse a write of ``CLUSTER_ID`` in the first ``pclk`` cycle must be
performed once, exactly eight credits must return, and ``STATUS``,
``STEPS``, ``TRIPLETS``, ``COMPUTE_CYCLES`` and ``CUTOFF2`` must read 0. A
step after a pulse fails the run if ``step_done`` has not risen 20,000 cycles
after ``step_start``.

The halo merge lies between the end of compute and the first outbound flit,
and there the drain reads every tile back to back. A first pass of the
workload's step 0 gives both cycle counts, and the pulses fall halfway
between them (7,220 cycles after ``step_start``).

Each group of cases can also run alone, as ``+test=reset_answer``,
``reset_pulse_access``, ``reset_settle``, ``reset_pulse_compute`` and
``reset_pulse_drain0`` to ``reset_pulse_drain3``.

``+test=reset_pulse_power_up`` starts without the bench's long reset.
``rst_n`` and ``presetn`` fall together 250 ps before the first rising
``clk`` edge and rise 200 ps later. The checks after a pulse follow, then a
read of ``ID`` and both steps of the small case. Verilator randomizes the
start state with ``+verilator+rand+reset+2 +verilator+seed+N``, and we run
seeds 1 to 8, since one seed can miss a fault. In the four-state simulator
the start is unknown. Sign-off takes twelve runs at most, so this run is in
no design file. ``scripts/bench_checks.py`` runs it with ``--run`` once for
each seed, ``--source build/eco3/source`` and
``--design designs/cluster_eco3.json``. Its option ``--without-checkers``
builds ``tb/bench.f`` alone, as sign-off's bench does.

The patched bench adds one bound checker:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - checker, bound into
     - what fails it
   * - ``check_regfile_answer``, ``fc_regfile``
     - ``response_error`` or ``response_data`` changing while
       ``acknowledge`` stays high, in reset or out of it. The APB side takes
       the answer without a synchronizer once it has seen the acknowledge.

The monitor arms every checker at the first inbound credit after the first
reset, which the cluster returns only once every tile has left reset. Armed
at the rise of ``rst_n`` they would fire on the random state of the power-up
run, whose ``rst_n`` rises before any ``clk`` edge has reset the cluster.
The monitor counts the falls of ``rst_n``, so a pulse between two rising
edges counts as a reset at the next edge for its credit count and for the
root gate checker, and a ``ctl_start`` still at a tile's pins then opens no
step. The ``CHECKERS`` line adds ``register_files=1``, which
``scripts/bench_checks.py`` requires when ``tb/checks.f`` lists the checker.

On the mended RTL the twelve runs of ``designs/cluster_eco3.json`` pass in
Verilator and in the four-state simulator, with the bound checkers and with
``tb/bench.f`` alone, at ``+period_ns=0.714`` and 0.625, and the power-up run
passes for every seed. Before the mend each case fails in both tools and at
both periods:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - first failure before the mend
   * - write answered before ``rst_n``
     - access in flight during rst_n ended with pslverr 1, and the answer
       checker
   * - read of ``ID`` answered before ``rst_n``
     - read of ID answered before rst_n fell ended with pslverr 1 and data
       00000000, expected 0 and 4e4a4643, and the answer checker
   * - write not yet answered when ``rst_n`` falls
     - none, it passes before the mend too
   * - pulse between P0 and the next ``clk`` edge
     - write of CUTOFF2 caught by a short rst_n pulse ended with pslverr 0,
       then register 008 reads 00000555
   * - write taken at E1, E2, E3
     - write of CUTOFF2 taken at E1 after rst_n ended with pslverr 0, the
       same at E2. E3 passes
   * - pulses in compute
     - register 020 reads 00000001, expected 00000000, then 0000000a and
       00000004
   * - pulses in the merge
     - step 0: no step_done 20000 cycles after step_start, over 0, 1 and 2
       edges. The pulse over 3 edges passes before the mend too
   * - power-up, Verilator
     - seeds 1 and 2 hang in step 0, seeds 3 to 6 and 8 read ``STATUS``
       overflow bits, seed 7 passes
   * - power-up, four-state simulator
     - read of 020 returned unknown bits 0000000x

The new cases lengthen ``reset_clk`` from 21,662 to 129,785 cycles at
0.714 ns, and the twelve runs together from about 158,000 to 266,000 cycles.
In Verilator ``reset_clk`` takes 2.5 to 3.4 s instead of 0.4 s. The merge
pulses take about 60,000 of the added cycles and the compute pulses about
35,000.

Limits of these tests:

- The compute pulses meet an overflow flag only because the overflow case's
  first centers overflow 65 to 71 cycles after ``ctl_start``, which the
  ports cannot show. The merge pulses fail the run if a flit has left before
  them, but not if the merge has no readout in flight.
- A random start fails the RTL before the mend on seven of the eight seeds,
  so fewer seeds can miss a fault.
- The APB side's sampling of a changing answer is not modelled. The answer
  checker and the outcome at the pins stand in for it.
- The bound checkers, the power-up run and the single cases run only through
  ``scripts/bench_checks.py``, not in sign-off's bench, gate simulation or
  mutant runs.
