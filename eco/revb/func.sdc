# Etching-ACD revision B functional mode

# The base revision's functional constraints with revision B's sample,
# decision and dec_ready budgets. Nothing else differs.

# Clocks
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold scan shift off, so that every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Hold the test bypass off, so that the CLK flops take the synchronized reset.
set_case_analysis 0 [get_ports test_mode]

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

# Samples
set samples [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}$clk_outside -max 4.70 $samples
set_input_delay {*}$clk_outside -min 0.0 $samples

# Decisions
# dec_ready takes the decision outputs' budget, because it comes from the
# same frame synchronizer over the same distance.
set_input_delay {*}$clk_outside -max 4.25 [get_ports dec_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports dec_ready]
set decisions [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$clk_outside -max 4.25 $decisions
set_output_delay {*}$clk_outside -min 0.0 $decisions

# AHB-Lite
set ahb_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready}]
set_input_delay {*}$hclk_outside -max 9.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_output_delay {*}$hclk_outside -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# Resets
# The fabric releases hresetn on an HCLK edge, as for the AHB inputs, and it
# resets the HCLK flops directly, so it keeps its recovery and removal checks.
set_input_delay {*}$hclk_outside -max 9.0 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]

# Give rst_n a CLK input delay of 0 so that the timer counts it as a clocked
# input. It is asserted asynchronously, so the bound below decides its paths.
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
# Bound rst_n to one CLK period, because it is asserted asynchronously and
# reaches only the reset synchronizer's two flops.
set_max_delay -ignore_clock_latency 8.51 -from [get_ports rst_n]
# Drop the hold check of rst_n, since the synchronizer takes its release at any time.
set_false_path -hold -from [get_ports rst_n]

# Clock-domain crossings
set to_clk_synchronizers [get_pins {*u_request_sync.meta*/D *u_echo_sync.meta*/D}]
set to_hclk_synchronizers [get_pins {*u_ack_sync.meta*/D *u_alive_sync.meta*/D}]
set held_access [get_cells {*u_cdc_bridge.held_addr* *u_cdc_bridge.held_write* *u_cdc_bridge.held_wdata*}]
set held_reply [get_cells {*u_cdc_bridge.reply_error* *u_cdc_bridge.reply_rdata*}]

# Bound the request and the echoed CLK state into their CLK synchronizers to
# one CLK period, because HCLK is asynchronous to CLK.
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks hclk] -to $to_clk_synchronizers
# Drop the hold check into the CLK synchronizers, which may sample either value.
set_false_path -hold -from [get_clocks hclk] -to $to_clk_synchronizers

# Bound the acknowledge and the CLK reset state into their HCLK synchronizers
# to one CLK period, because CLK is asynchronous to HCLK.
set_max_delay -ignore_clock_latency 8.51 -from [get_clocks clk] -to $to_hclk_synchronizers
# Drop the hold check into the HCLK synchronizers, which may sample either value.
set_false_path -hold -from [get_clocks clk] -to $to_hclk_synchronizers

# Bound the held address, data and direction to one CLK period. The CLK side
# captures them at least two CLK periods after the request reaches its
# synchronizer, and they stay unchanged until the acknowledge returns.
set_max_delay -ignore_clock_latency 8.51 -from $held_access -to [get_clocks clk]
# Drop the hold check of the held access, which is stable whenever it is captured.
set_false_path -hold -from $held_access -to [get_clocks clk]

# Bound the held reply to one CLK period. The HCLK side loads it at least two
# HCLK periods after the acknowledge reaches its synchronizer, and it stays
# unchanged until the next request.
set_max_delay -ignore_clock_latency 8.51 -from $held_reply -to [get_clocks hclk]
# Drop the hold check of the held reply, which is stable whenever it is loaded.
set_false_path -hold -from $held_reply -to [get_clocks hclk]

# Test ports
# Chains 0 to 6 shift CLK flops and chain 7 the HCLK flops. The scan ports take
# 2.0 ns of the functional periods, and scan_en and test_mode are static here.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 2.0 $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 2.0 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$hclk_outside -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[7]}]
set_input_delay {*}$clk_outside -max 2.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_en test_mode}]
