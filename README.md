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

**Signed off.** Both levels give SIGNOFF PASS in release runs
(`signoff run --release`, sign-off 1.6d) on the design files of commit 656f1e5,
and every own check passes on the same results. `make signoff` from a clean
checkout of commit bb7eaf0 (run 22, which sets the make targets to 8 threads)
rebuilt both layouts equal to those of the release runs and repeated every
figure below. The tag `v1.0` marks the release. Later commits change documents
and records, and add the bench case `backlog` to the `conflicts` run (run 23),
which leaves sign-off's bench figures and mutant verdicts as they were. Nothing
stands in `signoff/pending`.

## Targets

| target | limit | measured | source |
| --- | --- | --- | --- |
| main clock at SS, 0.63 V, 100 C | 714 ps, WNS at least 0 | tile +19.5 ps; cluster +19.8 ps (`step_start`); flat +16.8 ps | release runs and `make flat-timing`, 656f1e5 |
| hold at SS, TT and FF | at least 0 | tile +10.9 ps; cluster +9.3 ps; flat +9.3 ps at FF | release runs and `make flat-timing`, 656f1e5 |
| triplets per cycle, crystalline silicon | at least 1.7 | 1.9226 | bench `+test=workload` in both release runs, 656f1e5 |
| inbound credit after its flit | at most 5 cycles | held (assertion in every bench run) | bench in both release runs, 656f1e5 |
| clock insertion across both levels | at most 650 ps | 588.3 ps at SS | `make flat-timing`, 656f1e5 |
| clock skew across both levels | at most 120 ps | 31.7 ps at SS, 25.5 ps at FF | `make flat-timing`, 656f1e5 |
| idle power, standard cells | at most 15% of full load | 4.0% (8.44 of 213.68 mW), TT SPEF of both levels | `make idle-power`, 656f1e5 |
| SLVT cells | at most 25% | tile 7.5%, spine 9.0% | `make slvt-tile slvt-cluster`, 656f1e5 |
| outline | tile at most 44,100 um2, cluster at most 206,000 um2 | tile 44,025 um2, cluster 205,780 um2 | release runs, 656f1e5 |
| tile start utilization | 63% | 62.4% with macros | run 08, commit 4ceef15 |
| channels between tiles and spine | at most 10 um | 4 um | `make check-floorplan`, 656f1e5 |
| routing layers | tile M1-M6, top M7 | held | `make check-floorplan`, 656f1e5 |
| static IR drop | tile 1%, top 2% | tile 0.30% (VDD and VSS); cluster 1.87% (VDD), 1.88% (VSS) | release runs, 656f1e5 |
| tile cells | about 70,000 | 87,894 synthesized | tile release run, 656f1e5 |
| spine cells | about 25,000 | 18,053 synthesized | cluster release run, 656f1e5 |
| tile port budgets in every placed context | hold | every margin positive, worst +30.1 ps late (SS) and +18.1 ps early (FF) | `make flat-timing`, 656f1e5 |
| mutants | tile at least 85% of all, 70% of control; cluster the same | tile 29 of 30 and 15 of 20; cluster 26 of 30 and 19 of 20; survivors in run 21 | release runs, 656f1e5 |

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
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty, netlists, SPEF, SDC, pin placement, flat timing and a MANIFEST |

`build/` holds every result and is never committed. The make targets run the tools
with 8 threads (`THREADS` in the Makefile): placement and routing repeat exactly
only at a fixed thread count, and both levels were closed at 8.

Chip integration takes the views that `make views` collects after `make signoff`,
and the [integration notes](doc/integration.rst) give the outline, pins, clocks,
resets, supplies, scan chains and tile port budgets. The
[release notes](doc/release.rst) keep the record of release 1.0.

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
| own checks | scan shift, four-state reset, SLVT, floorplan, flat timing with port budgets and idle power pass | [doc/checks.rst](doc/checks.rst), [runs/20_release.rst](runs/20_release.rst) |
| sign-off | tile and cluster SIGNOFF PASS in release runs (656f1e5), repeated by `make signoff` from a clean checkout (bb7eaf0) | `runs/signoff.csv`, [runs/20_release.rst](runs/20_release.rst), [runs/22_clean_signoff.rst](runs/22_clean_signoff.rst) |
| RTL freeze | declared at 9af479b | [doc/spec.rst](doc/spec.rst) |
