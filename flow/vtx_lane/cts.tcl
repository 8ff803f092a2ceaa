# PORT BUDGETS
# The budgets count from the registers' mean clock arrival, which exists only now, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(LANE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES
global_connect
