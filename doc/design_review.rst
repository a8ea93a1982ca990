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
