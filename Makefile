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
TILE := tile$(GRADE_SUFFIX)
RELEASED_CLUSTER := cluster$(GRADE_SUFFIX)
CLUSTER := $(RELEASED_CLUSTER)_eco1
LEVELS := $(TILE) $(CLUSTER)
# level_kind LEVEL: tile or cluster; base_of LEVEL: the frozen level that an ECO level starts
# from; tile_of LEVEL: the tile level that a cluster level places
level_kind = $(firstword $(subst _, ,$(1)))
base_of = $(subst _eco1,,$(1))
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
$(foreach level,$(ALL_LEVELS),$(eval RTL_$(level) := $(call rtl_files,$(DESIGN_$(level)))))
# A level's constraints are its own where it has them, else those of its kind. An ECO level
# takes its frozen level's.
sdc_of = $(firstword $(wildcard constraints/$(call base_of,$(1))_$(2).sdc) constraints/$(call level_kind,$(1))_$(2).sdc)
tile_lib_of = build/$(call tile_of,$(1))/abstract/fc_tile_slow.lib
LIB_DIR := $(PLATFORM)/lib/NLDM

.PHONY: all model bench bench-checks tile cluster early equiv signoff views ci design-files FORCE
.PHONY: $(ALL_LEVELS) $(foreach level,$(ALL_LEVELS),$(level)-synth $(foreach stage,$(STAGES),$(level)-$(stage)))
.PHONY: $(ALL_LEVELS:%=early-%) $(ALL_LEVELS:%=equiv-%) $(ALL_LEVELS:%=signoff-%) $(ALL_LEVELS:%=cells-%)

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

# CHECKS
# Early sign-off reads the placed DEF, else the synthesized netlist.
early_input = $(firstword $(wildcard build/$(1)/4_place.def) build/$(1)/synth/netlist.v)
last_netlist = $(firstword $(wildcard $(foreach stage,9_credit 8_eco 7_finish 6_route 5_cts 4_place,build/$(1)/$(stage).v)) build/$(1)/synth/netlist.v)

early: $(LEVELS:%=early-%)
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
FINAL_tile = build/$(1)/7_finish.v
FINAL_cluster = build/$(1)/$(if $(findstring _eco1,$(1)),9_credit,8_eco).v
final_of = $(call FINAL_$(call level_kind,$(1)),$(1))
SIGNED_TILE := build/signoff/$(TILE)
SIGNED_CLUSTER := build/signoff/$(CLUSTER)
.PHONY: power-sources checks flat-timing idle-power scan-tile scan-cluster reset-tile reset-cluster
.PHONY: slvt-tile slvt-cluster

checks: scan-tile scan-cluster reset-tile reset-cluster slvt-tile slvt-cluster check-floorplan flat-timing idle-power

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
	STA="$(PNR)" FLAT_SPEF_NAMES=kit FLAT_SDC=constraints/$(call base_of,$(CLUSTER))_MODE.sdc scripts/check_flat_timing.sh $(CHECKS)/flat $(SIGNED_CLUSTER)/layout/final.v \
	  $(SIGNED_TILE)/layout/final.v $(SIGNED_CLUSTER)/parasitics/CORNER.spef \
	  $(SIGNED_TILE)/parasitics/CORNER.spef $(INTEGRATION_BUDGETS)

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
	python3 scripts/pin_placement.py --def $(basename $(call final_of,$(CLUSTER))).def --lef build/$(TILE)/abstract/fc_tile.lef \
	  --out $(CHECKS)/pins/pin_placement.txt
	python3 scripts/doc_tables.py --out doc/tables --source "$(DOC_SOURCE)" --flat $(CHECKS)/flat \
	  --signoff build/signoff --def $(basename $(call final_of,$(CLUSTER))).def --lef build/$(TILE)/abstract/fc_tile.lef \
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
# SIGNOFF_FLAGS passes flags to every run, such as --release --record for a release.
SIGNOFF_FLAGS ?=
$(ALL_LEVELS:%=signoff-%): signoff-%: %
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
