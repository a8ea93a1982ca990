# CLOCK
create_clock -name clk -period 625 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan enable low, which also frees the memory enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# ENVIRONMENT
# Timing views of the hardened tile are written without the driving cell, which would else count in every arc.
if {![info exists ::env(FC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set tile_inputs [get_ports {rst_n wr_* fo_valid fo_slot* ctl_start cfg_*}]
set tile_outputs [get_ports {fo_rdata* ctl_busy ctl_overflow ctl_triplets*}]
set_input_delay {*}$on_clk -max 250 $tile_inputs
set_input_delay {*}$on_clk -min -25 $tile_inputs
set_output_delay {*}$on_clk -max 240 $tile_outputs
set_output_delay {*}$on_clk -min -15 $tile_outputs
# The read valid also enables the clock gate of the spine's read data registers, whose
# clock arrives ahead of the registers', so it takes a longer share outside the tile.
set_output_delay {*}$on_clk -max 320 [get_ports fo_rvalid]
set_output_delay {*}$on_clk -min -15 [get_ports fo_rvalid]

# SCAN
set_input_delay {*}$on_clk -max 250 [get_ports scan_in*]
set_input_delay {*}$on_clk -min -25 [get_ports scan_in*]
set_output_delay {*}$on_clk -max 240 [get_ports scan_out*]
set_output_delay {*}$on_clk -min -15 [get_ports scan_out*]
# With scan_en held at 0 every scan flop takes its D input, so scan_in reaches no state;
# the equivalence check with scan_en at 0 proves it. Hold stays, so the flow repairs it.
set_false_path -setup -from [get_ports scan_in*]
# scan_out is defined only in shift mode, so nothing samples it in functional mode; hold stays.
set_false_path -setup -to [get_ports scan_out*]
