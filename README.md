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

**Not signed off.** The tile gives SIGNOFF PASS (commit 9af479b). The cluster
does not yet: its misses stand in `signoff/pending`. The tables below give
every target against its latest measured figure and what is still open.

## Targets

| target | limit | measured | source |
| --- | --- | --- | --- |
| main clock at SS, 0.63 V, 100 C | 714 ps, WNS at least 0 | tile +15.9 ps; cluster -1.6 ps (one flit input); flat +12.6 ps | sign-off and `make flat-timing`, commit 9af479b |
| hold at SS, TT and FF | at least 0 | tile +3.9 ps; cluster met; flat +3.9 ps | sign-off and `make flat-timing`, commit 9af479b |
| triplets per cycle, crystalline silicon | at least 1.7 | 1.9226 | bench `+test=workload`, commit 321ed51 |
| inbound credit after its flit | at most 5 cycles | held (assertion in every bench run) | bench, commit 321ed51 |
| clock insertion across both levels | at most 650 ps | 585.5 ps at SS | `make flat-timing`, commit 9af479b |
| clock skew across both levels | at most 120 ps | 54.0 ps at SS, 31.2 ps at FF | `make flat-timing`, commit 9af479b |
| idle power, standard cells | at most 15% of full load | 3.3% (6.61 of 197.8 mW) | `make idle-power`, final netlists of commit f8f8c84, no SPEF |
| SLVT cells | at most 25% | tile 7.4%, spine 5.9% | `make slvt-tile slvt-cluster`, commit 4ceef15 |
| outline (height over width) | about 1.3 | 401.98 by 511.92 um, 1.27 | run 09, commit 4ceef15 |
| tile start utilization | 63% | 62.4% with macros | run 08, commit 4ceef15 |
| channels between tiles and spine | at most 10 um | 4 um | floorplan, commit 4ceef15 |
| routing layers | tile M1-M6, top M7 | held | `make check-floorplan`, commit 4ceef15 |
| static IR drop | tile 1%, top 2% | tile 0.30% (VDD and VSS); cluster 1.89% (VDD), 1.90% (VSS) | power and IR checks alone, run 16, commit 94bc152 |
| tile cells | about 70,000 | 85,338 synthesized | runs/02, commit 4ceef15 |
| spine cells | about 25,000 | 18,087 synthesized | runs/02, commit 4ceef15 |
| tile port budgets in every placed context | hold | outputs over by up to 273 ps at SS | `make flat-timing`, commit 9af479b |

## Using it

The project needs the tools that [tools/README.rst](tools/README.rst) lists
(synthesis, place and route, simulation and equivalence, with their versions),
OpenROAD, Yosys, Verilator, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the installed `signoff` command,
which is the project's sign-off.

The test command is `make ci`.

| command | what it does |
| --- | --- |
| `make ci` | design, bench and coverage checks at both levels, mutants, the flow at full size through GDS at both levels, early sign-off, equivalence and the floorplan check |
| `make model` | the reference model's self-checks; `python3 model/gen_cases.py` rebuilds the test cases |
| `make bench` | the twelve testbench runs through the sign-off command |
| `make tile`, `make cluster` | synthesis, floorplan, power grid, placement, clock tree, routing and GDS of a level |
| `make signoff` | both levels to GDS, the sign-off command at each level, then `make checks` |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, floorplan, flat timing, idle power |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty, netlists, SPEF, SDC, pin placement, flat timing and a MANIFEST |

`build/` holds every result and is never committed.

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
| testbench | twelve runs pass in Verilator and the four-state simulator | `tb/`, [doc/testbench.rst](doc/testbench.rst) |
| coverage | passes at both levels | sign-off |
| mutants | tile passes; cluster 24 of 30 (26 needed), control passes | `signoff/pending` |
| flow | both levels through routing and GDS, no router violation; an ECO stage on the routed cluster | `flow/`, [runs/README.rst](runs/README.rst) |
| own checks | scan shift, four-state reset, SLVT, floorplan, idle power and flat slack pass; tile port budgets miss in place | [doc/checks.rst](doc/checks.rst) |
| sign-off | tile SIGNOFF PASS; cluster open: setup -1.6 ps on one flit input, static IR 3.3% against 2%, mutants 24 of 30 | `signoff/pending`, `runs/signoff.csv` |
| RTL freeze | declared at 9af479b | [doc/spec.rst](doc/spec.rst) |
