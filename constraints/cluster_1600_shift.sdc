# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds the scan enable high, so the flops take their scan inputs and the memories stay idle.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK: FLIT LINKS
set on_clk [at_mean_arrival clk]
set link_inputs [get_ports {rx_flit* rx_head rx_valid tx_credit}]
set link_outputs [get_ports {rx_credit tx_flit* tx_head tx_valid}]
set_input_delay {*}$on_clk -max 290 $link_inputs
set_input_delay {*}$on_clk -min 0 $link_inputs
set_output_delay {*}$on_clk -max 290 $link_outputs
set_output_delay {*}$on_clk -min 0 $link_outputs

# CLK: STEP HANDSHAKE
# The chip retimes step_start and step_done in a register beside the north edge in this grade.
set_input_delay {*}$on_clk -max 290 [get_ports step_start]
set_input_delay {*}$on_clk -min 0 [get_ports step_start]
set_output_delay {*}$on_clk -max 290 [get_ports step_done]
set_output_delay {*}$on_clk -min 0 [get_ports step_done]

# CLK: SCAN CHAINS OF THE TILES AND THE SPINE
# The last chain is the spine's pclk chain.
set pclk_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set clk_scan_in [get_ports {scan_in[*]} -filter "name != scan_in\[$pclk_chain\]"]
set clk_scan_out [get_ports {scan_out[*]} -filter "name != scan_out\[$pclk_chain\]"]
set_input_delay {*}$on_clk -max 2000 $clk_scan_in
set_input_delay {*}$on_clk -min 0 $clk_scan_in
set_output_delay {*}$on_clk -max 2000 $clk_scan_out
set_output_delay {*}$on_clk -min 0 $clk_scan_out

# PCLK: APB
set on_pclk [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$on_pclk -max 4500 $apb_inputs
set_input_delay {*}$on_pclk -min 0 $apb_inputs
set_output_delay {*}$on_pclk -max 4500 $apb_outputs
set_output_delay {*}$on_pclk -min 0 $apb_outputs

# PCLK: SCAN CHAIN
set_input_delay {*}$on_pclk -max 4500 [get_ports scan_in\[$pclk_chain\]]
set_input_delay {*}$on_pclk -min 0 [get_ports scan_in\[$pclk_chain\]]
set_output_delay {*}$on_pclk -max 4500 [get_ports scan_out\[$pclk_chain\]]
set_output_delay {*}$on_pclk -min 0 [get_ports scan_out\[$pclk_chain\]]

# RESETS
# rst_n is asynchronous and reaches only the clk reset synchronizer, which must see it settle within one clk period.
set_max_delay 625 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes any arrival, so the asynchronous reset has no hold check.
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and reaches only the pclk reset synchronizer, bounded like rst_n.
set_max_delay 625 -ignore_clock_latency -from [get_ports presetn]
# The synchronizer takes any arrival, so the asynchronous reset has no hold check.
set_false_path -hold -from [get_ports presetn]

# CROSSINGS
# The APB request, its held address and data, and the answer cross from pclk to clk within one clk period.
set_max_delay 625 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Those crossings are synchronized or held, so they have no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and the read data cross from clk to pclk within one clk period.
set_max_delay 625 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Those crossings are synchronized or held, so they have no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
