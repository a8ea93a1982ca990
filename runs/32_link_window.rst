Run 32: the link inputs of the 1.6 GHz cluster
==============================================

Run 30 left the 1.6 GHz grade's flat timing open: hold at FF missed by up to
10.4 ps on ``rx_flit`` inputs and ``step_start``, while sign-off of
``cluster_1600`` passed. This run found the causes on the layout of ebaa492
and reworked the cluster's ECO stage for this grade (commit 1a5e6c1). The
tile of this grade is unchanged: ``build/tile_1600/7_finish.def`` rebuilt
equal to the DEF that run 30 signed off. The 1.4 GHz grade's ECO path is
unchanged too, and ``build/cluster/8_eco.def`` rebuilt equal, line for line,
to release 1.0's.

Each step below was judged by ``signoff run signoff/cluster_1600.toml
--only slack,electrical`` (its own folder) and by the flat timing of both
levels (``scripts/check_flat_timing.sh``) on that run's SPEF and netlist with
the tile's signed-off SPEF, all at 8 threads.

Causes
------

Read from the sign-off reports and SPEF of run 30, in sessions of the
router's timer and of OpenROAD:

- The reference. Flat timing launches the link inputs from the mean arrival
  over every register of both levels, which is 12.6 to 13.0 ps earlier at FF
  than the cluster's own mean (the reference pins' early arrivals: 302.9 ps
  flat, 315.5 ps at sign-off, run 30). This offset is the same for every
  link input, since the capture clocks are the same nets.
- The window. An input's setup slack at SS (s) and hold slack at FF (h)
  trade through hold buffers at the SS-to-FF delay ratio of a hold buffer,
  about 2.1 for BUFx2 and BUFx4 at light load (the kit's tables at 12 fF).
  The window W = s + 2.1 h is what buffers cannot change. Flat hold needs
  h of 13 ps at sign-off, so W must exceed about 27 ps. With SDFHx1 in RVT,
  ``rx_flit[94]`` had W = 33 ps, ``rx_flit[73]`` 39 ps.
- The clock side. The 88 input registers of one link hang on the five leaves
  below ``clkbuf_9_3__f_clk`` and clock 15 ps after the mean at FF and 12 ps
  after it at SS; those of the other link 15 ps before it at FF and 8 ps at
  SS. Moving a leaf earlier gains W only by (2.1 - r) per ps at FF, where r,
  the tree's own SS-to-FF ratio, is 1.6 to 1.8: bypassing the single-fanout
  ``clkbuf_8_4_0_clk`` (19.6 ps at FF, 31.7 ps at SS) would have gained
  about 9 ps of W. It was not made.
- The extraction. The router's ``extract_parasitics`` put the link input
  registers' clock pins 6.6 to 10.6 ps earlier at FF than sign-off's SPEF
  of the same layout (``u_inbound.flit_in[73]`` 370.1 against 380.5 ps),
  and its hold slack on those inputs was up to 10.1 ps better. Its options
  ``-cc_model 10 -context_depth 5``, ``-lef_res``, ``-coupling_threshold
  0.1``, ``-max_res 50`` and ``-exact`` each moved the pin by 0.7 ps at most.
  The database already carries the platform's via resistances (17.2 ohm on
  V1), so they were not the cause: setting them again changed nothing.

Register choice
---------------

Swapping the scan flop of three link inputs on run 30's sign-off SPEF, in a
two-corner session of OpenROAD, gave these windows (ps):

.. list-table::
   :header-rows: 1

   * - register
     - SDFHx1 RVT
     - SDFHx1 SLVT
     - SDFHx4 RVT
     - SDFHx4 LVT
     - SDFHx4 SLVT
   * - ``flit_in[94]``
     - 32.8
     - 44.0
     - 42.5
     - 49.2
     - 48.2
   * - ``flit_in[68]``
     - 51.0
     - 54.2
     - 49.9
     - 57.3
     - 56.9
   * - ``flit_in[73]``
     - 38.8
     - 45.9
     - 44.6
     - 53.4
     - 53.3

The ECO stage now gives each link input register the scan flop of its own
drive or larger, of any threshold voltage, with the widest window, while its
output keeps a setup slack of 30 ps and the flow's 10 ps hold margin (or what
it had). 251 of the 260 registers changed. On sign-off's SPEF every link
input then had W of 46.7 ps or more.

Steps
-----

.. list-table::
   :header-rows: 1

   * - ECO stage
     - sign-off setup, hold (ps)
     - flat setup, hold (ps)
   * - run 30 (ebaa492): first round only, 15 ps of hold margin
     - +6.3, +2.2
     - +5.0, -10.4 (``rx_flit[68]``)
   * - register choice, 15 ps, ``step_start`` under the margin
     - +11.1, +1.1 (a path from ``flit_in[136]``)
     - -0.5 (``tx_flit[177]``), -7.7 (``rx_flit[73]``)
   * - the same with 25 ps
     - -1.6 (``rx_flit[4]``, six hold buffers), +4.4
     - +5.8, -5.0 (``rx_flit[49]``)
   * - 15 ps, and a second round on sign-off's extraction with 16 ps against
       the flat launch, setup goal 3 ps
     - +2.0, +4.4
     - +6.8, -4.2 (``rx_flit[64]``, where hold repair stopped short)
   * - the same, with one hand-placed hold buffer where repair stopped short
     - -0.3 (``rx_flit[57]``), +4.4
     - +5.9, +3.4
   * - the same with a setup goal of 6 ps (1a5e6c1)
     - +2.5, +4.4
     - +5.9 (``tx_flit[177]``), +3.0 (``rx_flit[215]``)

The second round writes the routed DEF, extracts it in OpenROAD with the
platform's rules and cut resistances (``flow/common/extract_rc.tcl``, whose
SPEF equals sign-off's below the header), reads it for both corners, keeps
hold on the link inputs against a launch 16 ps early, repairs hold, puts in
a buffer by hand where repair stops short (the fastest of BUFx2 SLVT, LVT,
RVT that meets hold and keeps the setup goal), moves hold and port buffers
of inputs under the setup goal to faster threshold voltages, and routes the
changed nets again. On 1a5e6c1 it put in 70 hold buffers by repair and 3 by
hand, swapped 73 cells, and left no link input outside its window and no
router violation.

With this, flat timing passes on the grade's layouts for the first time,
including every tile port budget (worst margins +23.7 ps late at SS and
+1.1 ps early at FF, as in run 30). The picture is the cluster's layout with the supply
grid hidden (``runs/32_cluster_1600.png``).

Not done here: the full sign-off, the other own checks and the views of the
grade on this layout; run 33 gives them from a clean checkout.
