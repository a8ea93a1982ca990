Own checks
==========

The sign-off command judges most of the design, but it does not trace scan
chains, simulate resets from an unknown state, time the two levels flat, or
measure idle power. We cover those with short scripts in ``scripts/``, run from
the project root. Each exits non-zero on a miss, and also on a missing file, a
missing report section or a run that prints no result, so a check that cannot
run never passes. The simulator and the timer are named by the variables
``SIM`` and ``STA``, which the tool definitions in ``tools/`` give.

``make checks`` runs them on the 1.4 GHz grade's levels into ``build/checks``,
and ``make checks GRADE=1600`` on the 1.6 GHz grade's into
``build/checks_1600``. From release 1.3 the levels of each grade are its spare
cell levels (``tile_eco2`` and ``cluster_eco2``, ``tile_1600_eco2`` and
``cluster_1600_eco2``): release 1.2's tile and credit overrun cluster with
islands of spare cells. Flat
timing takes the grade's constraints and the budgets of the grade's
integration notes, the idle check the grade's configurations, and the reset
check's RTL run the ECO level's patched RTL.

.. list-table::
   :header-rows: 1

   * - script
     - checks
     - limit
   * - ``check_scan_chains.py``
     - every chain of a stitched netlist shifts a pattern through
     - every bit back after the chain's length, with its inversion
   * - ``check_reset_x.py``
     - control outputs after a reset from all-X, on RTL or netlists
     - none unknown
   * - ``check_flat_timing.sh``
     - setup and hold of both levels timed flat, clock tree, tile port budgets
     - slack of 0, insertion 650 ps, skew 120 ps, every budget
   * - ``check_idle_power.py``
     - standard-cell power of the workload's idle and full-load windows
     - idle at most 15% of full load
   * - ``check_cells.py``
     - SLVT share of a netlist's cells (written with synthesis)
     - 25%
   * - ``check_spares.tcl``
     - spare islands' mix, ties, keep-outs, reach, clock leaves; spare table
     - 40 um reach, no spare or tie wire in a band, every input tied
   * - ``compare_wires.py``
     - an ECO's wiring against its start DEF
     - no clock or port net changed, no changed wire in a band
   * - ``compare_views.py``
     - a spare level's tile views against release 1.2's
     - the same LEF, the same arcs; changed values listed
   * - ``stage_gate.sh``, ``stage_gate.tcl``
     - router violations and slack at the end of every stage that routes
     - no marker, no negative setup or hold slack, unless ``signoff/pending`` lists it

Scan shift
----------

The script reads the level's netlist, and at the cluster the tile's netlist
too, and traces each chain from its ``scan_in`` bit through buffers,
inverters, scan flops and the tile instances to the ``scan_out`` bit that it
reaches. The trace gives each chain's length and its inversion, since SDFH
flops have only QN. A chain that stops, forks, loops or holds no flop fails
before any simulation. The script also counts the scan flops (cells with an
``SI`` pin) of the level and of every tile instance in it, and the chains must
hold all of them. A flop left out of the stitch shifts no wrong bit, so only
this count finds it. The simulator then runs ``tb/scan/scan_shift_tb.sv``
on the netlist with the kit's cell models, with ``scan_en`` high and every
clock at 100 MHz. It shifts a different pseudo-random sequence into each chain
for the longest chain's length plus 64 cycles, and compares every bit that
leaves a chain with the bit sent that many cycles before.

The kit ships only RVT models, so the script writes LVT and SLVT copies under
the work folder, renamed and otherwise unchanged. Timing checks stay on, and
their delays are zero.

``make scan-tile scan-cluster`` reads the final netlists (``7_finish.v`` of
the tile, the last stage's netlist of the cluster, ``9_credit.v`` of an ECO
level, ``10_spare.v`` of a spare level, with the tile's for its four copies).

Seen to fail on the placed development tile with one flop's ``SE`` tied low
(34 of 66 bits wrong on chain 0), and with one flop's ``SI`` left open (the
trace stops after 17 flops). On the final netlists it failed with one spine
flop's ``SE`` tied low (25 of 66 bits wrong on chain 50), and with one tile
flop taken out of its chain, its ``SI`` tied low and the next flop's ``SI``
moved to the net it had read (the chains hold 20,582 of 20,583 scan flops).
Before the flop count was added, that last netlist passed.

Reset from an unknown state
---------------------------

``tb/scan/reset_x_cluster_tb.sv`` starts the cluster with every register at X,
runs both clocks, and holds ``rst_n`` and ``presetn`` low for six ``pclk``
cycles, as the top testbench does. It releases ``presetn``, then ``rst_n`` at
the next falling edge of ``clk``, and samples ``rx_credit``, ``tx_valid``,
``tx_head`` and ``step_done`` at every ``clk`` edge and ``apb_pready`` and
``apb_pslverr`` at every ``pclk`` edge for 64 ``pclk`` cycles. Every input is
held at its idle value. ``tb/scan/reset_x_tile_tb.sv`` does the same for the
tile's ``ctl_`` outputs and ``fo_rvalid``, with 84 cycles of ``rst_n``.

``scan_en`` is held at 0 in both harnesses. The simulator runs in four
states with no initial value given, so every register and memory output
starts at X.

With ``--rtl`` the sources are the level's RTL list. Otherwise the script
takes netlists and the kit's cell models, which are pessimistic about X, so a
netlist can fail where its RTL passes. ``make reset-tile reset-cluster`` runs
the RTL and the final netlists of each level, the cluster's last netlist with
the tile's ``7_finish.v`` for its four copies. The netlists from synthesis are
no longer checked, since the final netlists hold the same logic with scan,
clock tree and repair added.

Seen to fail on the development netlists, whose tile status registers and
cluster ``tx_head`` counter have no reset. On the final netlists it failed
with the tile's ``rst_n`` cut at its input buffer, which was tied high
(``ctl_busy``, ``ctl_overflow`` and ``ctl_triplets`` unknown in all 896
samples), and with the cluster's ``presetn`` cut the same way (``apb_pready``
and ``apb_pslverr`` unknown in all 64 ``pclk`` samples, while the ``clk``
outputs stayed known).

Flat timing
-----------

``check_flat_timing.sh`` runs ``flat_timing.tcl`` once for each mode and
corner, on the sign-off run folders of a tile level and a cluster level
(``build/signoff/LEVEL``). The session reads the Liberty files that the tile's
sign-off session read at that corner, links ``fc_cluster`` with its four tiles
from both levels' ``layout/final.v``, reads the cluster's SPEF and the tile's
SPEF once for each instance (``read_spef -path``), the cluster's constraints
of the mode as its sign-off session names them and the memory derates, and
propagates the clocks. It reports setup and hold WNS in both modes at both
corners, and fails on any negative slack. A missing Liberty file, netlist, SPEF
or session script fails it, as does a session script without its lists.

The Liberty files include sign-off's copies of the kit's flop libraries, whose
clock gates have no ``when`` condition on the open-gate fall arc. With the
kit's own files the plain timer carries no clock through a gate whose test
enable is held at 1, so shift mode would leave most registers untimed.

In both modes it also reads the clock arrival at every flop's clock pin in
both levels, memories left out. A flop without a clock fails the check, except
a spare flop (named ``spare_NN_flop_K``, with its clock pin on its island's tie
net), which is counted apart. The latest arrival must be at most 650 ps and the
spread within each clock at most 120 ps.

For each tile it then counts the crossings, the tile pins whose net has a driver
on one side of the boundary and loads on the other, and gives the worst setup
and hold slack through them (``boundary`` lines), scan ports apart. In shift
mode every scan crossing must be timed for both setup and hold, since the
chains pass from the spine through all four tiles.

In both modes it then lists, for each tile, the clock arrival at the
registers on either side of the tile's ports (``port_clock`` lines). They are
found from each port net through the port buffers, scan ports left out, which
gives 531 registers in the tile and 531 in the spine. The lines give each
side's mean, the latest and earliest register and their spread. They are
reported only, since the insertion and skew limits above already cover every
register.

The tile port budgets are read from the integration notes, section "Tile port
budgets". The section must hold a list-table whose first row is a header and
whose other rows give the ports (globs in double back-quotes), the direction
(``input`` or ``output``), the late budget and the early budget in ps, both
counted from the mean clock arrival at the tile's flops, like the tile's own
``set_input_delay`` and ``set_output_delay``. For each of the four instances:

- An input's latest arrival at its first cells inside the tile must be at most
  the mean arrival plus the late budget. Its earliest arrival at the driver
  outside must be at least the mean plus the early budget.
- An output's required time is the worst slack at its loads outside plus the
  arrival at its driver inside. It must leave the outside no more than the late
  budget beyond the setup uncertainty (25 ps). The hold requirement at the pin
  must lie within the early budget and the hold uncertainty (8 ps).

The whole boundary net's wire is charged to the outside, so the budgets are
judged on the safe side. A pin with no load across the boundary is listed and
skipped.

Seen to fail on the placed development databases, which have no clock tree
(insertion 45.8 ns), and on integration notes without the budget section.
``make flat-timing-probe`` runs the check with ``scripts/flat_timing_probe.sdc``
read after the cluster's constraints. In shift mode that asks the first tile's
``scan_in[0]`` link to hold its data for 1 ns, and the target passes only when
the check then fails on that link's hold.

Idle power
----------

The workload run (``+test=workload``) prints ``FIGURE idle_from_ns``,
``idle_to_ns``, ``full_from_ns`` and ``full_to_ns``. We measure both windows
on the final netlists of both levels, with activity from a gate-level run of
the same netlists.

``tools/gate_workload.sh`` writes the cell models as the scan check does and
runs the whole workload on the netlists, which must end with ``BENCH PASS``.
It then runs the workload twice more, once up to the end of each window, with
the simulator counting every net's time at 0 and at 1 and its toggles from
the window's start. Each of these runs writes a SAIF file of exactly its
window (``idle.saif``, ``full.saif``). A VCD of the whole run would have to be
cut afterwards, and even a dump switched on only around the windows slowed
the simulator about sixtyfold (220 s for the first 2.5 us, against 4 s
without a dump). Counting activity slows it about 25 times, so the two window
runs take about four minutes side by side, and each file is under 30 MB.

``check_idle_power.py`` then does the following:

- It reads the windows from the gate-level run's printout and fails without
  ``BENCH PASS``, or when a SAIF file's duration differs from its window.
- It takes the power corner from the ``[power]`` table of the sign-off
  configurations of both levels, includes followed, and uses the typical
  corner (``TT``) where neither names one. Both must name the same corner.
- It writes each net's activity onto every cell and memory pin that the net
  connects, in each instance of the tile. The simulator counts nets, but the
  timer annotates only pins.
- It runs ``idle_power.tcl`` once for both windows: the corner's libraries,
  the netlists linked flat, the functional SDC, the cluster's SPEF and the
  tile's SPEF once for each of the four instances (``read_spef -path``), then
  ``read_saif`` under the cluster's instance and ``report_power`` for each
  window, for the design and for the cells of each level.

The netlists and SPEF files are those that sign-off writes
(``build/signoff/LEVEL/layout/final.v`` and
``build/signoff/LEVEL/parasitics/CORNER.spef``). The check fails when a SPEF
is missing or empty, when the timer stops on it, and when any driver of a
loaded net is left without parasitics or with them only in part. It prints
the counts. Drivers of nets without a load (unused adder carries and tie
cells, 181 in each tile and 6 in the spine) have no parasitics in any
extraction and are not counted against the SPEF.

Standard-cell power is the sum of the sequential, combinational and clock
groups, so macros are left out. Idle power must be at most 15% of full load.
The check also fails when the activity annotates less than half of the pins,
so activity from the RTL run, whose names do not match the netlists, cannot
pass for the netlists' own. The power of the spine's cells and of each tile's
cells is reported beside the limit, and the levels must add up to the
design's figure within 1%.

On the netlists and SPEF of the sign-off runs of commit e474c19 (run 17) the
activity reached 1,714,236 pins, all 730 drivers without parasitics drive no
load, and the check passed.

.. list-table::
   :header-rows: 1

   * - level
     - idle
     - full load
   * - spine
     - 6.567 mW
     - 6.807 mW
   * - each tile (``u_tile_ne``, ``nw``, ``se``, ``sw``)
     - 0.196 to 0.198 mW
     - 52.64 to 53.53 mW
   * - standard cells, 1,100 and 6,620 cycles
     - 7.355 mW
     - 219.67 mW

Idle power is 3.3% of full load. The memories (8.25 mW idle, 370.95 mW at
full load) are left out of both. On the release runs of commit 656f1e5 (run
20) the spine drew 7.760 mW idle and 7.985 mW at full load, each tile 0.169
to 0.171 mW and 50.87 to 51.72 mW, for 8.44 mW against 213.68 mW (4.0%).

Seen to fail with the two windows' activity files swapped (the idle file
lasts 4,726,680 ps against a window of 785,400 ps), with an activity file
from the RTL run (no nets under ``tb_cluster/dut``), with the flattened
names escaped at their dots so that the timer found only the spine's cells
(11% of the pins annotated), and on the development tile driven by a small
bench of its own, which has no clock gating: 1.27 mW idle against 4.71 mW at
load (27%). With parasitics it was seen to fail on run 17's inputs with the
tile's SPEF missing, with the tile's SPEF cut off in the middle of a net
(the timer stops with a syntax error at its end), and with the tile's SPEF
cut after a whole net halfway through the file (256,468 loaded drivers
without parasitics).

SLVT share
----------

``check_cells.py`` counts a netlist's cells by threshold flavor, with tap,
filler and decap cells left out, and fails above 25% SLVT. It reads Verilog
only, so a routed level is checked on the netlist written from its final
database. Seen to fail on the development tile with every RVT cell renamed to
SLVT (76%).

Spare cells
-----------

``make spares-LEVEL`` runs the reach check (``check_spares.tcl``) on a spare
level's final database. It checks every island's mix and masters, that every
input of a spare is on a tie net of its island with at most 16 inputs a tie
cell, that no output drives a net, that no spare cell, tie cell or tie wire
enters a keep-out band, and that every register outside the bands lies within
40 um (Manhattan, between cell centres) of an island's flop and of each other
kind. Registers inside a band are reported with their worst distance and the
reason. Each island must have an ungated ``clk`` leaf within 40 um, and one
that serves the north band also a ``pclk`` leaf. The check writes the spare
table. ``compare_wires.py`` then compares the final DEF's wiring with the
start DEF's, and fails when a clock net or a net with a port changed its
wires, when a start net is gone, or when a changed wire lies in a keep-out
band; it lists every start net that was rerouted.

``make spares-probe-LEVEL`` runs both on bad inputs, and passes only when both
fail: the reach check on a copy of the database with island 00 removed, and
the wiring comparison on a copy of the start DEF with one clock net's first
point moved by a site. Both failed at all four levels (run 36).
``make spares-views-LEVEL`` writes the tile's views from the spare stage, a
corner a session, and ``compare_views.py`` fails on a LEF that is not release
1.2's byte for byte or a timing view with other cells, pins or arcs, and lists
the values that moved. It failed on a copy with the LEF's width and one arc's
type changed (run 36).

The scan and floorplan checks count a spare flop (named ``spare_NN_flop_K``,
with its data, scan and clock pins on a tie net of its island) apart, since
the spare cell rules keep it off every chain; any other scan flop off a chain
still fails them. Both failed on ``tile_eco2``'s 112 spare flops before.

Stage gate
----------

Every stage that routes ends with the gate: the routing stage of each level,
the cluster's ECO stage, and the credit overrun, spare cell and reset ECO
stages. The finishing stage only adds fillers to the routed database, so it
has none. Make calls ``scripts/stage_gate.sh`` through ``stage_gate`` in
``flow/stages.mk``, right after the stage's script, and the stage fails when
the gate fails. The failed stage's stamp (``build/LEVEL/STAGE.sha``) is then
removed, so that the next make runs the stage again instead of taking its
database as built.

The script runs ``stage_gate.tcl`` in the router's timer, one session for
each mode. A session reads the stage's database (``build/LEVEL/STAGE.odb``)
with both corners, extracts it with the kit's rules as the stages do, reads
the mode's constraints, propagates the clocks and derates the memories. The
constraints are the level's own (``constraints/LEVEL_MODE.sdc``) or those of
its kind, so ``tile_1600`` takes ``tile_shift.sdc``, and an ECO level takes
its frozen level's. A cluster is timed with its grade's tile abstract, and
the reset stage with the spare tile's views that it places. The session
reports the worst setup and hold slack at SS and FF, with the endpoint, the
number of failing endpoints and their sum. A tile takes about 16 s for both
sessions and a cluster about 10 s at four threads.

The functional session also reads the router's last report of the stage,
``reports/STAGE/drc.rpt``, or ``drc_round2.rpt`` for the 1.6 GHz grade's ECO
stage, which routes twice. Every marker there is three lines (its type, its
sources and its box), and any other line fails the gate.

Each item that can miss has a key in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - item
     - key
   * - router violations
     - ``route-gate-LEVEL-STAGE-drc``
   * - setup slack
     - ``route-gate-LEVEL-STAGE-setup-MODE-CORNER``
   * - hold slack
     - ``route-gate-LEVEL-STAGE-hold-MODE-CORNER``

``MODE`` is ``func`` or ``shift`` and ``CORNER`` is ``slow`` or ``fast``, as
in ``route-gate-cluster_1600-8_eco-setup-func-slow``. A row gives the key,
then the figure (the marker count, or the worst slack in ps to 0.1 ps) and
its cause. The keys have no colon, so the sign-off command leaves them alone,
and they take no wildcard. A miss fails unless a row lists it, and also when
it is worse than the row's figure, so a new miss cannot hide under an old
row. A row of the stage that names no item, or whose item passes, fails the
gate too, so a row goes once its miss is mended.

The gate also fails where its timing would be incomplete: on a missing
database, report or constraints file, a session that ends without a verdict,
a register whose clock pin gets no rising edge (spare flops, whose clock pin
is on a tie net, are counted apart), and a clock gate whose input is clocked
and whose output gets no rising edge. OpenSTA passes no rising edge through
the kit's ICG while its ``SE`` is held at 1, so that every register behind a
gate would be untimed in shift mode. The router's timer passes it. On every
routed stage so far, no gate and no register was left without a clock in
either mode (960 gates in the tile, 671 in the cluster, a few more with the
spare islands), so shift mode is timed with every register clocked.

The gate times the router's extraction, as the stages do, and not sign-off's.
At the 1.6 GHz cluster the router's extraction clocks the link input
registers earlier than sign-off's (run 32). Setup at SS then reads about
16 ps worse there, which ``signoff/pending`` lists for that grade's cluster
stages, and hold at FF up to 10 ps better, which the gate cannot see. On
``cluster_1600``'s routing stage, hold at FF was +5.3 ps by the gate and
-4.6 ps on the same layout extracted as sign-off does
(``flow/common/extract_rc.tcl``). The ECO stage times that extraction in its
second round.

``make gate-probe-LEVEL`` runs the gate twice on a level's routing stage and
passes only when both runs fail: on a copy of the router's report with one
marker planted, and on the database timed with a copy of the functional
constraints in which ``clk``'s period is cut by a tenth and its hold
uncertainty is 100 ps. On ``tile`` the first failed with one router
violation and the second with setup at -58.95 ps at SS (2,106 endpoints) and
hold at -81.88 ps at FF. CI runs the probe on both grades' tiles. The gate
was also seen to fail on a report with an unknown line, a report cut off
inside a marker, a missing report, database or constraints file, constraints
that stop the session, a row without its figure, a row naming no item, a row
whose item passed, a miss worse than its row's figure, and a copy of the
shift constraints that disabled one clock gate's arc (12 registers
unclocked).

On the layouts of commit 7ab5833 no stage had a router violation, an
unclocked register or a stopped clock gate. The worst slack in ps:

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - func setup SS
     - func hold FF
     - shift setup SS
     - shift hold FF
   * - ``tile``
     - ``6_route``
     - 12.45
     - 10.12
     - 7589.30
     - 12.01
   * - ``tile_1600``
     - ``6_route``
     - 6.20
     - 10.14
     - 7587.77
     - 12.09
   * - ``cluster``
     - ``6_route``
     - 26.88
     - 10.00
     - 101.73
     - 10.00
   * - ``cluster``
     - ``8_eco``
     - 26.88
     - 10.02
     - 101.73
     - 10.02
   * - ``cluster_1600``
     - ``6_route``
     - -12.20 (listed)
     - 5.28
     - 108.98
     - 5.28
   * - ``cluster_1600``
     - ``8_eco``
     - -12.53 (listed)
     - 6.49
     - 108.98
     - 6.49
   * - ``cluster_eco1``
     - ``9_credit``
     - 27.42
     - 10.02
     - 82.41
     - 10.02
   * - ``cluster_1600_eco1``
     - ``9_credit``
     - -12.54 (listed)
     - 6.51
     - 82.41
     - 6.51
   * - ``tile_eco2``
     - ``10_spare``
     - 12.45
     - 10.12
     - 7589.30
     - 12.01
   * - ``tile_1600_eco2``
     - ``10_spare``
     - 6.20
     - 10.14
     - 7587.56
     - 12.09
   * - ``cluster_eco2``
     - ``10_spare``
     - 27.41
     - 10.02
     - 82.40
     - 10.02
   * - ``cluster_1600_eco2``
     - ``10_spare``
     - -12.54 (listed)
     - 6.51
     - 82.41
     - 6.51

Hold at SS and setup at FF held more in every stage.

Hand-off views
--------------

``hand_off.py`` (``make views``) and ``pin_placement.py`` collect the views
rather than judge the design, but they stop on anything that would make the
views wrong, as the integration notes (*Hand-off views*) list. On the sign-off
results of commit 9af479b they were seen to fail on a missing tile SPEF, on the
tile's functional SDC edited after its sign-off run, on the cluster run without
a report, on a DEF pin without its orientation and on a LEF pin rectangle with
two coordinates. Each failure named the file, and the pin or line.

Each grade's views come from its own levels, sign-off runs and flat timing.
``make views`` collects the 1.4 GHz grade's into ``build/views`` and ``make
views GRADE=1600`` the 1.6 GHz grade's into ``build/views_1600``, with their
resolved SDC in ``build/sdc`` and ``build/sdc_1600``. Both folders use the same
file names, because the chip takes either grade's views unchanged. The script
therefore also fails when a resolved functional SDC does not give ``clk`` the
grade's period, and the ``MANIFEST`` names the grade and the period. It was
seen to fail on the 1.4 GHz grade's resolved SDC collected as the 1.6 GHz
grade's, on all six functional files. The 1.6 GHz grade's notes give only where
it differs, so its views hold them as ``integration_1600.rst`` beside the 1.4
GHz grade's ``integration.rst``.

``pin_placement.py`` also holds both grades to release 1.0's outline and pins
for the floorplan check (*Floorplan and clocking*, section *Floorplan check*).
``make floorplan-reference`` writes the die box and every pin shape of the
1.4 GHz grade's placed tile and cluster to ``flow/reference/``. The check
compares the DEF of the stage that it reads with the reference of the level's
kind, to the DEF unit of 0.001 um, and fails on any difference, on a pin that
either side lacks, and on a missing reference or DEF. It was seen to fail on
a tile pin moved by one M6 track, on a cluster die grown by 48 nm and on a
cluster without ``step_start`` (run 29).

Runs so far
-----------

The RTL and the netlists of the design were not ready when these scripts were
written, so they were developed on scratch databases of both levels, placed
and stitched but without a clock tree or routing. The SPEF there was estimated
from placement. Nothing in the table below is a figure of the design.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - scan shift
     - development tile, 10 chains, 755 flops
     - pass
   * - scan shift
     - development cluster with its tiles, 44 chains, 4,120 flops
     - pass
   * - reset
     - tile RTL, and the tile netlist from synthesis (101,805 cells)
     - pass
   * - reset
     - cluster RTL
     - did not compile (two ``fc_tile_port`` modules)
   * - flat timing
     - development cluster and tiles
     - fail, no clock tree
   * - idle power
     - development tile
     - fail, no clock gating
   * - idle power
     - routed cluster and tile netlists, gate-level workload (``BENCH PASS``),
       no SPEF
     - pass, 6.61 mW idle against 197.8 mW at full load (3.3%)
   * - idle power
     - sign-off netlists and typical SPEF of both levels, commit e474c19
       (run 17)
     - pass, 7.355 mW idle against 219.67 mW at full load (3.3%)
   * - idle power
     - release runs' netlists and typical SPEF of both levels, commit 656f1e5
       (run 20)
     - pass, 8.44 mW idle against 213.68 mW at full load (4.0%)
