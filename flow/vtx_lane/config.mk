export DESIGN_NAME = vtx_lane
export PLATFORM    = ihp-sg13g2

LANE_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT   := $(abspath $(LANE_FLOW)/../..)

export NUM_CORES = 4
export OR_SEED   = 1

# TIMING
export CORNERS = slow fast
export LANE_FUNC_SDC = $(PROJECT)/constraints/vtx_lane_func.sdc
export LANE_SDC = $(PROJECT)/constraints/vtx_lane_flow.sdc
export SDC_FILE = $(LANE_SDC)

# SYNTHESIS
LANE_FILES := $(shell $(PYTHON_EXE) -c "import json, sys; print(*json.load(open(sys.argv[1]))['files'])" $(PROJECT)/designs/vtx_lane.json)
export VERILOG_FILES = $(addprefix $(PROJECT)/,$(LANE_FILES))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# The flow's SDC sources the functional one, where the flow can't read the period.
export ABC_CLOCK_PERIOD_IN_PS = 8695
export DONT_USE_CELLS += sg13g2_IOPad*

# FLOORPLAN
# The core starts about 51% full once every flop is a scan flop. Its edges sit on the site and row grid.
export DIE_AREA  = 0 0 460.8 461.16
export CORE_AREA = 10.08 11.34 450.72 449.82
export MAKE_TRACKS = $(LANE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(LANE_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_replace.tcl
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/global_place.tcl
export POST_RESIZE_TCL = $(LANE_FLOW)/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/supplies.tcl
export SCAN_CHAIN_CLOCKS = clk_core clk_core clk_core clk_link
export SCAN_MAX_LENGTH = 400
export PRE_IO_PLACEMENT_TCL = $(LANE_FLOW)/pins.tcl

# CLOCK TREE
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
# Clusters of eight flops need no more, and the default buf_16 tree took 6,400 um2 more area.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
# The clk_core tree is placed by script, and the builder grows only the clk_link tree.
export PRE_CTS_TCL = $(LANE_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
