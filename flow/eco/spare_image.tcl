source flow/common/kit.tcl

# Pictures of the spare cell ECO's layout, with the spare cells highlighted and a ruler under
# each island. At the pictures' scale a cell is below a pixel, so the islands' own map is
# drawn by flow/eco/spare_map.py. A cluster level reads its grade's tile views.
if {$level eq "cluster"} {
  set tile_views $::env(FC_TILE_VIEWS)
}
read_kit_lefs
read_def $build/10_spare.def
set block [ord::get_db_block]

set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> id]} {
    dict lappend islands $id $inst
  }
}
if {![dict size $islands]} {
  error "image: no spare cell in $build/10_spare.def"
}
select -type Inst -name spare_* -highlight 0
dict for {id cells} $islands {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set pad 2000
  gui::add_ruler [ord::dbu_to_microns [expr {$x0 - $pad}]] [ord::dbu_to_microns [expr {$y0 - $pad}]] \
    [ord::dbu_to_microns [expr {$x1 + $pad}]] [ord::dbu_to_microns [expr {$y0 - $pad}]] "island $id"
}
puts "image: [dict size $islands] islands marked"

save_image -resolution 0.1 $build/reports/10_spare.png
puts "image: $build/reports/10_spare.png"

# A small picture without the supply grid, for the documents.
set um_per_pixel [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / 600.0}]
save_image -resolution $um_per_pixel -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/reports/10_spare_signals.png
puts "image: $build/reports/10_spare_signals.png"

