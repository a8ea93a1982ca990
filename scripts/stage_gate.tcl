source flow/common/kit.tcl
source flow/common/cts.tcl

set level_name $::env(GATE_LEVEL)
set stage $::env(GATE_STAGE)
set mode $::env(GATE_MODE)
set database $::env(GATE_DB)
set constraints $::env(GATE_SDC)
set drc_report $::env(GATE_DRC)
set pending $::env(GATE_PENDING)
set report $::env(GATE_REPORT)
# A cluster level is timed with the tile views that its stage placed, which make names.
if {$level eq "cluster"} {
  set tile_views $::env(FC_TILE_VIEWS)
}

set failures 0
set out [open $report w]
proc note {text} {
  puts $::out $text
  puts $text
  flush $::out
}
proc fail {text} {
  incr ::failures
  note "FAIL $text"
}

note "gate: $level_name $stage $mode, $database, $constraints"

# PENDING ROWS
# Own rows are route-gate-LEVEL-STAGE-ITEM followed by the reason. The functional session
# owns the router's item (drc) and its own timing items, the shift session its own.
set corners {slow fast}
set mode_items {}
foreach check {setup hold} {
  foreach corner $corners {
    lappend mode_items $check-$mode-$corner
  }
}
set own_items $mode_items
set known_items {drc}
foreach any_mode {func shift} {
  foreach check {setup hold} {
    foreach corner $corners {
      lappend known_items $check-$any_mode-$corner
    }
  }
}
if {$mode eq "func"} {
  lappend own_items drc
}
set prefix route-gate-$level_name-$stage-
set listed [dict create]
if {![file readable $pending]} {
  fail "no pending list $pending"
} else {
  set file [open $pending]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    regexp {^(\S+)\s*(.*)$} $line -> key reason
    if {[string first $prefix $key] != 0} {
      continue
    }
    set item [string range $key [string length $prefix] end]
    if {$item ni $known_items} {
      if {$mode eq "func"} {
        fail "$pending line $number: $key names no item of the gate"
      }
      continue
    }
    if {$item ni $own_items} {
      continue
    }
    # The figure leads the reason: a marker count, or a slack in ps to 0.1 ps.
    set pattern [expr {$item eq "drc" ? {^([0-9]+)\M} : {^([-+]?[0-9]+(?:\.[0-9]+)?) ?ps\M}}]
    if {![regexp $pattern $reason -> figure] || [llength [regexp -all -inline {\S+} $reason]] < 3} {
      fail "$pending line $number: $key does not begin with its figure and give its cause"
      continue
    }
    dict set listed $item [list $figure $reason]
  }
  close $file
}
set used [dict create]

# judge ITEM VALUE TEXT: a marker count above 0 or a negative slack fails, unless a pending row
# lists the item with a figure that the value does not exceed.
proc judge {item value text} {
  set count [expr {$item eq "drc"}]
  if {$count ? $value == 0 : $value >= 0} {
    note $text
    return
  }
  if {![dict exists $::listed $item]} {
    fail "$text ($::prefix$item)"
    return
  }
  dict set ::used $item 1
  lassign [dict get $::listed $item] figure reason
  if {$count ? $value > $figure : $value < $figure - 0.05} {
    fail "$text, beyond the $figure listed under $::prefix$item"
    return
  }
  note "$text, listed: $reason"
}

# ROUTER VIOLATIONS
# Each marker of the router's report is three lines: its type, its sources and its box.
# Any other line fails, so a report in a form that this reading does not know never passes.
if {$mode eq "func"} {
  if {![file exists $drc_report]} {
    fail "no router report $drc_report"
  } else {
    set file [open $drc_report]
    set markers 0
    set expect type
    set kinds [dict create]
    set number 0
    set unread 0
    while {[gets $file line] >= 0} {
      incr number
      if {$expect eq "type" && [regexp {^violation type: (.+)$} $line -> kind]} {
        incr markers
        set expect srcs
      } elseif {$expect eq "srcs" && [regexp {^\s+srcs:} $line]} {
        set expect bbox
      } elseif {$expect eq "bbox" && [regexp {^\s+bbox = \(.*\) - \(.*\) on Layer (\S+)$} $line -> layer]} {
        dict incr kinds "$kind on $layer"
        set expect type
      } else {
        incr unread
        if {$unread <= 5} {
          fail "$drc_report line $number not read: $line"
        }
      }
    }
    close $file
    if {$expect ne "type"} {
      fail "$drc_report ends inside a marker"
    }
    if {$unread > 5} {
      fail "$drc_report: [expr {$unread - 5}] more lines not read"
    }
    judge drc $markers "router violations: $markers in $drc_report"
    dict for {kind count} $kinds {
      note "  $count $kind"
    }
  }
}

# ROUTED DATABASE ON EXTRACTED WIRES
if {![file exists $database]} {
  fail "no database $database"
  note "gate: fail"
  close $out
  exit 1
}
read_kit_liberty $corners
read_db $database
set_kit_rc
array set clock_layers {tile M5-M6 cluster M5-M7}
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
derate_srams

# SLACK AT EACH CORNER
set worst_of_all [dict create max 1e30 min 1e30]
foreach check {setup hold} path_delay {max min} {
  foreach corner $corners {
    set worst ""
    set endpoint ""
    foreach path [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
    if {$worst eq ""} {
      fail "$check $mode $corner: no timed path"
      continue
    }
    if {$worst < [dict get $worst_of_all $path_delay]} {
      dict set worst_of_all $path_delay $worst
    }
    set failing 0
    set total 0.0
    if {$worst < 0} {
      foreach path [find_timing_paths -path_delay $path_delay -scenes $corner -slack_max -0.001 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        incr failing
        set total [expr {$total + [get_property $path slack]}]
      }
    }
    judge $check-$mode-$corner $worst [format "%s %s %s: worst %.2f ps at %s, %d endpoints failing, total %.2f ps" \
      $check $mode $corner $worst $endpoint $failing $total]
  }
}

# The corners' worst must be the timer's own worst slack, or a scene was left out.
foreach path_delay {max min} {
  set timer [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
  set found [dict get $worst_of_all $path_delay]
  if {$found < 1e29 && abs($timer - $found) > 0.01} {
    fail "worst $path_delay slack of the corners [format %.2f $found] ps is not the timer's [format %.2f $timer] ps"
  }
}

# CLOCKS AT THE REGISTERS AND GATES
# Spare flops have their clock pin on a tie net, so they are counted apart. OpenSTA passes
# no rising edge through the kit's clock gate while its test enable is held at 1, which
# would leave every register behind the gate untimed in shift mode; the router's timer
# passes it. A gate whose clock input is clocked and whose output has no rising edge fails.
proc clocked {pin} {
  set arrival [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $arrival] && abs($arrival) < 1e6}]
}
set registers 0
set unclocked 0
set spares 0
foreach pin [all_registers -clock_pins] {
  incr registers
  if {[clocked $pin]} {
    continue
  }
  if {[regexp {^spare_\d+_flop_\d+$} [get_full_name [get_cells -of_objects $pin]]]} {
    incr spares
  } else {
    incr unclocked
    if {$unclocked <= 5} {
      note "  unclocked [get_full_name $pin]"
    }
  }
}
set gates 0
set stopped 0
foreach cell [get_cells -quiet -hierarchical * -filter "ref_name =~ ICG*"] {
  incr gates
  set name [get_full_name $cell]
  if {[clocked [get_pins $name/CLK]] && ![clocked [get_pins $name/GCLK]]} {
    incr stopped
    if {$stopped <= 5} {
      note "  no clock edge through $name"
    }
  }
}
set text "unclocked $mode: $unclocked of $registers register clock pins, $spares spare flops apart"
if {$unclocked} {
  fail $text
} else {
  note $text
}
set text "clock gates $mode: $stopped of $gates pass no rising edge"
if {$stopped} {
  fail $text
} else {
  note $text
}

# ROWS THAT LIST NOTHING
dict for {item row} $listed {
  if {![dict exists $used $item]} {
    fail "$prefix$item is listed, but nothing of it fails; remove the row"
  }
}

if {$failures} {
  note "gate: fail, $failures failures"
  close $out
  exit 1
}
note "gate: pass"
close $out
