source flow/common/kit.tcl

# Probe of the reach check: a copy of a spare level's database with one island's cells and
# tie nets removed, which the reach check must fail.
set island $::env(SPARE_DROP)
set out $::env(SPARE_DROP_DB)
if {$level eq "cluster"} {
  set tile_views $::env(FC_TILE_VIEWS)
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match "spare_${island}_*" [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match "spare_${island}_tie_*" [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
if {!$removed} {
  error "spare_drop: no cell of island $island"
}
puts "spare_drop: island $island removed, $removed cells"
write_db $out
