# Nightjar-FC

Nightjar-FC is the Stillinger-Weber force cluster of a molecular-dynamics chip:
four mirrored hardened tiles (`fc_tile`) around a spine (`fc_cluster`) in ASAP7
at 1.4 GHz, with 64 SRAM macros. Each tile evaluates the two-body and
three-body terms of its home atoms in one pass over their neighbors, and the
spine loads the tiles from the inbound flit link, merges halo forces and sends
forces out. The specification is in [doc/spec.rst](doc/spec.rst) and the ports,
packets and registers in [doc/interface.rst](doc/interface.rst).

![cluster layout](doc/images/cluster.png)

**Not signed off.** The table below gives every target against its latest
measured figure; the sign-off command has not yet passed at either level.

## Targets

Figures come from commit `COMMIT` unless a row says otherwise.

| target | limit | measured | run | status |
| --- | --- | --- | --- | --- |
| main clock at SS, 0.63 V, 100 C | 714 ps | | | |
| triplets per cycle, crystalline silicon | at least 1.7 | | | |
| inbound credit after its flit | at most 5 cycles | | | |
| clock insertion across both levels | at most 650 ps | | | |
| clock skew across both levels | at most 120 ps | | | |
| idle power, standard cells | at most 15% of full load | | | |
| SLVT cells | at most 25% | | | |
| outline aspect (height over width) | about 1.3 | | | |
| tile start utilization | 63% | | | |
| channels between tiles and spine | at most 10 um | | | |
| routing layers | tile M1-M6, top M7 | | | |
| static IR drop | tile 1%, top 2% | | | |

## Using it

The project needs the tools that `tools/README.rst` lists (synthesis, place
and route, simulation and equivalence, with their versions), OpenROAD, Yosys,
Verilator, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the installed `signoff` command, which is the project's
sign-off.

| command | what it does |
| --- | --- |
| `make ci` | the test command: design and bench checks, mutants, the flow at full size at both levels, early sign-off, equivalence and the floorplan check |
| `make model` | the reference model's self-checks; `python3 model/gen_cases.py` rebuilds the test cases |
| `make bench` | the twelve testbench runs through the sign-off command |
| `make tile`, `make cluster` | synthesis, floorplan, power grid, placement, clock tree, routing and GDS of a level |
| `make signoff` | both levels from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make views` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |

`build/` holds every result and is never committed.

## Status

| item | state |
| --- | --- |
| | |
