source $::env(LANE_FUNC_SDC)

# TEST CONTROLS
# The flow leaves them free, so that the scan enable is buffered like any other net and the scan paths get hold repair.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
