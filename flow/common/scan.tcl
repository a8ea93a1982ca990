# SCAN FLOP SWAP
# The placer has no scan commands, so flops are swapped and stitched in the database.
# DFFHQN becomes SDFH of the same drive, which keeps QN and adds SE and SI.
proc swap_scan_flops {skip_patterns} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, [llength $kept] kept: [join $kept { }]"
  return $swapped
}

# SCAN STITCH
proc scan_ports {prefix} {
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${prefix}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      dict set ports $index $bterm
    }
  }
  return [lmap index [lsort -integer [dict keys $ports]] {dict get $ports $index}]
}

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Flops are cut into equal stripes from west to east, one chain each, and each stripe
# is walked as a serpentine, so no link runs further than about a stripe width.
proc order_flops {flops chains} {
  set located [lmap inst $flops {
    set box [$inst getBBox]
    list $inst [$box xMin] [$box yMin]
  }]
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set groups {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lsort -integer -index 2 [lrange $located $first $last]]
    set rows [expr {max(1, int(sqrt([llength $stripe]) / 4))}]
    set walk {}
    for {set row 0} {$row < $rows} {incr row} {
      set from [expr {$row * [llength $stripe] / $rows}]
      set to [expr {($row + 1) * [llength $stripe] / $rows - 1}]
      set band [lsort -integer -index 1 [lrange $stripe $from $to]]
      if {$row % 2} {
        set band [lreverse $band]
      }
      lappend walk {*}[lmap item $band {lindex $item 0}]
    }
    lappend groups $walk
  }
  return $groups
}

proc stitch_chain {flops in_port out_port} {
  set previous [port_net $in_port]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # The scan output was tied off in the netlist; its tie cell goes once it drives nothing.
  set old [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$old ne "NULL"} {
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && [llength [$old getBTerms]] == 0} {
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $old
    }
  }
}

# chain_groups: a list of {flops in_port out_port}
proc report_chains {chain_groups file} {
  set out [open $file w]
  puts $out [format "%-14s %-14s %6s  %s" scan_in scan_out flops first]
  foreach group $chain_groups {
    lassign $group flops in_port out_port
    puts $out [format "%-14s %-14s %6d  %s" [$in_port getName] [$out_port getName] [llength $flops] [[lindex $flops 0] getName]]
  }
  close $out
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Chains whose scan_in port already drives a pin pass through a hardened block and are
# left alone. The rest are stitched here, with pclk flops on the last of them.
proc stitch_scan_chains {report} {
  set block [ord::get_db_block]
  set ins [scan_ports scan_in]
  set outs [scan_ports scan_out]
  set free {}
  foreach in_port $ins out_port $outs {
    if {[$in_port getNet] eq "NULL" || [llength [[$in_port getNet] getITerms]] == 0} {
      lappend free [list $in_port $out_port]
    }
  }
  if {![llength $free]} {
    error "scan: no free scan_in port to stitch"
  }

  set apb {}
  if {[llength [get_clocks -quiet pclk]]} {
    # Synchronizer first stages and reset synchronizers were not swapped, so only scan flops count.
    foreach cell [all_registers -clock [get_clocks pclk] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend apb $inst
      }
    }
  }
  set main {}
  foreach inst [scan_flops] {
    if {$inst ni $apb} {
      lappend main $inst
    }
  }

  set groups {}
  if {[llength $apb]} {
    set main_ports [lrange $free 0 end-1]
    lassign [lindex $free end] in_port out_port
    lappend groups [list [lindex [order_flops $apb 1] 0] $in_port $out_port]
  } else {
    set main_ports $free
  }
  foreach flops [order_flops $main [llength $main_ports]] ports $main_ports {
    lassign $ports in_port out_port
    lappend groups [list $flops $in_port $out_port]
  }
  foreach group $groups {
    stitch_chain {*}$group
  }
  report_chains $groups $report
}
