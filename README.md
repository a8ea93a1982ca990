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

**Release 1.4, reset mend.** Release 1.4 mends two reset defects of the
spine in both grades: a `rst_n` pulse of any width now resets the whole `clk`
domain, the register file keeps an APB answer while the acknowledge is high,
and an access caught by the reset is never performed. The change is a second
RTL patch (`eco/reset_mend.patch`) and a scripted ECO stage
(`flow/eco/reset_mend.tcl`) on release 1.3's spare level of each grade's
cluster: the levels `cluster_eco3` and `cluster_1600_eco3`. The tiles are
release 1.3's `tile_eco2` and `tile_1600_eco2`, with spare cells, whose own
release runs were never made. On the layouts of this checkout all four levels give SIGNOFF PASS in full
runs and every own check of both grades passes (run 38); no `--release` run
was made. Every earlier ECO stage stays part of the build, since the reset
stage starts from their result.

| release | design files | release notes | signed off by |
| --- | --- | --- | --- |
| 1.0 | 656f1e5 | 61366ad | runs 20 and 22 |
| 1.0.1 | 656f1e5 | 194b9a4 | runs 24 and 27 |
| 1.1, 1.4 GHz grade | ebaa492, whose layouts equal 656f1e5's | 7c03efc | runs 24 and 27, layouts equal by run 31 |
| 1.1, 1.6 GHz grade | ebaa492 | 7c03efc | run 30, flat timing open |
| 1.1.1, both grades | 1a5e6c1; the 1.4 GHz layouts equal 656f1e5's | 464bed8 | run 33, from a clean checkout of b75699b |
| 1.2, both grades | dc96ddb (tiles and released clusters of 1.1.1, ECO levels) | f2bea61 | run 35, release runs from a clean checkout of dc96ddb and fad255a |
| 1.3 | not released: its release runs were never made; release 1.4 carries its spare cells | | |
| 1.4, both grades | d3128c1 (spare tiles of 1.3, reset ECO clusters) | 7b12683 | run 38, full runs in the working checkout; no `--release` run |

A later commit that changes only documents and records leaves a release's
views as they are. The [release notes](doc/release.rst) keep the list and what
each release changed.

## Targets

Both columns come from run 38: full sign-off runs of `tile_eco2` and
`cluster_eco3` (1.4 GHz) and of `tile_1600_eco2` and `cluster_1600_eco3`
(1.6 GHz) in the working checkout, on the layouts of its design files, and
`make checks` of each grade on their results. Release 1.3's figure (run 37)
follows in parentheses where it moved.

| target | limit | 1.4 GHz grade (run 38) | 1.6 GHz grade (run 38) |
| --- | --- | --- | --- |
| main clock at SS, 0.63 V, 100 C, WNS at least 0 | 714 ps; 625 ps | tile +19.5 ps; cluster +20.2 ps; flat +17.6 ps (+18.3) | tile +10.4 ps; cluster +3.9 ps; flat +7.2 ps (+7.0) |
| hold at SS, TT and FF | at least 0 | tile +10.9 ps; cluster +9.3 ps; flat +9.3 ps at FF | tile +9.9 ps; cluster +4.5 ps (+4.4); flat +3.4 ps at FF (+4.1) |
| triplets per cycle, crystalline silicon | at least 1.7 | 1.9226 | 1.9226 |
| inbound credit after its flit | at most 5 cycles | held (assertion in every bench run) | held (the same RTL and bench) |
| clock insertion across both levels | at most 650 ps | 591.4 ps at SS | 599.3 ps at SS |
| clock skew across both levels | at most 120 ps | 34.8 ps at SS, 26.7 ps at FF | 53.6 ps at SS, 52.7 ps at FF |
| idle power, standard cells | at most 15% of full load | 4.0% (8.47 of 213.72 mW) | 4.0% (9.16 of 228.78 mW) |
| SLVT cells | at most 25% | tile 7.4%, spine 8.8% | tile 10.8%, spine 13.1% |
| outline | tile at most 44,100 um2, cluster at most 206,000 um2; release 1.0's die box and pins | tile 44,025 um2, cluster 205,780 um2; die box and all 559 and 716 pins equal to release 1.0's | the same |
| channels between tiles and spine | at most 10 um | 4 um | 4 um |
| routing layers | tile M1-M6, top M7 | held | held |
| static IR drop | tile 1%, top 2%; tile 0.5%, top 2.5% | tile 0.30%; cluster 1.87% (VDD), 1.88% (VSS) | tile 0.34%; cluster 2.16% (VDD), 2.17% (VSS) |
| tile cells | about 70,000 | 87,894 synthesized; 896 spare and tie cells added | 92,856 synthesized; 992 spare and tie cells added |
| spine cells | about 25,000 | 18,016 synthesized from the patched RTL; 47 cells added by the credit overrun ECO, 576 spare and tie cells, 101 by the reset ECO | 18,023 synthesized from the patched RTL; 46 cells added by the credit overrun ECO, 576 spare and tie cells, 101 by the reset ECO |
| tile port budgets in every placed context | hold | worst margin +30.2 ps late (SS), +18.1 ps early (FF) | worst margin +23.5 ps late (SS), +1.1 ps early (FF) |
| mutants | tile at least 85% of all, 70% of control; cluster the same | tile 29 of 30 and 15 of 20; cluster 26 of 30 and 19 of 20 | tile 29 of 30 and 15 of 20; cluster 26 of 30 and 19 of 20 |
| spare cells: reach | every register outside the keep-out bands within 40 um of a spare of each kind | tile worst 37.9 um, spine 35.5 um | tile 36.0 um, spine 34.5 um |
| ECO goals | the reset level's own: cluster at most 120 cells added and 400 nets rerouted; none removed, moved or resized | 101 added, 238 rerouted; 0, 0, 0 | 101 added, 214 rerouted; 0, 0, 0 |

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
| `make ci` | design, bench and coverage checks at both levels, mutants, the patched benches with their checkers, and for each grade the flow at full size through GDS at both levels with the stage gate after every stage that routes and its probe, early sign-off, equivalence and the floorplan check, the spare stage of both levels with its reach check, probes, equivalence and floorplan check, and the reset stage with its equivalence and floorplan check |
| `make model` | the reference model's self-checks; `python3 model/gen_cases.py` rebuilds the test cases |
| `make bench` | the twelve testbench runs through the sign-off command |
| `make bench-checks` | the twelve runs with the checkers of `tb/checks.f` bound into the design, in both simulators |
| `make tile`, `make cluster` | synthesis, floorplan, power grid, placement, clock tree, routing and GDS of a level; `make tile_1600 cluster_1600` for the 1.6 GHz grade |
| `make cluster_eco1`, `make cluster_1600_eco1` | the released cluster of the grade, then the credit overrun ECO on its routed database (`flow/eco/credit_overrun.tcl`), and synthesis of the patched RTL |
| `make tile_eco2`, `make cluster_eco2` | release 1.2's tile or cluster, then the spare cell stage on its routed database (`flow/eco/spare_cells.tcl`), with GDS and pictures; `make tile_1600_eco2 cluster_1600_eco2` for the 1.6 GHz grade |
| `make spares-LEVEL`, `make spares-probe-LEVEL`, `make spares-views-LEVEL` | the reach check and spare table, and the wiring comparison with the start DEF; both run on bad copies, where they must fail; the tile's views of the spare stage against release 1.2's |
| `make spare-tables` | the spare tables of all four spare levels into `doc/spares` |
| `make cluster_eco3`, `make cluster_1600_eco3` | the spare level of the grade's cluster, then the reset ECO stage on its routed database (`flow/eco/reset_mend.tcl`), with GDS and pictures, and synthesis of the RTL with both patches |
| `make reset-source`, `make reset-bench-checks`, `make reset-power-up` | the copy of `rtl/` and `tb/` with both patches in `build/eco3/source`; its twelve bench runs with the bound checkers in both simulators; the power-up reset case over eight seeds |
| `make gate-probe-LEVEL` | the stage gate on a copy of the routing report with a planted marker and on the routed layout with a tightened clock, where it must fail |
| `make eco-source`, `make eco-unit` | the patched copy of `rtl/` and `tb/` in `build/eco1/source` (`eco/credit_overrun.patch`); the inbound unit bench on it |
| `make locked-bench-cluster_eco1` | release 1.1.1's committed bench on the patched RTL and, in gate simulation, on an ECO level's netlists (also `-cluster_1600_eco1`) |
| `make signoff` | `tile_eco2` and `cluster_eco3` to GDS, the sign-off command at each level, then `make checks`; `make signoff GRADE=1600` does the same for `tile_1600_eco2` and `cluster_1600_eco3`; `SIGNOFF_FLAGS=--release` passes flags to the runs |
| `make checks` | the project's own checks on the grade's release levels: scan shift, four-state reset, SLVT share, floorplan, flat timing and its probe, idle power, the spare reach checks and wiring comparisons, the tile's views against release 1.2's |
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
| specification, interface notes, integration notes | written; release 1.4's reset outcomes and the tile port, register and credit points settled | `doc/` |
| design review, with the plan's findings, five later cases, the 1.6 GHz grade's findings D1 to D4 and E1 to E4, the credit overrun change's C1 to C5, and the spare cells change's S1 and S2 | every case fixed, each with its test or run; the reset mend of release 1.4 is a defect repair, not a change of the plan, and had no review of its own | [doc/design_review.rst](doc/design_review.rst) |
| reference model and test cases | bit-exact, self-checked | `model/`, `tests/cases/` |
| RTL | complete at full size, `LANES` = 2; frozen, with the credit overrun and reset patches applied to a copy | `rtl/`, `eco/` |
| testbench | twelve runs pass in Verilator and the four-state simulator; bound checkers (`make bench-checks`) pass in both; the patched bench of release 1.4 adds the short-pulse, APB answer and settle cases to `reset_clk`, the answer checker and the power-up run, each failing on release 1.3's RTL and passing on the mended one (run 38) | `tb/`, `eco/`, [doc/testbench.rst](doc/testbench.rst) |
| coverage | passes at every level (cluster_eco3: lines 99.1%, branches 98.7%) | sign-off |
| mutants | every level passes (tile 29 of 30 and 15 of 20, clusters 26 of 30 and 19 of 20); by reasoning and emulation, no port stimulus carries a survivor to a compared output (run 21) | [doc/release.rst](doc/release.rst), [runs/21_mutant_survivors.rst](runs/21_mutant_survivors.rst) |
| flow | both levels of both grades through routing and GDS, no router violation; the cluster's ECO stage, the credit overrun ECO (run 34), the spare cell stage (run 36) and the reset ECO (run 38), each with no start cell moved; every stage that routes ends with the stage gate, which fails on a router violation or negative slack that `signoff/pending` does not list (five rows: the 1.6 GHz cluster's link input setup on the router's extraction) | `flow/`, [runs/README.rst](runs/README.rst) |
| own checks | both grades, release 1.4: scan shift, four-state reset, SLVT, floorplan, flat timing with port budgets and shift mode on sign-off's flop libraries (and its probe), idle power, the spare reach checks and wiring comparisons, the tile's views against release 1.2's (run 38) | [doc/checks.rst](doc/checks.rst), [runs/38_reset_eco.rst](runs/38_reset_eco.rst) |
| sign-off | release 1.4: `tile_eco2`, `cluster_eco3`, `tile_1600_eco2` and `cluster_1600_eco3` SIGNOFF PASS in full runs with `--record` in the working checkout (run 38); no `--release` run and no `make signoff` from a clean checkout yet. Release 1.2's levels signed off in `--release` runs (run 35) | `runs/signoff.csv`, [runs/38_reset_eco.rst](runs/38_reset_eco.rst) |
| DRC windows | every draw passes; the union of the draws on the release layouts covers 377 of the tile's 475 windows and 1,531 of the cluster's 2,132, not every window (open) | [runs/26_drc_windows.rst](runs/26_drc_windows.rst) |
| hand-off views | `make views` collects the resolved SDC of each level, mode and corner, whose port paths read back with sign-off's slacks; `make views GRADE=1600` the same for the 1.6 GHz grade; both collected from the release 1.4 runs (run 38) | [doc/integration.rst](doc/integration.rst), [runs/25_view_sdc.rst](runs/25_view_sdc.rst) |
| RTL freeze | declared at 9af479b | [doc/spec.rst](doc/spec.rst) |
