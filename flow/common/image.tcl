source flow/common/kit.tcl

# Layout pictures of every stage that has a DEF, for the reports and the README.
read_kit_lefs
set stages {2_floorplan 3_pdn 4_place 5_cts 6_route 7_finish}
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
