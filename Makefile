PLATFORM ?= $(FLOW_HOME)/platforms/asap7
# The layouts repeat exactly only at one thread count; both levels were closed at 8.
THREADS := 8
SLVT ?= 0
LEVELS := tile cluster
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
RTL_tile := $(call rtl_files,designs/tile.json)
RTL_cluster := $(call rtl_files,design.json)
TILE_LIB := build/tile/abstract/fc_tile_slow.lib
LIB_DIR := $(PLATFORM)/lib/NLDM

.PHONY: all model bench bench-checks tile cluster early equiv signoff views ci design-files FORCE
.PHONY: $(foreach level,$(LEVELS),$(level)-synth $(foreach stage,$(STAGES),$(level)-$(stage)))
.PHONY: $(LEVELS:%=early-%) $(LEVELS:%=equiv-%) $(LEVELS:%=signoff-%) $(LEVELS:%=cells-%)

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
build/%/synth/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(RTL_$*) constraints/$*_func.sdc $(SYNTH_INPUTS) =SLVT=$(SLVT) \
	  $(if $(filter cluster,$*),?$(TILE_LIB))

build/%/synth/netlist.v: build/%/synth/inputs.sha
	$(call synthesize,$*,constraints/$*_func.sdc,$(RTL_$*))

build/%/synth/netlist.sdc: constraints/%_func.sdc
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@

build/%/synth/summary.txt: build/%/synth/netlist.v
	python3 scripts/check_cells.py $< --lib-dir $(LIB_DIR) --out $@

$(LEVELS:%=%-synth): %-synth: build/%/synth/netlist.v build/%/synth/netlist.sdc build/%/synth/summary.txt

$(LEVELS:%=cells-%): cells-%: build/%/synth/netlist.v
	python3 scripts/check_cells.py $< --lib-dir $(LIB_DIR)

# PHYSICAL STAGES
# flow/stages.mk gives each stage's rule; the pattern below stands in where it gives none.
build/%.odb:
	@mkdir -p build/$(*D)/logs build/$(*D)/reports/$(*F)
	FC_LEVEL=$(*D) FC_BUILD=build/$(*D) FC_THREADS=$(THREADS) FC_PLATFORM=$(PLATFORM) \
	  $(PNR) -log build/$(*D)/logs/$(*F).log flow/$(*D)/$(*F).tcl

# The cluster's floorplan also reads the tile's abstract and timing view.
TILE_VIEWS := build/tile/abstract/fc_tile.lef build/tile/abstract/fc_tile_slow.lib
stage_inputs = $(if $(filter 2_floorplan,$(2)),build/$(1)/synth/netlist.v build/$(1)/synth/netlist.sdc \
  $(if $(filter cluster,$(1)),$(TILE_VIEWS)),build/$(1)/$(3).odb)

define stage_rules
build/$(1)/$(STAGE_$(2)).odb: build/$(1)/$(STAGE_$(2)).sha
build/$(1)/$(STAGE_$(2)).sha: $(call stage_inputs,$(1),$(STAGE_$(2)),$(STAGE_$(3))) FORCE
	@scripts/stamp.sh $$@ $(call stage_inputs,$(1),$(STAGE_$(2)),$(STAGE_$(3))) flow/$(1)/$(STAGE_$(2)).tcl \
	  $$(wildcard flow/common/*.tcl tools/hooks/*.tcl tools/hooks/$(1)/*.tcl)
$(1)-$(2): build/$(1)/$(STAGE_$(2)).odb
endef
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),pdn,floorplan)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),place,pdn)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),cts,place)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),route,cts)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),finish,route)))
$(eval $(call stage_rules,cluster,eco,finish))

tile: $(if $(call last_stage,tile),build/tile/$(call last_stage,tile).odb,tile-synth)
cluster: tile $(if $(call last_stage,cluster),build/cluster/$(call last_stage,cluster).odb,cluster-synth)

# CHECKS
# Early sign-off reads the placed DEF, else the synthesized netlist.
early_input = $(firstword $(wildcard build/$(1)/4_place.def) build/$(1)/synth/netlist.v)
last_netlist = $(firstword $(wildcard $(foreach stage,8_eco 7_finish 6_route 5_cts 4_place,build/$(1)/$(stage).v)) build/$(1)/synth/netlist.v)

early: $(LEVELS:%=early-%)
$(LEVELS:%=early-%): early-%:
	signoff run signoff/$*.toml -j $(THREADS) --early $(call early_input,$*)

equiv: $(LEVELS:%=equiv-%)
$(LEVELS:%=equiv-%): equiv-%: build/%/synth/netlist.v
	$(call equivalence,$*,$(call last_netlist,$*),$(RTL_$*))

# SUPPLY FEED POINTS
# The cluster's sign-off feeds its M8 straps where the chip's M9 straps cross them;
# the committed list is rebuilt from the power grid with this target.
power-sources: build/cluster/3_pdn.odb
	python3 scripts/power_sources.py build/cluster/3_pdn.def --out signoff/cluster_power.toml

# OWN CHECKS
# The project's scripts for what the sign-off command does not measure. Flat timing
# reads the netlists and parasitics that the sign-off runs write.
CHECKS := build/checks
FINAL_tile := build/tile/7_finish.v
FINAL_cluster := build/cluster/8_eco.v
SIGNED_tile := build/signoff/tile
SIGNED_cluster := build/signoff/cluster
.PHONY: power-sources checks flat-timing idle-power $(LEVELS:%=scan-%) $(LEVELS:%=reset-%) $(LEVELS:%=slvt-%)

checks: $(LEVELS:%=scan-%) $(LEVELS:%=reset-%) $(LEVELS:%=slvt-%) check-floorplan flat-timing idle-power

scan-tile: tile
	SIM="$(SIM)" python3 scripts/check_scan_chains.py $(FINAL_tile) --top fc_tile --clock clk \
	  --work $(CHECKS)/scan_tile
scan-cluster: cluster
	SIM="$(SIM)" python3 scripts/check_scan_chains.py $(FINAL_cluster) $(FINAL_tile) --top fc_cluster \
	  --clock clk --clock pclk --work $(CHECKS)/scan_cluster

# The reset check runs on the RTL and on the final netlists, the cluster's with the tile's for its four copies.
reset-tile: tile
	SIM="$(SIM)" python3 scripts/check_reset_x.py --level tile --rtl --work $(CHECKS)/reset_rtl_tile
	SIM="$(SIM)" python3 scripts/check_reset_x.py --level tile $(FINAL_tile) --work $(CHECKS)/reset_final_tile
reset-cluster: cluster
	SIM="$(SIM)" python3 scripts/check_reset_x.py --level cluster --rtl --work $(CHECKS)/reset_rtl_cluster
	SIM="$(SIM)" python3 scripts/check_reset_x.py --level cluster $(FINAL_cluster) $(FINAL_tile) \
	  --work $(CHECKS)/reset_final_cluster

$(LEVELS:%=slvt-%): slvt-%: %
	python3 scripts/check_cells.py $(FINAL_$*) --lib-dir $(LIB_DIR)

flat-timing:
	STA="$(PNR)" FLAT_SPEF_NAMES=kit scripts/check_flat_timing.sh $(CHECKS)/flat $(SIGNED_cluster)/layout/final.v \
	  $(SIGNED_tile)/layout/final.v $(SIGNED_cluster)/parasitics/CORNER.spef \
	  $(SIGNED_tile)/parasitics/CORNER.spef doc/integration.rst

# The idle check reads the gate-level activity of the workload's two windows on the final netlists,
# with the parasitics that sign-off extracted at its power corner (the tile's under each instance).
# The router's timer reads the four tile SPEFs in seconds, where the plain timer takes minutes.
POWER := $(CHECKS)/power
idle-power: $(POWER)/idle.saif
	STA="$(PNR)" python3 scripts/check_idle_power.py $(SIGNED_cluster)/layout/final.v $(SIGNED_tile)/layout/final.v \
	  --saif idle=$(POWER)/idle.saif --saif full=$(POWER)/full.saif --log $(POWER)/workload.log \
	  --spef fc_cluster=$(SIGNED_cluster)/parasitics/CORNER.spef --spef fc_tile=$(SIGNED_tile)/parasitics/CORNER.spef \
	  --config signoff/cluster.toml --config signoff/tile.toml \
	  --scope tb_cluster/dut --sdc constraints/cluster_func.sdc --work $(POWER)/report
$(POWER)/idle.saif: $(SIGNED_cluster)/layout/final.v $(SIGNED_tile)/layout/final.v tb/tb_cluster.sv $(GATE_WORKLOAD)
	$(GATE_WORKLOAD) $(POWER) $(SIGNED_cluster)/layout/final.v $(SIGNED_tile)/layout/final.v

# TABLES OF THE INTEGRATION NOTES
# The integration notes' tables of measured figures are written from the reports of the last
# sign-off runs and own checks; DOC_SOURCE names those runs and their commit in each table.
DOC_SOURCE ?= runs in build/signoff at commit $(shell git rev-parse --short HEAD)
.PHONY: doc-tables
doc-tables:
	@mkdir -p $(CHECKS)/pins
	python3 scripts/pin_placement.py --def build/cluster/8_eco.def --lef build/tile/abstract/fc_tile.lef \
	  --out $(CHECKS)/pins/pin_placement.txt
	python3 scripts/doc_tables.py --out doc/tables --source "$(DOC_SOURCE)" --flat $(CHECKS)/flat \
	  --signoff build/signoff --def build/cluster/8_eco.def --lef build/tile/abstract/fc_tile.lef \
	  --pins $(CHECKS)/pins/pin_placement.txt --power-sources signoff/cluster_power.toml \
	  --idle $(POWER)/report/summary.txt --scan-cluster $(CHECKS)/scan_cluster/chains.txt \
	  --scan-tile $(CHECKS)/scan_tile/chains.txt

# SIGN-OFF
# The tile signs off first, since the cluster's levels check reads its result.
signoff: signoff-tile signoff-cluster checks
signoff-cluster: signoff-tile
$(LEVELS:%=signoff-%): signoff-%: %
	signoff run signoff/$*.toml -j $(THREADS)

# HAND-OFF VIEWS
# build/views holds the results of the last sign-off runs, with a MANIFEST. The cluster GDS
# (build/cluster/8_eco.gds) is the whole cluster: the ECO stage's layout with the tile's GDS
# merged into the one fc_tile cell that it places four times, west tiles MY and east tiles R0.
# Only the kit's memory cells are empty, since the kit has no layout for them.
# The target fails on a missing input, on a view that is not the file that sign-off judged,
# and on a run that did not end in SIGNOFF PASS or failing flat timing. VIEWS_ALLOW_OPEN=1
# collects them anyway, marked NOT SIGNED OFF in the MANIFEST.
VIEWS_ALLOW_OPEN ?= 0

views: view-sdc
	python3 scripts/hand_off.py --out build/views --signoff $(VIEW_SIGNOFF) --checks $(CHECKS)/flat \
	  --sdc $(VIEW_SDC) $(if $(filter 1,$(VIEWS_ALLOW_OPEN)),--allow-open)

# The constraints put each port delay on the register nearest the mean clock arrival, through a
# helper of the sign-off installation that the chip's timer lacks. The hand-off SDC is written
# resolved instead, one file for each level, mode and corner, and read back in a plain timer
# session, which must give sign-off's slack at every endpoint. The rules name no layout
# target, so that they never start the flow; the tile's abstract is taken as it stands.
# The writer runs in OpenROAD, whose timer is the one that sign-off's own session uses. The
# router's timer ranks the registers in another way, and the plain timer, which reads no LEF,
# counts the memories' clock pins among the registers; both take other reference pins.
VIEW_SIGNOFF ?= build/signoff
VIEW_SDC := build/sdc
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
view_sdc_name = $(VIEW_SDC)/$(1)/fc_$(1)_$(2)_$(3)

define view_sdc_rules
$(call view_sdc_name,$(1),$(2),$(3)).sdc: constraints/$(1)_$(2).sdc scripts/view_sdc.tcl $(VIEW_SIGNOFF)/$(1)/layout/final.v \
  $(VIEW_SIGNOFF)/$(1)/parasitics/$(3).spef $(addprefix $(VIEW_SIGNOFF)/$(1)/timing/$(2)/$(3)/,sta.tcl sta.tsv)
	@mkdir -p $$(@D)
	VIEW_LEVEL=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_SIGNOFF=$(VIEW_SIGNOFF)/$(1) VIEW_OUT=$$@ FC_PLATFORM=$(PLATFORM) \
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
