Nightjar-FC releases
====================

A release hands the cluster to chip integration as the views that
``make views`` collects, with the integration notes. Only the main branch
reaches chip integration, so each release is named by its commits below:
the commit whose design files were laid out and signed off, the commit of
its release notes, and the runs that signed it off. A later commit that
changes only documents and records leaves the release's views as they are.

.. list-table::
   :header-rows: 1

   * - release
     - design files
     - release notes
     - signed off by
     - what changed
   * - 1.0
     - 656f1e5
     - 61366ad
     - release runs at 656f1e5 (run 20); ``make signoff`` from a clean
       checkout of bb7eaf0 (run 22)
     - first release
   * - 1.0.1
     - 656f1e5
     - 194b9a4
     - record runs at e041c3f (run 24); ``signoff run --release`` at both levels from a clean checkout (run 27)
     - hand-off documents and views only: integration notes from the release
       layouts, resolved constraints, records, DRC window coverage
   * - 1.1
     - ebaa492
     - 7c03efc
     - 1.6 GHz grade: record runs (run 30); 1.4 GHz grade: runs 24 and 27 on
       the same layouts (run 31)
     - the 1.6 GHz grade, with the flat timing of that grade open
   * - 1.1.1
     - 1a5e6c1
     - 464bed8
     - ``make signoff`` and ``make signoff GRADE=1600`` from a clean checkout
       of b75699b (run 33)
     - the 1.6 GHz cluster's ECO stage closes the grade's flat timing; both
       grades signed off from one commit
   * - 1.2
     - dc96ddb
     - f2bea61
     - ``signoff run --release`` at ``tile``, ``tile_1600`` (dc96ddb),
       ``cluster_eco1`` and ``cluster_1600_eco1`` (fad255a) from a clean
       checkout (run 35)
     - the credit overrun check, ``STATUS`` bit 9, as an ECO on the released
       clusters of both grades
   * - 1.3
     - 8e70bfd
     - not released
     - partial runs only (run 37)
     - spare cells in the tile and cluster of both grades; carried by 1.4
   * - 1.4
     - d3128c1
     - 7b12683
     - full runs with ``--record`` of ``tile_eco2``, ``cluster_eco3``,
       ``tile_1600_eco2`` and ``cluster_1600_eco3`` in the working checkout
       (run 38); no ``--release`` run
     - the reset mend, as an ECO on release 1.3's spare clusters of both
       grades

Release 1.4
-----------

Release 1.4 mends two reset defects of the spine in both grades, and carries
release 1.3's spare cells, whose own release runs were never made. It changes
what ``rst_n`` does, as the interface notes give (*Registers*, *Resets*), and
no pin, outline, supply, clock or latency in cycles.

- A ``rst_n`` pulse with fewer than three ``clk`` edges inside it reset the
  spine for two edges, while the tiles entered reset four edges after the
  spine's first, so work begun before the reset reached the spine: the next
  drain hung, or ``STATUS`` showed overflow that no step set. The spine now
  holds its registers for the tile outputs in reset until the tiles' reset
  release.
- In reset the register file loaded the error answer while the acknowledge
  was high, so the APB side could capture a torn answer. It now keeps an
  answer already given.
- The request's synchronizer has no reset, so after a pulse that no edge saw
  an access begun before it was performed after the release. A new register,
  ``requests_settled``, holds off accesses for two cycles after the release;
  such an access ends with ``apb_pslverr`` and is never performed.
- The change is a second patch (``eco/reset_mend.patch``) over the credit
  overrun patch, and a scripted stage (``flow/eco/reset_mend.tcl``) on release
  1.3's spare level of each grade's cluster: the levels ``cluster_eco3`` and
  ``cluster_1600_eco3``. The tiles are release 1.3's ``tile_eco2`` and
  ``tile_1600_eco2``. Every earlier ECO and the spare stage are still part of
  the build, since the reset stage starts from their result.
- CI now fails a routing or ECO stage on a router violation or negative slack
  that ``signoff/pending`` does not list, and the flat timing check times
  shift mode with sign-off's copies of the flop libraries and fails on an
  unclocked register or an untimed scan crossing of a tile boundary there.

Release record
~~~~~~~~~~~~~~

The figures come from run 38: full sign-off runs with ``--record`` in the
working checkout, one level at a time, and ``make checks`` of both grades on
their results.

.. list-table::
   :header-rows: 1

   * - item
     - 1.6 GHz grade
     - 1.4 GHz grade
   * - sign-off (run 38)
     - ``tile_1600_eco2`` and ``cluster_1600_eco3`` SIGNOFF PASS
     - ``tile_eco2`` and ``cluster_eco3`` SIGNOFF PASS
   * - cluster timing, sign-off
     - setup +3.9 ps, hold +4.5 ps
     - setup +20.2 ps, hold +9.3 ps
   * - flat timing
     - setup +7.2 ps, hold +3.4 ps at FF; shift +54.7 ps and +3.4 ps
     - setup +17.6 ps, hold +9.3 ps at FF; shift +58.7 ps and +9.3 ps
   * - reset ECO
     - 101 cells added, 214 nets rerouted (goals 120 and 400), none removed,
       moved or resized
     - 101 cells added, 238 nets rerouted (goals 120 and 400), none removed,
       moved or resized
   * - own checks
     - all pass
     - all pass
   * - views
     - ``make views GRADE=1600``: 52 files, every resolved SDC read back with
       sign-off's slack
     - ``make views``: 51 files, every resolved SDC read back with sign-off's
       slack

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No ``signoff run --release`` was made and ``make signoff`` was not run from a
  clean checkout as one command. The runs were made in the working checkout,
  whose design files are those of the commit that this record names.
- The stage gate times each stage on the router's extraction, which clocks the
  1.6 GHz cluster's link input registers earlier than sign-off's does: setup
  reads -12.2 to -12.6 ps there (listed in ``signoff/pending``, +3.8 ps on
  sign-off's extraction), and hold at FF reads about 10 ps better than
  sign-off's, so the gate cannot see a hold miss of that size on those paths.
  A pending row covers its whole item, so a smaller miss elsewhere hides under
  it.
- The reset cases are placed by the RTL's present timing (the compute pulses
  meet the overflow flags 65 to 71 cycles after start; the drain pulses fall in
  the halo merge), which the ports cannot confirm. A hang ends ``reset_clk``,
  so later cases of the run are not reached on faulty RTL. The power-up run and
  the bound checkers run only through ``make reset-power-up`` and
  ``make reset-bench-checks``, not in sign-off's bench, gate simulation or
  mutants. The APB side's capture of a changing answer is not modelled.
- An access whose request reaches the ``clk`` side within two cycles of the
  reset's release is refused, also when it began after ``rst_n`` rose.
- The spare tables committed with release 1.3 were of the spare stage before
  its last change; they are now written again from the final layouts.
- Those of release 1.3 and 1.2 below stand, but the release runs of 1.3.


Release 1.3
-----------

Release 1.3 was not released: its ``--release`` runs and the full sign-off
runs of the 1.6 GHz grade were never made. Release 1.4 carries its spare
cells, and its section below stays as the record of that work.

Release 1.3 adds islands of spare cells to the routed tile and cluster of both
grades, so that a later fix can change only metal and vias. It changes no
function, pin, outline, supply, clock or latency. The change is an ECO on
release 1.2's routed databases (``tile``, ``tile_1600``, ``cluster_eco1``,
``cluster_1600_eco1``), whose design files still rebuild them unchanged.

- The spare stage (``flow/eco/spare_cells.tcl``) places islands of 27 spares
  and five tie cells on free sites found by query: 28 islands in the tile (31
  in the 1.6 GHz grade) and 18 in the spine. No start cell moves, resizes or
  goes; the spares stay clear of the keep-out bands and of every clock and
  port wire on M1 and M2, and away from other signal wires where they can;
  the tie nets are routed with no router violation (run 36).
- The reach check (``scripts/check_spares.tcl``) holds every register outside
  the keep-out bands within 40 um of a spare of each kind and writes the spare
  tables, which are committed in ``doc/spares`` and handed off with the views.
  The wiring comparison holds every clock and port net's wires unchanged.
- The levels ``tile_eco2``, ``cluster_eco2``, ``tile_1600_eco2`` and
  ``cluster_1600_eco2`` sign off the changed layouts with the grades' locked
  limits, a ``[frozen]`` table whose start is release 1.2's database, and
  goals committed before the first edit. ``make signoff`` signs off
  ``tile_eco2`` and ``cluster_eco2``, and with ``GRADE=1600`` the 1.6 GHz
  levels. The cluster levels take their grade's new tile GDS, release 1.2's
  tile abstract (which the spare stage's equals byte for byte) and the tile's
  timing views written from the spare stage.
- Chip integration sees the spares in the GDS and netlists, the spare tables,
  and tile timing views whose values moved by up to 2.6 ps (see the
  integration notes, *Release 1.3: spare cells*).

Release record
~~~~~~~~~~~~~~

The figures come from run 37: full sign-off runs with ``--record`` in the
working checkout, on the layouts of commit 8e70bfd, and ``make checks`` of
both grades on their results.

.. list-table::
   :header-rows: 1

   * - item
     - 1.6 GHz grade
     - 1.4 GHz grade
   * - design files
     - 8e70bfd
     - 8e70bfd
   * - sign-off (run 37)
     - ``tile_1600_eco2`` and ``cluster_1600_eco2``: runs of some checks
       (bench, size, placement, routing, exceptions, slack, power; frozen and
       goals), every check passing; no full run
     - ``tile_eco2`` SIGNOFF PASS; ``cluster_eco2`` every check that had ended passed (26 of 28, mutants among them); its DRC check was still running when these notes were written, so it has no verdict yet
   * - cluster timing, sign-off
     - setup +3.9 ps, hold +4.4 ps
     - setup +20.2 ps, hold +9.3 ps
   * - flat timing
     - setup +7.0 ps, hold +4.1 ps at FF
     - setup +18.3 ps, hold +9.3 ps at FF
   * - spare figures
     - tile 992 cells added, 245 nets rerouted; cluster 576, 122
     - tile 896 cells added, 165 nets rerouted; cluster 576, 114
   * - own checks
     - all pass, flat timing and idle power on the partial runs' results
     - all pass (``make checks``)
   * - views
     - not collected
     - not collected

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No ``signoff run --release`` was made, and ``make signoff`` was not run
  from a clean checkout as one command. The sign-off runs were made in the
  working checkout, whose design files are those of 8e70bfd; a clean checkout
  of 8e70bfd rebuilt every spare layout byte for byte. Their record rows are
  committed, so the release runs of all four levels can be made from one
  commit. Two full sign-off runs side by side ran the machine out of memory
  twice (run 37): these runs take one level at a time.
- The cluster levels' power figure counts each tile with its own passing
  sign-off run's power. Their record rows in ``runs/signoff.csv`` were written
  by runs of only some checks and hold the spine alone (10.3 and 10.9 mW);
  each must be written again by a full run beside its tile's passing run
  before a release run, whose record check would fail on them.
- The tile's timing views of release 1.3 differ from release 1.2's by up to
  2.6 ps (0.9 ps at 1.6 GHz) where the router moved a neighbour's wire; the
  plan had assumed none. The cluster levels are timed with the new views.
- The spares' tie nets needed 165, 245, 114 and 122 start nets rerouted by
  sign-off's count (goals 400 and 300); sign-off counts about three times as
  many as the stage's own comparison, whose count is therefore not the goal's.
- The reach check measures Manhattan distance between cell centres, not
  routed length, and the spare table's leaf distances run to the nearest
  register on the leaf, not to the leaf's wires.
- A spare flop's clock pin is tied low, so a fix that uses it must cut that
  tie in metal; the spares' inputs share a tie cell per group, so a fix cuts
  only the pins that it uses.
- Those of release 1.2 below stand, but its two-commit release runs.

Release 1.2
-----------

Release 1.2 adds the credit overrun check to the inbound link of both grades:
a flit that the router sends without a credit is dropped and sets ``STATUS``
bit 9 (``credit_overrun``), instead of overwriting the inbound buffer's oldest
unread flit. The interface notes give the rule and its timing. The change is
an ECO on the released cluster layouts of release 1.1.1, so the frozen RTL,
scripts and layouts stay as they were and rebuild unchanged, and the tiles are
release 1.1.1's.

- The RTL and test change is ``eco/credit_overrun.patch``, which make applies
  to a copy in ``build/eco1/source``: a four-bit count of credits
  outstanding, a registered flag loaded from its next value, one gate between
  ``valid_in`` and the buffer's write, a copy of ``rx_credit`` registered
  beside the count, the overrun pulse and the sticky bit; the overrun cases of
  the bench's ``apb`` run and a unit bench of the inbound path.
- The ECO stage (``flow/eco/credit_overrun.tcl``) edits each grade's routed
  cluster database: eight scan flops and about 40 gates, placed in free sites
  clear of the link input band, a leaf buffer for the inbound registers,
  repair of the new nets, incremental routing, fill and GDS. No start cell
  moves, resizes or goes, and no link input net is rerouted (run 34).
- The levels ``cluster_eco1`` and ``cluster_1600_eco1`` sign off the changed
  clusters with the grades' locked limits, a ``[frozen]`` table and the ECO's
  goals. ``make signoff`` signs off ``tile`` and ``cluster_eco1``, and with
  ``GRADE=1600`` ``tile_1600`` and ``cluster_1600_eco1``.
- Chip integration sees ``STATUS`` bit 9 and the changed scan chains (see the
  integration notes). Outline, pins, supplies, clocks, latencies in cycles
  and the credit bound are release 1.1.1's.

Release record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 1.6 GHz grade
     - 1.4 GHz grade
   * - design files
     - dc96ddb
     - dc96ddb
   * - release runs, clean checkout with the lock beside it (run 35)
     - ``tile_1600`` SIGNOFF PASS at dc96ddb; ``cluster_1600_eco1`` SIGNOFF
       PASS at fad255a
     - ``tile`` SIGNOFF PASS at dc96ddb; ``cluster_eco1`` SIGNOFF PASS at
       fad255a
   * - cluster timing, sign-off
     - setup +4.0 ps (``rx_flit[64]``), hold +4.4 ps
     - setup +19.9 ps (``step_start``), hold +9.3 ps
   * - flat timing
     - setup +4.7 ps, hold +4.0 ps at FF
     - setup +16.3 ps, hold +9.3 ps at FF
   * - ECO figures
     - 46 cells added, none removed, moved or resized, 105 nets rerouted
     - 47 cells added, none removed, moved or resized, 135 nets rerouted
   * - own checks
     - all pass (run 35)
     - all pass (run 35)
   * - views
     - ``make views GRADE=1600`` from the run 35 clone (50 files, not open)
     - ``make views`` from the run 35 clone (49 files, not open)

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The release runs of the tiles were made at dc96ddb and those of the ECO
  clusters at fad255a, which adds the ECO levels' record rows that a release
  run needs and cannot write. The design files are the same, but the four
  runs are not of one commit.
- The 1.6 GHz cluster's margins stay thin: +4.0 ps of setup at sign-off and
  +4.0 ps of hold flat at FF on the link inputs, and the tile's early budget
  margin +1.1 ps flat at FF. The ECO moved the sign-off reference register of
  the port delays, which gave the link inputs 1.5 ps of setup at SS in
  sign-off's timing without changing their cells or wires.
- The ECO's clock hookup moved latencies a little: at 1.4 GHz the flat
  insertion rose from 588.3 to 591.3 ps and the skew from 31.7 to 34.7 ps at
  SS; rerouted neighbour clock nets at 1.6 GHz took 1.2 ps from the flat
  setup of ``tx_flit[177]``.
- The bound port checker of ``make bench-checks`` does not model dropped
  flits, so after an overrun in ``apb`` its root gate check is idle until
  the next reset (see the testbench notes).
- The frozen levels ``cluster`` and ``cluster_1600`` were rebuilt byte for
  byte but not signed off again in full at this release; a part of the
  1.6 GHz level's checks (slack, clocks, electrical) was run and gave
  release 1.1.1's figures.
- Those of release 1.1.1 below stand, but the missing ``--release`` runs.

Release 1.1.1
-------------

Release 1.1.1 closes what release 1.1 left open: the 1.6 GHz grade's flat
timing, which missed hold at FF by 10.4 ps on the link inputs and
``step_start``. Only the cluster's ECO stage changed (``flow/cluster/8_eco.tcl``
and the new ``flow/common/extract_rc.tcl``), and only in the 1.6 GHz grade.
RTL, constraints, limits and testbench are those of release 1.1; the tile of
either grade and the 1.4 GHz cluster rebuild equal to the layouts of release
1.1.

- Each link input register of the 1.6 GHz cluster takes the scan flop of its
  drive or larger, of any threshold voltage, whose setup-plus-weighted-hold
  window is widest (251 of 260 changed, mostly to SDFHx4).
- A second ECO round times the routed layout on an extraction in OpenROAD
  that equals sign-off's, since the layout tool's extraction put those
  registers' clock 6 to 10 ps early at FF, and keeps hold against a launch
  16 ps early, the flat timing's offset of 13 ps plus a guard.
- ``step_start`` keeps the link inputs' early launch in this grade.
- Run 32 records the causes and each step; run 33 the sign-off of both grades.

Release record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 1.6 GHz grade
     - 1.4 GHz grade
   * - design files
     - 1a5e6c1
     - 1a5e6c1, whose layouts equal those of 656f1e5
   * - sign-off
     - ``make signoff GRADE=1600`` from a clean checkout of b75699b:
       ``tile_1600`` and ``cluster_1600`` SIGNOFF PASS, record checks passing
       (run 33)
     - ``make signoff`` from a clean checkout of b75699b: ``tile`` and
       ``cluster`` SIGNOFF PASS (run 33)
   * - cluster timing
     - sign-off setup +2.5 ps (``rx_flit[64]``), hold +4.4 ps; flat +5.9 ps,
       +3.0 ps at FF
     - as release 1.0 (run 27)
   * - own checks
     - all pass (run 33)
     - all pass (run 33, as run 27)
   * - views
     - ``make views GRADE=1600`` into ``build/views_1600`` from the run 33
       clone
     - ``make views``, as in release 1.0.1

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- No ``signoff run --release`` was made at this release.
- The 1.6 GHz cluster's margins are thin: setup +2.5 ps on ``rx_flit[64]``
  at sign-off, flat hold +3.0 ps at FF, and the tile's early budget margin
  +1.1 ps flat at FF. The second ECO round keeps a 3 ps guard on the flat
  offset, which it takes as a fixed 16 ps rather than measuring it.
- The ECO's second round runs an open tool (OpenROAD) for the extraction,
  because the layout tool's extraction disagreed with sign-off's.
- Those of releases 1.1, 1.0.1 and 1.0 below stand, but the 1.6 GHz grade's
  flat timing and the missing clean-checkout runs.

Release 1.1
-----------

Release 1.1 adds the 1.6 GHz grade for parts whose HBM3 controller runs at
6.4 Gb/s: the levels ``tile_1600`` and ``cluster_1600``, with ``clk`` at
625 ps, the same RTL, outline, pins, supply straps and scan ports as release
1.0, and their own configurations, constraints and build folders.
``make signoff`` still signs off the 1.4 GHz grade, and ``make signoff
GRADE=1600`` the 1.6 GHz grade, from the same commit.

- No pipeline stage was cut. Synthesis and placement repair at 625 ps met
  every endpoint of the cut list (run 28), so every latency, depth and the
  credit bound are those of release 1.0, and both grades pass the locked
  testbench of release 1.0 unchanged.
- The handshake takes 290 ps in this grade, behind a retiming register of
  the chip on ``step_start`` and on ``step_done``. The spine's unit bench runs
  whole steps through one and two such registers each way.
- The cluster's ECO stage trims the link inputs' hold buffers by threshold
  voltage in this grade. The 1.4 GHz grade's settings are unchanged, and its
  layouts rebuild equal to release 1.0's (run 31).
- The floorplan check holds both grades to release 1.0's die box and pins
  (run 29). The tile port budgets are derived again for 625 ps and keep the
  1.4 GHz figures (integration notes of the grade).
- The design review gained the grade's findings D1 to D4 and the review of
  its cut plan, E1 to E4.

Release record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 1.6 GHz grade
     - 1.4 GHz grade
   * - design files
     - ebaa492
     - ebaa492, whose layouts equal those of 656f1e5
   * - sign-off
     - record runs of run 30: ``tile_1600`` SIGNOFF PASS (its next full run
       passed with the record check too), ``cluster_1600`` SIGNOFF PASS (29
       passed, and 30 with the record check in the full run after it)
     - release runs of run 27 and record runs of run 24 on the same layouts
   * - own checks
     - all pass but flat timing: hold -10.4 ps at FF on ``rx_flit[68]``
       (``signoff/pending``, row ``flat-timing-1600``)
     - all pass (run 27)
   * - views
     - ``make views GRADE=1600 VIEWS_ALLOW_OPEN=1`` into ``build/views_1600``:
       50 files, the MANIFEST marked NOT SIGNED OFF for the flat timing
     - ``make views``, as in release 1.0.1

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The 1.6 GHz grade is not signed off as a whole: flat timing misses hold at
  FF by up to 10.4 ps on link inputs and ``step_start``. Three hold margins of
  the ECO stage were tried (run 30). The remedy left is on the clock side.
- Neither grade was signed off from a clean checkout of release 1.1, and no
  ``--release`` run was made at this release.
- The link inputs of the 1.6 GHz grade keep +6.3 ps of setup and +2.2 ps of
  hold at sign-off, and the tile's early budget margin is +1.1 ps flat at FF.
- Those of releases 1.0 and 1.0.1 below stand.

Release 1.0.1
-------------

Release 1.0.1 changes no design file, so its layouts are those of release
1.0. It brings what chip integration reads up to the released design:

- The integration notes carry the figures of the release layouts, each
  naming its run and commit. Their tables of measured figures (tile
  placement, pins, clock arrivals, port register clocks, budget margins,
  supply figures and drops, scan chains) are written by
  ``scripts/doc_tables.py`` from the reports of run 24.
- The views' SDC files are the resolved constraints, one for each level, mode
  and corner, with every clock, delay and reference pin written out. Read
  back in a fresh timer session with the final netlists and SPEF, each gives
  every port path the slack of the sign-off run (run 25). In shift mode this
  holds only with the sign-off run's copies of the kit's flop libraries, in
  which the clock gates' open-gate arc carries no ``when`` condition; with the
  kit's own files the timer carries no clock through the clock gates.
- ``runs/signoff.csv`` holds the records of run 24, on the release layouts.
- DRC draws on the release layouts, counted as a union of windows (run 26).

Release record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0.1
   * - design files
     - 656f1e5, as in release 1.0; the RTL is frozen at 9af479b
   * - scripts and documents of the views
     - c51b8ab, on which run 27 ran from a clean checkout
   * - sign-off command, version
     - 1.6d, ``signoff run --release`` at each level (run 27), after the
       record runs of run 24
   * - first two lines of ``build/views/MANIFEST``
     - collected by make views at commit c51b8ab; both levels SIGNOFF PASS,
       and the flat timing passes

Verdicts and own checks
~~~~~~~~~~~~~~~~~~~~~~~

Both release runs of run 27 give SIGNOFF PASS (tile 28 passed, cluster 29
passed), and their record checks find every figure equal to run 24's rows.
The lock check printed N/A in them, since no lock folder stood beside the
clean checkout; ``signoff lock`` in the project's checkout passes. Every
figure of release 1.0's tables below is repeated exactly, and so is every
own check. ``make views`` collected 49 files, among them the 12 resolved SDC
files, read back with 14,646 port paths equal to sign-off's.

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Those of release 1.0 below stand, with these added:

- DRC has not run on every window. The union of the draws on the release
  layouts covers 377 of the tile's 475 windows and 1,531 of the cluster's
  2,132 (run 26). The tile's windows left lie mostly over memories, which
  the draws rarely pick, and the cluster's mostly over tiles.
- The shift-mode SDC of the views holds only with the clock gates timed open
  (the sign-off run's copies of the kit's flop libraries).
- The readback of the views' SDC ran in OpenSTA, not in the chip's timer.

Release 1.0
-----------

Release 1.0 was cut from commit 61366ad, whose design files are those of
656f1e5. The column "release run" gives the figures of the
``signoff run --release`` runs, which ``make signoff`` from a clean checkout
repeated exactly (run 22). Release 1.0.1 repeats every one of them.

Release record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release run
   * - commit
     - design files of 656f1e5; bb7eaf0 sets the make targets to 8 threads,
       and later commits change documents and records only
   * - RTL
     - frozen at commit 9af479b (specification, *RTL freeze*), with the scatter
       round-robin change listed there
   * - sign-off command, version
     - 1.6d, ``signoff run --release`` at each level
   * - clean checkout
     - ``make signoff`` at bb7eaf0 (run 22) rebuilt both layouts equal to
       those of the release runs and repeated every figure of this page
   * - first two lines of ``build/views/MANIFEST``
     - collected by make views at commit bb7eaf0 after run 22; both levels
       SIGNOFF PASS, and the flat timing passes

Sign-off verdicts
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - configuration
     - release run
   * - tile
     - ``signoff/tile.toml``
     - SIGNOFF PASS (29 passed): setup +19.5 ps, hold +10.9 ps, IR 0.30%,
       169.97 mW at TT
   * - cluster
     - ``signoff/cluster.toml``
     - SIGNOFF PASS (30 passed): setup +19.8 ps, hold +9.3 ps, IR 1.87%
       (VDD) and 1.88% (VSS), 690.1 mW at TT, mutants 26 of 30

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - release run
   * - scan shift
     - every chain returns its pattern
     - pass: tile 12 chains (20,583 flops), cluster 54 chains (91,348 flops)
   * - four-state reset
     - no control output unknown after reset
     - pass at both levels, RTL and final netlists
   * - SLVT share
     - at most 25%
     - tile 7.5%, spine 9.0%
   * - floorplan
     - *Floorplan and clocking*, section *Floorplan check*
     - pass at both levels
   * - flat timing
     - slack at least 0, insertion at most 650 ps, skew at most 120 ps,
       every tile port budget
     - pass: setup +16.8 ps, hold +9.3 ps, insertion 588.3 ps, skew 31.7 ps
       at SS; worst budget margins +30.1 ps late and +18.1 ps early
   * - idle power
     - at most 15% of full load
     - 4.0% (8.44 of 213.68 mW), TT SPEF of both levels
   * - bound bench checkers
     - every run passes with its checkers counted
     - 24 of 24

Known misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No item is open in ``signoff/pending``. The following are known:

- Mutant survivors that the sign-off runs list: at the cluster, the pair
  unit's end-marker force valid (caught by ``make bench-checks``, which sign-off's
  mutant runs do not include), the root clock gate enable of tile 2, the
  sequencer's ``WAKE`` comparison and the write-pending term of the gate
  control; at the tile, a carry register of lane 0, three multiplier load
  enables, the issue unit's ``bank_few`` term and one bank's round-robin
  state. Each level passes its limit. Run 21 emulated each survivor and found
  that none reaches an output that the bench compares from any port
  stimulus: eight change nothing in any state that the design reaches, two
  keep a tile's root clock gate open (power only, caught by
  ``make bench-checks``), and one changes only a bank's order of service,
  which the interface notes leave free. So no test was added. This rests on
  reasoning and probes over the twelve runs, not on a proof.
- The flat timing launches the cluster's inputs from the mean arrival over
  every register of both levels, which reads up to 12 ps tighter on hold
  than the cluster's own sign-off. The ECO keeps a 25 ps hold margin on the
  link inputs for that reason. The worst flat hold, +9.3 ps at FF, is a
  scan path in ``u_outbound``, and ``step_start`` is not among the ten worst
  flat hold paths. (The first notes of this release named ``step_start``
  with +9.3 ps, which the flat timing report does not show.)
- The cluster's static drop is 1.87% against its 2% share.
- Three bound checkers never see the situation they guard in the present
  cases (two lanes returning for one center in one cycle, a lane buffer with
  more than one entry, a readout meeting a merge add).

Not run
~~~~~~~

- ``make signoff`` from a clean checkout ran without ``--release`` and
  without ``--record``, as the Makefile runs it. The release runs themselves
  were plain ``--release`` runs, and the records in ``runs/signoff.csv`` come
  from the earlier ``--record`` runs that run 20 names.
- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted. At the cluster the tiles were
  traced to their pins and not inside.
- DRC: the deck ran on a sample of windows in each run (95 of the tile's
  475, 427 of the cluster's 2132). Four further draws at the tile and three
  at the cluster passed too (run 22), but no level had the deck on every
  window. Run 26 counts their union and draws more. The memories are black boxes taken as their LEF pins, and the markers of the
  rules that stock blocks break too are not judged.
- Antennas: the kit has no antenna rules.
- Equivalence of the final netlist with the synthesized one and with the RTL:
  compared with ``scan_en`` at 0 only, without the scan outputs. Against the
  RTL, 1,291 of the tile's 63,906 compare points rest on 20,000 random cycles
  (release run and run 22),
  not on a proof.
- Crossings: shift mode was not searched, and the crossings that the
  configurations list with a reason were not verified.
- Timing and power of the memories: typical views only, derated by 10% at SS
  and FF, and power from Liberty and the specification's assumption, so the
  figures that the integration notes mark as estimates stay estimates.
- Power: activity from a run without cell delays, so glitch power is left
  out.
