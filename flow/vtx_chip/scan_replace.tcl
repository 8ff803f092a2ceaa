# SCAN FLOPS
# Done ahead of the grid, because scan_replace crashes once the grid is built.
scan_replace
