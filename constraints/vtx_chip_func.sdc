# CLOCKS
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_pix -period 15.384 [get_ports clk_pix]
create_clock -name clk_link -period 10.0 [get_ports clk_link]
# The forwarded clock is clk_link inverted by the inverter beside its pad, so the serializer's
# rising edge falls in the middle of each byte.
create_generated_clock -name clk_link_fwd -source [get_ports clk_link] -divide_by 1 -invert \
  [get_ports link_clk_fwd]

set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.462 [get_clocks clk_pix]
set_clock_uncertainty -setup 0.30 [get_clocks {clk_link clk_link_fwd}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# In func every reset comes from its synchronizer and the clock multiplexers pass the pad clocks.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so the clock gates follow their enables and the scan flops load D.
set_case_analysis 0 [get_ports scan_en]
# OpenSTA's clock network ignores the constant select of the clock multiplexers, so their test
# inputs are cut as well to keep clk_core out of the pixel and link domains.
set_disable_timing -from A1 -to X [get_cells *u_clock_ctl.u_*_mux.u_mux]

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

# CLK_PIX INTERFACE
# The bus is valid from 3.0 ns before to 2.0 ns after the clk_pix edge at the pins.
set pixel_inputs [get_ports {pix_rgb[*] pix_de pix_hsync pix_vsync}]
set_input_delay -clock clk_pix -max 12.384 $pixel_inputs
set_input_delay -clock clk_pix -min 2.0 $pixel_inputs

# CLK_LINK_FWD INTERFACE
# The serializer needs 2.0 ns setup and 1.0 ns hold at its rising edge, and the board adds 0.4 ns
# of skew each way.
set link_outputs [get_ports {link_data[*] link_k[*]}]
set_output_delay -clock clk_link_fwd -max 2.4 $link_outputs
set_output_delay -clock clk_link_fwd -min -1.4 $link_outputs

# ASYNCHRONOUS PORTS
# rst_n is asserted at any time and released through a reset synchronizer in each domain.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports rst_n]
# No removal check, because rst_n has no clock.
set_false_path -hold -from [get_ports rst_n]
# Each link_credit pin enters a two-flop synchronizer in its lane.
set_max_delay -ignore_clock_latency 8.695 -from [get_ports {link_credit[*]}]
# No hold check, because link_credit has no clock.
set_false_path -hold -from [get_ports {link_credit[*]}]
# irq is a level that the host samples on its own clock, so only its delay from the register is bounded.
set_max_delay -ignore_clock_latency 8.695 -to [get_ports irq]
# No hold check, because the host's clock is not related to clk_core.
set_false_path -hold -to [get_ports irq]
# The lanes synchronize their chip reset and credit inputs themselves, so those pins end the bound.
set_max_delay -ignore_clock_latency 8.695 -to [get_pins {*u_lane*/rst_n *u_lane*/credit_in}]

# SCAN INPUTS
# The lanes' timing views keep the checks of their scan inputs, although the scan flops behind
# them load only while scan_en is high, so in func those checks are switched off. The lanes are
# found by cell, because the flow names tie cells after the lane pins that they drive.
set lanes [get_cells -filter "ref_name == vtx_lane" *]
set_disable_timing -from clk_core -to {scan_in[0]} $lanes
set_disable_timing -from clk_core -to {scan_in[1]} $lanes
set_disable_timing -from clk_core -to {scan_in[2]} $lanes
set_disable_timing -from clk_link -to {scan_in[3]} $lanes
# The top's own scan flops load SCD only while scan_en is high too. Their chains start at the
# pixel pins, which would otherwise be timed into clk_core and clk_link registers.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

# CROSSINGS
# Between clk_pix and clk_core run only the pixel FIFO (Gray pointers into two-flop synchronizers,
# words read after their pointer has passed them) and the part resets into the pixel reset
# synchronizer, so one core period bounds their skew.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_pix] -to [get_clocks clk_core]
# No hold check across the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]
# The read pointer and the part resets go the other way.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_core] -to [get_clocks clk_pix]
# No hold check across the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]
# Into clk_link go only the lanes' link_lr and part reset inputs, clk_core registers that each
# lane passes through its own two-flop synchronizer.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_core] -to [get_clocks clk_link]
# No hold check across the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
