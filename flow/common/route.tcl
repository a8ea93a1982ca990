set reports [report_stage 6_route]

# LAYERS
# Clock nets keep to M5 and above, where their wires were estimated.
array set clock_layers {tile M5-M6 cluster M5-M7}
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set_global_routing_layer_adjustment $signal_layers($level) 0.25

# GLOBAL ROUTE
# No -allow_congestion, so the stage stops here on overflow.
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints_after_tree
report_timing_summary $reports _global

# REPAIR ON GLOBAL ROUTES
# Setup and electrical limits only. The global routes' clock wires put the spine's
# registers up to 90 ps later at the fast corner than the routed tree does, so hold
# padding placed here lengthened the tile port and flit input paths for nothing.
# Hold is repaired on the extracted wires after detailed routing.
global_route -start_incremental
# The scan enable's tree is repaired too, so it is released from its case analysis here.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
read_constraints_after_tree
report_timing_summary $reports _repaired

# A route that is far from timing costs an hour and settles nothing, so the stage
# stops unless setup is within 5% of the period.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_floor [expr {-0.05 * [get_property [get_clocks clk] period]}]
if {$setup_slack < $setup_floor} {
  error "route: setup slack on global routes is $setup_slack; detailed route not started"
}

# ANTENNAS
set antennas [check_antennas -report_file $reports/antenna_global.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route -output_drc $reports/drc_first.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# Hold at both corners, then setup, on the routed wires; the changed nets are routed
# again. Shift mode's hold paths (scan inputs and chain links) are timed only with the
# scan enable free, so a second hold pass runs without its case analysis.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints_after_tree
report_timing_summary $reports _routed
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_routed.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1

set antennas [check_antennas -report_file $reports/antenna.rpt]
set markers 0
if {[file exists $reports/drc.rpt]} {
  set file [open $reports/drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "route: $markers router violations, $antennas antenna violations"
