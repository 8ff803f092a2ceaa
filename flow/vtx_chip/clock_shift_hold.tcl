# SHIFT HOLD
# In shift the test multiplexers feed clk_core into the pixel and link domains, a path that the
# functional constraints cut, so the flow never sees its hold checks. After the tree, the
# database is read again under the shift constraints alone and hold is repaired at both corners.
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(CHIP_SHIFT_SDC) $::env(RESULTS_DIR)/4_shift.sdc
load_design 4_cts.odb 4_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -min

set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_cts.odb
