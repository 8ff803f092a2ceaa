# CLOCKS
# In shift the clock multiplexers feed clk_core into the pixel and link domains, so clk_core is
# the only clock that enters the chip.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
# link_clk_fwd still toggles, as clk_core inverted.
create_generated_clock -name clk_link_fwd -source [get_ports clk_core] -divide_by 1 -invert \
  [get_ports link_clk_fwd]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# In shift the resets follow rst_n, and the test multiplexers pass clk_core and the chain outputs.
set_case_analysis 1 [get_ports test_mode]
# Every clock gate is forced open and every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# DESIGN LIMITS
# Repair takes the fanout limit only from the constraints, so the Liberty default of 8 loads is
# restated for every pin.
set_max_fanout 8 [current_design]

# MACRO LIMITS
# The SRAM Liberty states this limit in farads under a picofarad unit, so it is restated here.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]

# TESTER
# Scan inputs are held 4 ns and valid 16 ns after the clk_core edge at the pins, and scan outputs
# must be valid 16 ns before the next edge. rst_n drives every reset directly in test mode, so the
# tester times it like a scan input.
set tester_inputs [get_ports {pix_rgb[*] pix_de pix_hsync pix_vsync rst_n}]
set_input_delay -clock clk_core -max 16.0 $tester_inputs
set_input_delay -clock clk_core -min 4.0 $tester_inputs
set tester_outputs [get_ports {link_data[*] link_k[*] irq}]
set_output_delay -clock clk_core -max 16.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs

# ASYNCHRONOUS INPUTS
# Each link_credit pin enters a two-flop synchronizer in its lane.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports {link_credit[*]}]
# No hold check, because link_credit has no clock.
set_false_path -hold -from [get_ports {link_credit[*]}]
# The lanes synchronize their credit inputs themselves, so those pins end the bound.
set_max_delay -ignore_clock_latency 8.695 -to [get_pins {*u_lane*/credit_in}]
