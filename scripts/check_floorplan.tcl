set level $::env(FC_LEVEL)
set build $::env(FC_BUILD)

# LATEST PLACED STAGE
set stage ""
foreach candidate {11_reset 10_spare 9_credit 8_eco 7_finish 6_route 5_cts 4_place} {
  if {[file exists $build/$candidate.odb]} {
    set stage $candidate
    break
  }
}
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}
if {$stage eq ""} {
  puts "FAIL no placed database in $build"
  exit 1
}
read_db $build/$stage.odb
puts "checking $build/$stage.odb"
set block [ord::get_db_block]
proc um {value} {
  ord::dbu_to_microns $value
}

# TARGETS
# Tile: pins on the west edge (R0) on M4 and M6, signals up to M6, supply pins on M6.
# Cluster: flit pins and clk on the south edge, APB, handshake and pclk on the north
# edge, on M5 and M7, signals up to M7, supply pins on M8.
set targets {
  tile {
    top_layer 6 supply_layer M6 macro_halo {2.0 2.0} max_utilization 0.70
    orientation {fakeregfile_128x64 MY fakeram_256x64 MY fakeram_256x128 R0}
    edges {west {M4 M6} {*}}
    chains all
  }
  cluster {
    top_layer 7 supply_layer M8 macro_halo {4.0 0.54} max_utilization 0.70
    orientation {fc_tile {*u_tile_sw MY *u_tile_nw MY *u_tile_se R0 *u_tile_ne R0}}
    edges {south {M5 M7} {clk rx_* tx_*} north {M5 M7} {apb_* step_* pclk presetn}}
    chains free
  }
}
set target [dict get $targets $level]

lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

# MACROS AND ORIENTATION
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {![llength $macros]} {
  fail "no macros found"
}
set orientation [dict get $target orientation]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {$orient in {R90 R270 MXR90 MYR90}} {
    fail "macro $name is turned by 90 degrees ($orient)"
    continue
  }
  if {![dict exists $orientation $master]} {
    fail "macro $name has an unknown master $master"
    continue
  }
  set wanted [dict get $orientation $master]
  if {[llength $wanted] > 1} {
    set expected ""
    foreach {pattern orient_wanted} $wanted {
      if {[string match $pattern $name]} {
        set expected $orient_wanted
      }
    }
    set wanted $expected
  }
  if {$orient ne $wanted} {
    fail "macro $name ($master) is $orient, not $wanted"
  }
}
pass "[llength $macros] macros checked for orientation"

# KEEP-OUTS
# No standard cell within the halo of a macro, which at the cluster is the channel
# beside a tile.
lassign [lmap value [dict get $target macro_halo] {ord::microns_to_dbu $value}] halo_x halo_y
set keepouts [lmap inst $macros {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {$intruders < 5} {
        fail "cell [$inst getName] lies in the keep-out of a macro"
      }
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells in macro keep-outs"
} else {
  pass "no cell in a macro keep-out"
}
set unplaced [llength [lmap inst [$block getInsts] {if {[$inst isPlaced]} continue; set inst}]]
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

# UTILIZATION
# Cell area, taps and buffers included, over the core area that macros leave free.
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free [expr {$core_area - $macro_area}]
set utilization [expr {$cell_area / $free}]
set overall [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.3f of the free area (%.0f of %.0f um2), %.3f with macros" \
  $utilization $cell_area $free $overall]
if {$utilization > [dict get $target max_utilization]} {
  fail [format "utilization %.3f above %.2f" $utilization [dict get $target max_utilization]]
}

# PIN SIDES
proc edge_of {box} {
  global die_x0 die_y0 die_x1 die_y1
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {abs($x0 - $die_x0) < 0.01} { return west }
  if {abs($x1 - $die_x1) < 0.01} { return east }
  if {abs($y0 - $die_y0) < 0.01} { return south }
  if {abs($y1 - $die_y1) < 0.01} { return north }
  return inside
}
set misplaced 0
set middle_y [expr {($die_y0 + $die_y1) / 2.0}]
set middle_x [expr {($die_x0 + $die_x1) / 2.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {edge layers patterns} [dict get $target edges] {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
        set allowed $layers
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    incr misplaced
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge [edge_of $box]
      if {$wanted ne "" && ($edge ne $wanted || $layer ni $allowed)} {
        if {$misplaced < 5} {
          fail "port $name is on the $edge edge on $layer, not the $wanted edge on $allowed"
        }
        incr misplaced
      }
      if {$edge eq "inside"} {
        fail "port $name lies inside the die"
        incr misplaced
      }
      if {$name eq "clk"} {
        set centre_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        set centre_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
        set off [expr {$level eq "tile" ? abs($centre_y - $middle_y) : abs($centre_x - $middle_x)}]
        if {$off > 1.0} {
          fail [format "clk is %.2f um off the middle of its edge" $off]
        }
      }
    }
  }
}
if {$misplaced} {
  fail "$misplaced pins off their edge or layer"
} else {
  pass "every port on its edge and layer"
}

# RELEASE PIN PLACEMENT
# The chip takes either grade of a level in release 1.0's place, so the die box and every pin
# shape of the stage's DEF must equal the reference of the level's kind.
set reference flow/reference/${level}_pins.txt
set status [catch {exec python3 scripts/pin_placement.py --compare $reference --def $build/$stage.def 2>@1} output]
set differences 0
set compared 0
foreach line [split $output "\n"] {
  if {[string match "FAIL *" $line]} {
    puts $line
    incr differences
  } elseif {[string match "pass *" $line] && !$status} {
    puts $line
    set compared 1
  }
}
if {$differences} {
  incr failures
} elseif {!$compared} {
  fail "pin comparison with $reference did not run: $output"
}

# ROUTING LAYERS
set top_layer [dict get $target top_layer]
if {[$block getMaxRoutingLayer] != $top_layer} {
  fail "signal routing reaches layer [$block getMaxRoutingLayer], not M$top_layer"
} else {
  pass "signal routing up to M$top_layer"
}
# The routed layers of signal nets are read from the stage's DEF, whose NETS section
# holds only signal and clock nets.
set high 0
set routed 0
if {[file exists $build/$stage.def]} {
  set def [open $build/$stage.def]
  set in_nets 0
  set net_high 0
  while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
      continue
    }
    if {!$in_nets} {
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*-\s} $line]} {
      if {$net_high > $top_layer} {
        incr high
      }
      set net_high 0
    }
    foreach {match level} [regexp -all -inline {(?:ROUTED|NEW) M(\d+)} $line] {
      incr routed
      if {$level > $net_high} {
        set net_high $level
      }
    }
  }
  if {$net_high > $top_layer} {
    incr high
  }
  close $def
}
if {$high} {
  fail "$high signal nets are routed above M$top_layer"
} elseif {$routed} {
  pass "signal nets routed on M$top_layer and below"
}
set supply_layer [dict get $target supply_layer]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $layers] ne [list $supply_layer]} {
    fail "supply pins of $name are on [dict keys $layers], not $supply_layer"
  } else {
    pass "supply pins of $name on $supply_layer"
  }
}

# SCAN CHAINS
# Each stitched chain runs from scan_in[i] through SI and QN to scan_out[i]. Repair may
# put buffers and inverter pairs on the links, so the trace passes through them. Timing
# repair also rebuffers with the large clock inverters (CKINVDC).
proc repeater {master} {
  expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master] \
    || [string match HB* $master]}
}
proc next_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[repeater $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[next_loads $out]
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  if {[$port getNet] eq $net} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [repeater [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_port $out $port]} {
        return 1
      }
    }
  }
  return 0
}
# A spare cell island's flop, named so and with its data, scan and clock pins on a tie net of
# its island, stays off every chain by the spare cell rules.
proc spare_flop {inst} {
  if {![regexp {^spare_\d+_flop_\d+$} [$inst getName]]} {
    return 0
  }
  foreach pin {D SI SE CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![regexp {^spare_\d+_tie_\d+_lo$} [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}
set spare_flops 0
set flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[spare_flop $inst]} {
    incr spare_flops
    continue
  }
  set inst
}]
set plain [llength [lmap inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set inst
}]]
set on_chain {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set loads [expr {$net eq "NULL" ? {} : [next_loads $net]}]
  if {[dict get $target chains] eq "free" && $net ne "NULL" && ![llength $loads] && [llength [$net getITerms]]} {
    continue
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set length 0
  while {[llength $loads] == 1} {
    set inst [lindex $loads 0]
    if {[dict exists $on_chain $inst]} {
      fail "chain $index loops at [$inst getName]"
      break
    }
    dict set on_chain $inst $index
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
    set loads [next_loads $net]
  }
  if {[llength $loads] > 1} {
    fail "chain $index forks after $length flops"
  }
  if {$net eq "NULL" || $out_port eq "NULL" || ![reaches_port $net $out_port]} {
    fail "chain $index does not end at scan_out\[$index\] ($length flops)"
  }
  lappend lengths $length
}
if {![llength $lengths]} {
  fail "no scan chain found"
} else {
  set missing [expr {[llength $flops] - [dict size $on_chain]}]
  if {$missing} {
    fail "$missing scan flops are on no chain"
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts "chains [llength $lengths], flops [dict size $on_chain], longest $longest, shortest $shortest, plain flops $plain"
  if {$spare_flops} {
    puts "pass $spare_flops spare flops, tied off, on no chain, as the spare cell rules require"
  }
  if {$level eq "tile" && $plain} {
    fail "$plain plain flops left in the tile"
  }
}

# VERDICT
if {$failures} {
  puts "check_floorplan: $::env(FC_LEVEL) FAILED, $failures faults"
  exit 1
}
puts "check_floorplan: $::env(FC_LEVEL) passed"
