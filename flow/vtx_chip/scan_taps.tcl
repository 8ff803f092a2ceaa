# SCAN TAPS
# The flow strips synthesis buffers at floorplan, and a tap's buffer, tied low until the chains
# are stitched, would go with them, so the taps are kept.
set_dont_touch [get_cells *u_scan_tap*.u_tap]
