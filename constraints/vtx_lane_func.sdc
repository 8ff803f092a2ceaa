source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_link -period 10.0 [get_ports clk_link]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_link]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: the reset synchronizers drive the resets and every scan flop loads D.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# CLK_CORE INTERFACE
# Inputs reach a register within a few gates and outputs leave one, so the top keeps most of the period.
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {desc_* rd_data* abort_req link_lr rst_part_n scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -max 5.5 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {rd_en rd_addr* rd_bank* sent abort_ack credit_edge credit_level scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -max 6.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# CLK_LINK INTERFACE
# The byte stream goes to the top's output registers beside the link pads.
set link [at_mean_arrival clk_link]
set link_inputs [get_ports {scan_in[3]}]
set_input_delay {*}$link -max 6.0 $link_inputs
set_input_delay {*}$link -min 0.0 $link_inputs
set link_outputs [get_ports {link_data* link_k scan_out[3]}]
set_output_delay {*}$link -max 6.5 $link_outputs
set_output_delay {*}$link -min 0.0 $link_outputs

# ASYNCHRONOUS INPUTS
# credit_in comes straight from its pad into a two-flop synchronizer, so only its delay is bounded.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports credit_in]
# No hold check, because credit_in has no clock.
set_false_path -hold -from [get_ports credit_in]
# rst_n is the raw chip reset, asserted at any time and released through the lane's reset synchronizers.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports rst_n]
# No removal check, because rst_n has no clock.
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# Exceptions name the crossing nets, which outlive the flop swap of scan insertion.
set write_pointer [get_nets -of_objects [get_pins -hierarchical *wr_gray_capture*/D]]
set read_pointer [get_nets -of_objects [get_pins -hierarchical *rd_gray_capture*/D]]
set fifo_words [get_nets -of_objects [get_pins -hierarchical *g_entry*/Q]]
# The write pointer is Gray coded, so its skew only needs to stay within one core period.
set_max_delay -ignore_clock_latency 8.695 -through $write_pointer -to [get_clocks clk_link]
# No hold check across the asynchronous clocks.
set_false_path -hold -through $write_pointer -to [get_clocks clk_link]
# The read pointer returns the same way.
set_max_delay -ignore_clock_latency 8.695 -through $read_pointer -to [get_clocks clk_core]
# No hold check across the asynchronous clocks.
set_false_path -hold -through $read_pointer -to [get_clocks clk_core]
# A FIFO word is read only after its write pointer has passed two link flops, so one core period bounds it.
set_max_delay -ignore_clock_latency 8.695 -through $fifo_words -to [get_clocks clk_link]
# No hold check across the asynchronous clocks.
set_false_path -hold -through $fifo_words -to [get_clocks clk_link]
# link_lr is a clk_core register at the top and enters a two-flop synchronizer on clk_link.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports link_lr] -to [get_clocks clk_link]
# No hold check across the asynchronous clocks.
set_false_path -hold -from [get_ports link_lr] -to [get_clocks clk_link]
# The lane reset request and the flush state answer each other through two-flop synchronizers.
set part_request [get_nets -of_objects [get_pins -hierarchical *u_part_sync*stage1*/D]]
set flush_state [get_nets -of_objects [get_pins -hierarchical *u_flush_sync*stage1*/D]]
set_max_delay -ignore_clock_latency 8.695 -through $part_request -to [get_clocks clk_link]
# No hold check across the asynchronous clocks.
set_false_path -hold -through $part_request -to [get_clocks clk_link]
set_max_delay -ignore_clock_latency 8.695 -through $flush_state -to [get_clocks clk_core]
# No hold check across the asynchronous clocks.
set_false_path -hold -through $flush_state -to [get_clocks clk_core]
