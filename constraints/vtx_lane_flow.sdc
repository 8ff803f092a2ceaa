source $::env(LANE_FUNC_SDC)

# TEST CONTROLS
# The flow leaves them free, so that the scan enable is buffered like any other net and the scan paths get hold repair.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# CLOCK DRIVERS
# The timing views are written from these constraints, and a driving cell counts into every arc
# of them. The top drives each lane clock pin from a buf_16 trunk stage of its own, so that cell
# stands in for the buf_4 of the board-level port rule.
set_driving_cell -lib_cell sg13g2_buf_16 -pin X [get_ports {clk_core clk_link}]
