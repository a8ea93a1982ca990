Run 34: the credit overrun ECO on the released cluster databases
================================================================

We wrote the ECO stage (``flow/eco/credit_overrun.tcl``) against the routed
cluster database of each grade, rebuilt from the design files of release
1.1.1, and judged each trial by the router's timing of the changed database
against the start database's, by a comparison of every net's routing in the
two DEF files, and at the end by sign-off's checks. Figures marked "router"
come from the layout tool's extraction, which reads the 1.6 GHz link inputs
about 15 ps more pessimistically than sign-off (run 32). The trials were made
at 1.6 GHz, where the margins are thinnest, and the last one at both grades.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - trial
     - what changed
     - result
   * - 1
     - New logic placed beside ``valid_in`` at the south edge; six new
       registers on the leaf of ``u_outbound.credits``, the nearest flop
       outside the link input registers
     - Overrun pulse -8.9 ps (router). The leaf became 19 ps later at SS
       (594.2 to 613.6 ps), for its own registers too. The detailed router
       rerouted six link input nets (``rx_flit[68]``, ``rx_flit[73]`` and
       four hold buffer nets), and ``rx_flit[47]`` lost 0.5 ps
   * - 2
     - The new registers on a leaf buffer of their own, a copy of the
       neighbour's, on its parent net
     - Pulse -40.3 ps and ``credit_ok`` to ``buffer_ready`` -8.2 ps, since
       that branch is late; ``rx_flit[47]`` 1.0 ps slower in its hold buffer
       chain, whose wires the router had moved
   * - 3
     - No new cell or new pin on any net with a pin below 10 um above the
       link input band (18.6 um at 1.6 GHz, 17.0 um at 1.4 GHz). The write
       gate goes on the deepest net of ``valid_in``'s buffer tree that reaches
       every load of the buffer's write (``net6398`` at y = 147 um, below
       the buffer); the count reads a copy of ``rx_credit`` loaded from the
       credit's next value where that net runs clear of the band; the clock
       branch, scan links and scan enable net are taken clear of it too
     - A list slip put the north register on the south chain and clock:
       -131 ps. Found by the path report and fixed
   * - 4
     - The same, with the registers on their own edges
     - Pulse -15.5 ps: repair of the new nets had spent its passes on the
       link input paths, which it may not change
   * - 5
     - The link inputs left out of that repair by a false path, removed
       again before the final reports
     - Every new path met (router); link input paths within 0.01 ps of the
       start database; no link input net rerouted

The edit
--------

Each grade's stage ends with these lines (1.6 GHz; the 1.4 GHz grade's write
gate sits on ``net4711`` at y = 115.8 um, its new registers go ahead of
``u_inbound.read_ptr_data[9]`` and ``g_port[3].u_port.cfg_cutoff2[21]``, and
repair adds five cells)::

   eco: 259 link input registers, their paths up to y = 18.63 um
   eco: write gate on net6398 at 194.886 147.15, before 4 loads that reach 5
   eco: credit_returned loaded from net2768
   eco: leaf buffer BUFx8_ASAP7_75t_L on clknet_10_5__f_clk, beside clkbuf_leaf_135_clk
   eco: 7 registers on clknet_credit_clk, ahead of u_merge.push_flit\[203\]$_SDFF_PP0_ in its chain
   eco: 1 registers on clknet_leaf_159_clk, ahead of u_sequencer.steps_upper_next\[14\]$_DFF_P_ in its chain
   eco: 42 cells added by the edit
   eco: 4 cells added by repair
   eco: 0 router violations
   eco: every start cell in place, 46 cells added

The scan flop has only QN, so the edit works on complements: the write gate is
an OR2 of ``valid_in``'s complement and ``credit_ok``'s QN, which is the AND of
the two. The buffer's loads of ``valid_in`` lie below one buffer of its tree
(four loads of ``net6398`` reaching five gates), and the scan link to
``u_inbound.buffer_flit[0][126]`` stays on the net above. Comparing every
net's routing in the start and changed DEF files, 59 nets changed at 1.6 GHz
and 88 at 1.4 GHz besides the new ones, none of them a link input net or a
clock net that reaches a link input register.

Equivalence
-----------

The first edit loaded a copy of ``rx_credit``'s register, which the RTL did
not have. Sign-off's ``equiv`` and ``rtl`` checks proved that netlist (they
pair copied registers), but the equivalence checker of CI found no partner
for the copy and gave no answer after 843 s, where the frozen level proves in
8 s. The patch now gives the RTL that copy, ``credit_returned``, registered
beside the count, and the checker proves both changed netlists against the
synthesized patched RTL in 8 s each.

Sign-off checks before the release runs
---------------------------------------

On the 1.6 GHz level (``--only``, in the working checkout): design, size,
equiv, rtl, structure, crossings, frozen (7 of 7, 46 cells added, none
removed, moved or resized, 105 nets rerouted), placement, routing, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, gatesim,
macros, grid, power, ir and lvs passed. The DRC run was stopped unfinished to
free the machine for the release runs, which run it.

.. list-table::
   :header-rows: 1

   * - figure, 1.6 GHz cluster
     - release 1.1.1 (rebuilt here)
     - with the ECO
   * - setup slack, SS
     - +2.5 ps (``rx_flit[64]``)
     - +4.0 ps (``rx_flit[64]``)
   * - hold slack, FF
     - +4.4 ps (``tx_flit[199]`` scan input)
     - +4.4 ps
   * - worst link input hold, FF
     - +15.8 ps (``rx_flit[215]``)
     - +15.7 ps
   * - port reference register at SS
     - ``u_inbound.buffer_flit[6][222]``, 530.38 ps
     - ``u_outbound.queue_flit[7][248]``, 530.42 ps

The link input paths keep their cells and wires, yet every one gained 1.5 ps
of setup at SS. Sign-off puts the port delays on the register nearest the
mean clock arrival, and the eight new registers moved that mean by 0.05 ps,
enough to pick another register with another common clock path.

Release 1.1.1's committed bench (``make locked-bench-LEVEL``) passes its
twelve runs on the patched RTL and, in sign-off's gate simulation, on the
synthesized and the changed netlist of both ECO levels.
