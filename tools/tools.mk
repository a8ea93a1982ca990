# Commands of the synthesis, layout, simulation and equivalence tools.
# The Makefile and flow/stages.mk name only these variables and macros.

# LAYOUT
PNR := laypnr -exit -no_init -no_splash -threads $(THREADS)
PNR_GUI_FREE_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)
STA := sta -exit -no_init -no_splash -threads $(THREADS)

# SIMULATION
SIM := poppy sim
SIM_VERILATE := poppy verilate
# Gate-level workload and the activity of its idle and full-load windows (WORK/idle.saif, WORK/full.saif).
GATE_WORKLOAD := tools/gate_workload.sh

# SYNTHESIS
# synthesize LEVEL,SDC,RTL_FILES: build/LEVEL/synth/netlist.v, for a level of either grade, with the run's reports beside it.
# The tool's own netlist goes to gates.v; later steps follow netlist.v by its content.
SYNTH_INPUTS := tools/synth.tcl tools/test_enable.py
define synthesize
	@mkdir -p build/$(1)/synth build/$(1)/logs
	rm -rf build/$(1)/synth/stages build/$(1)/synth/hints
	FC_LEVEL=$(call level_kind,$(1)) FC_BUILD=build/$(1) FC_PLATFORM=$(PLATFORM) FC_THREADS=$(THREADS) FC_SDC=$(2) \
	  FC_SLVT=$(SLVT) FC_TILE_LIB=$(call tile_lib_of,$(1)) \
	  gatesyn tools/synth.tcl $(3) > build/$(1)/logs/synth.log 2>&1 \
	  || { tail -20 build/$(1)/logs/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]' build/$(1)/logs/synth.log || true
	python3 tools/test_enable.py build/$(1)/synth/gates.v build/$(1)/synth/netlist.v
	touch build/$(1)/synth/netlist.v
endef

# EQUIVALENCE
# equivalence LEVEL,NETLIST,RTL_FILES[,SYNTH]: proves the netlist against the RTL in build/LEVEL/eqcheck.
# SYNTH is the synthesis folder whose libraries and hints the proof reads, where the level has
# none of its own (a spare cell level takes that of the level it starts from).
EQCHECK_INPUTS := tools/eqcheck.sh tools/eqcheck.job
define equivalence
	@mkdir -p build/$(1)/logs
	EQ_SYNTH=$(4) tools/eqcheck.sh $(1) $(2) build/$(1)/eqcheck $(3) > build/$(1)/logs/eqcheck.log 2>&1 \
	  || { grep -E 'Verdict|diagnosis' build/$(1)/logs/eqcheck.log; exit 1; }
	grep -E 'Verdict' build/$(1)/logs/eqcheck.log
endef
