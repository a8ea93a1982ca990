source flow/common/kit.tcl
source flow/common/cts.tcl

open_stage 6_route {slow fast}
read_constraints_after_tree
run_hooks pre_finish

source flow/common/finish.tcl
