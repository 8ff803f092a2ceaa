# SRAM CLOCK PINS
source [file join [file dirname [info script]] clock_sram.tcl]

# CLOCK FANOUT
source [file join [file dirname [info script]] clock_fanout.tcl]

# CONSTRAINTS WITH THE TREE
# The clocks are ideal again once the constraints are read, so they are propagated before repair.
set ::clock_tree_built 1
source $::env(CHIP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES
global_connect
