# WEST EDGE
# Descriptor, bank read and scheduler ports face the line store.
set_io_pin_constraint -region left:* -pin_names [get_ports {desc_* rd_* sent abort_* link_lr}]

# EAST EDGE
# The byte stream and credit face the link pads.
set_io_pin_constraint -region right:* -pin_names [get_ports {link_data* link_k credit_*}]

# NORTH EDGE
set_io_pin_constraint -region top:* -pin_names [get_ports {clk_* rst_* test_mode scan_*}]
