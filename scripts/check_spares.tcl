source flow/common/kit.tcl
source flow/eco/spare_regions.tcl

# Reach check and spare table of a level with spare cell islands: every register's distance
# to the nearest spare flop and each gate kind, the islands' ties and keep-outs, and each
# island's nearest clock leaves. Fails on any miss and prints a FAIL line for each.
set database $::env(SPARE_DB)
set table $::env(SPARE_TABLE)
set report $::env(SPARE_REPORT)
set level_name $::env(SPARE_LEVEL)
if {$level eq "cluster"} {
  set tile_views $::env(FC_TILE_VIEWS)
}
read_kit_liberty slow
read_db $database
set block [ord::get_db_block]
set failures 0
set out [open $report w]
proc note {text} {
  puts $::out $text
  puts $text
}
proc fail {text} {
  incr ::failures
  note "FAIL $text"
}

# ISLANDS
set islands [dict create]
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> id kind number]} {
    dict lappend islands $id [list $kind $inst]
    lappend spares $inst
  }
}
if {![dict size $islands]} {
  fail "no spare cell in $database"
}
set masters [dict create tie $spare_tie_master]
set counts [dict create tie 5]
foreach {kind master count} $spare_mix {
  dict set masters $kind $master
  dict set counts $kind $count
}
set kinds [spare_kinds]

# MIX, TIES AND OPEN OUTPUTS
set centres [dict create]
dict for {id members} $islands {
  set found [dict create]
  set x 0.0
  set y 0.0
  foreach member $members {
    lassign $member kind inst
    dict incr found $kind
    if {![dict exists $masters $kind] || [[$inst getMaster] getName] ne [dict get $masters $kind]} {
      fail "[$inst getName] is [[$inst getMaster] getName], not the mix's master"
    }
    lassign [inst_centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          fail "[$inst getName]/[$mterm getName] is not tied"
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp "^spare_${id}_tie_\\d+$" [[$driver getInst] getName]]} {
          fail "[$inst getName]/[$mterm getName] is not on a tie cell of island $id"
        }
      } elseif {$net ne "NULL" && $kind ne "tie"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
          fail "[$inst getName]/[$mterm getName] drives [$net getName]"
        }
      } elseif {$kind eq "tie"} {
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $spare_tie_fanout} {
          fail "[$inst getName] ties $loads inputs, more than $spare_tie_fanout"
        }
      }
    }
  }
  dict for {kind count} $counts {
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have != $count} {
      fail "island $id has $have cells of kind $kind, not $count"
    }
  }
  dict set centres $id [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}
note "spares: [dict size $islands] islands, [llength $spares] cells"

# KEEP-OUT BANDS
# No spare or tie cell, and no wire of a tie net, overlaps a band.
set keepouts [spare_keepouts $level]
foreach box $keepouts {
  note "keep-out [format {%s %.2f %.2f %.2f %.2f} {*}$box]"
}
set wires 0
foreach inst $spares {
  set box [$inst getBBox]
  if {![box_clear [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $keepouts]} {
    fail "[$inst getName] lies in a keep-out band"
  }
  if {[string match *_tie_* [$inst getName]]} {
    set net [[$inst findITerm L] getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      fail "tie net [$net getName] is not routed"
      continue
    }
    incr wires
    set box [$wire getBBox]
    if {![box_clear [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $keepouts]} {
      fail "a wire of tie net [$net getName] enters a keep-out band"
    }
  }
}
note "keep-out: $wires tie nets routed, every spare cell and tie wire checked against the bands"

# REACH
# Each register's distance to the nearest cell of each kind, over the islands whose
# centre lies within the reach plus 20 um, else over all islands.
set kind_cells [dict create]
dict for {id members} $islands {
  foreach member $members {
    lassign $member kind inst
    dict lappend kind_cells "$id $kind" [inst_centre $inst]
  }
}
proc nearest {x y ids kind} {
  set best 1e9
  foreach id $ids {
    if {![dict exists $::kind_cells "$id $kind"]} {
      continue
    }
    foreach centre [dict get $::kind_cells "$id $kind"] {
      lassign $centre cx cy
      set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
    }
  }
  return $best
}
set all_ids [dict keys $islands]
set worst [dict create]
set worst_inside [dict create]
set registers 0
set inside 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  lassign [inst_centre $inst] x y
  set near {}
  dict for {id centre} $centres {
    lassign $centre cx cy
    if {abs($cx - $x) + abs($cy - $y) <= $spare_reach + 20} {
      lappend near $id
    }
  }
  if {![llength $near]} {
    set near $all_ids
  }
  set band [keepout_of $x $y $keepouts]
  set far 0.0
  foreach kind $kinds {
    set distance [nearest $x $y $near $kind]
    if {$distance > $spare_reach && [llength $near] < [llength $all_ids]} {
      set distance [nearest $x $y $all_ids $kind]
    }
    set far [expr {max($far, $distance)}]
    if {$band eq ""} {
      if {![dict exists $worst $kind] || $distance > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $distance [$inst getName]]
      }
      if {$distance > $spare_reach} {
        fail [format "register %s at (%.1f, %.1f) is %.1f um from the nearest spare %s" \
          [$inst getName] $x $y $distance $kind]
      }
    }
  }
  if {$band eq ""} {
    incr registers
  } else {
    incr inside
    if {![dict exists $worst_inside $band] || $far > [lindex [dict get $worst_inside $band] 0]} {
      dict set worst_inside $band [list $far [$inst getName] $x $y]
    }
  }
}
note "reach: $registers registers outside the keep-out bands, limit $spare_reach um"
foreach kind $kinds {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] distance name
    note [format "reach %-6s worst %5.1f um at %s" $kind $distance $name]
  }
}
set reasons [dict create \
  port_band "inside the tile's port band, reached from islands at its edge" \
  link_input_band "inside the link input band, reached from the spine's lowest island and the south band beside the band" \
  north_port_rows "inside the north band's port rows, reached from the spine's top islands"]
dict for {band record} $worst_inside {
  lassign $record distance name x y
  note [format "inside %s: worst %.1f um, %s at (%.1f, %.1f), %s" $band $distance $name $x $y [dict get $reasons $band]]
}
note "inside: $inside registers inside the keep-out bands, reported only"

# CLOCK LEAVES
set leaves [clock_leaves]
note "clock leaves: [llength $leaves] nets that reach registers"

# The north band is the cluster's rows above the north tiles; islands within the reach of
# it also give the nearest pclk leaf.
set north_bottom 1e9
if {$level eq "cluster"} {
  set north_bottom 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set north_bottom [expr {max($north_bottom, [um [[$inst getBBox] yMax]])}]
    }
  }
}
set island_leaves [dict create]
dict for {id centre} $centres {
  lassign $centre x y
  lassign [nearest_leaf $x $y clk $leaves] clk_leaf clk_distance
  if {$clk_leaf eq "" || $clk_distance > $spare_reach} {
    fail [format "island %s has no ungated clk leaf within %.0f um" $id $spare_reach]
  }
  set pclk_leaf ""
  set pclk_distance ""
  if {$y >= $north_bottom - $spare_reach} {
    lassign [nearest_leaf $x $y pclk $leaves] pclk_leaf pclk_distance
    if {$pclk_leaf eq "" || $pclk_distance > $spare_reach} {
      fail [format "island %s serves the north band but has no pclk leaf within %.0f um" $id $spare_reach]
    }
  }
  dict set island_leaves $id [list $clk_leaf $clk_distance $pclk_leaf $pclk_distance]
  note [format "island %s at (%.1f, %.1f): clk leaf %s at %.1f um%s" $id $x $y $clk_leaf $clk_distance \
    [expr {$pclk_leaf eq "" ? "" : [format ", pclk leaf %s at %.1f um" $pclk_leaf $pclk_distance]}]]
}

# SPARE TABLE
set file [open $table w]
puts $file "# Spare cells of $level_name, written by scripts/check_spares.tcl from the level's final database."
puts $file "# Locations are cell centres in um in the level's own frame; leaf distances run from the island's centre"
puts $file "# to the nearest register on the leaf. clk leaves are ungated; pclk leaves are given near the north band."
puts $file "level,island,instance,master,x_um,y_um,clk_leaf,clk_leaf_um,pclk_leaf,pclk_leaf_um"
foreach id [lsort [dict keys $islands]] {
  lassign [dict get $island_leaves $id] clk_leaf clk_distance pclk_leaf pclk_distance
  set rows {}
  foreach member [dict get $islands $id] {
    lassign $member kind inst
    lappend rows [list [$inst getName] $inst]
  }
  foreach row [lsort -dictionary -index 0 $rows] {
    lassign $row name inst
    lassign [inst_centre $inst] x y
    puts $file [format "%s,%s,%s,%s,%.3f,%.3f,%s,%.1f,%s,%s" $level_name $id $name [[$inst getMaster] getName] \
      $x $y $clk_leaf $clk_distance $pclk_leaf [expr {$pclk_distance eq "" ? "" : [format %.1f $pclk_distance]}]]
  }
}
close $file
note "table: $table"

if {$failures} {
  note "check_spares: FAIL, $failures failures"
  close $out
  exit 1
}
note "check_spares: PASS"
close $out
