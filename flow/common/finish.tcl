set reports [report_stage 7_finish]

# FILL
# Fillers only, because decap cells placed after routing can break spacing to the wires.
filler_placement $filler_masters
check_placement -verbose -report_file_name $reports/check_placement.rpt

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# FINAL DATABASE AND NETLIST
save_stage 7_finish
write_verilog -remove_cells $filler_masters $build/7_finish.v

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_constraints_after_tree
report_timing_summary $reports
report_timing_paths $reports
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts "finish: $cells cells without fillers"
