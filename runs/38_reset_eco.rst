Run 38: the reset ECO on the spare levels of both grades' clusters
===================================================================

Release 1.3's spine had two reset defects. A ``rst_n`` pulse with fewer than
three ``clk`` edges inside it reset the spine for the synchronizer's two edges,
while each tile entered reset four edges after the spine's first, so the
spine's registers for the tile outputs took work begun before the reset. And in
reset the register file loaded the error answer whatever the acknowledge, so
an answer already given changed while the APB side could sample it. Writing
the tests showed a third case of the first cause: the APB request's
synchronizer has no reset, so after a pulse that no ``clk`` edge sees, an
access begun before it reached the register file only after the release and
was performed.

The mend (``eco/reset_mend.patch``, over the credit overrun patch):

- ``fc_spine_port`` holds ``read_rvalid``, ``busy``, ``overflow`` and
  ``triplets`` in reset until ``tiles_ready``.
- ``fc_regfile`` keeps ``response_data`` and ``response_error`` in reset while
  the acknowledge is high.
- ``fc_reset_ctrl``'s new register ``requests_settled`` is low in reset and for
  two cycles after the release, and ``fc_regfile`` refuses an access performed
  before it rises.

Tests
-----

The cases of the patched bench's ``reset_clk`` run and the power-up run, with
the bound checkers (``make reset-bench-checks``, ``make reset-power-up``), in
Verilator and the four-state simulator at 0.714 and 0.625 ns:

.. list-table::
   :header-rows: 1

   * - case
     - release 1.3's RTL
     - mended RTL
   * - pulses over 0, 1 and 2 edges in the halo merge
     - ``no step_done 20000 cycles after step_start, 0 of 10 outbound flits``
     - pass
   * - pulse over 3 edges (control)
     - pass
     - pass
   * - 200 ps pulses in the overflow case's compute
     - ``register 020 reads 00000001, expected 00000000`` (then 0xa, 0x4)
     - pass
   * - read of ``ID`` answered before ``rst_n`` falls
     - pslverr 1, data 0; the answer checker fires (``answer changed from 0
       4e4a4643 to 1 00000000 while acknowledge was high``)
     - pass
   * - write caught by a pulse between P0 and the next ``clk`` edge
     - performed (``register 008 reads 00000555``), pslverr 0
     - pass
   * - writes taken at E1, E2 and E3 out of reset
     - E1 and E2 performed with pslverr 0
     - pslverr 1, 1, 0 as specified
   * - power-up pulse, seeds 1 to 8
     - 7 of 8 seeds fail (hang or ``STATUS`` bits)
     - pass
   * - the other eleven runs and the rest of ``reset_clk``
     - pass
     - pass

``reset_clk``'s in-flight write that the ``clk`` side answered 13 ns before
``rst_n`` fell now expects pslverr 0, as the interface notes give. The run grew
from 21,662 to 129,785 cycles.

ECO stage
---------

``flow/eco/reset_mend.tcl`` edits ``build/cluster*_eco2/10_spare.odb``. The
first edit put one AND gate per port between ``reset_n`` and the five
registers' reset pins: at 1.6 GHz the reset path to them, which crosses the
spine from the north synchronizer, lost 82 ps in the gate and its slew, and
setup fell from -12.5 to -35.7 ps on the router's extraction. A gate beside
each register, driving one pin, left setup at -12.6 ps, the link input paths'
figure before the edit. The first settle signal was ``release_count >= 2``
taken straight from the count: its path into the write decode missed setup by
65.5 ps at 1.6 GHz (``u_regfile.framing_count[5]``), so the RTL registers it
beside the register file. With the count's decode placed at the register file,
the count's QN nets carried the wire, and ``u_inbound.rx_credit``, which reads
the count for the credit return, missed by 24.6 ps at 1.4 GHz; the decode now
sits beside the count.

.. list-table::
   :header-rows: 1

   * - figure (stage gate, router's extraction)
     - 1.4 GHz before
     - 1.4 GHz after
     - 1.6 GHz before
     - 1.6 GHz after
   * - cells added (edit, repair)
     -
     - 96, 5
     -
     - 96, 5
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - setup at SS, func
     - +27.41 ps
     - +27.38 ps
     - -12.54 ps (listed)
     - -12.59 ps (listed)
   * - hold at FF, func
     - +10.02 ps
     - +10.02 ps
     - +6.51 ps
     - +6.48 ps
   * - setup at SS, shift
     - +82.4 ps
     - +49.4 ps
     - +82.4 ps
     - +43.9 ps

.. image:: 38_cluster_eco3.png
   :alt: cluster_eco3 after the reset stage, supply grid hidden

Every start cell kept its place and master. The new register joins the clock
leaf and scan chain of ``u_regfile.acknowledge``.

Equivalence
-----------

The changed netlists first gave no answer after 870 to 925 s (INCONCLUSIVE),
with either synthesis's hints. Splitting the edit showed the tile output part
proven in seconds and the answer part stuck: the answer registers are named
``$_SDFFE_PP0P_`` in the start netlist but ``$_DFFE_PP_`` by the synthesis of
the patched RTL, and the checker reads that suffix. ``tools/eqcheck.sh`` now
gives such a register the name of the level's own synthesis in its copy of the
netlist (33 renamed, 0 at every other level), and both changed netlists are
proven equivalent to the synthesized patched RTL in about 12 s.

Sign-off
--------

Full runs with ``--record`` in the working checkout, one level at a time
(two side by side came within 2 GB of the machine's memory and the second was
stopped and run again later), on the layouts built from this checkout's design
files, and ``make checks`` of each grade on their results:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, hold (sign-off)
     - figures
   * - ``tile_eco2``
     - SIGNOFF PASS, 29 checks
     - +19.5 ps, +10.9 ps
     - as run 37
   * - ``cluster_eco3``
     - SIGNOFF PASS, 30 checks
     - +20.2 ps, +9.3 ps
     - 101 cells added, 238 nets rerouted; mutants 26 of 30 and 19 of 20;
       lines 99.1%, branches 98.7%; IR drop 1.87% and 1.88%
   * - ``tile_1600_eco2``
     - SIGNOFF PASS, 29 checks
     - +10.4 ps, +9.9 ps
     - as run 37's partial runs
   * - ``cluster_1600_eco3``
     - SIGNOFF PASS, 30 checks
     - +3.9 ps, +4.5 ps
     - 101 cells added, 214 nets rerouted; mutants 26 of 30 and 19 of 20;
       IR drop 2.16% and 2.17%

Own checks (``make checks`` and ``make checks GRADE=1600``; before, run 37):

.. list-table::
   :header-rows: 1

   * - check
     - 1.4 GHz
     - 1.6 GHz
   * - flat timing, func
     - setup +17.6 ps (+18.3), hold +9.3 ps at FF
     - setup +7.2 ps (+7.0), hold +3.4 ps at FF (+4.1), at
       ``u_inbound.flit_in[215]``
   * - flat timing, shift
     - setup +58.7 ps (+91.6), hold +9.3 ps; 0 unclocked, 96 of 96 scan
       crossings timed
     - setup +54.7 ps, hold +3.4 ps; 0 unclocked, 96 of 96 scan crossings
       timed
   * - flat timing probe
     - failed as it must (shift hold at ``u_tile_ne/scan_in[0]``)
     - failed as it must
   * - tile port budgets
     - +30.2 ps late, +18.1 ps early
     - +23.5 ps late, +1.1 ps early
   * - idle power
     - 4.0% (8.47 of 213.72 mW)
     - 4.0% (9.16 of 228.78 mW)
   * - scan shift
     - every chain returns its pattern; bit 50 has 1,788 flops (1,787)
     - every chain; bit 50 has 1,796 flops (1,795)
   * - four-state reset, SLVT, floorplan, spares
     - pass; spine SLVT 8.8%
     - pass; spine SLVT 13.1%

The shift-mode setup fell by about 33 ps at both grades, on the answer
registers' D inputs, which now take the hold and settle gates. The 1.6 GHz
grade's flat hold moved from +4.1 to +3.4 ps on a link input register, whose
nets the reset stage did not change; this was not traced further.

``make views`` collected the 1.4 GHz grade's views from these runs (51 files,
every resolved SDC read back with sign-off's slack at every endpoint).
``make views GRADE=1600`` collected the 1.6 GHz grade's (52 files, read back
the same way). Both MANIFESTs say both levels SIGNOFF PASS and the flat timing
passes.

Not run: ``signoff run --release``, ``make signoff`` as one command from a
clean checkout, and CI's script on this machine (each of its new steps was run
through make).
