source flow/common/kit.tcl
source flow/common/cts.tcl

open_stage 7_finish {slow fast}
read_constraints_after_tree
set reports [report_stage 8_eco]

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
# final reports. step_start is left out, since its 390 ps input budget leaves no setup
# slack for more hold buffers. At 625 ps a link input's setup and hold limits lie about
# 35 ps apart at SS, and rx_flit[139] missed setup by 8.5 ps behind buffers kept for the
# 25 ps. Sign-off takes the reference at each corner's own mean arrival, 13 ps later at
# FF than this session's, and with 10 ps kept here rx_flit[73] had +5.4 ps of hold here
# and -4.6 ps at sign-off, with +44 ps of setup. The 1.6 GHz grade keeps 15 ps.
set link_launch_margin [dict get {1400 25 1600 15} $grade]
set link_inputs [get_ports {rx_flit* rx_head rx_valid tx_credit}]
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
    remove_buffers $buffer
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
    remove_buffers $buffer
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
# finer than one hold buffer. Where an input still misses the setup goal, its hold buffers
# move to a faster threshold voltage one at a time while it keeps its hold slack against
# the early launch above, and an input register that repair sized up goes back to SDFHx1,
# whose setup time is shorter, where its output keeps the room.
proc faster_master {master} {
  foreach {slow fast} {_R _L _L _SL} {
    if {[string match *$slow $master]} {
      return [string range $master 0 end-[string length $slow]]$fast
    }
  }
  return ""
}
proc slew_misses {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  return [regexp -all {VIOLATED} $report]
}
# A register sized down may no longer drive its scan link: flit_in[55] as SDFHx1 broke the
# slew limit on it, so a swap that adds a slew miss is taken back too.
proc try_master {inst master endpoint {check_slew 0}} {
  set before [get_property $inst ref_name]
  if {$check_slew} {
    set misses [slew_misses]
  }
  replace_cell $inst [get_lib_cells */$master]
  if {[get_property $endpoint slack_min] < 0 || ($check_slew && [slew_misses] > $misses)} {
    replace_cell $inst [get_lib_cells */$before]
    return 0
  }
  return 1
}
if {$grade == 1600} {
  set link_setup_goal 20
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 300 -slack_max $link_setup_goal -from $link_inputs] {
    set endpoint [get_property $path endpoint]
    set register [get_cells -of_objects $endpoint]
    set master [get_property $register ref_name]
    set output [get_pins -of_objects $register -filter "direction == output"]
    if {[regexp {^SDFHx[24]_} $master] && [get_property $output slack_max] > 50} {
      incr swapped [try_master $register [regsub {^SDFHx[24]_} $master SDFHx1_] $endpoint 1]
    }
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
