# Nightjar-FC

Nightjar-FC is the Stillinger-Weber force cluster of a molecular-dynamics chip:
four mirrored hardened tiles (`fc_tile`) around a spine (`fc_cluster`) in ASAP7
at 1.4 GHz, with 64 SRAM macros. Each tile evaluates the two-body and
three-body terms of its home atoms in one pass over their neighbors, with two
triplet lanes. The spine loads the tiles from the inbound flit link, merges
halo forces and sends forces out. The specification is
[doc/spec.rst](doc/spec.rst), and the ports, packets and registers are in
[doc/interface.rst](doc/interface.rst).

![cluster layout, supply grid hidden](doc/images/cluster.png)

**Signed off.** Both levels give SIGNOFF PASS on the design files of commit
656f1e5 (sign-off 1.6d): in the release runs of release 1.0 (run 20), in the
record runs of run 24, and in the release runs of release 1.0.1 from a clean
checkout (run 27). Every own check passes on the same results, and nothing
stands in `signoff/pending`. Each release is named by its commits:

| release | design files | release notes | signed off by |
| --- | --- | --- | --- |
| 1.0 | 656f1e5 | 61366ad | runs 20 and 22 |
| 1.0.1 | 656f1e5 | 194b9a4 | runs 24 and 27 |

A later commit that changes only documents and records leaves a release's
views as they are. The [release notes](doc/release.rst) keep the list and what
each release changed.

## Targets

The measured column comes from run 27, the release runs of release 1.0.1 and
`make checks` on their results, from a clean checkout of commit c51b8ab with
the design files of 656f1e5. Runs 20, 22 and 24 gave the same figures.

| target | limit | measured | source |
| --- | --- | --- | --- |
| main clock at SS, 0.63 V, 100 C | 714 ps, WNS at least 0 | tile +19.5 ps; cluster +19.8 ps (`step_start`); flat +16.8 ps | release runs and `make flat-timing`, run 27 |
| hold at SS, TT and FF | at least 0 | tile +10.9 ps; cluster +9.3 ps; flat +9.3 ps at FF | release runs and `make flat-timing`, run 27 |
| triplets per cycle, crystalline silicon | at least 1.7 | 1.9226 | bench `+test=workload` in both release runs, run 27 |
| inbound credit after its flit | at most 5 cycles | held (assertion in every bench run) | bench in both release runs, run 27 |
| clock insertion across both levels | at most 650 ps | 588.3 ps at SS | `make flat-timing`, run 27 |
| clock skew across both levels | at most 120 ps | 31.7 ps at SS, 25.5 ps at FF | `make flat-timing`, run 27 |
| idle power, standard cells | at most 15% of full load | 4.0% (8.44 of 213.68 mW), TT SPEF of both levels | `make idle-power`, run 27 |
| SLVT cells | at most 25% | tile 7.5%, spine 9.0% | `make slvt-tile slvt-cluster`, run 27 |
| outline | tile at most 44,100 um2, cluster at most 206,000 um2 | tile 44,025 um2, cluster 205,780 um2 | release runs, run 27 |
| tile start utilization | 63% | 62.4% with macros | run 08, commit 4ceef15 |
| channels between tiles and spine | at most 10 um | 4 um | `make check-floorplan`, run 27 |
| routing layers | tile M1-M6, top M7 | held | `make check-floorplan`, run 27 |
| static IR drop | tile 1%, top 2% | tile 0.30% (VDD and VSS); cluster 1.87% (VDD), 1.88% (VSS) | release runs, run 27 |
| tile cells | about 70,000 | 87,894 synthesized | tile release run, run 27 |
| spine cells | about 25,000 | 18,053 synthesized | cluster release run, run 27 |
| tile port budgets in every placed context | hold | every margin positive, worst +30.1 ps late (SS) and +18.1 ps early (FF) | `make flat-timing`, run 27 |
| mutants | tile at least 85% of all, 70% of control; cluster the same | tile 29 of 30 and 15 of 20; cluster 26 of 30 and 19 of 20; survivors in run 21 | release runs, run 27 |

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
| `make ci` | design, bench and coverage checks at both levels, mutants, the flow at full size through GDS at both levels, early sign-off, equivalence and the floorplan check |
| `make model` | the reference model's self-checks; `python3 model/gen_cases.py` rebuilds the test cases |
| `make bench` | the twelve testbench runs through the sign-off command |
| `make bench-checks` | the twelve runs with the checkers of `tb/checks.f` bound into the design, in both simulators |
| `make tile`, `make cluster` | synthesis, floorplan, power grid, placement, clock tree, routing and GDS of a level |
| `make signoff` | both levels to GDS, the sign-off command at each level, then `make checks` |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, floorplan, flat timing, idle power |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty, netlists, SPEF, resolved SDC of each mode and corner (read back by `make view-sdc`), pin placement, flat timing, the integration notes and a MANIFEST |
| `make doc-tables` | the integration notes' tables of measured figures, from the last sign-off runs and own checks |

`build/` holds every result and is never committed. The make targets run the tools
with 8 threads (`THREADS` in the Makefile): placement and routing repeat exactly
only at a fixed thread count, and both levels were closed at 8.

Chip integration takes the views that `make views` collects after `make signoff`,
and the [integration notes](doc/integration.rst) give the outline, pins, clocks,
resets, supplies, scan chains and tile port budgets. The
[release notes](doc/release.rst) keep the record of each release. The views'
SDC files are the resolved constraints of each mode and corner, which need no
helper of the sign-off command.

## Status

| item | state | where |
| --- | --- | --- |
| specification, interface notes, integration notes | written | `doc/` |
| design review, with the plan's findings and five later cases | every case fixed, each with its test | [doc/design_review.rst](doc/design_review.rst) |
| reference model and test cases | bit-exact, self-checked | `model/`, `tests/cases/` |
| RTL | complete at full size, `LANES` = 2 | `rtl/` |
| testbench | twelve runs pass in Verilator and the four-state simulator; bound checkers (`make bench-checks`) pass in both | `tb/`, [doc/testbench.rst](doc/testbench.rst) |
| coverage | passes at both levels | sign-off |
| mutants | both levels pass (tile 29 of 30 and 15 of 20, cluster 26 of 30 and 19 of 20); by reasoning and emulation, no port stimulus carries a survivor to a compared output (run 21) | [doc/release.rst](doc/release.rst), [runs/21_mutant_survivors.rst](runs/21_mutant_survivors.rst) |
| flow | both levels through routing and GDS, no router violation; an ECO stage on the routed cluster | `flow/`, [runs/README.rst](runs/README.rst) |
| own checks | scan shift, four-state reset, SLVT, floorplan, flat timing with port budgets and idle power pass | [doc/checks.rst](doc/checks.rst), [runs/27_release.rst](runs/27_release.rst) |
| sign-off | tile and cluster SIGNOFF PASS on the design files of 656f1e5: release runs of 1.0 (run 20), record runs (run 24, the rows of `runs/signoff.csv`), release runs of 1.0.1 from a clean checkout (run 27) | `runs/signoff.csv`, [runs/24_records.rst](runs/24_records.rst), [runs/27_release.rst](runs/27_release.rst) |
| DRC windows | every draw passes; the union of the draws on the release layouts covers 377 of the tile's 475 windows and 1,531 of the cluster's 2,132, not every window (open) | [runs/26_drc_windows.rst](runs/26_drc_windows.rst) |
| hand-off views | `make views` collects the resolved SDC of each level, mode and corner, whose port paths read back with sign-off's slacks | [doc/integration.rst](doc/integration.rst), [runs/25_view_sdc.rst](runs/25_view_sdc.rst) |
| RTL freeze | declared at 9af479b | [doc/spec.rst](doc/spec.rst) |
