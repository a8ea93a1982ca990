source flow/common/kit.tcl

# Views of a hardened level for the level above and for hand-off, one corner a session.
# With several corners loaded, every timing model takes the slow clock-to-output,
# which hides hold misses above. The constraints leave out the driving cell when
# FC_VIEWS names the corner, since the model would count it into every arc.
set corner $::env(FC_VIEWS)
set views $build/views
file mkdir $views

# The stage is the routed tile's, or that of an ECO level that make names with the
# constraints of the level that it starts from.
set view_stage 7_finish
set view_sdc $build/synth/netlist.sdc
if {[info exists ::env(FC_VIEW_STAGE)]} {
  set view_stage $::env(FC_VIEW_STAGE)
  set view_sdc $::env(FC_VIEW_SDC)
}
read_kit_liberty $corner
read_db [stage_db $view_stage]
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
derate_srams

# PARASITICS
# The kit has one set of extraction rules, so the corners share the wires' values.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $views/fc_${level}_$corner.spef

# TIMING MODEL
write_timing_model -library_name fc_${level}_$corner $views/fc_${level}_$corner.lib
report_clock_latency > $views/fc_${level}_${corner}_latency.rpt

# ABSTRACT AND NETLIST
# These do not depend on the corner and are written with the slow one.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fc_$level.lef
  write_verilog -remove_cells $filler_masters $views/fc_$level.v
}
