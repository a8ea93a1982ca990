source flow/common/kit.tcl
source flow/common/cts.tcl

open_stage 4_place {slow fast}
run_hooks pre_cts
set reports [report_stage 5_cts]

# CLOCK TREE
# The tile's clk is the gated clock from the spine's root gate, so the tree starts at
# the port. SRAM clock pins stay on the register tree. The skew limit keeps the
# builder from spending skew on timing, and leaves the cluster 80 ps of the 120.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew 40
estimate_parasitics -placement
repair_clock_tree -max_skew 40
detailed_placement

read_constraints_after_tree
estimate_parasitics -placement
report_timing_summary $reports _tree

# TIMING REPAIR AT BOTH CORNERS
# The scan enable's tree is repaired too, so it is released from its case analysis here.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Shift mode's hold paths (scan inputs and chain links) are timed only with the scan
# enable free, so a second hold pass runs without its case analysis.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.rpt

# REPORTS
estimate_parasitics -placement
report_timing_summary $reports
report_timing_paths $reports

save_stage 5_cts
