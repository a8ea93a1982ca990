source flow/common/kit.tcl
source flow/common/scan.tcl

open_stage 3_pdn slow
run_hooks pre_place

source flow/common/place.tcl

save_stage 4_place
