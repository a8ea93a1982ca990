# Run by scripts/check_flat_timing.sh, one session for each mode and corner.
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    $::env(FLAT_OUT)
set tag    [dict get {slow SS fast FF} $corner]
set cluster_run $::env(FLAT_CLUSTER_RUN)
set tile_run    $::env(FLAT_TILE_RUN)
set result [open $out/${mode}_$corner.txt w]

# LIMITS
set max_insertion 650.0                        ;# ps, at every register of both levels
set max_skew      120.0                        ;# ps, within each clock
set setup_uncertainty 25.0                     ;# ps, reserved on the tile's side of every port path
set hold_uncertainty  8.0

proc note {args} {
  puts $::result [join $args]
  puts [join $args]
}

proc number {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc extreme {values kind} {
  set values [lmap value $values {expr {[number $value] ? $value : [continue]}}]
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$kind {*}$values]
}

proc pin_value {pin property kind} {
  return [extreme [list [get_property $pin ${property}_rise] [get_property $pin ${property}_fall]] $kind]
}

# SIGN-OFF SESSIONS
# Each level's sign-off run keeps its timer script for every mode and corner, which names
# the Liberty files, constraints and variables of that session.
proc session_list {run name} {
  set script $run/timing/$::mode/$::tag/sta.tcl
  set handle [open $script]
  set text [read $handle]
  close $handle
  if {![regexp -line "^set ::so::$name \\\[list (.*)\\\]\$" $text -> items]} {
    error "no $name list in $script"
  }
  return [lmap item [regexp -all -inline {"[^"]*"} $items] {string trim $item \"}]
}

proc defines_cell {file cell} {
  set handle [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $handle
  }
  set found [regexp "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" [read $handle]]
  close $handle
  return $found
}

# LIBRARIES
# The session reads the Liberty files of the tile's sign-off session at this corner. Its
# copies of the kit's flop libraries drop the condition on the clock gates' open-gate fall
# arc. With the kit's own files the plain timer carries no rising clock edge through a gate
# whose test enable is held at 1, so in shift mode most registers would lose their clock.
set libraries [session_list $tile_run libs]
set names [lmap file $libraries {file tail $file}]
foreach file [concat $libraries [session_list $cluster_run libs]] {
  if {![file isfile $file]} {
    error "missing Liberty file $file of a sign-off session"
  }
}
# The cluster's session reads the tile's timing view, which the tile's netlist replaces here.
foreach file [session_list $cluster_run libs] {
  if {[file tail $file] ni $names && ![defines_cell $file fc_tile]} {
    error "the cluster's sign-off session reads $file, which the tile's does not"
  }
}
foreach file $libraries {
  read_liberty $file
}
set copies [llength [lsearch -all [lmap file $libraries {file normalize $file}] [file normalize $tile_run]/*]]
note liberty $mode $corner files [llength $libraries] copies $copies from $tile_run

# NETLISTS
read_verilog $tile_run/layout/final.v
read_verilog $cluster_run/layout/final.v
link_design fc_cluster
set tiles [get_cells * -filter "ref_name == fc_tile"]
if {[llength $tiles] != 4} {
  error "the cluster holds [llength $tiles] fc_tile instances, not 4"
}
foreach tile $tiles {
  if {![llength [get_cells -quiet [get_full_name $tile]/*]]} {
    error "[get_full_name $tile] is linked as a leaf cell, not as the tile's netlist"
  }
}

# PARASITICS
# The tile's SPEF is read once for each placed copy, under its instance.
read_spef $cluster_run/parasitics/$tag.spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_run/parasitics/$tag.spef
}

# CONSTRAINTS
# The cluster's constraints of this mode, with the variables that its sign-off session sets.
# The port delays count from the mean clock arrival, which the constraints place only
# once the tree is built, as sign-off reads them.
foreach {name value} [session_list $cluster_run vars] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
foreach file [session_list $cluster_run sdc] {
  read_sdc $file
}
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  read_sdc $::env(FLAT_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
# The memories have a typical view only, so they keep the derate that each level applies.
set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# SLACK
set failed 0
set setup [worst_slack -max]
set hold [worst_slack -min]
note slack $mode $corner setup [format %.1f $setup] hold [format %.1f $hold]
if {$setup < 0 || $hold < 0} {
  set failed 1
}
report_checks -path_delay max -group_path_count 5 > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 > $out/${mode}_${corner}_hold.rpt

# CLOCK ARRIVAL AT THE REGISTERS
# Memories are left out, as in the sign-off figures; every flop of both levels counts.
# A spare cell island's flop, named so with its clock pin on a tie net of its island, is
# unclocked by the spare cell rules and is counted apart.
set arrivals {}
set clocked 0
set unclocked 0
set spare_flops 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property $cell ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[regexp {(^|/)spare_\d+_flop_\d+$} [get_full_name $cell]] && [llength $net]
      && [regexp {(^|/)spare_\d+_tie_\d+_lo$} [get_full_name $net]]} {
    incr spare_flops
    continue
  }
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {![llength $clocks] || ![number $arrival]} {
    incr unclocked
    continue
  }
  incr clocked
  foreach clock $clocks {
    dict lappend arrivals [get_name $clock] $arrival [get_full_name $pin]
  }
}

if {$spare_flops} {
  note clocks $mode $corner spare_flops_tied_off $spare_flops
}
note clocks $mode $corner clocked_registers $clocked unclocked_registers $unclocked
if {$unclocked || !$clocked} {
  set failed 1
}

dict for {clock pairs} $arrivals {
  set latest -1e30
  set earliest 1e30
  foreach {arrival pin} $pairs {
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin $pin
    }
  }
  set skew [expr {$latest - $earliest}]
  note insertion $mode $corner $clock registers [expr {[llength $pairs] / 2}] \
    max [format %.1f $latest] at $latest_pin min [format %.1f $earliest] at $earliest_pin skew [format %.1f $skew]
  if {$latest > $max_insertion || $skew > $max_skew} {
    set failed 1
  }
}

# CLOCK AT THE TILE PORT REGISTERS
# For each tile, the registers on both sides of its ports, found through the port
# buffers, and their clock arrival. Reported only: the limits above already hold
# every register. Scan ports are left out, since they reach the chains' end flops
# anywhere in the tile.
proc port_register_clocks {tile mode corner clock_pins} {
  set name [get_full_name $tile]
  set registers {inside {} outside {}}
  foreach pin [get_pins $name/*] {
    if {[get_name $pin] eq "clk" || [string match scan_* [get_name $pin]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set leaf [$connected next]
      if {![$leaf is_leaf]} {
        continue
      }
      set side [expr {[string first "$name/" [get_full_name $leaf]] == 0 ? "inside" : "outside"}]
      if {[$leaf is_driver]} {
        set cone [get_fanin -to $leaf -flat -startpoints_only -only_cells]
      } else {
        set cone [get_fanout -from $leaf -flat -endpoints_only -only_cells]
      }
      foreach found $cone {
        set cell [get_full_name $found]
        if {[dict exists $clock_pins $cell]} {
          dict set registers $side $cell [dict get $clock_pins $cell]
        }
      }
    }
    $connected finish
  }

  set figures {}
  set ranked {}
  set unclocked 0
  foreach side {inside outside} {
    if {![dict size [dict get $registers $side]]} {
      error "no port register found $side $name"
    }
    set arrivals {}
    dict for {cell pin} [dict get $registers $side] {
      set arrival [get_property $pin arrival_max_rise]
      if {![llength [get_property $pin clocks]] || ![number $arrival]} {
        incr unclocked
        continue
      }
      lappend arrivals $arrival
      lappend ranked [list $arrival [get_full_name $pin]]
    }
    set mean [expr {[llength $arrivals] ? [format %.1f [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]] : "-"}]
    lappend figures [dict get {inside tile outside spine} $side] [dict size [dict get $registers $side]] mean $mean
  }
  if {![llength $ranked]} {
    note port_clock $mode $corner $name {*}$figures unclocked $unclocked
    return
  }
  set ranked [lsort -real -index 0 $ranked]
  lassign [lindex $ranked 0] earliest earliest_pin
  lassign [lindex $ranked end] latest latest_pin
  note port_clock $mode $corner $name {*}$figures unclocked $unclocked \
    max [format %.1f $latest] at $latest_pin min [format %.1f $earliest] at $earliest_pin \
    skew [format %.1f [expr {$latest - $earliest}]]
}

set clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
foreach tile $tiles {
  port_register_clocks $tile $mode $corner $clock_pins
}

# PATHS ACROSS THE TILE BOUNDARIES
# Every tile pin whose net has a driver on one side and loads on the other is a crossing, and
# the worst slack at those loads is that of the paths through it. A scan crossing must be timed
# for setup and hold in shift mode, since each chain passes from the spine through the tiles.
proc boundary_paths {tile mode corner} {
  set name [get_full_name $tile]
  set crossings 0
  set scan_crossings 0
  set timed {setup 0 hold 0}
  set worst {}
  set untimed {}
  foreach pin [get_pins $name/*] {
    if {[get_name $pin] eq "clk"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    set drivers {inside {} outside {}}
    set loads {inside {} outside {}}
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set leaf [$connected next]
      if {![$leaf is_leaf] && ![$leaf is_top_level_port]} {
        continue
      }
      set side [expr {[string first "$name/" [get_full_name $leaf]] == 0 ? "inside" : "outside"}]
      if {[$leaf is_driver]} {
        dict lappend drivers $side $leaf
      } else {
        dict lappend loads $side $leaf
      }
    }
    $connected finish
    if {[llength [dict get $drivers outside]] && [llength [dict get $loads inside]]} {
      set receivers [dict get $loads inside]
    } elseif {[llength [dict get $drivers inside]] && [llength [dict get $loads outside]]} {
      set receivers [dict get $loads outside]
    } else {
      continue
    }
    incr crossings
    set group [expr {[regexp {^scan_(in|out)\[} [get_name $pin]] ? "scan" : "other"}]
    if {$group eq "scan"} {
      incr scan_crossings
    }
    foreach {check property} {setup slack_max hold slack_min} {
      set slack [extreme [lmap leaf $receivers {get_property $leaf $property}] min]
      if {$slack eq ""} {
        if {$group eq "scan"} {
          lappend untimed "$check [get_full_name $pin]"
        }
        continue
      }
      dict incr timed $check
      if {![dict exists $worst $group $check] || $slack < [lindex [dict get $worst $group $check] 0]} {
        dict set worst $group $check [list $slack [get_full_name $pin]]
      }
    }
  }

  set figures {}
  foreach group {scan other} {
    foreach check {setup hold} {
      set label [expr {$group eq "scan" ? "scan_$check" : $check}]
      if {[dict exists $worst $group $check]} {
        lassign [dict get $worst $group $check] slack at
        lappend figures $label [format %.1f $slack] at $at
      } else {
        lappend figures $label -
      }
    }
  }
  note boundary $mode $corner $name crossings $crossings setup_timed [dict get $timed setup] \
    hold_timed [dict get $timed hold] scan_crossings $scan_crossings scan_untimed [llength $untimed] {*}$figures
  if {$mode eq "shift"} {
    foreach item [lrange $untimed 0 4] {
      note boundary $mode $corner untimed scan crossing, $item
    }
  }
  return [list $crossings [dict get $timed setup] [dict get $timed hold] [llength $untimed]]
}

set totals {crossings 0 setup 0 hold 0 untimed 0}
foreach tile $tiles {
  foreach key {crossings setup hold untimed} value [boundary_paths $tile $mode $corner] {
    dict incr totals $key $value
  }
}
note boundary $mode $corner all tiles crossings [dict get $totals crossings] setup_timed [dict get $totals setup] \
  hold_timed [dict get $totals hold]
if {$mode eq "shift" && [dict get $totals untimed]} {
  set failed 1
}

# TILE PORT BUDGETS
# Rows of the integration notes' budget table: {patterns direction max min}, in ps from the mean clock arrival
# at the tile's registers. The tile's inside is charged with no wire delay, so the outside is judged conservatively.
proc budget_rows {file} {
  if {![file exists $file]} {
    error "budget document missing: $file"
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set start -1
  for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    if {[string tolower [string trim [lindex $lines $index]]] eq "tile port budgets" &&
        [regexp {^[-=~^"]{4,}$} [string trim [lindex $lines [expr {$index + 1}]]]]} {
      set start [expr {$index + 2}]
      set underline [string index [string trim [lindex $lines [expr {$index + 1}]]] 0]
      break
    }
  }
  if {$start < 0} {
    error "no section 'Tile port budgets' in $file"
  }
  set rows {}
  set row {}
  for {set index $start} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    set next [string trim [lindex $lines [expr {$index + 1}]]]
    if {$line ne "" && [regexp "^\\$underline{4,}\$" $next]} {
      break
    }
    if {[regexp {^\s*\* - (.*)$} $line -> cell]} {
      if {[llength $row]} {
        lappend rows $row
      }
      set row [list [string trim $cell]]
    } elseif {[llength $row] && [regexp {^\s+- (.*)$} $line -> cell]} {
      lappend row [string trim $cell]
    }
  }
  if {[llength $row]} {
    lappend rows $row
  }
  set budgets {}
  foreach row [lrange $rows 1 end] {
    lassign $row ports direction latest earliest
    set patterns [regexp -all -inline {``[^`]+``} $ports]
    set patterns [lmap pattern $patterns {string trim $pattern `}]
    if {![llength $patterns] || $direction ni {input output} || ![number $latest] || ![number $earliest]} {
      error "unreadable budget row: $row"
    }
    lappend budgets [list $patterns $direction $latest $earliest]
  }
  if {![llength $budgets]} {
    error "the section 'Tile port budgets' holds no budget rows"
  }
  return $budgets
}

if {$mode eq "func"} {
  set period [get_property [get_clocks clk] period]
  set budgets [budget_rows $::env(FLAT_BUDGETS)]
  foreach tile $tiles {
    set name [get_full_name $tile]
    set inside [lmap {arrival pin} [dict get $arrivals clk] {
      expr {[string first "$name/" $pin] == 0 ? $arrival : [continue]}
    }]
    if {![llength $inside]} {
      error "no clocked register inside $name"
    }
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$inside]] / [llength $inside]}]
    set checked 0
    set worst_late 1e30
    set worst_early 1e30
    set by_direction [dict create]
    foreach budget $budgets {
      lassign $budget patterns direction latest earliest
      foreach pattern $patterns {
        set pins [get_pins -quiet $name/$pattern]
        if {![llength $pins]} {
          error "budget pattern $pattern matches no pin of $name"
        }
        foreach pin $pins {
          set net [get_nets -quiet -of_objects $pin]
          if {![llength $net]} {
            continue
          }
          set inner {}
          set outer {}
          set connected [$net connected_pin_iterator]
          while {[$connected has_next]} {
            set leaf [$connected next]
            if {![$leaf is_leaf] && ![$leaf is_top_level_port]} {
              continue
            }
            set item [list $leaf [$leaf is_driver]]
            if {[string first "$name/" [get_full_name $leaf]] == 0} {
              lappend inner $item
            } else {
              lappend outer $item
            }
          }
          $connected finish
          if {$direction eq "input"} {
            set loads [lmap item $inner {expr {[lindex $item 1] ? [continue] : [lindex $item 0]}}]
            set drivers [lmap item $outer {expr {[lindex $item 1] ? [lindex $item 0] : [continue]}}]
            if {![llength $loads]} {
              note budget $name [get_full_name $pin] no load inside
              continue
            }
            set late [extreme [lmap leaf $loads {pin_value $leaf arrival_max max}] max]
            set early [extreme [lmap leaf $drivers {pin_value $leaf arrival_min min}] min]
            if {$late eq "" || $early eq ""} {
              note budget $name [get_full_name $pin] unconstrained
              set failed 1
              continue
            }
            set late_margin [expr {$mean + $latest - $late}]
            set early_margin [expr {$early - $mean - $earliest}]
          } else {
            set drivers [lmap item $inner {expr {[lindex $item 1] ? [lindex $item 0] : [continue]}}]
            set loads [lmap item $outer {expr {[lindex $item 1] ? [continue] : [lindex $item 0]}}]
            if {![llength $loads]} {
              note budget $name [get_full_name $pin] no load outside
              continue
            }
            set driven_late [extreme [lmap leaf $drivers {pin_value $leaf arrival_max max}] max]
            set driven_early [extreme [lmap leaf $drivers {pin_value $leaf arrival_min min}] min]
            set setup_slack [extreme [lmap leaf $loads {get_property $leaf slack_max}] min]
            set hold_slack [extreme [lmap leaf $loads {get_property $leaf slack_min}] min]
            if {$driven_late eq "" || $setup_slack eq "" || $hold_slack eq ""} {
              note budget $name [get_full_name $pin] unconstrained
              set failed 1
              continue
            }
            # Required times at the pin, with the whole net's wire charged to the outside.
            set required_late [expr {$setup_slack + $driven_late}]
            set required_early [expr {$driven_early - $hold_slack}]
            set late_margin [expr {$required_late - ($period + $mean - $setup_uncertainty - $latest)}]
            set early_margin [expr {($mean + $hold_uncertainty - $earliest) - $required_early}]
          }
          incr checked
          foreach {kind margin} [list late $late_margin early $early_margin] {
            if {![dict exists $by_direction $direction $kind] || $margin < [lindex [dict get $by_direction $direction $kind] 0]} {
              dict set by_direction $direction $kind [list $margin [get_full_name $pin]]
            }
          }
          if {$late_margin < $worst_late} {
            set worst_late $late_margin
            set worst_late_pin [get_full_name $pin]
          }
          if {$early_margin < $worst_early} {
            set worst_early $early_margin
            set worst_early_pin [get_full_name $pin]
          }
        }
      }
    }
    if {!$checked} {
      error "no port of $name was checked against a budget"
    }
    note budget $corner $name pins $checked mean_clock [format %.1f $mean] \
      late_margin [format %.1f $worst_late] at $worst_late_pin early_margin [format %.1f $worst_early] at $worst_early_pin
    dict for {direction worst} $by_direction {
      lassign [dict get $worst late] late_value late_pin
      lassign [dict get $worst early] early_value early_pin
      note budget_$direction $corner $name late_margin [format %.1f $late_value] at $late_pin \
        early_margin [format %.1f $early_value] at $early_pin
    }
    if {$worst_late < 0 || $worst_early < 0} {
      set failed 1
    }
  }
}

note RESULT $mode $corner [expr {$failed ? "FAIL" : "PASS"}]
close $result
