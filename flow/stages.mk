# PHYSICAL STAGES
# Each stage reads the previous stage's database and writes build/LEVEL/STAGE.odb and .def,
# with its reports in build/LEVEL/reports/STAGE and its log in build/LEVEL/logs.

# A level runs the scripts of its kind (tile or cluster) in build/LEVEL; the levels
# tile_1600 and cluster_1600 are the 1.6 GHz grade of the same layouts.
FLOW_LEVELS := tile cluster tile_1600 cluster_1600
FLOW_STAGES := 2_floorplan 3_pdn 4_place 5_cts 6_route 7_finish 8_eco
flow_kind = $(firstword $(subst _, ,$(1)))
flow_tile = $(subst _eco1,,$(subst cluster,tile,$(1)))

flow_env = FC_LEVEL=$(call flow_kind,$(1)) FC_BUILD=build/$(1) FC_THREADS=$(THREADS) FC_PLATFORM=$(PLATFORM)

# run_flow LEVEL,SCRIPT,LOG
define run_flow
	@mkdir -p build/$(1)/logs
	$(call flow_env,$(1)) $(PNR) -log build/$(1)/logs/$(3).log $(2) > /dev/null \
	  || { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }
endef

define flow_rules
build/$(1)/$(2).odb: flow/$(call flow_kind,$(1))/$(2).tcl flow/common/kit.tcl
	$$(call run_flow,$(1),flow/$(call flow_kind,$(1))/$(2).tcl,$(2))
endef
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(filter-out 6_route 7_finish 8_eco,$(FLOW_STAGES)),$(eval $(call flow_rules,$(level),$(stage)))))

# STAGE GATE
# stage_gate LEVEL,STAGE[,TILE_VIEWS] ends every stage that routes. The stage fails on a router
# violation, or on negative setup or hold slack in either mode at either corner, that
# signoff/pending does not list. A cluster is timed with its grade's tile abstract unless the
# stage placed other tile views. A failed stage loses its stamp, so that the next make runs it
# again instead of taking its database as built. The finishing stage only adds fillers and
# has no gate. The 1.6 GHz grade's ECO stage routes twice, and its second report is the final one.
gate_drc = build/$(1)/reports/$(2)/$(if $(and $(filter 8_eco,$(2)),$(findstring _1600,$(1))),drc_round2,drc).rpt
gate_views = $(if $(filter cluster,$(call flow_kind,$(1))),FC_TILE_VIEWS=$(or $(2),build/$(call tile_of,$(1))/abstract))

define stage_gate
	STA="$(PNR)" $(call gate_views,$(1),$(3)) $(call flow_env,$(1)) scripts/stage_gate.sh $(1) $(2) \
	  $(call gate_drc,$(1),$(2)) $(call sdc_of,$(1),func) $(call sdc_of,$(1),shift) || { rm -f build/$(1)/$(2).sha; exit 1; }
endef

# The gate must fail on a copy of the routing stage's report with one marker planted, and on
# its database timed with clk's period cut by a tenth and 100 ps of hold uncertainty.
GATE_MARKER := violation type: Short\n\tsrcs: net:probe_a net:probe_b\n\tbbox = (1.0000, 1.0000) - (1.0180, 1.0180) on Layer M2\n
.PHONY: $(FLOW_LEVELS:%=gate-probe-%)
$(FLOW_LEVELS:%=gate-probe-%): gate-probe-%: scripts/stage_gate.tcl scripts/stage_gate.sh
	@mkdir -p build/$*/probe
	cp build/$*/reports/6_route/drc.rpt build/$*/probe/drc.rpt
	printf '$(GATE_MARKER)' >> build/$*/probe/drc.rpt
	! STA="$(PNR)" GATE_REPORTS=build/$*/probe/marker GATE_LOGS=build/$*/probe/marker $(call gate_views,$*) \
	  $(call flow_env,$*) scripts/stage_gate.sh $* 6_route build/$*/probe/drc.rpt $(call sdc_of,$*,func) \
	  $(call sdc_of,$*,shift) > build/$*/probe/marker.txt
	grep '^FAIL router violations' build/$*/probe/marker.txt
	awk '$$1 == "create_clock" && $$3 == "clk" { $$5 = $$5 * 0.9 } { print }' $(call sdc_of,$*,func) > build/$*/probe/func.sdc
	echo 'set_clock_uncertainty -hold 100 [get_clocks clk]' >> build/$*/probe/func.sdc
	! STA="$(PNR)" GATE_REPORTS=build/$*/probe/slack GATE_LOGS=build/$*/probe/slack $(call gate_views,$*) \
	  $(call flow_env,$*) scripts/stage_gate.sh $* 6_route $(call gate_drc,$*,6_route) build/$*/probe/func.sdc \
	  $(call sdc_of,$*,shift) > build/$*/probe/slack.txt
	grep '^FAIL setup func slow' build/$*/probe/slack.txt
	grep '^FAIL hold func fast' build/$*/probe/slack.txt
	@echo "gate-probe-$*: the gate failed on both as it must"

define route_rules
build/$(1)/6_route.odb: flow/$(call flow_kind,$(1))/6_route.tcl flow/common/kit.tcl
	$$(call run_flow,$(1),flow/$(call flow_kind,$(1))/6_route.tcl,6_route)
	$$(call stage_gate,$(1),6_route)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call route_rules,$(level))))

define flow_chain
build/$(1)/2_floorplan.odb: build/$(1)/synth/netlist.v build/$(1)/synth/netlist.sdc flow/common/scan.tcl
build/$(1)/3_pdn.odb: build/$(1)/2_floorplan.odb
build/$(1)/4_place.odb: build/$(1)/3_pdn.odb flow/common/scan.tcl flow/common/place.tcl
build/$(1)/5_cts.odb: build/$(1)/4_place.odb flow/common/cts.tcl
build/$(1)/6_route.odb: build/$(1)/5_cts.odb flow/common/cts.tcl flow/common/route.tcl
build/$(1)/7_finish.odb: build/$(1)/6_route.odb flow/$(call flow_kind,$(1))/7_finish.tcl flow/common/kit.tcl \
  flow/common/cts.tcl flow/common/finish.tcl flow/common/gds.py flow/common/image.tcl
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_chain,$(level))))

# FINISH
# The finishing stage also merges the GDS, draws the layout and, for the tile, writes
# the views that the cluster and the hand-off read.
FLOW_GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)
FLOW_GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# merge_gds LEVEL,TOP,STAGE: the kit's memories have no layout, so their cells stay empty.
# A cluster level also merges its grade's tile.
define merge_gds
	python3 flow/common/gds.py --def build/$(1)/$(3).def --top $(2) \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --out build/$(1)/$(3).gds --allow-empty 'fake.*' \
	  --lef $(FLOW_GDS_LEFS) $(if $(filter cluster,$(call flow_kind,$(1))),build/$(call flow_tile,$(1))/abstract/fc_tile.lef) \
	  --gds $(FLOW_GDS_CELLS) $(if $(filter cluster,$(call flow_kind,$(1))),build/$(call flow_tile,$(1))/7_finish.gds) \
	  > build/$(1)/logs/gds.log 2>&1 || { tail -n 20 build/$(1)/logs/gds.log; exit 1; }
	tail -n 1 build/$(1)/logs/gds.log
endef

define draw_layout
	$(call flow_env,$(1)) $(PNR_GUI_FREE_OPENROAD) -log build/$(1)/logs/image.log flow/common/image.tcl > /dev/null \
	  || { tail -n 30 build/$(1)/logs/image.log; exit 1; }
endef

# write_view LEVEL,CORNER: each corner's view comes from a session with that corner alone.
define write_view
	FC_VIEWS=$(2) $(call flow_env,$(1)) $(PNR) -log build/$(1)/logs/views_$(2).log flow/common/views.tcl > /dev/null \
	  || { tail -n 30 build/$(1)/logs/views_$(2).log; exit 1; }
endef

# The tile's placement writes the abstract and slow timing view that the cluster places.
# The routed tile's views then replace them, so the cluster is laid out against the abstract
# and timing views that it is signed off with. The cluster's last violations are mended by
# an ECO on the routed database.
define grade_rules
build/$(1)/abstract/fc_tile.lef build/$(1)/abstract/fc_tile_slow.lib: build/$(1)/4_place.odb
build/$(2)/2_floorplan.odb: build/$(1)/abstract/fc_tile.lef build/$(1)/abstract/fc_tile_slow.lib

build/$(1)/7_finish.odb: flow/common/views.tcl
	$$(call run_flow,$(1),flow/tile/7_finish.tcl,7_finish)
	$$(call merge_gds,$(1),fc_tile,7_finish)
	$$(call draw_layout,$(1))
	$$(call write_view,$(1),slow)
	$$(call write_view,$(1),fast)
	$$(call write_view,$(1),typical)
	mkdir -p build/$(1)/abstract
	cp build/$(1)/views/fc_tile.lef build/$(1)/views/fc_tile_slow.lib build/$(1)/views/fc_tile_fast.lib \
	  build/$(1)/views/fc_tile_typical.lib build/$(1)/abstract/

build/$(2)/7_finish.odb:
	$$(call run_flow,$(2),flow/cluster/7_finish.tcl,7_finish)

build/$(2)/8_eco.odb: build/$(2)/7_finish.odb flow/cluster/8_eco.tcl flow/common/kit.tcl flow/common/cts.tcl \
  flow/common/gds.py flow/common/image.tcl
	$$(call run_flow,$(2),flow/cluster/8_eco.tcl,8_eco)
	$$(call stage_gate,$(2),8_eco)
	$$(call merge_gds,$(2),fc_cluster,8_eco)
	$$(call draw_layout,$(2))

build/$(1)/abstract/fc_tile.lef build/$(1)/abstract/fc_tile_slow.lib build/$(1)/abstract/fc_tile_fast.lib \
  build/$(1)/abstract/fc_tile_typical.lib: build/$(1)/7_finish.odb
build/$(2)/5_cts.odb: build/$(1)/abstract/fc_tile_fast.lib
endef
$(eval $(call grade_rules,tile,cluster))
$(eval $(call grade_rules,tile_1600,cluster_1600))

# FLOORPLAN CHECK AND PICTURES
.PHONY: check-floorplan images $(FLOW_LEVELS:%=check-floorplan-%) $(FLOW_LEVELS:%=images-%)
check-floorplan: $(LEVELS:%=check-floorplan-%)
images: $(LEVELS:%=images-%)

$(FLOW_LEVELS:%=check-floorplan-%): check-floorplan-%: build/%/4_place.odb scripts/check_floorplan.tcl
	$(call run_flow,$*,scripts/check_floorplan.tcl,check_floorplan)
	@grep -E '^(FAIL|pass die box|check_floorplan)' build/$*/logs/check_floorplan.log

# Every grade keeps release 1.0's die box and pins, which the floorplan check compares with
# these references. They are written from the 1.4 GHz grade's placed layouts.
REFERENCE_SOURCE ?= release 1.0 (commit 656f1e5)
.PHONY: floorplan-reference
floorplan-reference:
	@mkdir -p flow/reference
	python3 scripts/pin_placement.py --def build/tile/4_place.def --reference flow/reference/tile_pins.txt \
	  --source "$(REFERENCE_SOURCE)"
	python3 scripts/pin_placement.py --def build/cluster/4_place.def --reference flow/reference/cluster_pins.txt \
	  --source "$(REFERENCE_SOURCE)"

$(FLOW_LEVELS:%=images-%): images-%: build/%/4_place.odb flow/common/image.tcl
	@mkdir -p build/$*/logs
	$(call flow_env,$*) $(PNR_GUI_FREE_OPENROAD) -log build/$*/logs/image.log flow/common/image.tcl > /dev/null \
	  || { tail -n 30 build/$*/logs/image.log; exit 1; }
