source flow/common/kit.tcl

# Layout pictures of every stage that has a DEF, for the reports and the README.
read_kit_lefs
set stages {2_floorplan 3_pdn 4_place 5_cts 6_route 7_finish 8_eco}
set latest ""
foreach stage $stages {
  if {[file exists $build/$stage.def]} {
    set latest $stage
  }
}
if {$latest eq ""} {
  error "image: no stage DEF in $build"
}
read_def $build/$latest.def

save_image -resolution 0.1 $build/reports/$latest.png
puts "image: $build/reports/$latest.png"

# A small picture without the supply grid, for the documents.
set um_per_pixel [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 600.0}]
save_image -resolution $um_per_pixel -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/reports/${latest}_signals.png
puts "image: $build/reports/${latest}_signals.png"
