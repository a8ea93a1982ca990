# PHYSICAL STAGES
# Each stage reads the previous stage's database and writes build/LEVEL/STAGE.odb and .def,
# with its reports in build/LEVEL/reports/STAGE and its log in build/LEVEL/logs.

FLOW_LEVELS := tile cluster
FLOW_STAGES := 2_floorplan 3_pdn 4_place

flow_env = FC_LEVEL=$(1) FC_BUILD=build/$(1) FC_THREADS=$(THREADS) FC_PLATFORM=$(PLATFORM)

# run_flow LEVEL,SCRIPT,LOG
define run_flow
	@mkdir -p build/$(1)/logs
	$(call flow_env,$(1)) $(PNR) -log build/$(1)/logs/$(3).log $(2) > /dev/null \
	  || { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }
endef

define flow_rules
build/$(1)/$(2).odb: flow/$(1)/$(2).tcl flow/common/kit.tcl
	$$(call run_flow,$(1),flow/$(1)/$(2).tcl,$(2))
endef
$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_rules,$(level),$(stage)))))

define flow_chain
build/$(1)/2_floorplan.odb: build/$(1)/synth/netlist.v build/$(1)/synth/netlist.sdc flow/common/scan.tcl
build/$(1)/3_pdn.odb: build/$(1)/2_floorplan.odb
build/$(1)/4_place.odb: build/$(1)/3_pdn.odb flow/common/scan.tcl flow/common/place.tcl
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_chain,$(level))))

# The tile's placement writes the abstract and slow timing view that the cluster places.
build/tile/abstract/fc_tile.lef build/tile/abstract/fc_tile_slow.lib: build/tile/4_place.odb
build/cluster/2_floorplan.odb: build/tile/abstract/fc_tile.lef build/tile/abstract/fc_tile_slow.lib

# FLOORPLAN CHECK AND PICTURES
.PHONY: check-floorplan images $(FLOW_LEVELS:%=check-floorplan-%) $(FLOW_LEVELS:%=images-%)
check-floorplan: $(FLOW_LEVELS:%=check-floorplan-%)
images: $(FLOW_LEVELS:%=images-%)

$(FLOW_LEVELS:%=check-floorplan-%): check-floorplan-%: build/%/4_place.odb scripts/check_floorplan.tcl
	$(call run_flow,$*,scripts/check_floorplan.tcl,check_floorplan)
	@grep -E '^(FAIL|check_floorplan)' build/$*/logs/check_floorplan.log

$(FLOW_LEVELS:%=images-%): images-%: build/%/4_place.odb flow/common/image.tcl
	@mkdir -p build/$*/logs
	$(call flow_env,$*) $(PNR_GUI_FREE_OPENROAD) -log build/$*/logs/image.log flow/common/image.tcl > /dev/null \
	  || { tail -n 30 build/$*/logs/image.log; exit 1; }
