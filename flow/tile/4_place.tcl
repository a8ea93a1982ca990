source flow/common/kit.tcl
source flow/common/scan.tcl

open_stage 3_pdn slow
run_hooks pre_place

source flow/common/place.tcl

# ABSTRACT FOR THE CLUSTER
# The cluster places against the placed tile until a routed one exists.
file mkdir $tile_views
write_abstract_lef -bloat_occupied_layers $tile_views/fc_tile.lef
write_timing_model -library_name fc_tile_slow $tile_views/fc_tile_slow.lib

save_stage 4_place
