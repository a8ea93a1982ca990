# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.68

# SCAN CHAINS
set reports [report_stage 4_place]
stitch_scan_chains $reports/scan_chains.txt

# PORT BUFFERS
# Every port that switches gets its own buffer, so no port pin meets logic directly.
buffer_ports -inputs -outputs

# REPAIR AT THE SLOW CORNER
# The scan enable is constant under the functional constraints, so the repair would
# leave its tree unbuilt; it is released for repair_design alone, which buffers it
# to the slew limit that shift mode needs.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/check_placement.rpt

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/setup_paths.rpt
report_worst_slack -max > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $reports/$net.voltage.csv -source_type STRAPS
}
