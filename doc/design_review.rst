Design review
=============

The plan was reviewed before design work, independently of its writing and
from the requirements and the plan alone. Each finding below came with a
failing case worked through by hand. A second reading of the plan against the
requirements gave five more cases (S1 to S5). Every fix is in the
specification, and each row names the testbench run (``+test=NAME``) or flow
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two lanes, four accepted neighbors: center n's last force on i lands
       while the pair unit already adds center n+2's two-body force into the
       same register. A plain write of the center force also erased updates
       that earlier centers had added to that slot, and a center with one
       neighbor never wrote its force.
     - serious
     - A ring of four center registers indexed by sequence number, cleared at
       the center's first entry, retired as a read-modify-write add.
     - ``small`` (0, 1 and 2 accepted neighbors), ``workload`` (exact forces
       and rate)
   * - R2
     - ``step_start`` had no order against the last load flit, so a halo
       position written after compute began was fetched stale.
     - serious
     - Compute begins only with ``step_start`` high, the last-flagged packet
       written and the broadcast empty.
     - ``early_start``
   * - R3
     - The 3 by 3 by 2 block loads 144 home and 232 halo slots, so drain read
       136 unloaded records a tile and could add garbage to real atoms.
     - serious
     - Home and halo counts from a count packet in every load; no unit reads at
       or above them.
     - ``small`` (halo smaller than the step before), gate simulation from
       random and all-ones starts
   * - R4
     - A position packet held during compute was released in drain and
       cleared a halo accumulator before the merge read it.
     - serious
     - Inbound packets are held until ``step_done`` falls, and the merge owns
       the broadcast bus in drain.
     - ``reassign``
   * - R5
     - ``rst_n`` alone cleared the ``clk``-side acknowledge with the request
       still set, so the held write was replayed after reset. ``presetn``
       alone invented an access the same way.
     - serious
     - Four-phase handshake (see S3); an access during a ``clk`` reset ends
       with ``apb_pslverr`` and is never replayed.
     - ``reset_clk``, ``reset_apb``
   * - R6
     - With the router holding eight credits through reset, a header flit in
       the first cycle after reset met logic still in reset, was dropped, and
       its credit leaked.
     - serious
     - The router holds no credits in reset; the cluster returns eight once
       its inbound logic and tiles have left reset.
     - ``reset_clk`` (flit in the first cycle after reset, credit count after
       repeated resets)
   * - R7
     - A stage filled to 600 ps misses by 74 ps at SS once the scan flop's
       overhead and 5% OCV are counted.
     - serious
     - About 500 ps of logic and wire a stage.
     - placed timing at SS with scan flops, clock gates, OCV and uncertainty
   * - R8
     - 36 scan chains cannot hold 12,000 to 15,000 flops a tile at the planned
       chain length.
     - minor
     - Chains sized from the first synthesis's flop count.
     - scan shift simulation through every chain
   * - R9
     - Unregistered ``rst_n`` and ``cfg_`` made every reset and box-length
       register a port register spread over the tile.
     - minor
     - Both registered on each side of the boundary, with a short reset
       pipeline in the tile.
     - sign-off clocks check of the tile
   * - S1
     - The load's last flits are still in the mesh when ``step_start`` rises.
       Holding inbound packets from ``step_start`` blocks the last packet, so
       compute never begins and the step hangs.
     - serious
     - The hold starts when the final flit of the last-flagged packet leaves
       the inbound buffer and ends when ``step_done`` falls; reset clears it.
     - ``early_start``
   * - S2
     - Four accepted neighbors, six triplets. Triplet 5 stalls on a full bank
       queue in lane 0 while triplet 6, the last, retires in lane 1. Retiring
       the center at its last triplet sends its force without triplet 5's
       share on i.
     - serious
     - The center retires only when its end marker has passed the pair unit,
       all its pairs are issued and all its issued triplets have returned their
       force on i. Lanes issue only with room for their outputs, so no lane
       pipeline stalls.
     - ``conflicts``, the front end's unit test with a stalled lane
   * - S3
     - ``presetn`` falls just after a toggle request was performed; the
       request copies the stale acknowledge and the access is performed again,
       and a later access completes at once with old data.
     - serious
     - Four-phase request and acknowledge: ``presetn`` clears the request, a
       new request waits for the acknowledge to be low, and during a ``clk``
       reset the acknowledge follows the request with the error flag set.
     - ``reset_apb``, ``reset_clk``
   * - S4
     - After reset the root gate closes while the tile's reset pipeline still
       holds reset, so the first load write reaches logic in reset and is
       lost.
     - serious
     - Every root gate stays open after reset until the tiles' reset
       pipelines have released, and the eight credits are returned only then.
     - ``reset_clk`` (a full step right after reset)
   * - S5
     - ``rst_n`` falls mid-packet; the rest of the packet is still upstream,
       and after reset its payload is decoded as a header.
     - serious
     - A head bit beside the flit in both directions. After reset the cluster
       discards flits, returning their credits, until a head arrives. The
       router ends a truncated outbound packet at reset.
     - ``reset_clk`` (reset mid-packet)

The review also checked and found sound the macro area and the 63% start,
the outline and channels, the macro columns in a 210 um tile, the pin counts
on the tile and south edges, the spine's vertical tracks, the memory widths
and banking, the credit round trip, the tag fields, the force split over the
four tables, the scatter's load, the IR split and the idle power estimate.

One change to the plan came from writing the specification rather than from
the review. The third table holds the derivative of the cutoff term, not its
log derivative, because the log derivative grows without bound toward the
cutoff. The lane needs the same number of multiplies.

The 1.6 GHz grade
-----------------

The plan's section on the 1.6 GHz grade was reviewed before its limits were
locked, and four faults (D1 to D4) were fixed in the plan. Once the first run
at 625 ps had given the cut list (run 28), a second review, independent of
the cut plan, worked it against the requirements, the plan and the grade's
limits, and found four more (E1 to E4). E1 and E2 were closed last, by the
cluster ECO stage of this grade (run 32). The plan that came out adds no
pipeline stage, so no latency, depth or credit bound changed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The handshake at 390 ps cannot close at 625 ps. The cluster's own path
       from ``step_start`` to its register used 279 ps at 1.4 GHz, and
       625 - 25 - 390 leaves 210 ps, about -69 ps.
     - serious
     - The chip retimes ``step_start`` and ``step_done`` in a register beside
       the north edge, and the handshake takes 290 ps like the links.
     - ``cluster_1600`` sign-off; the spine unit bench's retimed steps, with
       one and two registers each way
   * - D2
     - The rule for paths to cut took the tile's 20 ps of slack as room. The
       period shrinks by 89 ps, so an endpoint at +70 ps ends at -19 ps.
     - serious
     - The cut list is every endpoint under 89 ps at 1.4 GHz plus the flow's
       measured optimism, from the sign-off timing of both levels.
     - run 28
   * - D3
     - A cut that changes a latency that the locked testbench checks fails
       both grades from the same commit.
     - minor
     - A cut keeps the ports as specified and adds latency only where it is
       free and within the credit bound.
     - the locked testbench in both grades' sign-off runs; no cut was needed
   * - D4
     - The goal on die area bounds only the area, so a changed outline or a
       moved pin passes it.
     - minor
     - The floorplan check compares the die box and every pin with release
       1.0's, at both levels and both grades.
     - run 29, with a pin moved by one track failing it
   * - E1
     - The link inputs meet only by the flow's figure. At SS the input
       register clocks 65 ps before the mean-arrival reference, with no
       common path credited, which leaves 210.8 ps for a 208 ps path on
       ``rx_flit[94]`` (+2.9 ps in the flow, about -4 ps with the flow's
       optimism), and one hold buffer is 15 to 22 ps at FF.
     - serious
     - The link inputs are judged by sign-off and flat timing. Three hold
       margins of the ECO stage's trimming missed one or the other (run 30).
       The causes (run 32): flat timing launches them 13 ps earlier at FF
       than sign-off's reference; with SDFHx1 in RVT some inputs had too
       narrow a window of setup plus weighted hold; and the router's
       extraction put their clock 6 to 10 ps earlier at FF than sign-off's.
       The ECO stage now gives each input register the scan flop with the
       widest window, and times a second round on sign-off's extraction
       against a launch 16 ps early.
     - ``cluster_1600`` sign-off at SS and FF; flat timing at SS and FF
       (run 32, and the clean-checkout runs of run 33)
   * - E2
     - ``step_start`` gets no early launch in the ECO, and with the flat mean
       12 ps earlier at FF, as at 1.4 GHz, its hold of +7.7 ps would fail
       flat.
     - serious
     - ``step_start`` keeps the link inputs' early launch in the ECO stage of
       this grade, whose handshake budget is the links' 290 ps (run 30 had
       -6.8 ps flat at FF).
     - flat timing at FF (run 32); ``cluster_1600`` sign-off
   * - E3
     - The locked testbench lowers ``step_start`` one cycle after
       ``step_done`` rises, so it cannot run the handshake with the chip's
       registers, and the integration notes still gave 390 ps.
     - minor
     - A case of the spine unit bench runs whole steps through one and two
       registers each way, with the four-phase order checked at the chip's
       side. The grade's integration notes require both registers.
     - spine unit bench, which fails on three planted sequencer faults
   * - E4
     - The cut list's threshold took 7.1 ps of optimism, where the flow was
       8.5 ps optimistic on ``u_outbound.credit_in``, and two rows were
       misnamed (the reset fanout, and synthesis clock gates taken for the
       root gates).
     - minor
     - The threshold is 97.5 ps and the rows are named from their endpoints.
     - run 28; ``cluster_1600`` sign-off

The second review also checked and found sound setup at FF (63 ps or more
left at 625 ps), hold at FF, which does not depend on the period, the tile
port budgets against what each side needs in all four placed contexts, the
APB crossing and reset synchronizers within 625 ps, the depths and credit
bound in cycles, SLVT, idle power, insertion, skew, the IR split and the
outline.

The credit overrun change
-------------------------

The plan's section on the credit overrun check of release 1.2 was reviewed
before the work started, from the requirements, the plan and the released
specification and spine RTL. Five faults (C1 to C5) were fixed in the plan.
The tests named below are those of the patch ``eco/credit_overrun.patch``,
which the ECO levels ``cluster_eco1`` and ``cluster_1600_eco1`` run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The count of credits outstanding subtracted the flits taken, the
       overrun flit among them. A ninth flit in a hold drove the count to -1
       (15 in four bits), after which every step dropped a good flit, and a
       second uncredited flit overwrote the oldest unread one.
     - serious
     - The count subtracts only flits written into the buffer.
     - ``+test=apb``: a ninth flit in the hold, then four loads each sent
       into the next hold, with exact forces and no overrun flagged; the
       inbound unit bench's two loads after a ninth flit. Both fail with the
       count decremented by ``valid_in``
   * - C2
     - Flits offered before the inbound logic leaves reset never reach
       ``valid_in``, so a bench written from "since ``rst_n`` ended"
       expects bit 9 where the design cannot set it. Catching them would need
       a second capture ahead of the link input registers.
     - minor
     - The check holds from the first cycle in which the inbound logic is
       out of reset (edge E3 after ``rst_n`` rises); earlier flits are lost
       without status, as in release 1.1.1.
     - ``+test=apb``: a flit at E2, lost and not flagged, and one at E3,
       flagged; the same in the inbound unit bench
   * - C3
     - No bench could cause an overrun or read bit 9. A clear that wins over
       a same-cycle overrun, or a pulse that never reaches bit 9, would pass
       every check, equivalence included, since it compares against the
       same patched RTL.
     - serious
     - The patched bench's router sends uncredited flits in ``+test=apb``
       and checks ``STATUS`` through a write of 1 at the overrun's edge, one
       edge before and one after, ``presetn`` alone and ``rst_n`` alone.
       The ECO levels' sign-off runs that bench, with coverage and mutants.
     - ``+test=apb``, which fails on a clear that wins, on a pulse tied to 0
       and on a pulse one cycle late; the ECO levels' mutants
   * - C4
     - Copying the changed registers' fan-in cones misses the change or
       breaks the frozen layout: the buffer's entries are enabled through
       clock gates, whose enables a cone traced from D pins leaves as they
       were, while cones traced through clock pins bring in new clock gates.
     - serious
     - The ECO stage edits the netlist: one gate of ``valid_in`` and the
       registered credit flag takes over every load of ``valid_in`` in the
       buffer's write, and the count and status logic is added, with no start
       cell removed.
     - sign-off equivalence and frozen checks of ``cluster_eco1`` and
       ``cluster_1600_eco1``
   * - C5
     - The changed nets were to be routed without repair, but the overrun
       pulse crosses the spine from the south to the north band: unbuffered,
       about 530 ps of delay and 1.26 ns of slew, against the kit's 320 ps
       limit.
     - serious
     - The ECO repairs slew, capacitance and timing of the new nets with
       buffers in free sites of the spine.
     - sign-off slack and electrical checks of both ECO levels; flat timing
       of both grades

The spare cells change
----------------------

The plan's section on the spare cells of release 1.3 was reviewed before the
work started, from the requirements and the whole plan. Two faults were fixed
in the plan. They are numbered S1 and S2 within this change, apart from the
S1 to S5 of the first review.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Islands 80 um apart in the 30 um spine cannot give a 40 um reach: a
       register at the column's east edge halfway between two islands on its
       centreline is 14 + 40 = 54 um from either. The south and north bands
       run the die's whole width with no island region outside the spine, so
       the inbound buffer's registers under the ``rx_`` pins lie beyond every
       island.
     - serious
     - Island sites follow from the reach: every register outside a keep-out
       band lies within 40 um of an island's flop and each gate kind. The
       south band beside the link input band and the north band below its
       port rows are island regions over their whole width. Registers inside
       a band are reached from its edge, and their worst distance is
       reported with the reason. The estimate of cells comes from the
       resulting island count.
     - the reach check (``scripts/check_spares.tcl``) on each changed
       database at all four levels, in CI: worst reach 34.5 to 37.9 um, and
       the worst distance inside each band with its reason (run 36); seen to
       fail on a copy of each database with island 00 removed
       (``make spares-probe-LEVEL``, in CI)
   * - S2
     - Taking the nearest clock leaf and chain for a spare flop ignores the
       domain and the gating. For a sticky status bit in the north band the
       nearest leaf may be a ``pclk`` leaf (a one-cycle ``clk`` pulse is
       mostly missed, and the crossing is unlisted), or a ``clk`` leaf behind
       the register file's write gate (the bit is clocked only in write
       cycles), and the nearest chain may be the ``pclk`` chain.
     - serious
     - A spare flop takes the leaf of the clock and clock gate that its
       function needs, or the island's spare clock gate, and a chain of its
       own clock. The spare table gives each island's nearest ungated ``clk``
       leaf and, in the north band, its nearest ``pclk`` leaf, with their
       distances.
     - the spare table's leaf columns, checked by the reach check, which
       fails an island with no ungated ``clk`` leaf within 40 um (it failed
       islands 00 and 08 of the clusters before the stage placed islands near
       such leaves, run 36); the rules for a later fix in the floorplan notes
       (*Using a spare*), worked through the final islands
