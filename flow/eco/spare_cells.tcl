source flow/common/kit.tcl
source flow/eco/spare_regions.tcl

# START DATABASE
# An ECO level builds in its own folder from the routed database of release 1.2's level,
# whose path and tile views come from make.
set start $::env(FC_START)
if {$level eq "cluster"} {
  set tile_views $::env(FC_TILE_VIEWS)
}
set plan_only [expr {[info exists ::env(FC_PLAN_ONLY)] && $::env(FC_PLAN_ONLY) eq "1"}]
set reports [report_stage 10_spare]

read_kit_liberty slow
read_db $start
array set clock_layers {tile M5-M6 cluster M5-M7}
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set block [ord::get_db_block]

# START CELLS
set start_cells [dict create]
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "spares: [dict size $start_cells] start cells"

# KEEP-OUT BANDS
set keepouts [spare_keepouts $level]
foreach box $keepouts {
  puts "spares: keep-out [format {%s %.2f %.2f %.2f %.2f} {*}$box]"
}

# REGISTERS TO REACH
# Registers are binned at 2 um; a bin is reached when an island's anchor lies within
# the reach less the bin's own size (2 um) and the island's spread (5 um).
set bin 2.0
set reach_anchor [expr {$spare_reach - 2.0 - 5.0}]
set bins [dict create]
set inside 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  lassign [inst_centre $inst] x y
  if {[keepout_of $x $y $keepouts] ne ""} {
    incr inside
    continue
  }
  dict incr bins "[expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]"
}
puts "spares: [dict size $bins] register bins outside the keep-outs, $inside registers inside"

# FREE SITES
# Each row's taken spans, in dbu: every placed cell but the fillers, macros and blocks, the
# keep-out bands with 1 um, and the M1 and M2 wires and vias of every clock net and port
# net with 0.3 um on either side. A spare's pins are on M1 and are reached from M2: a spare
# under such a wire would make the router move it, and clock and port nets keep their wires.
set row_height_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [um $row_height_dbu]
set row_spans [dict create]
set row_orient [dict create]
set row_y0 1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
  set row_y0 [expr {min($row_y0, [$box yMin])}]
}
set row_y0 [expr {int($row_y0)}]
dict for {y spans} $row_spans {
  if {($y - $row_y0) % $row_height_dbu} {
    error "spares: row at $y dbu is off the row grid"
  }
}
# Cells' own spans are also kept apart, since the kit's rows allow no gap of one site.
set taken [dict create]
set cell_spans [dict create]
proc take {x0 y0 x1 y1 {cell 0}} {
  set first [expr {int(floor(double($y0 - $::row_y0) / $::row_height_dbu))}]
  set last [expr {int(ceil(double($y1 - $::row_y0) / $::row_height_dbu)) - 1}]
  for {set k [expr {max($first, 0)}]} {$k <= $last} {incr k} {
    set y [expr {$::row_y0 + $k * $::row_height_dbu}]
    dict lappend ::taken $y [list $x0 $x1]
    if {$cell} {
      dict lappend ::cell_spans $y [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
}
foreach box $keepouts {
  lassign $box name x0 y0 x1 y1
  take [expr {round(($x0 - 1) * 1000)}] [expr {round(($y0 - 1) * 1000)}] \
    [expr {round(($x1 + 1) * 1000)}] [expr {round(($y1 + 1) * 1000)}]
}
set held_pad 300
set file [open $::env(FC_HELD_WIRES)]
set held 0
while {[gets $file line] >= 0} {
  lassign $line name layer x0 y0 x1 y1
  if {$layer ni {M1 M2}} {
    continue
  }
  take [expr {round($x0 * 1000) - $held_pad}] [expr {round($y0 * 1000)}] \
    [expr {round($x1 * 1000) + $held_pad}] [expr {round($y1 * 1000)}]
  incr held
}
close $file
puts "spares: $held clock and port wire shapes held on M1 and M2"

# The M2 wires and vias of the other signal nets are soft: a spare may stand under them, but
# the router must then move them to reach its pins, so each site costs as much, in distance,
# as the wires over it (one site's width for each wire over each site of the cell).
set signal_rows [dict create]
set file [open $::env(FC_SIGNAL_WIRES)]
set signals 0
while {[gets $file line] >= 0} {
  lassign $line x0 y0 x1 y1
  set x0 [expr {round($x0 * 1000)}]
  set x1 [expr {round($x1 * 1000)}]
  set first [expr {int(floor(($y0 * 1000 - $row_y0) / $row_height_dbu))}]
  set last [expr {int(ceil(($y1 * 1000 - $row_y0) / $row_height_dbu)) - 1}]
  for {set k [expr {max($first, 0)}]} {$k <= $last} {incr k} {
    dict lappend signal_rows [expr {$row_y0 + $k * $row_height_dbu}] [list $x0 $x1]
  }
  incr signals
}
close $file
puts "spares: $signals M2 shapes of other signal nets weighed"
set signal_cover [dict create]
# wire_cost Y SPOT WIDTH: the wires over the sites of a cell at SPOT, in dbu of distance.
proc wire_cost {y spot width} {
  set sw $::site_width_dbu
  if {![dict exists $::signal_cover $y]} {
    set cover [dict create]
    if {[dict exists $::signal_rows $y]} {
      foreach span [dict get $::signal_rows $y] {
        lassign $span a b
        for {set i [expr {$a / $sw}]} {$i * $sw < $b} {incr i} {
          dict incr cover $i
        }
      }
    }
    dict set ::signal_cover $y $cover
  }
  set cover [dict get $::signal_cover $y]
  set wires 0
  for {set i [expr {$spot / $sw}]} {$i * $sw < $spot + $width} {incr i} {
    if {[dict exists $cover $i]} {
      incr wires [dict get $cover $i]
    }
  }
  return [expr {$wires * $sw}]
}

# free_gaps Y X0 X1: the free spans of the row at Y between X0 and X1, in dbu.
proc free_gaps {y x0 x1} {
  if {![dict exists $::row_spans $y]} {
    return {}
  }
  set spans {}
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      lassign $span a b
      if {$b > $x0 && $a < $x1} {
        lappend spans $span
      }
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set gaps {}
  foreach row [dict get $::row_spans $y] {
    lassign $row r0 r1
    set from [expr {max($r0, $x0)}]
    set to [expr {min($r1, $x1)}]
    foreach span $spans {
      lassign $span a b
      if {$b <= $from || $a >= $to} {
        continue
      }
      if {$a > $from} {
        lappend gaps [list $from $a $r0]
      }
      set from [expr {max($from, $b)}]
    }
    if {$to > $from} {
      lappend gaps [list $from $to $r0]
    }
  }
  return $gaps
}

# find_spot Y X WIDTH: the legal x on the row at Y, within 25 um of X, where WIDTH fits and
# leaves no gap of one site to the next cell or the row's end, at the least cost of distance
# and wires over it; {x cost}, or an empty x.
proc find_spot {y x width} {
  set sw $::site_width_dbu
  set near {}
  if {[dict exists $::cell_spans $y]} {
    foreach span [dict get $::cell_spans $y] {
      lassign $span a b
      if {$b > $x - 26000 && $a < $x + 26000 + $width} {
        lappend near $span
      }
    }
  }
  set best ""
  set best_cost 1e12
  foreach gap [free_gaps $y [expr {$x - 25000}] [expr {$x + 25000 + $width}]] {
    lassign $gap g0 g1 origin
    set lo [expr {$origin + int(ceil(double($g0 - $origin) / $sw)) * $sw}]
    set hi [expr {$origin + int(floor(double($g1 - $width - $origin) / $sw)) * $sw}]
    if {$hi < $lo} {
      continue
    }
    set want [expr {$origin + int(round(double($x - $origin) / $sw)) * $sw}]
    set want [expr {min(max($want, $lo), $hi)}]
    foreach row [dict get $::row_spans $y] {
      lassign $row r0 r1
      if {$r0 <= $g0 && $r1 >= $g1} {
        break
      }
    }
    # Legal spots from the nearest outwards, up to 20 sites beyond the first, each costed by
    # its distance and the wires over it.
    set first ""
    for {set k 0} {$k <= 2 * ($hi - $lo) / $sw} {incr k} {
      set spot [expr {$want + (($k % 2) ? -1 : 1) * (($k + 1) / 2) * $sw}]
      if {$first ne "" && abs($spot - $want) > $first + 20 * $sw} {
        break
      }
      if {$spot < $lo || $spot > $hi || abs($spot - $x) >= $best_cost} {
        continue
      }
      set left $r0
      set right $r1
      foreach span $near {
        lassign $span a b
        if {$b <= $spot} {
          set left [expr {max($left, $b)}]
        }
        if {$a >= $spot + $width} {
          set right [expr {min($right, $a)}]
        }
      }
      if {$spot - $left == $sw || $right - $spot - $width == $sw} {
        continue
      }
      if {$first eq ""} {
        set first [expr {abs($spot - $want)}]
      }
      set cost [expr {abs($spot - $x) + [wire_cost $y $spot $width]}]
      if {$cost < $best_cost} {
        set best $spot
        set best_cost $cost
      }
    }
  }
  return [list $best $best_cost]
}

# ISLAND SITES
# An island takes five rows and about 6 um. Its anchor is a point on a 4 um grid whose
# five rows lie clear of the keep-outs by 1 um. A site has room when it has free sites, in
# gaps of three sites or more, for 1.5 times the island's width within 8 um on either side,
# and gaps for its four flops;
# the plan takes a site without room only for registers that no site with room reaches.
set site_pitch 4.0
set island_width 6.0
set island_rows 5
set island_dbu [expr {5 * [[[ord::get_db] findMaster $spare_tie_master] getWidth]}]
foreach {kind master count} $spare_mix {
  set island_dbu [expr {$island_dbu + $count * [[[ord::get_db] findMaster $master] getWidth]}]
}
puts "spares: an island's cells are [um $island_dbu] um wide in all"
set flop_dbu [[[ord::get_db] findMaster [lindex $spare_mix 1]] getWidth]
proc island_room {x y} {
  set room 0
  set flop_slots 0
  for {set r 0} {$r < $::island_rows} {incr r} {
    foreach gap [free_gaps [expr {$y + $r * $::row_height_dbu}] [expr {$x - 8000}] [expr {$x + 8000}]] {
      lassign $gap g0 g1
      if {$g1 - $g0 >= 3 * $::site_width_dbu} {
        incr room [expr {$g1 - $g0}]
      }
      incr flop_slots [expr {($g1 - $g0) / $::flop_dbu}]
    }
  }
  return [expr {$flop_slots >= 4 ? $room : 0}]
}
set sites {}
set roomy {}
set row_keys [lsort -integer [dict keys $row_spans]]
set last_y -1e9
foreach key $row_keys {
  set y [um $key]
  if {$y - $last_y < $site_pitch} {
    continue
  }
  set x0 1e12
  set x1 -1e12
  foreach span [dict get $row_spans $key] {
    lassign $span sx0 sx1
    set x0 [expr {min($x0, $sx0)}]
    set x1 [expr {max($x1, $sx1)}]
  }
  set found 0
  for {set x [expr {ceil([um $x0] / $site_pitch) * $site_pitch}]} {$x <= [um $x1]} {set x [expr {$x + $site_pitch}]} {
    set left [expr {$x - $island_width / 2}]
    set right [expr {$x + $island_width / 2}]
    if {![box_clear [expr {$left - 1}] [expr {$y - 1}] [expr {$right + 1}] \
      [expr {$y + $island_rows * $row_height + 1}] $keepouts]} {
      continue
    }
    lappend sites [list $x $y]
    lappend roomy [expr {[island_room [expr {round($x * 1000)}] $key] >= 1.5 * $island_dbu}]
    set found 1
  }
  if {$found} {
    set last_y $y
  }
}
puts "spares: [llength $sites] island sites, [llength [lsearch -all $roomy 1]] of them with room"

# A spare flop's clock comes from an ungated clk leaf (the specification's rules for a later
# fix), so a site lies within the reach, less the island's spread (5 um) and two bins, of a
# register on one.
set clock_bins [dict create]
foreach leaf [clock_leaves] {
  lassign $leaf name port gated sinks
  if {$port ne "clk" || $gated} {
    continue
  }
  foreach sink $sinks {
    lassign $sink sx sy
    dict set clock_bins "[expr {int(floor($sx / $bin))}] [expr {int(floor($sy / $bin))}]" 1
  }
}
set clock_span [expr {int(floor(($spare_reach - 5.0 - 2 * $bin) / $bin))}]
set clocked_sites {}
set clocked_roomy {}
foreach site $sites has_room $roomy {
  lassign $site x y
  set bx [expr {int(floor($x / $bin))}]
  set by [expr {int(floor($y / $bin))}]
  set near 0
  for {set i [expr {-$clock_span}]} {$i <= $clock_span && !$near} {incr i} {
    set rest [expr {$clock_span - abs($i)}]
    for {set j [expr {-$rest}]} {$j <= $rest} {incr j} {
      if {[dict exists $clock_bins "[expr {$bx + $i}] [expr {$by + $j}]"]} {
        set near 1
        break
      }
    }
  }
  if {$near} {
    lappend clocked_sites $site
    lappend clocked_roomy $has_room
  }
}
puts "spares: [llength $clocked_sites] island sites near an ungated clk leaf"
set sites $clocked_sites
set roomy $clocked_roomy

# ISLAND PLAN
# A sweep from south to north: the lowest bin not yet reached takes the island, of all
# sites that reach it, that reaches the most bins not yet reached. Islands that others
# make redundant are then dropped, the latest first.
set reaches [dict create]
set reached_by [dict create]
set span [expr {int(ceil($reach_anchor / $bin)) + 1}]
set index 0
foreach site $sites {
  lassign $site x y
  set bx [expr {int(floor($x / $bin))}]
  set by [expr {int(floor($y / $bin))}]
  set list {}
  for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
    for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
      if {![dict exists $bins "$i $j"]} {
        continue
      }
      set distance [expr {abs(($i + 0.5) * $bin - $x) + abs(($j + 0.5) * $bin - $y)}]
      if {$distance <= $reach_anchor} {
        lappend list "$i $j"
        dict lappend reached_by "$i $j" $index
      }
    }
  }
  dict set reaches $index $list
  incr index
}
set order {}
dict for {key count} $bins {
  if {![dict exists $reached_by $key]} {
    error "spares: registers at bin $key lie beyond the reach of every island site"
  }
  lassign $key i j
  lappend order [list $j $i]
}
set order [lsort -integer -index 1 $order]
set order [lsort -integer -index 0 $order]
set open [dict create]
foreach item $order {
  lassign $item j i
  dict set open "$i $j" 1
}
set chosen {}
foreach item $order {
  lassign $item j i
  if {![dict exists $open "$i $j"]} {
    continue
  }
  set best -1
  set best_gain 0
  set candidates [dict get $reached_by "$i $j"]
  set with_room [lmap index $candidates {expr {[lindex $roomy $index] ? $index : [continue]}}]
  if {[llength $with_room]} {
    set candidates $with_room
  }
  foreach index $candidates {
    set gain 0
    foreach key [dict get $reaches $index] {
      if {[dict exists $open $key]} {
        incr gain
      }
    }
    if {$gain > $best_gain} {
      set best $index
      set best_gain $gain
    }
  }
  lappend chosen $best
  foreach key [dict get $reaches $best] {
    dict unset open $key
  }
}
set count [dict create]
foreach index $chosen {
  foreach key [dict get $reaches $index] {
    dict incr count $key
  }
}
set kept {}
foreach index [lreverse $chosen] {
  set needed 0
  foreach key [dict get $reaches $index] {
    if {[dict get $count $key] == 1} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $index
  } else {
    foreach key [dict get $reaches $index] {
      dict incr count $key -1
    }
  }
}
set islands [lmap index $kept {lindex $sites $index}]
puts "spares: [llength $chosen] islands in the sweep, [expr {[llength $chosen] - [llength $kept]}] redundant"
# Islands are numbered from south to north, then west to east.
set islands [lsort -real -index 0 $islands]
set islands [lsort -real -index 1 $islands]
set tie_groups {{flop} {gate aoi22 oai22_0} {oai22_1 xor2 ao22} {nand2 nor2} {inv buf}}
set per_island [llength $tie_groups]
foreach {kind master count} $spare_mix {
  incr per_island $count
}
puts "spares: plan of [llength $islands] islands, [expr {[llength $islands] * $per_island}] cells"
set file [open $reports/plan.txt w]
set number 0
foreach island $islands {
  puts $file [format "%02d %.3f %.3f" $number {*}$island]
  incr number
}
close $file
if {$plan_only} {
  exit
}

# NETLIST EDIT
# The router tracks the nets that change from here on, and the fillers make room.
remove_fillers
global_route -start_incremental

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# Each island's cells stand in five rows from its anchor: the flops with their tie cell,
# then each further tie group with its tie cell, then the inverters and buffers. A cell
# takes the free site nearest the anchor, in its group's row or up to 30 rows away, so
# that the island grows from its anchor outwards, and that site is then taken.
set spare_masters [dict create]
set spare_counts [dict create]
foreach {kind master count} $spare_mix {
  dict set spare_masters $kind $master
  dict set spare_counts $kind $count
}
proc place_spare {inst y x} {
  set width [[$inst getMaster] getWidth]
  set best ""
  for {set step 0} {$step <= 30} {incr step} {
    if {$best ne "" && $step * $::row_height_dbu >= [lindex $best 0]} {
      break
    }
    foreach dy [lsort -unique [list $step [expr {-$step}]]] {
      set row [expr {$y + $dy * $::row_height_dbu}]
      lassign [find_spot $row $x $width] spot cost
      if {$spot eq ""} {
        continue
      }
      set cost [expr {$cost + abs($dy) * $::row_height_dbu}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $spot $row]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free site for [$inst getName] near ([um $x], [um $y])"
  }
  lassign $best cost spot row
  $inst setOrient [dict get $::row_orient $row]
  $inst setLocation $spot $row
  $inst setPlacementStatus PLACED
  take $spot $row [expr {$spot + $width}] [expr {$row + $::row_height_dbu}] 1
  return [expr {$spot + $width}]
}
set added {}
set island_cells [dict create]
set number 0
foreach island $islands {
  lassign $island x0 y0
  set id [format %02d $number]
  set row 0
  foreach group $tie_groups {
    set x [expr {round($x0 * 1000)}]
    set y [expr {round($y0 * 1000) + $row * $row_height_dbu}]
    set members {}
    foreach item $group {
      lassign [split $item _] kind only
      set master [dict get $spare_masters $kind]
      set count [dict get $spare_counts $kind]
      set first 0
      set last [expr {$count - 1}]
      if {$only ne ""} {
        set first $only
        set last $only
      }
      for {set k $first} {$k <= $last} {incr k} {
        lappend members "${kind}_$k" $master
      }
    }
    set tie [odb::dbInst_create $block [spare_master $spare_tie_master] "spare_${id}_tie_$row"]
    place_spare $tie $y $x
    lappend added $tie
    set cells {}
    foreach {name master} $members {
      set inst [odb::dbInst_create $block [spare_master $master] "spare_${id}_$name"]
      if {$inst eq "NULL"} {
        error "spares: cell spare_${id}_$name exists"
      }
      place_spare $inst $y $x
      lappend cells $inst
      lappend added $inst
    }
    dict set island_cells "$id $row" [list $tie $cells]
    incr row
  }
  incr number
}
puts "spares: [llength $added] cells created"

# PLACEMENT
# The spares stand on free sites already, with no gap of one site. The legalizer is not
# run: on a routed layout it moves new cells away from every signal wire. The placement
# check stands instead, and the router then clears the pins that lie under wires.
check_placement -verbose -report_file_name $reports/check_placement_spares.rpt
if {[file exists $reports/check_placement_spares.rpt] && [file size $reports/check_placement_spares.rpt] > 0} {
  error "spares: the spares' placement is not legal, see $reports/check_placement_spares.rpt"
}

# TIES
# Every input of a spare is held low by the tie cell of its group, at most 16 inputs a tie.
# Outputs stay open, and the flops and clock gate stay off the clock tree and the chains.
set tie_nets 0
dict for {key record} $island_cells {
  lassign $record tie cells
  set net [odb::dbNet_create $block "[$tie getName]_lo"]
  [$tie findITerm L] connect $net
  set loads 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        $iterm connect $net
        incr loads
      }
    }
  }
  if {$loads > $spare_tie_fanout} {
    error "spares: [$tie getName] ties $loads inputs"
  }
  incr tie_nets
}
puts "spares: $tie_nets tie nets"

# KEEP-OUT AND SPREAD
foreach inst $added {
  set box [$inst getBBox]
  if {![box_clear [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $keepouts]} {
    error "spares: [$inst getName] was placed in a keep-out band"
  }
}
set spread 0
foreach inst $added {
  regexp {^spare_(\d+)_} [$inst getName] -> id
  lassign [lindex $islands [scan $id %d]] ax ay
  lassign [inst_centre $inst] x y
  set spread [expr {max($spread, abs($x - $ax) + abs($y - $ay))}]
}
puts "spares: cells lie up to [format %.2f $spread] um from their island's anchor"
if {$spread > 12.0} {
  error "spares: a spare lies [format %.2f $spread] um from its island's anchor, over 12 um"
}

# ROUTING OF THE TIE NETS
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1
set markers 0
if {[file exists $reports/drc.rpt]} {
  set file [open $reports/drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "spares: $markers router violations"

# FILL AND SUPPLIES
filler_placement $filler_masters
check_placement -verbose -report_file_name $reports/check_placement.rpt
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# FROZEN CELLS
set changed 0
dict for {name record} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "spares: start cell $name removed"
    incr changed
    continue
  }
  if {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $record} {
    puts "spares: start cell $name moved or resized"
    incr changed
  }
}
if {$changed} {
  error "spares: $changed start cells changed"
}
puts "spares: every start cell in place, [llength $added] cells added in [llength $islands] islands"

# FINAL DATABASE AND NETLIST
save_stage 10_spare
write_verilog -remove_cells $filler_masters $build/10_spare.v
