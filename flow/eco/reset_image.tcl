source flow/common/kit.tcl

# Pictures of the ECO stage's layout, which reads the tile views of its frozen level's grade.
set tile_views $::env(FC_TILE_VIEWS)
read_kit_lefs
read_def $build/11_reset.def

save_image -resolution 0.1 $build/reports/11_reset.png
puts "image: $build/reports/11_reset.png"

set um_per_pixel [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 600.0}]
save_image -resolution $um_per_pixel -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/reports/11_reset_signals.png
puts "image: $build/reports/11_reset_signals.png"
