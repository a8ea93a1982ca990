source flow/common/kit.tcl
source flow/common/cts.tcl

open_stage 4_place {slow fast}
run_hooks pre_cts
set reports [report_stage 5_cts]

# ROOT GATES
# Each tile's clk pin is driven by a root clock gate in the spine. The gate is moved
# next to the pin, on the spine side, so the gated net is a short stub and the trunk
# ends at the gates.
set block [ord::get_db_block]
set root_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fc_tile"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: the clk pin of [$inst getName] is not driven by a clock gate"
  }
  lassign [iterm_location [$inst findITerm clk]] pin_x pin_y
  set width [[$gate getMaster] getWidth]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {$pin_x + 2 * $width}]
  } else {
    set x [expr {$pin_x - 3 * $width}]
  }
  $gate setLocation $x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
  lappend root_gates [$gate getName]
}
if {[llength $root_gates] != 4} {
  error "cts: found [llength $root_gates] root clock gates, expected 4"
}
puts "cts: root gates [join $root_gates { }]"
detailed_placement

# CLOCK TREE
# One trunk from the south clk pin up the spine to the four root gates, balanced
# against the tile's own insertion delay from its timing view, with the spine's
# registers on the same tree.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew 30
estimate_parasitics -placement
repair_clock_tree -max_skew 30
detailed_placement

read_constraints_after_tree
estimate_parasitics -placement
report_timing_summary $reports _tree

# TIMING REPAIR
# The scan enable's tree is repaired too, so it is released from its case analysis here.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

# Hold waits for the routed tree. On placement estimates the spine's port registers
# clock later than they do once routed, and the hold buffers placed here for that
# stayed on the tile output paths, 60 to 80 ps beyond what the routed tree needs.
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.rpt

# REPORTS
estimate_parasitics -placement
report_timing_summary $reports
report_timing_paths $reports

save_stage 5_cts
