source flow/common/kit.tcl
source flow/common/cts.tcl

open_stage 5_cts {slow fast}
read_constraints_after_tree
run_hooks pre_route

source flow/common/route.tcl

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 6_route

# REPORTS ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints_after_tree
report_timing_summary $reports
report_timing_paths $reports
