if {$::env(FLAT_MODE) eq "shift"} {
  set tile [lindex [lsort [lmap cell [get_cells * -filter "ref_name == fc_tile"] {get_full_name $cell}]] 0]
  set link [get_pins $tile/scan_in\[0\]]
  # A hold requirement of 1 ns on one scan chain link into the tile, far beyond what its wire
  # and buffers give, so shift-mode hold fails at that link and nowhere else.
  set_min_delay 1000 -through $link
  puts "probe: set_min_delay 1000 -through [get_full_name $link]"
}
