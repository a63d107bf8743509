# Etching-ACD revision B scan shift mode

# The base revision's shift constraints without change, because the
# tester's budgets do not depend on where the decision pins lie.

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold scan shift on, so that every flop takes its chain input and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
# Hold the test bypass on, so that rst_n reaches the CLK flops directly.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.040 [get_ports ahb_*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Tester ports on CLK
# The tester drives and strobes every port 10.0 ns from the shift clock's edge.
set clk_inputs [get_ports {sample_valid sample_data[*] dec_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set clk_outputs [get_ports {dec_valid dec_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# Tester ports on HCLK
# Chain 7 shifts the HCLK flops.
set hclk_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready hresetn scan_in[7]}]
set hclk_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*] scan_out[7]}]
set_input_delay {*}$hclk_outside -max 10.0 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0.0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 10.0 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0.0 $hclk_outputs

# Resets
# Give rst_n a CLK input delay of 0 so that the timer counts it as a clocked
# input. The tester changes it only while the clocks are stopped, so the
# bound below decides its paths.
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
# Bound rst_n to half a shift period. With the synchronizer bypassed it
# resets every CLK flop directly, so the test program must change it only
# while the clocks are stopped.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_n]
# Drop the hold check of rst_n, since the clocks are stopped whenever it changes.
set_false_path -hold -from [get_ports rst_n]

# Clock-domain crossings
# The functional crossings stay in the netlist, deselected by scan_en, and
# keep the functional bounds.
set to_clk_synchronizers [get_pins {*u_request_sync.meta*/D *u_echo_sync.meta*/D}]
set to_hclk_synchronizers [get_pins {*u_ack_sync.meta*/D *u_alive_sync.meta*/D}]
set held_access [get_cells {*u_cdc_bridge.held_addr* *u_cdc_bridge.held_write* *u_cdc_bridge.held_wdata*}]
set held_reply [get_cells {*u_cdc_bridge.reply_error* *u_cdc_bridge.reply_rdata*}]

# Bound the request and the echoed CLK state into their CLK synchronizers, because the clocks are asynchronous.
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks hclk] -to $to_clk_synchronizers
# Drop the hold check into the CLK synchronizers, which may sample either value.
set_false_path -hold -from [get_clocks hclk] -to $to_clk_synchronizers

# Bound the acknowledge and the CLK reset state into their HCLK synchronizers, because the clocks are asynchronous.
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks clk] -to $to_hclk_synchronizers
# Drop the hold check into the HCLK synchronizers, which may sample either value.
set_false_path -hold -from [get_clocks clk] -to $to_hclk_synchronizers

# Bound the held access, which the CLK side captures only after its synchronized request.
set_max_delay -ignore_clock_latency 8.51 -from $held_access -to [get_clocks clk]
# Drop the hold check of the held access, which is stable whenever it is captured.
set_false_path -hold -from $held_access -to [get_clocks clk]

# Bound the held reply, which the HCLK side loads only after its synchronized acknowledge.
set_max_delay -ignore_clock_latency 8.51 -from $held_reply -to [get_clocks hclk]
# Drop the hold check of the held reply, which is stable whenever it is loaded.
set_false_path -hold -from $held_reply -to [get_clocks hclk]
