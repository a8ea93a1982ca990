# Keep-out bands, registers and island mix of the spare cell ECO, shared by the ECO stage
# and the reach check. Distances are in um, between cell centres.

# ISLAND MIX
# kind, master, count; the tie cells come on top, one for each group of inputs below.
set spare_mix {
  flop   SDFHx1_ASAP7_75t_R  4
  gate   ICGx2_ASAP7_75t_R   1
  nand2  NAND2x1_ASAP7_75t_R 4
  nor2   NOR2x1_ASAP7_75t_R  4
  inv    INVx1_ASAP7_75t_R   4
  aoi22  AOI22x1_ASAP7_75t_R 2
  oai22  OAI22x1_ASAP7_75t_R 2
  xor2   XOR2x1_ASAP7_75t_R  2
  ao22   AO22x1_ASAP7_75t_R  2
  buf    BUFx2_ASAP7_75t_R   2
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_tie_fanout 16
set spare_reach 40.0
# A new cell stands at least this far from every keep-out band.
set spare_band_margin 10.0

proc spare_kinds {} {
  set kinds {}
  foreach {kind master count} $::spare_mix {
    lappend kinds $kind
  }
  return $kinds
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# A spare cell's name gives its island and kind: spare_07_nand2_1, spare_07_tie_2.
proc spare_cell {inst} {
  return [regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName]]
}

proc is_register {inst} {
  return [expr {![spare_cell $inst] && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]}]
}

# CELLS ON PORT PATHS
# The registers that a port reaches, or that reach it, and the buffers and inverters between.
proc port_path_cells {inputs outputs} {
  set registers {}
  if {[llength $inputs]} {
    foreach cell [get_fanout -from [get_ports $inputs] -flat -endpoints_only -only_cells] {
      lappend registers [list [get_full_name $cell] D in]
    }
  }
  if {[llength $outputs]} {
    foreach cell [get_fanin -to [get_ports $outputs] -flat -startpoints_only -only_cells] {
      lappend registers [list [get_full_name $cell] QN out]
    }
  }
  set block [ord::get_db_block]
  set cells {}
  foreach record [lsort -unique $registers] {
    lassign $record name pin direction
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lappend cells $inst
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      lappend cells {*}[buffer_chain [$iterm getNet] $direction]
    }
  }
  return $cells
}

# Buffers and inverters on a net's way to or from a port.
proc buffer_chain {net direction} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    if {$direction eq "in"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend found $inst
        lappend todo [[$inst findITerm A] getNet]
      }
    } else {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend found $inst
          lappend todo [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $found
}

proc cells_box {cells} {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set y0 [expr {min($y0, [um [$box yMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
    set y1 [expr {max($y1, [um [$box yMax]])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# KEEP-OUT BANDS
# Each is {name x0 y0 x1 y1}, and no spare cell, tie cell or tie wire may enter it.
# tile: the port band, from the pin edge to the first macro column.
# cluster: the link input band (its registers and the buffers ahead of them) and 10 um
# above and beside it; the rows of the north band that hold the handshake and APB port
# registers and their buffers, over the die's whole width.
proc spare_keepouts {level} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_x0 [um [$die xMin]]
  set die_y0 [um [$die yMin]]
  set die_x1 [um [$die xMax]]
  set die_y1 [um [$die yMax]]
  set keepouts {}
  if {$level eq "tile"} {
    set edge $die_x1
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set edge [expr {min($edge, [um [[$inst getBBox] xMin]])}]
      }
    }
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[um [$box xMin]] > $die_x0 + 1} {
            error "spares: port [$bterm getName] is not on the west edge"
          }
        }
      }
    }
    lappend keepouts [list port_band $die_x0 $die_y0 $edge $die_y1]
    return $keepouts
  }

  set link [port_path_cells {rx_flit* rx_head rx_valid tx_credit} {}]
  lassign [cells_box $link] x0 y0 x1 y1
  lappend keepouts [list link_input_band [expr {max($die_x0, $x0 - 10)}] $die_y0 \
    [expr {min($die_x1, $x1 + 10)}] [expr {$y1 + 10}]]

  set band_bottom $die_y0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set band_bottom [expr {max($band_bottom, [um [[$inst getBBox] yMax]])}]
    }
  }
  set ports {}
  foreach inst [port_path_cells {step_start apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} \
      {step_done apb_prdata* apb_pready apb_pslverr}] {
    if {[um [[$inst getBBox] yMin]] >= $band_bottom} {
      lappend ports $inst
    }
  }
  if {![llength $ports]} {
    error "spares: no handshake or APB port register in the north band"
  }
  lassign [cells_box $ports] x0 y0 x1 y1
  lappend keepouts [list north_port_rows $die_x0 $y0 $die_x1 $die_y1]
  return $keepouts
}

proc in_box {x y box {margin 0}} {
  lassign $box name x0 y0 x1 y1
  return [expr {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin}]
}

proc keepout_of {x y keepouts {margin 0}} {
  foreach box $keepouts {
    if {[in_box $x $y $box $margin]} {
      return [lindex $box 0]
    }
  }
  return ""
}

proc box_clear {x0 y0 x1 y1 keepouts} {
  foreach box $keepouts {
    lassign $box name bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# CLOCK LEAVES
# A leaf is a net driven by a clock buffer or inverter that reaches register clock pins.
# Tracing up through buffers and inverters gives its clock port, and whether a clock gate
# lies on the way.
proc leaf_source {net} {
  set gated 0
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "" $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "" $gated]
    }
    if {$net eq "NULL"} {
      return [list "" $gated]
    }
  }
}
# clock_leaves: {net port gated sinks} for each leaf, sinks being register centres.
proc clock_leaves {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
        lappend sinks [inst_centre [$iterm getInst]]
      }
    }
    if {![llength $sinks]} {
      continue
    }
    lassign [leaf_source $net] port gated
    lappend leaves [list [$net getName] $port $gated $sinks]
  }
  return $leaves
}
proc nearest_leaf {x y port leaves} {
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    lassign $leaf name leaf_port gated sinks
    if {$leaf_port ne $port || $gated} {
      continue
    }
    foreach sink $sinks {
      lassign $sink sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}
