source /opt/signoff/sdc.tcl

# CLOCKS
# In shift the top feeds clk_core into both clock pins at the tester's rate.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_link -period 40.0 [get_ports clk_link]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: every reset follows rst_n straight from the pin.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop loads SCD and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# CLK_CORE INTERFACE
# Chains 0 to 2 hold the clk_core flops, and the top's chains share the budget of its scan pins.
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {desc_* rd_data* abort_req link_lr rst_part_n scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set core_outputs [get_ports {rd_en rd_addr* rd_bank* sent abort_ack credit_edge credit_level scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# CLK_LINK INTERFACE
# Chain 3 holds the clk_link flops.
set link [at_mean_arrival clk_link]
set link_inputs [get_ports {scan_in[3]}]
set_input_delay {*}$link -max 16.0 $link_inputs
set_input_delay {*}$link -min 0.0 $link_inputs
set link_outputs [get_ports {link_data* link_k scan_out[3]}]
set_output_delay {*}$link -max 16.0 $link_outputs
set_output_delay {*}$link -min 0.0 $link_outputs

# ASYNCHRONOUS INPUTS
# credit_in comes straight from its pad into a two-flop synchronizer, so only its delay is bounded.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports credit_in]
# No hold check, because credit_in has no clock.
set_false_path -hold -from [get_ports credit_in]
# rst_n reaches every flop's reset through the synchronizers' bypass here, and the tester holds it high while shifting.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports rst_n]
# No removal check, because rst_n has no clock.
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# The functional crossings still exist as paths in shift and keep their bounds. Chains stay within one domain.
set write_pointer [get_nets -of_objects [get_pins -hierarchical *wr_gray_capture*/D]]
set read_pointer [get_nets -of_objects [get_pins -hierarchical *rd_gray_capture*/D]]
set fifo_words [get_nets -of_objects [get_pins -hierarchical *g_entry*/Q]]
# The write pointer is Gray coded, so its skew only needs to stay within one core period.
set_max_delay -ignore_clock_latency 8.695 -through $write_pointer -to [get_clocks clk_link]
# No hold check, because every flop loads SCD in shift and the crossing carries nothing.
set_false_path -hold -through $write_pointer -to [get_clocks clk_link]
# The read pointer returns the same way.
set_max_delay -ignore_clock_latency 8.695 -through $read_pointer -to [get_clocks clk_core]
# No hold check, because every flop loads SCD in shift and the crossing carries nothing.
set_false_path -hold -through $read_pointer -to [get_clocks clk_core]
# A FIFO word is read only after its write pointer has passed two link flops, so one core period bounds it.
set_max_delay -ignore_clock_latency 8.695 -through $fifo_words -to [get_clocks clk_link]
# No hold check, because every flop loads SCD in shift and the crossing carries nothing.
set_false_path -hold -through $fifo_words -to [get_clocks clk_link]
# link_lr keeps no bound of its own here. In shift both lane clocks come from
# the one tester clock, so its path into the clk_link synchronizer is timed as
# an ordinary port path.
set part_request [get_nets -of_objects [get_pins -hierarchical *u_part_sync*stage1*/D]]
set flush_state [get_nets -of_objects [get_pins -hierarchical *u_flush_sync*stage1*/D]]
set_max_delay -ignore_clock_latency 8.695 -through $part_request -to [get_clocks clk_link]
# No hold check, because every flop loads SCD in shift and the crossing carries nothing.
set_false_path -hold -through $part_request -to [get_clocks clk_link]
set_max_delay -ignore_clock_latency 8.695 -through $flush_state -to [get_clocks clk_core]
# No hold check, because every flop loads SCD in shift and the crossing carries nothing.
set_false_path -hold -through $flush_state -to [get_clocks clk_core]
