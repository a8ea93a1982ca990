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

**Signed off, release 1.2.** Release 1.2 adds the credit overrun check of
the inbound link (`STATUS` bit 9) to both grades as an ECO on the released
cluster layouts: the levels `cluster_eco1` and `cluster_1600_eco1` are the
release 1.1.1 clusters with the ECO stage of `flow/eco/credit_overrun.tcl`,
and the tiles are release 1.1.1's. `signoff run --release` gives SIGNOFF PASS
at `tile` and `tile_1600` (commit dc96ddb) and at `cluster_eco1` and
`cluster_1600_eco1` (commit fad255a, which adds only their record rows), all
from one clean checkout with the lock beside it, and every own check of both
grades passes on those results (run 35). The design files of release 1.1.1
still rebuild its layouts byte for byte, so the frozen levels `cluster` and
`cluster_1600` stay buildable with their own configurations.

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

Both columns come from run 35: the release runs of release 1.2 from a clean
checkout (tiles at dc96ddb, ECO clusters at fad255a, the same design files)
and `make checks` of each grade on their results. The clusters are the ECO
levels `cluster_eco1` and `cluster_1600_eco1`. Where the grades' limits
differ, both are given; release 1.1.1's figure follows in parentheses where
the ECO moved it.

| target | limit | 1.4 GHz grade (run 35) | 1.6 GHz grade (run 35) |
| --- | --- | --- | --- |
| main clock at SS, 0.63 V, 100 C, WNS at least 0 | 714 ps; 625 ps | tile +19.5 ps; cluster +19.9 ps (`step_start`; +19.8); flat +16.3 ps (+16.8) | tile +10.4 ps; cluster +4.0 ps (`rx_flit[64]`; +2.5); flat +4.7 ps (`tx_flit[177]`; +5.9) |
| hold at SS, TT and FF | at least 0 | tile +10.9 ps; cluster +9.3 ps; flat +9.3 ps at FF | tile +9.9 ps; cluster +4.4 ps; flat +4.0 ps at FF (`rx_flit[215]`; +3.0) |
| triplets per cycle, crystalline silicon | at least 1.7 | 1.9226 | 1.9226 |
| inbound credit after its flit | at most 5 cycles | held (assertion in every bench run) | held (the same RTL and bench) |
| clock insertion across both levels | at most 650 ps | 591.3 ps at SS (588.3) | 599.2 ps at SS |
| clock skew across both levels | at most 120 ps | 34.7 ps at SS (31.7), 26.7 ps at FF (25.5) | 53.6 ps at SS, 52.8 ps at FF (52.7) |
| idle power, standard cells | at most 15% of full load | 4.0% (8.47 of 213.71 mW; 8.44 of 213.68) | 4.0% (9.16 of 228.77 mW; 9.13 of 228.74) |
| SLVT cells | at most 25% | tile 7.5%, spine 9.0% | tile 10.9%, spine 13.4% |
| outline | tile at most 44,100 um2, cluster at most 206,000 um2; release 1.0's die box and pins | tile 44,025 um2, cluster 205,780 um2; die box and all 559 and 716 pins equal to release 1.0's | the same |
| channels between tiles and spine | at most 10 um | 4 um | 4 um |
| routing layers | tile M1-M6, top M7 | held | held |
| static IR drop | tile 1%, top 2%; tile 0.5%, top 2.5% | tile 0.30%; cluster 1.87% (VDD), 1.88% (VSS) | tile 0.34% (VDD and VSS); cluster 2.16% (VDD), 2.17% (VSS) |
| tile cells | about 70,000 | 87,894 synthesized | 92,856 synthesized |
| spine cells | about 25,000 | 17,996 synthesized from the patched RTL; 47 cells added by the ECO | 18,005 synthesized from the patched RTL; 46 cells added by the ECO |
| tile port budgets in every placed context | hold | worst margin +30.1 ps late (SS), +18.1 ps early (FF) | worst margin +23.7 ps late (SS), +1.1 ps early (FF) |
| mutants | tile at least 85% of all, 70% of control; cluster the same | tile 29 of 30 and 15 of 20; cluster 26 of 30 and 19 of 20 | tile 29 of 30 and 15 of 20; cluster 26 of 30 and 19 of 20 |
| ECO goals | the ECO levels' own: at most 100 cells added, none removed, moved or resized, at most 300 nets rerouted | 47 added, 0, 0, 0, 135 rerouted | 46 added, 0, 0, 0, 105 rerouted |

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
| `make ci` | design, bench and coverage checks at both levels, mutants, and for each grade the flow at full size through GDS at both levels, early sign-off, equivalence and the floorplan check |
| `make model` | the reference model's self-checks; `python3 model/gen_cases.py` rebuilds the test cases |
| `make bench` | the twelve testbench runs through the sign-off command |
| `make bench-checks` | the twelve runs with the checkers of `tb/checks.f` bound into the design, in both simulators |
| `make tile`, `make cluster` | synthesis, floorplan, power grid, placement, clock tree, routing and GDS of a level; `make tile_1600 cluster_1600` for the 1.6 GHz grade |
| `make cluster_eco1`, `make cluster_1600_eco1` | the released cluster of the grade, then the credit overrun ECO on its routed database (`flow/eco/credit_overrun.tcl`), and synthesis of the patched RTL |
| `make eco-source`, `make eco-unit` | the patched copy of `rtl/` and `tb/` in `build/eco1/source` (`eco/credit_overrun.patch`); the inbound unit bench on it |
| `make locked-bench-cluster_eco1` | release 1.1.1's committed bench on the patched RTL and, in gate simulation, on an ECO level's netlists (also `-cluster_1600_eco1`) |
| `make signoff` | `tile` and `cluster_eco1` to GDS, the sign-off command at each level, then `make checks`; `make signoff GRADE=1600` does the same for `tile_1600` and `cluster_1600_eco1`; `SIGNOFF_FLAGS=--release` passes flags to the runs |
| `make checks` | the project's own checks on the grade's tile and ECO cluster: scan shift, four-state reset, SLVT share, floorplan, flat timing, idle power |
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
| design review, with the plan's findings, five later cases, the 1.6 GHz grade's findings D1 to D4 and E1 to E4, and the credit overrun change's C1 to C5 | every case fixed, each with its test or run; C1 to C5 by the patched bench, the unit bench and the ECO levels' sign-off (runs 34 and 35) | [doc/design_review.rst](doc/design_review.rst) |
| reference model and test cases | bit-exact, self-checked | `model/`, `tests/cases/` |
| RTL | complete at full size, `LANES` = 2 | `rtl/` |
| testbench | twelve runs pass in Verilator and the four-state simulator; bound checkers (`make bench-checks`) pass in both; the patched bench of release 1.2 adds the overrun cases to `apb`, which fail on four planted faults, and release 1.1.1's bench passes on the patched RTL and both changed netlists (run 34) | `tb/`, `eco/`, [doc/testbench.rst](doc/testbench.rst) |
| coverage | passes at both levels | sign-off |
| mutants | every level passes (tile 29 of 30 and 15 of 20, cluster and ECO clusters 26 of 30 and 19 of 20); by reasoning and emulation, no port stimulus carries a survivor to a compared output (run 21) | [doc/release.rst](doc/release.rst), [runs/21_mutant_survivors.rst](runs/21_mutant_survivors.rst) |
| flow | both levels of both grades through routing and GDS, no router violation; an ECO stage on the routed cluster, whose 1.6 GHz second round times the layout on an OpenROAD extraction equal to sign-off's (run 32); the credit overrun ECO on each grade's released cluster, no start cell moved and no link input net rerouted (run 34) | `flow/`, [runs/README.rst](runs/README.rst) |
| own checks | both grades, release 1.2: scan shift, four-state reset, SLVT, floorplan, flat timing with port budgets and idle power pass on the ECO clusters with their tiles (run 35) | [doc/checks.rst](doc/checks.rst), [runs/35_release_1_2.rst](runs/35_release_1_2.rst) |
| sign-off | release 1.2: `tile`, `tile_1600`, `cluster_eco1` and `cluster_1600_eco1` SIGNOFF PASS in `--release` runs from a clean checkout (run 35), the ECO levels recorded in `runs/signoff.csv`; the frozen levels `cluster` and `cluster_1600` signed off at release 1.1.1 (run 33), their layouts rebuilt unchanged here | `runs/signoff.csv`, [runs/35_release_1_2.rst](runs/35_release_1_2.rst), [runs/33_clean_signoff_both_grades.rst](runs/33_clean_signoff_both_grades.rst) |
| DRC windows | every draw passes; the union of the draws on the release layouts covers 377 of the tile's 475 windows and 1,531 of the cluster's 2,132, not every window (open) | [runs/26_drc_windows.rst](runs/26_drc_windows.rst) |
| hand-off views | `make views` collects the resolved SDC of each level, mode and corner, whose port paths read back with sign-off's slacks; `make views GRADE=1600` the same for the 1.6 GHz grade | [doc/integration.rst](doc/integration.rst), [runs/25_view_sdc.rst](runs/25_view_sdc.rst) |
| RTL freeze | declared at 9af479b | [doc/spec.rst](doc/spec.rst) |
