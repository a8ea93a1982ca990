PLATFORM ?= $(FLOW_HOME)/platforms/asap7
# The layouts repeat exactly only at one thread count; both levels were closed at 8.
THREADS := 8
SLVT ?= 0
# GRADES
# The 1.4 GHz grade has the levels tile and cluster, the 1.6 GHz grade tile_1600 and
# cluster_1600, each with its own configuration, design file and build folder. GRADE picks
# the grade that the aggregate targets (signoff, checks, views, early, equiv) act on.
GRADE ?= 1400
GRADE_SUFFIX := $(if $(filter 1600,$(GRADE)),_1600,$(if $(filter 1400,$(GRADE)),,$(error GRADE is 1400 or 1600)))
# Release 1.2 ships each grade's cluster with the credit overrun ECO (levels cluster_eco1 and
# cluster_1600_eco1) on the released cluster's routed database, which its own level still builds.
ECO_LEVELS := cluster_eco1 cluster_1600_eco1
ALL_LEVELS := tile cluster tile_1600 cluster_1600 $(ECO_LEVELS)
# Release 1.3 adds spare cell islands to release 1.2's routed tile and cluster of each grade
# (levels tile_eco2, cluster_eco2, tile_1600_eco2 and cluster_1600_eco2), as a base-layer ECO.
SPARE_LEVELS := tile_eco2 cluster_eco2 tile_1600_eco2 cluster_1600_eco2
# Release 1.4 mends two reset defects of the spine as an ECO on the spare level of each grade's
# cluster (levels cluster_eco3 and cluster_1600_eco3). The tiles are release 1.3's.
RESET_LEVELS := cluster_eco3 cluster_1600_eco3
ALL_LEVELS += $(RESET_LEVELS)
RELEASED_TILE := tile$(GRADE_SUFFIX)
RELEASED_CLUSTER := cluster$(GRADE_SUFFIX)
TILE := $(RELEASED_TILE)_eco2
SPARE_CLUSTER := $(RELEASED_CLUSTER)_eco2
CLUSTER := $(RELEASED_CLUSTER)_eco3
LEVELS := $(TILE) $(CLUSTER)
# Release 1.2's levels of the grade, which the spare levels start from.
RELEASE_1_2_LEVELS := $(RELEASED_TILE) $(RELEASED_CLUSTER)_eco1
# level_kind LEVEL: tile or cluster; base_of LEVEL: the released level whose constraints an ECO
# level takes; tile_of LEVEL: the tile level whose abstract and timing views a cluster level places
level_kind = $(firstword $(subst _, ,$(1)))
base_of = $(subst _eco3,,$(subst _eco2,,$(subst _eco1,,$(1))))
tile_of = $(subst cluster,tile,$(call base_of,$(1)))
STAGES := floorplan pdn place cts route finish
STAGE_floorplan := 2_floorplan
STAGE_pdn := 3_pdn
STAGE_place := 4_place
STAGE_cts := 5_cts
STAGE_route := 6_route
STAGE_finish := 7_finish
STAGE_eco := 8_eco
ALL_STAGES := 2_floorplan 3_pdn 4_place 5_cts 6_route 7_finish 8_eco

# A level's flow runs to the last stage that has a script.
last_stage = $(lastword $(foreach stage,$(ALL_STAGES),$(if $(wildcard flow/$(1)/$(stage).tcl),$(stage))))

include tools/tools.mk
-include flow/stages.mk

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
# Each level's design file lists the same RTL; the grades differ in the clock alone.
DESIGN_tile := designs/tile.json
DESIGN_cluster := design.json
DESIGN_tile_1600 := designs/tile_1600.json
DESIGN_cluster_1600 := designs/cluster_1600.json
DESIGN_cluster_eco1 := designs/cluster_eco1.json
DESIGN_cluster_1600_eco1 := designs/cluster_1600_eco1.json
DESIGN_cluster_eco3 := designs/cluster_eco3.json
DESIGN_cluster_1600_eco3 := designs/cluster_1600_eco3.json
# A spare level changes no function: its design is that of the level it starts from.
DESIGN_tile_eco2 := $(DESIGN_tile)
DESIGN_tile_1600_eco2 := $(DESIGN_tile_1600)
DESIGN_cluster_eco2 := $(DESIGN_cluster_eco1)
DESIGN_cluster_1600_eco2 := $(DESIGN_cluster_1600_eco1)
$(foreach level,$(ALL_LEVELS) $(SPARE_LEVELS),$(eval RTL_$(level) := $(call rtl_files,$(DESIGN_$(level)))))
# A level's constraints are its own where it has them, else those of its kind. An ECO level
# takes its frozen level's.
sdc_of = $(firstword $(wildcard constraints/$(call base_of,$(1))_$(2).sdc) constraints/$(call level_kind,$(1))_$(2).sdc)
tile_lib_of = build/$(call tile_of,$(1))/abstract/fc_tile_slow.lib
LIB_DIR := $(PLATFORM)/lib/NLDM

.PHONY: all model bench bench-checks tile cluster early equiv signoff views ci design-files FORCE
.PHONY: $(ALL_LEVELS) $(foreach level,$(ALL_LEVELS),$(level)-synth $(foreach stage,$(STAGES),$(level)-$(stage)))
.PHONY: $(ALL_LEVELS:%=early-%) $(ALL_LEVELS:%=equiv-%) $(ALL_LEVELS:%=signoff-%) $(ALL_LEVELS:%=cells-%)
.PHONY: $(SPARE_LEVELS) $(SPARE_LEVELS:%=equiv-%) $(SPARE_LEVELS:%=signoff-%) $(SPARE_LEVELS:%=spares-%)
.PHONY: $(SPARE_LEVELS:%=spares-probe-%) $(SPARE_LEVELS:%=spares-views-%) $(SPARE_LEVELS:%=check-floorplan-%)

.SECONDARY:

all: cluster

# REFERENCE MODEL AND TESTBENCH
model:
	python3 model/check.py

bench:
	signoff run signoff/cluster.toml -j $(THREADS) --only design,bench --out build/bench

# The same runs with the checkers of tb/checks.f bound into the design, in the simulator
# and in Verilator. Sign-off's bench may not reach inside the design, so it runs without them.
bench-checks:
	SIM="$(SIM)" python3 scripts/bench_checks.py --work build/checks/bench

design-files:
	python3 scripts/design_files.py

# SYNTHESIS
# Stamps hold a hash of each step's inputs, so a step reruns when their content changes, not their dates.
# A cluster level's synthesis reads its grade's routed tile view, so it waits for it: under
# make -j it could otherwise read the placement-stage view, or none.
define synth_rules
build/$(1)/synth/inputs.sha: FORCE $(if $(filter cluster,$(call level_kind,$(1))),$(call tile_lib_of,$(1)))
	@scripts/stamp.sh $$@ $(RTL_$(1)) $(call sdc_of,$(1),func) $(SYNTH_INPUTS) =SLVT=$(SLVT) \
	  $(if $(filter cluster,$(call level_kind,$(1))),?$(call tile_lib_of,$(1)))

build/$(1)/synth/netlist.v: build/$(1)/synth/inputs.sha
	$$(call synthesize,$(1),$(call sdc_of,$(1),func),$(RTL_$(1)))

build/$(1)/synth/netlist.sdc: $(call sdc_of,$(1),func)
	@mkdir -p $$(@D)
	cmp -s $$< $$@ || cp $$< $$@
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call synth_rules,$(level))))

build/%/synth/summary.txt: build/%/synth/netlist.v
	python3 scripts/check_cells.py $< --lib-dir $(LIB_DIR) --out $@

$(ALL_LEVELS:%=%-synth): %-synth: build/%/synth/netlist.v build/%/synth/netlist.sdc build/%/synth/summary.txt

$(ALL_LEVELS:%=cells-%): cells-%: build/%/synth/netlist.v
	python3 scripts/check_cells.py $< --lib-dir $(LIB_DIR)

# PHYSICAL STAGES
# flow/stages.mk gives each stage's rule. A level runs the scripts of its kind (flow/tile or
# flow/cluster) in its own build folder.
# The cluster's floorplan also reads its grade's tile abstract and timing view.
tile_views = build/$(call tile_of,$(1))/abstract/fc_tile.lef build/$(call tile_of,$(1))/abstract/fc_tile_slow.lib
stage_inputs = $(if $(filter 2_floorplan,$(2)),build/$(1)/synth/netlist.v build/$(1)/synth/netlist.sdc \
  $(if $(filter cluster,$(call level_kind,$(1))),$(call tile_views,$(1))),build/$(1)/$(3).odb)

define stage_rules
build/$(1)/$(STAGE_$(2)).odb: build/$(1)/$(STAGE_$(2)).sha
build/$(1)/$(STAGE_$(2)).sha: $(call stage_inputs,$(1),$(STAGE_$(2)),$(STAGE_$(3))) FORCE
	@scripts/stamp.sh $$@ $(call stage_inputs,$(1),$(STAGE_$(2)),$(STAGE_$(3))) \
	  flow/$(call level_kind,$(1))/$(STAGE_$(2)).tcl \
	  $$(wildcard flow/common/*.tcl tools/hooks/*.tcl tools/hooks/$(call level_kind,$(1))/*.tcl)
$(1)-$(2): build/$(1)/$(STAGE_$(2)).odb
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call stage_rules,$(level),floorplan,)))
$(foreach level,$(ALL_LEVELS),$(eval $(call stage_rules,$(level),pdn,floorplan)))
$(foreach level,$(ALL_LEVELS),$(eval $(call stage_rules,$(level),place,pdn)))
$(foreach level,$(ALL_LEVELS),$(eval $(call stage_rules,$(level),cts,place)))
$(foreach level,$(ALL_LEVELS),$(eval $(call stage_rules,$(level),route,cts)))
$(foreach level,$(ALL_LEVELS),$(eval $(call stage_rules,$(level),finish,route)))
$(eval $(call stage_rules,cluster,eco,finish))
$(eval $(call stage_rules,cluster_1600,eco,finish))

tile tile_1600: %: build/%/$(call last_stage,tile).odb
cluster: tile build/cluster/$(call last_stage,cluster).odb
cluster_1600: tile_1600 build/cluster_1600/$(call last_stage,cluster).odb

# CREDIT OVERRUN ECO
# The change to the RTL and the tests is a patch, applied to a copy of rtl/ and tb/ in
# build/eco1/source, which the ECO levels' design files name. The frozen sources stay as they
# are, so the released levels still build and sign off from them.
ECO_PATCH := eco/credit_overrun.patch
ECO_SOURCE := build/eco1/source
ECO_INPUTS := $(sort $(RTL_cluster) $(shell git ls-files tb 2>/dev/null))
ECO_PATCHED := $(sort $(RTL_cluster_eco1) $(ECO_SOURCE)/tb/tb_cluster.sv)
.PHONY: eco-source $(ECO_LEVELS)
eco-source: $(ECO_SOURCE)/applied

$(ECO_SOURCE)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(ECO_PATCH) $(ECO_INPUTS)
$(ECO_SOURCE)/applied: $(ECO_SOURCE)/inputs.sha
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -s -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@
$(ECO_PATCHED): $(ECO_SOURCE)/applied ;

# The inbound unit bench of the patched copy.
.PHONY: eco-unit
eco-unit: $(ECO_SOURCE)/applied
	BUILD_DIR=$(abspath build/eco1/unit) $(ECO_SOURCE)/tb/unit/spine/run_inbound.sh > /dev/null \
	  || { tail -20 build/eco1/unit/run.log; exit 1; }
	grep -E "^(PASS|FAIL)" build/eco1/unit/run.log

# Release 1.1.1's bench, as committed, on the patched RTL and on the changed netlists.
.PHONY: $(ECO_LEVELS:%=locked-bench-%)
$(ECO_LEVELS:%=locked-bench-%): locked-bench-%: %
	python3 scripts/locked_bench.py $* --base $(DESIGN_$(call base_of,$*)) --out build/eco1/locked
	signoff run build/eco1/locked/$*.toml -j $(THREADS) --only design,bench,gatesim --out build/eco1/locked/$*

# The ECO stage edits the released cluster's routed database of its grade, adds and places
# the new cells, repairs and routes the changed nets, fills and writes the GDS.
define eco_rules
build/$(1)/9_credit.sha: build/$(2)/8_eco.odb FORCE
	@scripts/stamp.sh $$@ build/$(2)/8_eco.odb flow/eco/credit_overrun.tcl flow/eco/image.tcl \
	  $$(wildcard flow/common/*.tcl tools/hooks/*.tcl tools/hooks/cluster/*.tcl)
build/$(1)/9_credit.odb: build/$(1)/9_credit.sha
	@mkdir -p build/$(1)/logs
	FC_START=build/$(2) FC_TILE_VIEWS=build/$(3)/abstract FC_GRADE=$(4) \
	  $(call flow_env,$(1)) $(PNR) -log build/$(1)/logs/9_credit.log flow/eco/credit_overrun.tcl > /dev/null \
	  || { tail -n 30 build/$(1)/logs/9_credit.log; exit 1; }
	$$(call stage_gate,$(1),9_credit,build/$(3)/abstract)
	$(call merge_gds,$(1),fc_cluster,9_credit)
	FC_TILE_VIEWS=build/$(3)/abstract $(call flow_env,$(1)) $(PNR_GUI_FREE_OPENROAD) -log build/$(1)/logs/image.log \
	  flow/eco/image.tcl > /dev/null || { tail -n 30 build/$(1)/logs/image.log; exit 1; }
# The level's sign-off compares the changed netlist with the synthesized patched RTL.
$(1): $(2) build/$(1)/9_credit.odb $(1)-synth
check-floorplan-$(1): build/$(1)/9_credit.odb scripts/check_floorplan.tcl
	$$(call run_flow,$(1),scripts/check_floorplan.tcl,check_floorplan)
	@grep -E '^(FAIL|pass die box|check_floorplan)' build/$(1)/logs/check_floorplan.log
build/$(1)/synth/inputs.sha: $(ECO_SOURCE)/applied
endef
$(eval $(call eco_rules,cluster_eco1,cluster,tile,1400))
$(eval $(call eco_rules,cluster_1600_eco1,cluster_1600,tile_1600,1600))

# SPARE CELLS
# The spare stage reads the routed database of release 1.2's level (spare_start), holds the
# M1 and M2 wires of its clock and port nets, weighs the M2 wires of the other signal nets,
# places and ties the islands, routes the tie nets,
# fills, and writes 10_spare.odb, .def, .v and .gds with the layout pictures. A cluster level
# reads release 1.2's tile abstract and merges its grade's tile GDS of the spare stage.
spare_start_tile_eco2 := build/tile/7_finish
spare_start_tile_1600_eco2 := build/tile_1600/7_finish
spare_start_cluster_eco2 := build/cluster_eco1/9_credit
spare_start_cluster_1600_eco2 := build/cluster_1600_eco1/9_credit
spare_base = $(patsubst build/%/,%,$(dir $(spare_start_$(1))))
spare_tile = $(call tile_of,$(1))_eco2
spare_tile_views = build/$(call tile_of,$(1))/abstract
SPARE_SCRIPTS := flow/eco/spare_cells.tcl flow/eco/spare_regions.tcl scripts/held_wires.py flow/common/kit.tcl
SPARE_IMAGE := flow/eco/spare_image.tcl flow/eco/spare_map.py
SPARE_CHECK := scripts/check_spares.tcl scripts/compare_wires.py flow/eco/spare_regions.tcl

# spare_env LEVEL: the variables of the spare scripts
spare_env = FC_START=$(spare_start_$(1)).odb FC_HELD_WIRES=build/$(1)/held_wires.txt FC_SIGNAL_WIRES=build/$(1)/signal_wires.txt \
  FC_TILE_VIEWS=$(call spare_tile_views,$(1)) $(call flow_env,$(1))

define spare_rules
build/$(1)/10_spare.sha: $(spare_start_$(1)).odb FORCE
	@scripts/stamp.sh $$@ $(spare_start_$(1)).odb $(spare_start_$(1)).def $(SPARE_SCRIPTS) $(SPARE_IMAGE) \
	  $(if $(filter cluster,$(call level_kind,$(1))),$(call spare_tile_views,$(1))/fc_tile.lef build/$(call spare_tile,$(1))/10_spare.gds)
build/$(1)/10_spare.odb: build/$(1)/10_spare.sha
	@mkdir -p build/$(1)/logs
	python3 scripts/held_wires.py $(spare_start_$(1)).def --out build/$(1)/held_wires.txt \
	  --signal-out build/$(1)/signal_wires.txt
	$(call spare_env,$(1)) $(PNR) -log build/$(1)/logs/10_spare.log flow/eco/spare_cells.tcl > /dev/null \
	  || { tail -n 30 build/$(1)/logs/10_spare.log; exit 1; }
	$$(call stage_gate,$(1),10_spare,$(call spare_tile_views,$(1)))
	grep '^spares:' build/$(1)/logs/10_spare.log | tail -n 4
	python3 flow/common/gds.py --def build/$(1)/10_spare.def --top fc_$(call level_kind,$(1)) \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --out build/$(1)/10_spare.gds --allow-empty 'fake.*' \
	  --lef $(FLOW_GDS_LEFS) $(if $(filter cluster,$(call level_kind,$(1))),$(call spare_tile_views,$(1))/fc_tile.lef) \
	  --gds $(FLOW_GDS_CELLS) $(if $(filter cluster,$(call level_kind,$(1))),build/$(call spare_tile,$(1))/10_spare.gds) \
	  > build/$(1)/logs/gds.log 2>&1 || { tail -n 20 build/$(1)/logs/gds.log; exit 1; }
	tail -n 1 build/$(1)/logs/gds.log
	FC_TILE_VIEWS=$(call spare_tile_views,$(1)) $(call flow_env,$(1)) $(PNR_GUI_FREE_OPENROAD) \
	  -log build/$(1)/logs/image.log flow/eco/spare_image.tcl > /dev/null || { tail -n 30 build/$(1)/logs/image.log; exit 1; }

# The reach check writes the spare table and the islands' map; the wiring comparison reads
# the keep-out bands from its report.
spares-$(1): build/$(1)/10_spare.odb $(SPARE_CHECK) flow/eco/spare_map.py
	FC_TILE_VIEWS=$(call spare_tile_views,$(1)) SPARE_DB=build/$(1)/10_spare.odb SPARE_LEVEL=$(1) \
	  SPARE_TABLE=build/$(1)/spares.csv SPARE_REPORT=build/$(1)/reports/10_spare/reach.txt \
	  $(call flow_env,$(1)) $(PNR) -log build/$(1)/logs/reach.log scripts/check_spares.tcl > /dev/null \
	  || { grep -E '^(FAIL|check_spares|Error)' build/$(1)/logs/reach.log | head -n 20; exit 1; }
	grep -E '^(reach|inside|check_spares)' build/$(1)/reports/10_spare/reach.txt
	python3 scripts/compare_wires.py $(spare_start_$(1)).def build/$(1)/10_spare.def \
	  --keepouts build/$(1)/reports/10_spare/reach.txt --report build/$(1)/reports/10_spare/wires.txt
	python3 flow/eco/spare_map.py build/$(1)/10_spare.def --reach build/$(1)/reports/10_spare/reach.txt \
	  --out build/$(1)/reports/10_spare_map.png \
	  --lef $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef) \
	  $(if $(filter cluster,$(call level_kind,$(1))),$(call spare_tile_views,$(1))/fc_tile.lef)

# Probes: the reach check must fail on a copy of the database without island 00, and the
# wiring comparison on a copy of the start DEF with one clock net's wire moved by a site.
spares-probe-$(1): build/$(1)/10_spare.odb $(SPARE_CHECK) scripts/spare_drop.tcl scripts/probe_wires.py
	@mkdir -p build/$(1)/probe
	FC_TILE_VIEWS=$(call spare_tile_views,$(1)) SPARE_DB=build/$(1)/10_spare.odb SPARE_DROP=00 \
	  SPARE_DROP_DB=build/$(1)/probe/dropped.odb $(call flow_env,$(1)) $(PNR) -log build/$(1)/probe/drop.log \
	  scripts/spare_drop.tcl > /dev/null || { tail -n 20 build/$(1)/probe/drop.log; exit 1; }
	! FC_TILE_VIEWS=$(call spare_tile_views,$(1)) SPARE_DB=build/$(1)/probe/dropped.odb SPARE_LEVEL=$(1) \
	  SPARE_TABLE=build/$(1)/probe/spares.csv SPARE_REPORT=build/$(1)/probe/reach.txt \
	  $(call flow_env,$(1)) $(PNR) -log build/$(1)/probe/reach.log scripts/check_spares.tcl > /dev/null
	grep -m 3 '^FAIL register' build/$(1)/probe/reach.txt
	grep '^check_spares: FAIL' build/$(1)/probe/reach.txt
	python3 scripts/probe_wires.py $(spare_start_$(1)).def --out build/$(1)/probe/clock_moved.def
	! python3 scripts/compare_wires.py $(spare_start_$(1)).def build/$(1)/probe/clock_moved.def \
	  --keepouts build/$(1)/reports/10_spare/reach.txt --report build/$(1)/probe/wires.txt > /dev/null
	grep -m 1 '^FAIL clock net' build/$(1)/probe/wires.txt
	@echo "spares-probe-$(1): both probes failed as they must"

$(1): build/$(1)/10_spare.odb $(call spare_base,$(1))
check-floorplan-$(1): build/$(1)/10_spare.odb scripts/check_floorplan.tcl
	$$(call run_flow,$(1),scripts/check_floorplan.tcl,check_floorplan)
	@grep -E '^(FAIL|pass die box|check_floorplan)' build/$(1)/logs/check_floorplan.log
equiv-$(1): build/$(1)/10_spare.odb build/$(call spare_base,$(1))/synth/netlist.v
	$$(call equivalence,$(1),build/$(1)/10_spare.v,$(RTL_$(1)),build/$(call spare_base,$(1))/synth)
endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call spare_rules,$(level))))
# A cluster's spare stage merges the tile GDS of its grade's spare stage.
build/cluster_eco2/10_spare.sha: build/tile_eco2/10_spare.odb
build/cluster_1600_eco2/10_spare.sha: build/tile_1600_eco2/10_spare.odb

# The tile's views written from the spare stage, each corner in a session of its own, and
# compared with release 1.2's: the abstract must be the same file and the timing views must
# have the same arcs, whose changed values are listed.
define spare_view_rules
build/$(1)/views/compare.txt: build/$(1)/10_spare.odb flow/common/views.tcl scripts/compare_views.py
	FC_VIEW_STAGE=10_spare FC_VIEW_SDC=build/$(2)/synth/netlist.sdc $$(call write_view,$(1),slow)
	FC_VIEW_STAGE=10_spare FC_VIEW_SDC=build/$(2)/synth/netlist.sdc $$(call write_view,$(1),fast)
	FC_VIEW_STAGE=10_spare FC_VIEW_SDC=build/$(2)/synth/netlist.sdc $$(call write_view,$(1),typical)
	python3 scripts/compare_views.py --old build/$(2)/views --new build/$(1)/views --out $$@
spares-views-$(1): build/$(1)/views/compare.txt
endef
$(eval $(call spare_view_rules,tile_eco2,tile))
$(eval $(call spare_view_rules,tile_1600_eco2,tile_1600))
# The committed copies of the spare tables, in doc/spares, are written from the final
# databases of all four spare levels by the reach check (make spares-LEVEL), then copied here.
.PHONY: spare-tables
spare-tables: $(SPARE_LEVELS:%=spares-%)
	@mkdir -p doc/spares
	$(foreach level,$(SPARE_LEVELS),cp build/$(level)/spares.csv doc/spares/$(level).csv;)

# The cluster's spare level is signed off with these timing views.
cluster_eco2: build/tile_eco2/views/compare.txt
cluster_1600_eco2: build/tile_1600_eco2/views/compare.txt

# RESET ECO
# The spine's tile output registers wait for the tiles' reset release, and the register file
# keeps an answer already given while the acknowledge is high. The change to the RTL and the
# tests is a second patch, applied over the credit overrun patch to a copy in build/eco3/source.
RESET_PATCH := eco/reset_mend.patch
RESET_SOURCE := build/eco3/source
.PHONY: reset-source $(RESET_LEVELS) $(RESET_LEVELS:%=check-floorplan-%)
reset-source: $(RESET_SOURCE)/applied

$(RESET_SOURCE)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(RESET_PATCH) $(ECO_PATCH) $(ECO_INPUTS)
$(RESET_SOURCE)/applied: $(RESET_SOURCE)/inputs.sha $(ECO_SOURCE)/applied
	rm -rf $(RESET_SOURCE)/rtl $(RESET_SOURCE)/tb
	mkdir -p $(RESET_SOURCE)
	cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(RESET_SOURCE)/
	patch -s -p1 -d $(RESET_SOURCE) --no-backup-if-mismatch < $(RESET_PATCH)
	touch $@
$(sort $(RTL_cluster_eco3) $(RESET_SOURCE)/tb/tb_cluster.sv): $(RESET_SOURCE)/applied ;

# The patched bench's twelve runs with the bound checkers of its tb/checks.f, the answer
# checker among them, in both simulators. The power-up case starts without the bench's long
# reset, from random register values, so it runs apart from sign-off's twelve runs, over eight
# seeds (the four-state simulator starts from unknown values and ignores the seed).
RESET_SEEDS := 1 2 3 4 5 6 7 8
.PHONY: reset-bench-checks reset-power-up
reset-bench-checks: $(RESET_SOURCE)/applied
	SIM="$(SIM)" python3 scripts/bench_checks.py --source $(RESET_SOURCE) --design $(DESIGN_cluster_eco3) \
	  --work build/eco3/checks
reset-power-up: $(RESET_SOURCE)/applied
	SIM="$(SIM)" python3 scripts/bench_checks.py --source $(RESET_SOURCE) --design $(DESIGN_cluster_eco3) \
	  --work build/eco3/power_up \
	  $(foreach seed,$(RESET_SEEDS),--run "+test=reset_pulse_power_up +verilator+rand+reset+2 +verilator+seed+$(seed)")

# The reset stage edits the spare level's routed cluster, timed with the spare tile's views,
# then merges the spare tile's GDS into the cluster's.
define reset_rules
build/$(1)/11_reset.sha: build/$(2)/10_spare.odb build/$(3)/views/compare.txt FORCE
	@scripts/stamp.sh $$@ build/$(2)/10_spare.odb flow/eco/reset_mend.tcl flow/eco/reset_image.tcl \
	  build/$(3)/views/fc_tile.lef build/$(3)/views/fc_tile_slow.lib build/$(3)/views/fc_tile_fast.lib \
	  build/$(3)/10_spare.gds $$(wildcard flow/common/*.tcl tools/hooks/*.tcl tools/hooks/cluster/*.tcl)
build/$(1)/11_reset.odb: build/$(1)/11_reset.sha
	@mkdir -p build/$(1)/logs
	FC_START=build/$(2)/10_spare.odb FC_TILE_VIEWS=build/$(3)/views FC_SDC=$(call sdc_of,$(1),func) \
	  $(call flow_env,$(1)) $(PNR) -log build/$(1)/logs/11_reset.log flow/eco/reset_mend.tcl > /dev/null \
	  || { tail -n 30 build/$(1)/logs/11_reset.log; exit 1; }
	$$(call stage_gate,$(1),11_reset,build/$(3)/views)
	grep '^eco:' build/$(1)/logs/11_reset.log | tail -n 8
	python3 flow/common/gds.py --def build/$(1)/11_reset.def --top fc_cluster \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --out build/$(1)/11_reset.gds --allow-empty 'fake.*' \
	  --lef $(FLOW_GDS_LEFS) build/$(3)/views/fc_tile.lef --gds $(FLOW_GDS_CELLS) build/$(3)/10_spare.gds \
	  > build/$(1)/logs/gds.log 2>&1 || { tail -n 20 build/$(1)/logs/gds.log; exit 1; }
	tail -n 1 build/$(1)/logs/gds.log
	FC_TILE_VIEWS=build/$(3)/views $(call flow_env,$(1)) $(PNR_GUI_FREE_OPENROAD) -log build/$(1)/logs/image.log \
	  flow/eco/reset_image.tcl > /dev/null || { tail -n 30 build/$(1)/logs/image.log; exit 1; }
# The level's sign-off compares the changed netlist with the synthesized RTL of both patches.
$(1): $(2) build/$(1)/11_reset.odb $(1)-synth
check-floorplan-$(1): build/$(1)/11_reset.odb scripts/check_floorplan.tcl
	$$(call run_flow,$(1),scripts/check_floorplan.tcl,check_floorplan)
	@grep -E '^(FAIL|pass die box|check_floorplan)' build/$(1)/logs/check_floorplan.log
build/$(1)/synth/inputs.sha: $(RESET_SOURCE)/applied
endef
$(eval $(call reset_rules,cluster_eco3,cluster_eco2,tile_eco2))
$(eval $(call reset_rules,cluster_1600_eco3,cluster_1600_eco2,tile_1600_eco2))

# CHECKS
# Early sign-off reads the placed DEF, else the synthesized netlist.
early_input = $(firstword $(wildcard build/$(1)/4_place.def) build/$(1)/synth/netlist.v)
last_netlist = $(firstword $(wildcard $(foreach stage,11_reset 9_credit 8_eco 7_finish 6_route 5_cts 4_place,build/$(1)/$(stage).v)) build/$(1)/synth/netlist.v)

# The spare levels have no placement of their own, so early sign-off acts on release 1.2's.
early: $(RELEASE_1_2_LEVELS:%=early-%)
$(ALL_LEVELS:%=early-%): early-%:
	signoff run signoff/$*.toml -j $(THREADS) --early $(call early_input,$*)

equiv: $(LEVELS:%=equiv-%)
$(ALL_LEVELS:%=equiv-%): equiv-%: build/%/synth/netlist.v
	$(call equivalence,$*,$(call last_netlist,$*),$(RTL_$*))

# SUPPLY FEED POINTS
# The cluster's sign-off feeds its M8 straps where the chip's M9 straps cross them;
# the committed list is rebuilt from the power grid with this target.
power-sources: build/cluster/3_pdn.odb
	python3 scripts/power_sources.py build/cluster/3_pdn.def --out signoff/cluster_power.toml

# OWN CHECKS
# The project's scripts for what the sign-off command does not measure. Flat timing
# reads the netlists and parasitics that the sign-off runs write.
# Each grade's checks read its own levels and write to their own folder.
CHECKS := build/checks$(GRADE_SUFFIX)
INTEGRATION_BUDGETS := $(if $(GRADE_SUFFIX),doc/integration$(GRADE_SUFFIX).rst,doc/integration.rst)
FINAL_tile = build/$(1)/$(if $(findstring _eco2,$(1)),10_spare,7_finish).v
FINAL_cluster = build/$(1)/$(if $(findstring _eco3,$(1)),11_reset,$(if $(findstring _eco2,$(1)),10_spare,$(if $(findstring _eco1,$(1)),9_credit,8_eco))).v
final_of = $(call FINAL_$(call level_kind,$(1)),$(1))
SIGNED_TILE := build/signoff/$(TILE)
SIGNED_CLUSTER := build/signoff/$(CLUSTER)
.PHONY: power-sources checks flat-timing flat-timing-probe idle-power scan-tile scan-cluster reset-tile reset-cluster
.PHONY: slvt-tile slvt-cluster

checks: scan-tile scan-cluster reset-tile reset-cluster slvt-tile slvt-cluster check-floorplan flat-timing flat-timing-probe idle-power \
  spares-$(TILE) spares-$(SPARE_CLUSTER) spares-views-$(TILE)

scan-tile: $(TILE)
	SIM="$(SIM)" python3 scripts/check_scan_chains.py $(call final_of,$(TILE)) --top fc_tile --clock clk \
	  --work $(CHECKS)/scan_tile
scan-cluster: $(CLUSTER)
	SIM="$(SIM)" python3 scripts/check_scan_chains.py $(call final_of,$(CLUSTER)) $(call final_of,$(TILE)) \
	  --top fc_cluster --clock clk --clock pclk --work $(CHECKS)/scan_cluster

# The reset check runs on the RTL and on the final netlists, the cluster's with the tile's for its four copies.
reset-tile: $(TILE)
	SIM="$(SIM)" python3 scripts/check_reset_x.py --level tile --rtl --work $(CHECKS)/reset_rtl_tile
	SIM="$(SIM)" python3 scripts/check_reset_x.py --level tile $(call final_of,$(TILE)) \
	  --work $(CHECKS)/reset_final_tile
reset-cluster: $(CLUSTER)
	SIM="$(SIM)" python3 scripts/check_reset_x.py --level cluster --rtl --design $(DESIGN_$(CLUSTER)) \
	  --work $(CHECKS)/reset_rtl_cluster
	SIM="$(SIM)" python3 scripts/check_reset_x.py --level cluster $(call final_of,$(CLUSTER)) $(call final_of,$(TILE)) \
	  --work $(CHECKS)/reset_final_cluster

slvt-tile: $(TILE)
	python3 scripts/check_cells.py $(call final_of,$(TILE)) --lib-dir $(LIB_DIR)
slvt-cluster: $(CLUSTER)
	python3 scripts/check_cells.py $(call final_of,$(CLUSTER)) --lib-dir $(LIB_DIR)

flat-timing:
	STA="$(PNR)" scripts/check_flat_timing.sh $(CHECKS)/flat $(SIGNED_CLUSTER) $(SIGNED_TILE) $(INTEGRATION_BUDGETS)

# The probe asks one tile scan chain link to hold its data for 1 ns in shift mode, and passes
# only when the check fails on that link's hold.
flat-timing-probe:
	@mkdir -p $(CHECKS)/flat_probe
	! STA="$(PNR)" FLAT_EXTRA_SDC=scripts/flat_timing_probe.sdc scripts/check_flat_timing.sh $(CHECKS)/flat_probe \
	  $(SIGNED_CLUSTER) $(SIGNED_TILE) $(INTEGRATION_BUDGETS) > $(CHECKS)/flat_probe/check.txt
	grep -h '^probe:' $(CHECKS)/flat_probe/shift_slow.log
	grep -E '^boundary shift (slow|fast) \S+ .* scan_hold -[0-9.]+ at \S+/scan_in\[0\] ' $(CHECKS)/flat_probe/shift_slow.txt \
	  $(CHECKS)/flat_probe/shift_fast.txt
	@echo "flat-timing-probe: the check failed on the planted shift-mode hold miss as it must"

# The idle check reads the gate-level activity of the workload's two windows on the final netlists,
# with the parasitics that sign-off extracted at its power corner (the tile's under each instance).
# The router's timer reads the four tile SPEFs in seconds, where the plain timer takes minutes.
POWER := $(CHECKS)/power
idle-power: $(POWER)/idle.saif
	STA="$(PNR)" python3 scripts/check_idle_power.py $(SIGNED_CLUSTER)/layout/final.v $(SIGNED_TILE)/layout/final.v \
	  --saif idle=$(POWER)/idle.saif --saif full=$(POWER)/full.saif --log $(POWER)/workload.log \
	  --spef fc_cluster=$(SIGNED_CLUSTER)/parasitics/CORNER.spef --spef fc_tile=$(SIGNED_TILE)/parasitics/CORNER.spef \
	  --config signoff/$(CLUSTER).toml --config signoff/$(TILE).toml \
	  --scope tb_cluster/dut --sdc $(call sdc_of,$(CLUSTER),func) --work $(POWER)/report
$(POWER)/idle.saif: $(SIGNED_CLUSTER)/layout/final.v $(SIGNED_TILE)/layout/final.v tb/tb_cluster.sv $(GATE_WORKLOAD)
	$(GATE_WORKLOAD) $(POWER) $(SIGNED_CLUSTER)/layout/final.v $(SIGNED_TILE)/layout/final.v

# TABLES OF THE INTEGRATION NOTES
# The integration notes' tables of measured figures are written from the reports of the last
# sign-off runs and own checks; DOC_SOURCE names those runs and their commit in each table.
DOC_SOURCE ?= runs in build/signoff at commit $(shell git rev-parse --short HEAD)
.PHONY: doc-tables
doc-tables:
	@mkdir -p $(CHECKS)/pins
	python3 scripts/pin_placement.py --def $(basename $(call final_of,$(CLUSTER))).def --lef build/$(RELEASED_TILE)/abstract/fc_tile.lef \
	  --out $(CHECKS)/pins/pin_placement.txt
	python3 scripts/doc_tables.py --out doc/tables --source "$(DOC_SOURCE)" --flat $(CHECKS)/flat \
	  --signoff build/signoff --def $(basename $(call final_of,$(CLUSTER))).def --lef build/$(RELEASED_TILE)/abstract/fc_tile.lef \
	  --pins $(CHECKS)/pins/pin_placement.txt --power-sources signoff/cluster_power.toml \
	  --idle $(POWER)/report/summary.txt --scan-cluster $(CHECKS)/scan_cluster/chains.txt \
	  --scan-tile $(CHECKS)/scan_tile/chains.txt --tile-level $(TILE) --cluster-level $(CLUSTER)

# SIGN-OFF
# The tile signs off first, since the cluster's levels check reads its result.
# make signoff GRADE=1600 signs off the 1.6 GHz grade.
signoff: signoff-$(TILE) signoff-$(CLUSTER) checks
signoff-cluster: signoff-tile
signoff-cluster_1600: signoff-tile_1600
signoff-cluster_eco1: signoff-tile
signoff-cluster_1600_eco1: signoff-tile_1600
signoff-cluster_eco2: signoff-tile_eco2
signoff-cluster_1600_eco2: signoff-tile_1600_eco2
signoff-cluster_eco3: signoff-tile_eco2
signoff-cluster_1600_eco3: signoff-tile_1600_eco2
# SIGNOFF_FLAGS passes flags to every run, such as --release --record for a release.
SIGNOFF_FLAGS ?=
$(ALL_LEVELS:%=signoff-%) $(SPARE_LEVELS:%=signoff-%): signoff-%: %
	signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# HAND-OFF VIEWS
# build/views holds the results of the 1.4 GHz grade's last sign-off runs, with a MANIFEST,
# and build/views_1600 those of the 1.6 GHz grade. Both grades keep the same file and module
# names, since the chip takes either grade's views unchanged. The cluster GDS (8_eco.gds of
# the cluster level) is the whole cluster: the ECO stage's layout with the grade's tile GDS
# merged into the one fc_tile cell that it places four times, west tiles MY and east tiles R0.
# Only the kit's memory cells are empty, since the kit has no layout for them.
# The target fails on a missing input, on a view that is not the file that sign-off judged,
# and on a run that did not end in SIGNOFF PASS or failing flat timing. VIEWS_ALLOW_OPEN=1
# collects them anyway, marked NOT SIGNED OFF in the MANIFEST.
VIEWS_ALLOW_OPEN ?= 0
VIEWS := build/views$(GRADE_SUFFIX)
# The notes of the 1.6 GHz grade give only where it differs, so its views take both.
VIEW_NOTES ?= doc/integration.rst $(if $(GRADE_SUFFIX),doc/integration$(GRADE_SUFFIX).rst)

views: view-sdc
	python3 scripts/hand_off.py --out $(VIEWS) --signoff $(VIEW_SIGNOFF) --checks $(CHECKS)/flat \
	  --sdc $(VIEW_SDC) --tile $(TILE) --cluster $(CLUSTER) --grade $(GRADE) --notes $(VIEW_NOTES) \
	  $(if $(filter 1,$(VIEWS_ALLOW_OPEN)),--allow-open)

# The constraints put each port delay on the register nearest the mean clock arrival, through a
# helper of the sign-off installation that the chip's timer lacks. The hand-off SDC is written
# resolved instead, one file for each level, mode and corner, and read back in a plain timer
# session, which must give sign-off's slack at every endpoint. The rules name no layout
# target, so that they never start the flow; the tile's abstract is taken as it stands.
# The writer runs in OpenROAD, whose timer is the one that sign-off's own session uses. The
# router's timer ranks the registers in another way, and the plain timer, which reads no LEF,
# counts the memories' clock pins among the registers; both take other reference pins.
# Each grade writes to its own folder, with files named by the level's kind as in the views.
VIEW_SIGNOFF ?= build/signoff
VIEW_SDC := build/sdc$(GRADE_SUFFIX)
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
view_sdc_name = $(VIEW_SDC)/$(call level_kind,$(1))/fc_$(call level_kind,$(1))_$(2)_$(3)
view_tile_lef = $(if $(filter cluster,$(call level_kind,$(1))),build/$(call tile_of,$(1))/abstract/fc_tile.lef)

define view_sdc_rules
$(call view_sdc_name,$(1),$(2),$(3)).sdc: $(call sdc_of,$(1),$(2)) scripts/view_sdc.tcl $(VIEW_SIGNOFF)/$(1)/layout/final.v \
  $(VIEW_SIGNOFF)/$(1)/parasitics/$(3).spef $(addprefix $(VIEW_SIGNOFF)/$(1)/timing/$(2)/$(3)/,sta.tcl sta.tsv)
	@mkdir -p $$(@D)
	VIEW_LEVEL=$(1) VIEW_TOP=fc_$(call level_kind,$(1)) VIEW_CONSTRAINTS=$(call sdc_of,$(1),$(2)) \
	  VIEW_TILE_LEF=$(call view_tile_lef,$(1)) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_SIGNOFF=$(VIEW_SIGNOFF)/$(1) \
	  VIEW_OUT=$$@ FC_PLATFORM=$(PLATFORM) \
	  $(PNR_GUI_FREE_OPENROAD) scripts/view_sdc.tcl > $$(basename $$@).write.log 2>&1 \
	  || { grep -E '^(FAIL|Error|\[ERROR)' $$(basename $$@).write.log; exit 1; }
	grep '^reference' $$(basename $$@).write.log
$(call view_sdc_name,$(1),$(2),$(3)).readback.txt: $(call view_sdc_name,$(1),$(2),$(3)).sdc \
  scripts/check_view_sdc.py scripts/view_sdc_paths.tcl
	STA="$(STA)" python3 scripts/check_view_sdc.py $(1) $(2) $(3) --sdc $$< --signoff $(VIEW_SIGNOFF) --report $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_sdc_rules,$(level),$(mode),$(corner))))))

.PHONY: view-sdc
view-sdc: $(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
  $(call view_sdc_name,$(level),$(mode),$(corner)).readback.txt)))

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh
