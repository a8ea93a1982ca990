source flow/common/kit.tcl
source flow/common/cts.tcl

open_stage 7_finish {slow fast}
read_constraints_after_tree
set reports [report_stage 8_eco]

# BUFFER REMOVAL
# remove_buffers with an empty or unmatched name takes out every buffer, the clock tree
# too, so each removal names exactly one existing buffer or the stage stops.
proc remove_buffer {name} {
  set cells [get_cells -quiet $name]
  if {$name eq "" || [llength $cells] != 1 || ![regexp {^(BUF|HB)} [get_property $cells ref_name]]} {
    error "eco: '$name' is not one buffer, nothing removed"
  }
  remove_buffers $name
}

# PARASITICS OF THE ROUTED LAYOUT
array set clock_layers {tile M5-M6 cluster M5-M7}
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints_after_tree
report_timing_summary $reports _before

# LINK INPUT HOLD MARGIN
# The flat timing of both levels launches the link inputs from the mean clock arrival
# over every register of both levels, which is up to 12 ps earlier at FF than the
# cluster's own reference. Without this, rx_flit[211] kept +6.6 ps of hold by the
# cluster's sign-off and -2.3 ps flat at FF. The ECO keeps and repairs hold on those
# inputs against a launch 25 ps earlier, and the constraints are read again before the
# final reports. In the 1.4 GHz grade step_start is left out, since its 390 ps input
# budget leaves no setup slack for more hold buffers.
# The 1.6 GHz grade keeps 15 ps in this first round, since the router's extraction puts the
# link input registers' clock 6 to 10 ps earlier at FF than sign-off's (run 32), and a second
# round below, on sign-off's extraction, sets the last hold buffers. Its windows are widened
# first (see LINK INPUT WINDOW). step_start keeps the margin there too, since its handshake
# budget is the links' 290 ps; its register held +5.8 ps of hold at sign-off and -6.8 ps flat
# (run 30).
set link_launch_margin [dict get {1400 25 1600 15} $grade]
set link_inputs [get_ports {rx_flit* rx_head rx_valid tx_credit}]
if {$grade == 1600} {
  set link_inputs [get_ports {rx_flit* rx_head rx_valid tx_credit step_start}]
}
set_input_delay {*}[at_mean_arrival clk] -min -$link_launch_margin $link_inputs

# HOLD BUFFERS ON LATE INPUT PATHS
# Hold repair before routing padded the flit inputs for a fast-corner clock arrival that
# the routed tree no longer has: rx_flit[15] kept 52 ps of hold slack behind seven hold
# buffers while its setup slack was 5 ps by this extraction and -17 ps by sign-off's.
# A hold buffer on a path within the setup margin comes out while its endpoint keeps
# more hold slack than the margin plus one buffer's fast-corner delay.
set setup_target 30
# One hold buffer's fast-corner delay with its wires is taken as 20 ps, with the 10 ps hold
# margin on top. The 1.6 GHz grade counts the 12 ps of the BUFx2 that hold repair uses, and
# no margin beyond the launch margin above, since its window leaves no more.
set buffer_hold [dict get {1400 20 1600 12} $grade]
set removal_margin [dict get [dict create 1400 $hold_margin 1600 0] $grade]
remove_fillers
global_route -start_incremental
set candidates [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -slack_max $setup_target] {
  set endpoint [get_full_name [get_property $path endpoint]]
  foreach point [get_property $path points] {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $inst] && [string match hold* [get_name $inst]]} {
      dict lappend candidates $endpoint [get_name $inst]
    }
  }
}

# Buffers are removed only after the search, since each removal deletes pins that
# the other paths still hold.
set removed 0
set gone {}
dict for {endpoint buffers} $candidates {
  set pin [get_pins -quiet $endpoint]
  if {![llength $pin]} {
    set pin [get_ports $endpoint]
  }
  foreach buffer [lsort -unique $buffers] {
    if {$buffer in $gone} {
      continue
    }
    if {[get_property $pin slack_min] < $removal_margin + $buffer_hold} {
      break
    }
    remove_buffer $buffer
    lappend gone $buffer
    incr removed
  }
}
puts "eco: $removed hold buffers removed"

# HOLD BUFFERS THAT NO PATH NEEDS
# Hold repair on the first routed wires padded tile output paths (fo_rdata) by 75 ps
# that the final tree does not need, which used the spine's share of the tile port
# budgets. A hold buffer comes out while the worst hold path through it keeps more
# than the margin plus one buffer's delay. The scan enable is left free here, so
# that shift-mode hold paths count too.
# A hold buffer with its wires takes up to 35 ps at the fast corner.
set spare_buffer_hold 35
unset_case_analysis [get_ports scan_en]
set spare 0
foreach buffer [lsort -dictionary [lmap cell [get_cells -quiet hold*] {get_full_name $cell}]] {
  set cell [get_cells -quiet $buffer]
  if {![llength $cell]} {
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set slack [get_property $output slack_min]
  if {![string is double -strict $slack] || $slack > 1e6} {
    continue
  }
  if {$slack > $hold_margin + $spare_buffer_hold} {
    remove_buffer $buffer
    incr spare
  }
}
set_case_analysis 0 [get_ports scan_en]
puts "eco: $spare hold buffers that no path needed removed"

# REPAIR
# Setup is repaired to a margin that covers the gap between this extraction and
# sign-off's, and hold only where an endpoint now misses.
repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 0 -hold_missed_only

# LINK INPUT WINDOW
# At 625 ps a link input's setup and hold limits lie about 35 ps apart at SS, which is
# finer than one hold buffer. Where an input still misses the setup goal after the register
# choice below, its hold buffers move to a faster threshold voltage one at a time while it
# keeps its hold slack against the early launch above.
proc faster_master {master} {
  foreach {slow fast} {_R _L _L _SL} {
    if {[string match *$slow $master]} {
      return [string range $master 0 end-[string length $slow]]$fast
    }
  }
  return ""
}
proc try_master {inst master endpoint} {
  set before [get_property $inst ref_name]
  replace_cell $inst [get_lib_cells */$master]
  if {[get_property $endpoint slack_min] < 0} {
    replace_cell $inst [get_lib_cells */$before]
    return 0
  }
  return 1
}
# The window of a link input is its setup slack at SS plus its hold slack at FF, the latter
# weighted by the SS-to-FF delay ratio of a hold buffer (about 2.1 for the BUFx2 to BUFx4 of
# hold repair): buffers only move slack from one side to the other at that rate. Each input
# register takes the scan flop, of its own drive or a larger one and of any threshold voltage,
# that opens the window widest, while its output keeps its setup goal and its hold. With the
# sign-off parasitics of run 30, SDFHx4 in LVT widened rx_flit[94]'s window from 33 to 49 ps
# and rx_flit[68]'s from 51 to 57 ps, against SDFHx1 in RVT. Hold repair then centres the
# window on the early launch above.
proc link_window {endpoint} {
  return [expr {[get_property $endpoint slack_max] + 2.1 * [get_property $endpoint slack_min]}]
}
proc scan_flop_size {master} {
  if {[regexp {^SDFHx([1-4])_ASAP7_75t_(R|L|SL)$} $master -> size]} {
    return $size
  }
  return 0
}
if {$grade == 1600} {
  set link_registers {}
  foreach cell [get_fanout -from $link_inputs -flat -endpoints_only -only_cells] {
    lappend link_registers [get_full_name $cell]
  }
  set chosen 0
  set link_registers [lsort -unique $link_registers]
  foreach name $link_registers {
    set register [get_cells $name]
    set original [get_property $register ref_name]
    set size [scan_flop_size $original]
    if {!$size} {
      continue
    }
    set endpoint [get_pins $name/D]
    # Paths from the register keep the flow's hold margin, or what they had: by sign-off's
    # extraction they held up to 6 ps less than here (run 32).
    set output_hold [tcl::mathfunc::min $hold_margin \
      [get_property [get_pins -of_objects $register -filter "direction == output"] slack_min]]
    set best $original
    set best_window [link_window $endpoint]
    foreach larger {1 2 3 4} {
      if {$larger < $size} {
        continue
      }
      foreach vt {R L SL} {
        set master SDFHx${larger}_ASAP7_75t_$vt
        if {$master eq $original} {
          continue
        }
        replace_cell $register [get_lib_cells */$master]
        set output [get_pins -of_objects $register -filter "direction == output"]
        set window [link_window $endpoint]
        if {$window > $best_window + 0.5 && [get_property $output slack_max] >= $setup_target &&
            [get_property $output slack_min] >= $output_hold} {
          set best $master
          set best_window $window
        }
      }
    }
    replace_cell $register [get_lib_cells */$best]
    if {$best ne $original} {
      incr chosen
    }
  }
  puts "eco: [llength $link_registers] link input registers, $chosen given a wider window"
  repair_timing -hold -hold_margin 0 -hold_missed_only

  set link_setup_goal 20
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 300 -slack_max $link_setup_goal -from $link_inputs] {
    set endpoint [get_property $path endpoint]
    set buffers {}
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $inst] && [string match hold* [get_name $inst]] && $inst ni $buffers} {
        lappend buffers $inst
      }
    }
    foreach inst $buffers {
      while {[get_property $endpoint slack_max] < $link_setup_goal} {
        set master [faster_master [get_property $inst ref_name]]
        if {$master eq "" || ![try_master $inst $master $endpoint]} {
          break
        }
        incr swapped
      }
    }
  }
  puts "eco: $swapped link input cells swapped"
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE OF THE CHANGED NETS
detailed_route -output_drc $reports/drc.rpt -verbose 1
set markers 0
if {[file exists $reports/drc.rpt]} {
  set file [open $reports/drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "eco: $markers router violations"

# SECOND ROUND ON SIGN-OFF'S EXTRACTION (1.6 GHz GRADE)
# The router's extraction put the link input registers' clock 6 to 10 ps earlier at FF than
# sign-off's (run 32), and none of its settings closed the gap, while the link windows leave
# about 10 ps of hold to spare. The routed layout is therefore extracted as sign-off does, in
# OpenROAD (flow/common/extract_rc.tcl), and timed on that. The flat timing of both levels
# launches the link inputs 13 ps earlier at FF than the cluster's own reference does (run 32:
# rx_flit[49] held +8.0 ps at sign-off and -5.0 ps flat), so hold is kept against a launch
# 16 ps early. Hold buffers go in where an input misses that; where an input then misses a
# setup goal of 6 ps, its hold buffers and port buffer move to a faster threshold voltage
# while it keeps its hold. With a goal of 3 ps, rx_flit[57] lost 3.3 ps in the last detailed
# route and missed setup at sign-off by 0.3 ps (run 32).
if {$grade == 1600} {
  set round_def $build/8_eco_round1.def
  set round_spef $build/8_eco_round1.spef
  write_def $round_def
  set ::env(FC_RC_DEF) $round_def
  set ::env(FC_RC_SPEF) $round_spef
  set ::env(FC_RC_LEFS) [concat [list $tech_lef] $cell_lefs $tile_views/fc_tile.lef \
    [lmap master $sram_masters {string cat $platform/lef/$master.lef}]]
  exec openroad -exit -no_init -no_splash -threads $threads flow/common/extract_rc.tcl \
    > $build/logs/8_eco_extract.log 2>@1
  if {![file exists $round_spef]} {
    error "the extraction wrote no $round_spef, see $build/logs/8_eco_extract.log"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $round_spef
  }
  read_constraints_after_tree
  set flat_launch_margin 16
  set_input_delay {*}[at_mean_arrival clk] -min -$flat_launch_margin $link_inputs
  report_timing_summary $reports _round2
  global_route -start_incremental
  repair_timing -hold -hold_margin 0 -hold_missed_only
  set round_setup_goal 6
  # Hold repair prices a whole buffer of its own choice against setup and stopped short on
  # some inputs (run 32: rx_flit[64] with 29.8 ps of setup and -4.2 ps of hold flat). There
  # one more buffer goes in before the register, of the fastest master that meets hold while
  # setup keeps its goal, else of the slowest that keeps the goal, else none.
  set added 0
  foreach port [get_ports $link_inputs] {
    foreach endpoint [get_fanout -from $port -flat -endpoints_only] {
      if {[get_property $endpoint slack_min] >= 0} {
        continue
      }
      set buffer ""
      set kept ""
      foreach master {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} {
        if {$buffer eq ""} {
          set buffer [insert_buffer -buffer_cell [get_lib_cells */$master] -load_pins $endpoint -buffer_name hold]
        } else {
          replace_cell $buffer [get_lib_cells */$master]
        }
        if {[get_property $endpoint slack_max] < $round_setup_goal} {
          break
        }
        set kept $master
        if {[get_property $endpoint slack_min] >= 0} {
          break
        }
      }
      if {$kept eq ""} {
        remove_buffer $buffer
      } else {
        replace_cell $buffer [get_lib_cells */$kept]
        incr added
      }
    }
  }
  puts "eco: second round, $added hold buffers put in by hand"
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 300 -slack_max $round_setup_goal -from $link_inputs] {
    set endpoint [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $inst] && [regexp {^(hold|input)[0-9]+$} [get_name $inst]] && $inst ni $cells} {
        lappend cells $inst
      }
    }
    foreach inst $cells {
      while {[get_property $endpoint slack_max] < $round_setup_goal} {
        set master [faster_master [get_property $inst ref_name]]
        if {$master eq "" || ![try_master $inst $master $endpoint]} {
          break
        }
        incr swapped
      }
    }
  }
  puts "eco: second round, $swapped link input cells swapped"
  set missed 0
  foreach port [get_ports $link_inputs] {
    foreach endpoint [get_fanout -from $port -flat -endpoints_only] {
      if {[get_property $endpoint slack_min] < 0 || [get_property $endpoint slack_max] < 0} {
        incr missed
      }
    }
  }
  puts "eco: second round, $missed link input endpoints outside their window"
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_round2.rpt
  detailed_route -output_drc $reports/drc_round2.rpt -verbose 1
  set markers 0
  if {[file exists $reports/drc_round2.rpt]} {
    set file [open $reports/drc_round2.rpt]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
  }
  puts "eco: second round, $markers router violations"
  file delete $round_def $round_spef
}

# FILL AND SUPPLIES
filler_placement $filler_masters
check_placement -verbose -report_file_name $reports/check_placement.rpt
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# FINAL DATABASE AND NETLIST
save_stage 8_eco
write_verilog -remove_cells $filler_masters $build/8_eco.v

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints_after_tree
report_timing_summary $reports
report_timing_paths $reports
