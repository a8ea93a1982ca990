# CLOCK TREE SETTINGS
# LVT buffers only, so the tree sees one threshold voltage at every corner.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set hold_margin 10

# PIN LOCATION
proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# PORT BUDGETS AFTER THE TREE
# The constraints place port delays at the register nearest the mean clock arrival, which
# only exists once the tree does, so they are read again. That register is chosen on the
# wires loaded at the time, so every extraction or estimate is followed by another reading.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_sdc $::build/synth/netlist.sdc
  set_propagated_clock [all_clocks]
  derate_srams
}

# REPORTS
proc report_timing_summary {folder {tag ""}} {
  set file $folder/summary$tag.rpt
  with_output_to_variable text {
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    foreach scene [sta::scenes] {
      set corner [$scene name]
      puts "Corner $corner"
      report_clock_latency -include_internal_latency -scenes $corner
      report_clock_skew -include_internal_latency -scenes $corner
      report_clock_skew -hold -include_internal_latency -scenes $corner
    }
    report_design_area
  }
  set out [open $file w]
  puts $out $text
  close $out
  puts $text
}

proc report_timing_paths {folder} {
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $folder/setup_paths.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $folder/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
}
