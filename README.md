# Nightjar-FC

Nightjar-FC is the Stillinger-Weber force cluster of a molecular-dynamics chip:
four mirrored hardened tiles (`fc_tile`) around a spine (`fc_cluster`) in ASAP7,
with 64 SRAM macros. One RTL and one layout plan serve two grades, at 1.4 GHz
and at 1.6 GHz, with the same outline and pins. Each tile evaluates the two-body and
three-body terms of its home atoms in one pass over their neighbors, with two
triplet lanes. The spine loads the tiles from the inbound flit link, merges
halo forces and sends forces out. The specification is
[doc/spec.rst](doc/spec.rst), and the ports, packets and registers are in
[doc/interface.rst](doc/interface.rst).

![cluster layout, supply grid hidden](doc/images/cluster.png)

**Release 1.3, spare cells: not complete.** Release 1.3 adds islands of spare
cells to release 1.2's routed tile and cluster of both grades as a base-layer
ECO (`flow/eco/spare_cells.tcl`): the levels `tile_eco2`, `cluster_eco2`,
`tile_1600_eco2` and `cluster_1600_eco2`. On the layouts of commit 8e70bfd,
`tile_eco2` gives SIGNOFF PASS in a full run; `cluster_eco2`'s full run passed
every check that had ended when this was committed; the 1.6 GHz levels pass
every check of their partial runs; every own check of both grades passes
(run 37). A clean checkout of 8e70bfd rebuilt all four spare layouts byte for
byte, and release 1.2's and 1.1.1's layouts unchanged. The `--release` runs
and the 1.6 GHz grade's full runs are still to be made; the release notes
(*Release 1.3*, known misses) list what is open.

**Release 1.2** adds the credit overrun check of the inbound link (`STATUS`
bit 9) to both grades as an ECO on the released cluster layouts: the levels
`cluster_eco1` and `cluster_1600_eco1`, signed off by `--release` runs from a
clean checkout (run 35); it stays the release that chip integration holds
until release 1.3's release runs are made.

| release | design files | release notes | signed off by |
| --- | --- | --- | --- |
| 1.0 | 656f1e5 | 61366ad | runs 20 and 22 |
| 1.0.1 | 656f1e5 | 194b9a4 | runs 24 and 27 |
| 1.1, 1.4 GHz grade | ebaa492, whose layouts equal 656f1e5's | 7c03efc | runs 24 and 27, layouts equal by run 31 |
| 1.1, 1.6 GHz grade | ebaa492 | 7c03efc | run 30, flat timing open |
| 1.1.1, both grades | 1a5e6c1; the 1.4 GHz layouts equal 656f1e5's | 464bed8 | run 33, from a clean checkout of b75699b |
| 1.2, both grades | dc96ddb (tiles and released clusters of 1.1.1, ECO levels) | f2bea61 | run 35, release runs from a clean checkout of dc96ddb and fad255a |

A later commit that changes only documents and records leaves a release's
views as they are. The [release notes](doc/release.rst) keep the list and what
each release changed.

## Targets

Both columns come from run 37: sign-off runs of the spare levels
`tile_eco2`, `cluster_eco2`, `tile_1600_eco2` and `cluster_1600_eco2` on the
layouts of commit 8e70bfd, in the working checkout, and the own checks of
each grade on their results. The 1.4 GHz levels had full runs (SIGNOFF
PASS); the 1.6 GHz levels had runs of some checks (slack, power, placement,
routing, exceptions, bench, size, frozen and goals), all passing, and no full
run. Release 1.2's figure (run 35) follows in parentheses where it moved.

| target | limit | 1.4 GHz grade (run 37) | 1.6 GHz grade (run 37, partial runs) |
| --- | --- | --- | --- |
| main clock at SS, 0.63 V, 100 C, WNS at least 0 | 714 ps; 625 ps | tile +19.5 ps; cluster +20.2 ps (+19.9); flat +18.3 ps (+16.3) | tile +10.4 ps; cluster +3.9 ps (+4.0); flat +7.0 ps (+4.7) |
| hold at SS, TT and FF | at least 0 | tile +10.9 ps; cluster +9.3 ps; flat +9.3 ps at FF | tile +9.9 ps; cluster +4.4 ps; flat +4.1 ps at FF (+4.0) |
| triplets per cycle, crystalline silicon | at least 1.7 | 1.9226 | 1.9226 |
| inbound credit after its flit | at most 5 cycles | held (assertion in every bench run) | held (the same RTL and bench) |
| clock insertion across both levels | at most 650 ps | 591.3 ps at SS | 599.2 ps at SS |
| clock skew across both levels | at most 120 ps | 34.8 ps at SS (34.7), 26.7 ps at FF | 53.6 ps at SS, 52.8 ps at FF |
| idle power, standard cells | at most 15% of full load | 4.0% (8.47 of 213.71 mW) | 4.0% (9.16 of 228.77 mW) |
| SLVT cells | at most 25% | tile 7.4% (7.5%), spine 8.8% (9.0%) | tile 10.8% (10.9%), spine 13.1% (13.4%) |
| outline | tile at most 44,100 um2, cluster at most 206,000 um2; release 1.0's die box and pins | tile 44,025 um2, cluster 205,780 um2; die box and all 559 and 716 pins equal to release 1.0's | the same |
| channels between tiles and spine | at most 10 um | 4 um | 4 um |
| routing layers | tile M1-M6, top M7 | held | held |
| static IR drop | tile 1%, top 2%; tile 0.5%, top 2.5% | tile 0.30%; cluster 1.87% (VDD), 1.88% (VSS) | not run at this release (release 1.2: tile 0.34%, cluster 2.16% and 2.17%) |
| tile cells | about 70,000 | 87,894 synthesized; 896 spare and tie cells added | 92,856 synthesized; 992 spare and tie cells added |
| spine cells | about 25,000 | 17,996 synthesized from the patched RTL; 47 cells added by the credit overrun ECO and 576 spare and tie cells | 18,005 synthesized; 46 and 576 cells added |
| tile port budgets in every placed context | hold | worst margin +30.2 ps late (SS), +18.1 ps early (FF) | worst margin +23.5 ps late (SS; +23.7), +1.1 ps early (FF) |
| mutants | tile at least 85% of all, 70% of control; cluster the same | tile 29 of 30 and 15 of 20; cluster passed (survivors as release 1.2's) | not run at this release (release 1.2: as the 1.4 GHz grade) |
| spare cells: reach | every register outside the keep-out bands within 40 um of a spare of each kind | tile worst 37.9 um, spine 35.5 um | tile 36.0 um, spine 34.5 um |
| ECO goals | the spare levels' own: tile at most 1,050 cells added and 400 nets rerouted, cluster 700 and 300; none removed, moved or resized | tile 896 added, 165 rerouted; cluster 576, 114; 0, 0, 0 | tile 992 added, 245 rerouted; cluster 576, 122; 0, 0, 0 |

The tile start utilization (62.4% with macros, run 08) is the same in both
grades.

## Using it

The project needs the tools that [tools/README.rst](tools/README.rst) lists
(synthesis, place and route, simulation and equivalence, with their versions),
OpenROAD, Yosys, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the installed `signoff` command,
which is the project's sign-off. `scripts/ir_map.py`, which draws the drop maps
of the run records, also needs Python's matplotlib. Neither CI nor
`make signoff` runs it.

The test command is `make ci`.

| command | what it does |
| --- | --- |
| `make ci` | design, bench and coverage checks at both levels, mutants, and for each grade the flow at full size through GDS at both levels, early sign-off, equivalence and the floorplan check, and the spare stage of both levels with its reach check, probes, equivalence and floorplan check |
| `make model` | the reference model's self-checks; `python3 model/gen_cases.py` rebuilds the test cases |
| `make bench` | the twelve testbench runs through the sign-off command |
| `make bench-checks` | the twelve runs with the checkers of `tb/checks.f` bound into the design, in both simulators |
| `make tile`, `make cluster` | synthesis, floorplan, power grid, placement, clock tree, routing and GDS of a level; `make tile_1600 cluster_1600` for the 1.6 GHz grade |
| `make cluster_eco1`, `make cluster_1600_eco1` | the released cluster of the grade, then the credit overrun ECO on its routed database (`flow/eco/credit_overrun.tcl`), and synthesis of the patched RTL |
| `make tile_eco2`, `make cluster_eco2` | release 1.2's tile or cluster, then the spare cell stage on its routed database (`flow/eco/spare_cells.tcl`), with GDS and pictures; `make tile_1600_eco2 cluster_1600_eco2` for the 1.6 GHz grade |
| `make spares-LEVEL`, `make spares-probe-LEVEL`, `make spares-views-LEVEL` | the reach check and spare table, and the wiring comparison with the start DEF; both run on bad copies, where they must fail; the tile's views of the spare stage against release 1.2's |
| `make spare-tables` | the spare tables of all four spare levels into `doc/spares` |
| `make eco-source`, `make eco-unit` | the patched copy of `rtl/` and `tb/` in `build/eco1/source` (`eco/credit_overrun.patch`); the inbound unit bench on it |
| `make locked-bench-cluster_eco1` | release 1.1.1's committed bench on the patched RTL and, in gate simulation, on an ECO level's netlists (also `-cluster_1600_eco1`) |
| `make signoff` | `tile_eco2` and `cluster_eco2` to GDS, the sign-off command at each level, then `make checks`; `make signoff GRADE=1600` does the same for `tile_1600_eco2` and `cluster_1600_eco2`; `SIGNOFF_FLAGS=--release` passes flags to the runs |
| `make checks` | the project's own checks on the grade's spare levels: scan shift, four-state reset, SLVT share, floorplan, flat timing, idle power, the reach check and wiring comparison, the tile's views against release 1.2's |
| `make views` | the hand-off views in `build/views` (`build/views_1600` with `GRADE=1600`): GDS, LEF, Liberty, netlists, SPEF, resolved SDC of each mode and corner (read back by `make view-sdc`), pin placement, flat timing, the integration notes and a MANIFEST |
| `make doc-tables` | the integration notes' tables of measured figures, from the last sign-off runs and own checks |

`build/` holds every result and is never committed. The make targets run the tools
with 8 threads (`THREADS` in the Makefile): placement and routing repeat exactly
only at a fixed thread count, and both levels were closed at 8.

Chip integration takes the views that `make views` collects after `make signoff`,
and the [integration notes](doc/integration.rst) give the outline, pins, clocks,
resets, supplies, scan chains and tile port budgets. Those of the
[1.6 GHz grade](doc/integration_1600.rst) give where that grade differs, among
them the chip's retiming registers on the step handshake. The
[release notes](doc/release.rst) keep the record of each release. The views'
SDC files are the resolved constraints of each mode and corner, which need no
helper of the sign-off command.

## Status

| item | state | where |
| --- | --- | --- |
| specification, interface notes, integration notes | written | `doc/` |
| design review, with the plan's findings, five later cases, the 1.6 GHz grade's findings D1 to D4 and E1 to E4, the credit overrun change's C1 to C5, and the spare cells change's S1 and S2 | every case fixed, each with its test or run; C1 to C5 by the patched bench, the unit bench and the ECO levels' sign-off (runs 34 and 35); S1 and S2 by the reach check and its probes (run 36) | [doc/design_review.rst](doc/design_review.rst) |
| reference model and test cases | bit-exact, self-checked | `model/`, `tests/cases/` |
| RTL | complete at full size, `LANES` = 2 | `rtl/` |
| testbench | twelve runs pass in Verilator and the four-state simulator; bound checkers (`make bench-checks`) pass in both; the patched bench of release 1.2 adds the overrun cases to `apb`, which fail on four planted faults, and release 1.1.1's bench passes on the patched RTL and both changed netlists (run 34) | `tb/`, `eco/`, [doc/testbench.rst](doc/testbench.rst) |
| coverage | passes at both levels | sign-off | release 1.3: `tile_eco2` SIGNOFF PASS and `cluster_eco2` every check that had ended passed (26 of 28, mutants among them); its DRC check was still running when these notes were written, so it has no verdict yet in full runs in the working checkout; `tile_1600_eco2` and `cluster_1600_eco2` pass every check of their partial runs; no `--release` run yet (run 37). Release 1.2's levels signed off in `--release` runs (run 35), their layouts rebuilt unchanged here | `runs/signoff.csv`, [runs/37_spare_signoff.rst](runs/37_spare_signoff.rst), [runs/35_release_1_2.rst](runs/35_release_1_2.rst) |
| mutants | every level passes (tile 29 of 30 and 15 of 20, cluster and ECO clusters 26 of 30 and 19 of 20); by reasoning and emulation, no port stimulus carries a survivor to a compared output (run 21) | [doc/release.rst](doc/release.rst), [runs/21_mutant_survivors.rst](runs/21_mutant_survivors.rst) |
| flow | both levels of both grades through routing and GDS, no router violation; an ECO stage on the routed cluster, whose 1.6 GHz second round times the layout on an OpenROAD extraction equal to sign-off's (run 32); the credit overrun ECO on each grade's released cluster, no start cell moved and no link input net rerouted (run 34); the spare cell stage on release 1.2's four routed databases, no start cell moved and no clock or port net rerouted (run 36) | `flow/`, [runs/README.rst](runs/README.rst) |
| own checks | both grades, release 1.3: scan shift, four-state reset, SLVT, floorplan, flat timing with port budgets, idle power, the spare reach checks and wiring comparisons, and the tile's views against release 1.2's pass on the spare levels (run 37; the 1.6 GHz grade's flat timing and idle power on its partial runs' results) | [doc/checks.rst](doc/checks.rst), [runs/37_spare_signoff.rst](runs/37_spare_signoff.rst) |
| sign-off | release 1.3: `tile_eco2` SIGNOFF PASS and `cluster_eco2` every check that had ended passed (26 of 28, mutants among them); its DRC check was still running when these notes were written, so it has no verdict yet in full runs in the working checkout; `tile_1600_eco2` and `cluster_1600_eco2` pass every check of their partial runs; no `--release` run yet (run 37). Release 1.2's levels signed off in `--release` runs (run 35), their layouts rebuilt unchanged here | `runs/signoff.csv`, [runs/37_spare_signoff.rst](runs/37_spare_signoff.rst), [runs/35_release_1_2.rst](runs/35_release_1_2.rst) | release 1.2: `tile`, `tile_1600`, `cluster_eco1` and `cluster_1600_eco1` SIGNOFF PASS in `--release` runs from a clean checkout (run 35), the ECO levels recorded in `runs/signoff.csv`; the frozen levels `cluster` and `cluster_1600` signed off at release 1.1.1 (run 33), their layouts rebuilt unchanged here | `runs/signoff.csv`, [runs/35_release_1_2.rst](runs/35_release_1_2.rst), [runs/33_clean_signoff_both_grades.rst](runs/33_clean_signoff_both_grades.rst) |
| DRC windows | every draw passes; the union of the draws on the release layouts covers 377 of the tile's 475 windows and 1,531 of the cluster's 2,132, not every window (open) | [runs/26_drc_windows.rst](runs/26_drc_windows.rst) |
| hand-off views | `make views` collects the resolved SDC of each level, mode and corner, whose port paths read back with sign-off's slacks; `make views GRADE=1600` the same for the 1.6 GHz grade | [doc/integration.rst](doc/integration.rst), [runs/25_view_sdc.rst](runs/25_view_sdc.rst) |
| RTL freeze | declared at 9af479b | [doc/spec.rst](doc/spec.rst) |
