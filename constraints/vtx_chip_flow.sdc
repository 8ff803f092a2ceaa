source $::env(CHIP_FUNC_SDC)

# TEST CONTROLS
# The flow leaves them free and times the scan inputs, so that the scan enable is buffered like
# any other net and the shift paths get hold repair.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
unset_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdf*]

# SCAN PATHS
# The top's chains start at the pixel pads, which reach clk_core and clk_link registers only
# through the chains. With test_mode free, the lanes' scan outputs and the top's scan taps would
# also be timed through the test multiplexers as link outputs. All these paths exist only in
# shift, whose constraints time them against the tester.
set scan_inputs [get_pins {u_pad_pix_rgb_*/p2c u_pad_pix_de/p2c u_pad_pix_hsync/p2c u_pad_pix_vsync/p2c}]
set_false_path -from [get_clocks clk_pix] -through $scan_inputs -to [get_clocks {clk_core clk_link}]
set_false_path -through [get_pins {*u_lane*/scan_out[*] *u_scan_tap*.u_tap/X}]

